Mattagami-FBC release 1.0
=========================

Release 1.0 is the first version of Mattagami-FBC that you can take into a
chip. Both levels give SIGNOFF PASS in one ``make signoff`` from a clean
clone of the release commit (slice run s26, top run t27), flat
timing closes in both modes at SS and FF, and every one of the project's own
checks passes. runs/fbc_slice.signoff.txt, runs/mattagami_fbc.signoff.txt
and runs/release_checks.txt hold the excerpts of that run, and
runs/signoff.csv its figures.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of the slice, the spine and the top, with the SRAM, clock-gate
       and synchronizer wrappers
     - ``rtl/``
   * - reference model and its test cases
     - ``model/``, ``tests/cases/``
   * - top and slice testbenches, scan shift and four-state reset benches
     - ``tb/``, ``tests/``
   * - constraints for mission mode and scan shift, at both levels
     - ``constraints/``
   * - synthesis, floorplan, power grid, pins, scan, placement, clock tree,
       routing, clock ECO, fill and view scripts
     - ``flow/``, ``tools/``
   * - the project's own checks
     - ``scripts/``
   * - sign-off configuration and the specification's limits
     - ``signoff/``
   * - plan, interface, review, verification, integration notes
     - ``doc/``
   * - records of the layout and sign-off runs
     - ``runs/``

Views
-----

``make handoff``, run after ``make signoff``, builds these views of both
levels from the final layouts without running the layout again, reads each
one back, and collects them in ``build/handoff/LEVEL/``. *Mattagami-FBC
integration notes*, section *Views*, describes each file.

.. list-table::
   :header-rows: 1

   * - View
     - ``fbc_slice``
     - ``mattagami_fbc``
   * - merged GDS
     - yes
     - yes, with the slices' layouts in it
   * - LEF abstract with pins, obstructions and supply pins
     - yes
     - yes
   * - Liberty at SS, FF and typical, with the level's clock latency
     - yes
     - yes, the slices timed by their own views
   * - final gate netlist with scan
     - yes
     - yes
   * - SPEF at SS and FF
     - yes
     - yes
   * - SDC of mission mode and scan shift
     - yes
     - yes
   * - clock report
     - yes
     - yes

Known limits
------------

- The SRAMs have abstract views: a typical-only Liberty view without
  power, a LEF and no drawn layout. Every timing figure of a path at an
  SRAM, the SRAM power and therefore the IR drop are estimates, and the GDS
  holds the SRAMs as empty boxes.
- The SPEF of both corners comes from one extraction, because the kit has
  one set of extraction rules.
- Mutant survivors and weaknesses are listed in *Mattagami-FBC
  verification*, section *Survivors and weaknesses*. The sign-off command
  lists two survivors at the top and one in the slice: the stripe-0
  framing-error count through a core reset and the odd-group error SRAM
  written in every cycle, which no port shows, and slice 0's reset held
  high, which the four-state reset run shows but the mutant check does not
  run.
- No run covers an EXOKAY response, ``PIXEL_LANES`` = 2 at the top level,
  or scan capture. Scan shift is simulated through every chain.
- The path from ``hresetn`` to ``HREADYOUT`` is excluded from timing. It
  carries no edge that the fabric samples, and the testbench checks
  ``HREADYOUT`` at every release of ``hresetn``.
- Layout results repeat exactly only at the same thread count (``THREADS``
  = 4, the default).
- The top testbench takes about 20 minutes to build in Verilator through
  ``tests/run_bench.sh``.
- The spine holds 40,788 cells against the plan's first estimate of 25,000,
  and a slice 21,070 against 65,000. *Mattagami-FBC specification* gives the
  measured sizes.
