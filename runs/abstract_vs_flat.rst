Slice views against flat timing (slice run s24, top run t24)
============================================================

The top's flow times the slices by their Liberty views, and an integrator
may time the block the same way. Whether the views hold the slices' timing
at their pins was checked on the released layouts of slice run s24 and top
run t24, with ``make abstract-vs-flat`` (part of ``make handoff``).

Method
------

Both sides read the top's final netlist, its SPEF and its ``func``
constraints, with both corners in one session and the tree propagated.
Flat timing (``scripts/flat_timing.tcl``, run by ``make top_flat_timing``)
reads each slice's netlist and SPEF under its instance.
``scripts/abstract_timing.tcl`` reads the slice's views at SS and FF in their
place, as the top's flow does. At each functional pin of the four slices,
each side writes the worst setup slack at SS and the worst hold slack at FF
of the paths that pass the pin (``scripts/boundary_slack.tcl``). For an
input that is the slice pin itself in the views, and the cells it feeds
inside the slice when flat. For an output it is the spine cells that the
pin drives. The clock, scan and test pins are left out, since no
functional path crosses them in ``func``.

Results
-------

From ``build/mattagami_fbc/abstract_vs_flat.rpt``, 1,116 pins and 2,232
checks, a difference being the views' slack less the flat one::

    largest setup difference: -0.8 ps at u_slice2/pk_code[52]
    largest hold difference: +0.5 ps at u_slice2/pk_code[52]

Worst slack of each interface over the four slices, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Setup at SS, views
     - Setup at SS, flat
     - Hold at FF, views
     - Hold at FF, flat
     - Largest difference
   * - ``pix_*`` into the slice
     - 524
     - 115.7
     - 115.7
     - 472.0
     - 472.0
     - 0.3
   * - ``cfg_*`` into the slice
     - 52
     - 146.0
     - 146.0
     - 474.1
     - 474.1
     - 0.1
   * - ``rst_n`` into the slice
     - 4
     - 147.5
     - 147.5
     - 494.2
     - 494.2
     - 0.1
   * - ``pk_*`` out of the slice
     - 532
     - 122.6
     - 123.0
     - 402.9
     - 403.0
     - 0.8
   * - ``st_*`` out of the slice
     - 4
     - 177.0
     - 176.6
     - 443.1
     - 443.2
     - 0.4

The views are within 0.8 ps of flat timing. They are at most 0.8 ps
pessimistic for setup and 0.5 ps optimistic for hold, both on the code
outputs. The hold slack of every boundary path is above 400 ps, because the
spine's port registers work on the falling edge.

Driving cells
-------------

The views are written from the slice's mission-mode constraints without
their ``set_driving_cell`` lines (``build/fbc_slice/views.sdc``), since a
model writer can count the clock port's driver into every arc. As a check,
the SS and FF views were written once more from the full constraints, in a
folder of their own. Both came out the same as the released views byte for
byte, and the comparison gave the same figures:

.. list-table::
   :header-rows: 1

   * - Slice views written from
     - Largest setup difference
     - Largest hold difference
   * - constraints without driving cells (released)
     - -0.8 ps
     - +0.5 ps
   * - full constraints
     - -0.8 ps
     - +0.5 ps

The router's model writer of this version therefore leaves the driving
cells out of its models. The views keep being written without them, so
that they stay right with a writer that does not.

Not checked
-----------

Shift mode was not compared, and neither was the typical view, which no
timing run reads. The scan pins of the slices carry no path in ``func``.
Paths through the SRAMs use their typical views on both sides, so this
comparison says nothing of how far those views are from the silicon. The
top's own views were read back by ``make handoff``, but no chip-level
timing used them.

Release runs s26 and t27
------------------------

The same comparison on release 1.0, from ``make handoff`` after its ``make
signoff`` run, gives a largest setup difference of -0.8 ps at
``u_slice2/pk_code[44]`` and a largest hold difference of +0.4 ps at
``u_slice3/pk_code[74]`` (runs/handoff_checks.txt). The interface table
above is of runs s24 and t24.
