Mattagami-FBC release 1.1
=========================

Release 1.1 is the version of Mattagami-FBC that you take into a chip. Both
levels give SIGNOFF PASS in one ``make signoff`` from a clean clone of the
release commit ba7c11e (slice run s27, top run t33), flat timing closes in
both modes at SS and FF, and every one of the project's own checks passes.
runs/fbc_slice.signoff.txt, runs/mattagami_fbc.signoff.txt and
runs/release_checks.txt hold the excerpts of that run, and runs/signoff.csv
its figures.

Changes from release 1.0
------------------------

Release 1.0 (commit 6682e7b, slice run s26, top run t27) placed the four
burst-buffer SRAMs in two columns of two, facing a central strip, with a
north band for the stream register slices above the slices. The spine was
114.48 um wide and 24% used, and the top's die was 124,392 um². The block's
area budget counts the whole die, so release 1.1 takes that space back. The
top's outline goal is now at most 100,000 um².

- The four SRAMs stand in one column on the spine's axis. Each faces its
  own slice's side, so each of the two strips beside the column carries the
  read data of two SRAMs and no write path crosses the column. The spine is
  74.304 um wide.
- The north band is gone. The pixel streams enter over the spine, and their
  register slices sit at the spine's north end.
- The south band is 16.2 um, a whole number of strap pitches.
- The clock trunk runs up the strip east of the column, since the router
  buffers a clock wire laid over the SRAMs, and the trunk's nets are kept
  from the router's repair.
- ``check_floorplan.py`` checks that the spine is 35 to 65% used, and
  ``make pictures`` draws a large picture of each level with its clock tree.

The RTL, the constraints and the slice are unchanged. The slice's DEF, views
and GDS are those of release 1.0. The top's pins keep their edges, but
their places along them changed (*Mattagami-FBC integration notes*, section
*Placing the block*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (t27)
     - 1.1 (t33)
   * - top die (um)
     - 217.728 x 571.32
     - 177.552 x 536.22
   * - top die area (um²)
     - 124,392
     - 95,207
   * - spine utilization
     - 24.3%
     - 40.6%
   * - top setup at SS, sign-off (ps)
     - +65.8
     - +32.2
   * - top hold at FF, sign-off (ps)
     - +9.2
     - +9.0
   * - flat timing, setup at SS / hold at FF (ps)
     - +36.1 / +9.5
     - +36.1 / +10.0
   * - spine skew at SS (ps)
     - 45.6
     - 51.5
   * - insertion delay at SS, most (ps)
     - 489.6
     - 493.8
   * - hold buffers, top level
     - 3.5%
     - 5.2%
   * - power (mW) and static IR drop
     - 195.80, 0.83%
     - 196.48, 0.82%
   * - wire length (um)
     - 665,989
     - 621,620

runs/top_floorplan.rst records the trials that led to this floorplan, and
runs/release_1_1.rst compares the releases in full. The top's setup margin
halved, and its hold at SS is +4.2 ps (+3.4 ps in flat timing). Both are
met.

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
- The top's hold at SS is +4.2 ps at sign-off and +3.4 ps in flat timing,
  on a path from the frame control to ``u_port0`` whose launch clock
  arrives 61 ps before its capture clock. The ``hclk`` tree is about 100 ps
  longer than in release 1.0, most likely because the register file was
  placed in the spine above the SRAM column, far from the ``hclk`` pin.
- The spine holds 40,788 cells against the plan's first estimate of 25,000,
  and a slice 21,070 against 65,000. *Mattagami-FBC specification* gives the
  measured sizes.
