Flat timing in shift mode (top run t4)
=======================================

Failing figures
---------------

``make top_flat_timing`` on top run t4 failed hold in shift mode inside the
slices, where the slice's own sign-off read +24.1 ps at SS and +10.0 ps at
FF in shift:

::

    == shift shift_slow hold worst -27.5
    Startpoint: u_slice1/u_quant.out_step[1]$_DFF_P_
    Endpoint: u_slice1/u_pack.code_s9[3]$_DFF_P_
     217.8  217.8   clock network delay (propagated)        (launch)
     322.7  322.7   clock network delay (propagated)        (capture)
    == shift shift_fast hold worst -19.6

Diagnosis
---------

A launch latency of 217.8 ps from ``core_clk`` is less than the 240 to
270 ps that the top's trunk alone takes to reach a slice's clock pin. The
script read the parasitics for the corners ``slow`` and ``fast``, which the
mission-mode scenes use, and then added the scenes ``shift_slow`` and
``shift_fast`` for the shift constraints. The timer's help for
``define_scene`` and ``read_spef`` says that a scene times the parasitics
that it names, so the two added scenes got none of the files read before:
they timed the clock trees without their wires.

Fix
---

scripts/flat_timing.tcl times one mode a session (``FLAT_MODE``), with that
mode's constraints as the session's only mode, so both corners keep the
parasitics read for them. ``make top_flat_timing`` runs it once for each
mode and fails if either fails.

Figures after
-------------

The same layout (top run t4 with slice run s20) in shift mode: setup
+562.5 ps and hold +19.3 ps at SS, setup +710.9 ps and hold +10.5 ps at FF,
report build/mattagami_fbc/flat_timing.shift.rpt. The figures of the
current layout are in runs/README.rst.
