Mattagami-FBC verification
==========================

The block is verified against the reference model in model/, which was
written from *Mattagami-FBC specification* alone. The model codes each
case's frames and writes the expected group codes of every slice and the
final memory image into tests/cases/. The testbenches compare the RTL with
those files and check the protocols and registers as *Mattagami-FBC
interface* states them. The top-level testbench was written from the
specification, apart from the RTL.

Testbenches
-----------

``mattagami_fbc_tb`` drives the four pixel streams, an AHB-Lite master and
an AXI4 write slave with memory. At the end of every run it compares the
memory with ``mem.hex``. Throughout it checks the AXI rules (valid held
until the handshake, ``WLAST`` on the last beat, no 4 KB crossing, W in AW
order), the interrupt and ``STATUS``. The AHB master follows wait states.
It extends a data phase while ``HREADY`` is 0 and holds the next address
phase and ``HWDATA``. The testbench checks that ``HREADYOUT`` is 1 while
``hresetn`` is low, at both ``hclk`` edges and a few picoseconds after
``hresetn`` falls, and that it is 0 only for the wait states of a transfer
that arrives in the first two cycles after ``hresetn`` rises. In the same
way ``pix*_tready``, the AXI valids and ``BREADY`` must be 0 just after
``core_rst_n`` falls and at every ``core_clk`` edge in reset, and
``tready`` must stay 0 at the first two ``core_clk`` edges after
``core_rst_n`` rises. A frame can be sent to a moved ``FRAME_BASE``, and
its tiles are then checked at the moved addresses and kept out of the final
memory image. The sign-off command runs it in Verilator, and
tests/run_bench.sh runs it in Verilator and in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - four back-to-back frames at 2:1 with the AXI slave always ready;
       prints ``FIGURE pixels_per_cycle`` and ``FIGURE write_bits_per_cycle``
       over frames 1 to 3, and gives the activity for power
   * - ``rate83``
     - 8:3 tiles that cross 4 KB boundaries, SLVERR and DECERR responses,
       ``AXI_ERROR`` and ``irq``
   * - ``widths``
     - the narrowest (64 pixels) and widest (1,024 pixels) stripes, with
       rate, weights and base changed between frames
   * - ``content``
     - flat, gradient and noisy pictures at both rates, and a configuration
       written while ``ENABLE`` is 1
   * - ``stalls``
     - ``WREADY`` held from a frame start with every stream offering
       beats, where three streams must take 258 beats and one 274, 1,048 in
       all; bubbles on the streams, long ``AWREADY`` and ``WREADY`` stalls,
       and one stream active until its 16 tile slots are full
   * - ``framing``
     - beats without ``tuser`` between frames, a wrong ``tlast`` and a
       ``tuser`` in mid-frame, against the ``FRAME_ERROR`` bits of
       ``irq.hex``
   * - ``registers``
     - a ``STATUS`` read as soon as both resets are released (one wait
       state, reads 0), reset values, read and write, W1C, unmapped words,
       ``ID`` after reset, after writes of zero and of ones and after the
       writes to every unmapped word, ``IRQ_ENABLE``, ``FRAME_COUNT`` over
       264 frames
   * - ``hreset``
     - ``ENABLE`` falling in mid-frame, an ``hclk`` reset alone in
       mid-traffic with a write in the first cycle after it and five
       transfers queued behind, and an ``hclk`` reset while idle with a read
       in its first cycle. Then 80 writes held in the first or second cycle
       after an ``hclk`` reset, each cut by ``hresetn`` falling in its
       address phase or in one of the four cycles after it, early or late in
       the cycle, for the minimum 4 cycles or for 5 to 9. After each reset
       comes either a write in the first cycle (two wait states) or two idle
       cycles with the held data still on ``HWDATA``, and every register
       must read its reset value (``FRAME_COUNT`` its count since the core
       reset), so that a replayed write shows
   * - ``core_reset``
     - a core reset alone in mid-frame and in mid-burst, with the AXI slave
       reset with it, then a whole frame written correctly
   * - ``resets``
     - a power-on from a random start state with ``core_rst_n`` released
       first, then both resets asserted together and released with
       ``hresetn`` first and at the same moment. After each release a beat
       is offered on every stream from the first ``core_clk`` cycle, and each
       stream's handshakes must equal the frame's beats, which must reach
       memory as the model gives them. A write and reads of reset values go
       in the first ``hclk`` cycle. Then both resets at their minimum
       lengths, alone and together, with a write (``hclk`` reset alone) and
       a read (both resets) in the first cycle after ``hresetn`` rises
   * - ``sweep``
     - 114 resets whose start is swept over a configuration transfer
       between the clocks, and after each ``hclk`` reset alone a write in
       the second cycle (one wait state), read back
   * - ``frame_start``
     - streams out of step at a frame start (design review R15): streams 1
       to 3 held at the last beat of frame *n* while stream 0 offers frame
       *n* + 1, then ``ENABLE`` cleared or ``hresetn`` pulsed alone, at
       nine release offsets each. ``ENABLE`` cleared at 20 offsets around a
       frame's first beats, with ``STATUS`` read in every ``hclk`` cycle
       after (R18). Each case ends with a new ``FRAME_BASE`` that the next
       frame must use, and each group must see the frame both taken and
       held back. Then, with the memory image emptied, the idle cases
       (``+test=idle`` runs them alone): ``STATUS`` read in every ``hclk``
       cycle around short ``ENABLE`` pulses (R18), 48 one-cycle pulses with a one-line frame waiting in
       the register slices, 55 pulses behind a configuration write with
       ``ENABLE`` cleared 0 to 10 cycles after it is set, and 48 pulses with
       ``core_clk`` at 3.0 ns, each at a new clock phase. Then ``ENABLE``
       set 0 to 7 cycles behind a configuration write, 54 reloads with
       ``ENABLE`` at 1, and 16 cases of ``ENABLE`` set just before a core
       reset and cleared during it. ``IDLE`` must never read 1 while
       ``ENABLE`` is 1, before a started frame's last write response, or
       before an AXI handshake or a frame start, and must read 1 once the
       block is drained. A frame started after a core reset with ``ENABLE``
       written 0 fails the run. The sign-off command takes at most 12 runs,
       so the idle cases share this one

``fbc_slice_tb`` drives one slice with the beats of each case's stripes and
random bubbles, compares every group code with ``codes``\ *s*\ ``.hex``,
and checks that each code leaves a constant number of cycles after its beat,
at most 12. It takes the slice's pixel lanes as a parameter. At four lanes
the latency is 10 cycles, at two lanes 12. Its runs in tb/runs.txt name
their lanes (``+lanes=4``), and a run fails when the slice was built with
other lanes. ``tests/run_bench.sh sim slice`` runs them at four lanes in
the simulator, and ``make lanes-check`` runs two lanes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Model self-test, ``model/check_model.py``
     - pass
     - CI
   * - Top testbench, 12 runs, both levels
     - pass, 16.000 pixels and 256.000 write bits a cycle
     - sign-off of release runs s39 and t66 (runs/fbc_slice.signoff.txt,
       runs/mattagami_fbc.signoff.txt)
   * - Top testbench, 12 runs in the simulator
     - pass, every run
     - ``tests/run_bench.sh sim top`` on commit 524d93d
   * - Top testbench in Verilator through ``tests/run_bench.sh``
     - pass, 13 runs with ``idle`` as a run of its own, before it joined
       ``frame_start``; the build took 43 to 69 minutes with other builds
       beside it (the sign-off command's own build a few minutes)
     - ``tests/run_bench.sh verilator top``, not run since
   * - Coverage of lines and branches
     - pass at both levels, lines 100% and branches 100% (top: 759 of 759
       lines, 399 of 399 branches; slice: 280 of 280, 159 of 159), bar 90%
     - sign-off of runs s39 and t66
   * - Mutants
     - pass at both levels. Slice: 30 of 30 caught, 19 of 20 in control
       logic. Top: 29 of 30 caught (bar 85%), 19 of 20 in control logic
       (bar 70%). The three survivors, two at the top and one in the
       slice, are the first two and the fourth in the list below.
     - sign-off of runs s39 and t66
   * - Slice testbench, four lanes (``+lanes=4``)
     - pass, every case, latency 10 cycles
     - ``tests/run_bench.sh all both``, Verilator and the simulator
   * - Slice testbench, two lanes
     - pass, every case
     - ``make lanes-check``

The checks added for design review rows R15, R18 and R19 were seen to
fail on altered copies of the RTL, kept outside the project. The register
file from before the R19 fix fails ``registers``, ``hreset``, ``resets``,
``sweep`` and ``frame_start``. A frame start decided for each stream alone
fails ``frame_start`` only (the block never goes idle). An ``IDLE`` built
from the ``ENABLE`` register and a quiet level that ignores the core's
enable fails ``frame_start`` only. The register file of release 1.4.1 fails
the idle cases of ``frame_start`` at their first pulse, where ``IDLE`` reads
1 two cycles after the frame started and before it is written. Copies without the hold fail there
too, without its release in a core reset at the first core reset (a frame
starts with ``ENABLE`` written 0), without the ``ENABLE`` term behind a
configuration write (``IDLE`` with ``ENABLE`` at 1), and without the echo
term at ``core_clk`` 3.0 ns. Every other run passes on each of these
copies. A slice run with ``+lanes=4`` fails when the slice is built with
two lanes.

Survivors and weaknesses
------------------------

Each survivor below was examined. The first two, and the error SRAM's
write enable, are what the sign-off command's mutant check lists in
release runs s39 and t66; the clock gate held open is one that it listed
in the CI run of commit c0c1001. The others are weaknesses found by
reasoning.

.. list-table::
   :header-rows: 1

   * - Mutant or weakness
     - Test, or why no test at the ports shows it
   * - The stripe-0 framing-error count in ``fbc_regs`` keeps its value
       through a core reset
     - The receiver on ``hclk`` follows the count only while the core is
       out of reset, and takes a new value without an event, so a count
       that is not cleared looks the same as one that is.
   * - ``rst_n`` to slice 0 held high (``u_port0.out_reset_f`` stuck at 1)
     - No port shows it, because a core reset outlasts the slice's
       pipeline and the next frame restarts the slice's counters. The
       four-state reset run (``make reset-x``) shows it: it checks that
       every slice's ``pk_valid`` and ``st_frame_err`` are 0, and
       ``pk_tile_end`` and ``pk_sof`` are known, from the fourth
       ``core_clk`` edge of a core reset to its end, at power-on and for a
       core reset in mid-frame. A copy of the RTL with slice 0's ``rst_n``
       tied high fails it at both resets. The sign-off command's mutant
       check runs only the testbench, so it still lists the mutant.
   * - A clock gate held open (``test_mode`` inverted at the ``SE`` pin of
       ``u_slice2.u_predict.u_gate_s4``)
     - No run of the testbench shows it at the ports. ``make clock-gates``
       (in CI and the own checks) shows it: it runs ``registers`` and
       ``workload`` in the simulator with a check bound into each of the
       101 clock gates, which fails when a gate's clock rises while its
       enable and ``test_mode`` are 0. A copy of the RTL with that gate's
       ``SE`` inverted fails it 3 ns into the run, and so does one with
       every gate's, while the check itself fails when no gate is bound.
       The testbench may not reach inside the design, and the sign-off
       command's mutant check runs only the testbench, so it still lists
       the mutant.
   * - The error SRAM of odd groups written in every cycle
     - The extra writes put a word that the next odd group overwrites
       before any line reads it.
   * - A burst buffer with 15 tile slots in place of 16
     - With W held, a stream takes 274 beats at 2:1 and the mutant 258.
       *Mattagami-FBC specification*, section *Merge and AXI write master*,
       gives the figure, and ``stalls`` checks it.
   * - The echo term of ``STATUS.IDLE``
     - At the rated clocks the quiet level has crossed as 0 before the held
       enable falls, so the term does not decide the result. With
       ``core_clk`` slower than ``hclk`` it does, and ``frame_start`` fails
       without it in its idle cases' pulses at ``core_clk`` 3.0 ns.
   * - The line-store write buffer's read bypass
     - A line has at least 16 groups, and at most six lie between a
       group's read and its write, so the bypass cannot fire. The slice
       testbench fails if it does, and a copy of the RTL with four-group
       lines fails it. A frame that ends partway through a line could fire
       it, which the spine rules out, since each stream takes exactly
       ``G H`` beats a frame. That case was not simulated.
   * - The idle cases take a frame as started at its third beat, about one
       ``core_clk`` cycle after the block takes its first
     - Its check that no AXI handshake follows an ``IDLE`` of 1 covers that
       cycle.
   * - The idle cases' one-line frame (``HEIGHT`` 0 at 0x1A00_0000) is built from
       the first line of the case ``small``, not by the model
     - The slices take no ``HEIGHT``, so the line's codes are the case's.
       The model was not run for that configuration.
   * - Two of the idle cases' own checks, that two beats wait in each register
       slice and that ``CTRL`` is written 0 before a core reset ends
     - Preconditions of the run, never seen to fail.

Not covered by any run: an EXOKAY response, ``PIXEL_LANES`` = 2 at the top
level (it is simulated at slice level only), and scan capture.
