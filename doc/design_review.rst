Mattagami-FBC design review
===========================

The plan was reviewed before any design work, by reviewers who had no part
in writing it and were given only the specification's requirements and the
plan. They worked concrete cases through it step by step: area and pin
counts against the floorplan, timing budgets across the slice boundary and
the corners, the clock and power plans, and the design's own hazards. They
recomputed its budgets and reported only faults that they could show with a
failing case. Every finding was held and the plan was fixed.
*Mattagami-FBC specification* states each fix. Rows R19 to R25 were raised
after the RTL was written, not in the review of the plan. *Mattagami-FBC
interface*, section *Resets*, states the fixes of R19 to R21. Every run
named as covering passed in release 1.0, the ``make signoff`` of slice run
s26 and top run t27 from a clean clone of commit 6682e7b. The four-state
reset run passed among that run's own checks, and the slice testbench runs
in CI. Rows R26 to R29 were raised by one reading of the change to
two-column slices and a nearly square top for release 1.2, before its
first layout. Rows R30 to R35 were raised from the measurement of release
1.2's top for release 1.3 (runs/hold_1_3.rst). Rows R36 to R46 were raised
by the change that adds spare cells to both levels for release 1.4, R45 and R46 in
the work on that change, before the release run. Rows R47 to R54 were
raised by one reading of the plan for the first metal-only change, the
``ID`` word of release 1.4.1, against the released register file,
constraints, flow, own checks and testbench and the sign-off command's
notes on ``[frozen]``, the lock and ECOs, and R55 in the work on it. That
reading found no fault in normal operation or in the hold, skew and
hold-buffer budgets. Rows R56 and R57, and R18's second case, were found
after release 1.4.1 in the released register file, CI gate and
constraints.

The cover column names the runs of the top testbench by their ``+test=``
plusarg, the slice's own testbench, or the layout run that must show the
fix. Every run of the top testbench checks each written tile against the
reference model and each ``STATUS`` read against the state of the block. A
finding reads "covered" only once its runs have passed, "open" where a run
shows the fix still unmet, and "not yet run" until its runs have been
made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The packer sent whole 128-bit words only, so a group's bits waited
       for later groups. In a flat tile coded in the above mode (9-bit
       codes) group 0 left the slice at edge 25, and at 8:3 with 48-bit
       codes at edge 13, against the 12-cycle bound.
     - serious
     - The slice sends each group code with its length (``pk_code``,
       ``pk_bits``). The burst buffer's joiner builds the 256-bit words,
       writes only words that hold data, and the merge sends zero words for
       the rest of the tile.
     - slice testbench, latency of every group in flat, 2:1 and 8:3
       tiles; ``content``, ``workload``, ``rate83``
     - covered: slice testbench (10 cycles at four lanes, 12 at two) and all top runs pass
   * - R2
     - ``WREADY`` held low until slice 0 filled all 16 tile slots, other
       streams idle. The merge then read slice 0's single-port SRAM for
       eight cycles and more in a row, and a word completed meanwhile was
       lost by the seventh cycle.
     - serious
     - A tile's read run, four cycles at most, has priority. Words
       completed meanwhile wait in a four-entry write queue, and the merge
       starts no read run from a buffer whose queue holds a word.
     - ``stalls`` (one stream with ``WREADY`` held until all 16 slots are
       full, then long random ``WREADY`` stalls)
     - covered: ``stalls`` passes, and the queue assertion never fires
   * - R3
     - Registered ready on both sides of the spine-to-slice boundary. The
       slice lowered ready for want of a tile slot, the spine acted on the
       old value and a beat was dropped. At two lanes the ready pattern
       1, 0, 1, 0 around a three-edge loop put every beat in a 0 slot.
     - serious
     - No ready crosses the boundary. The spine keeps each slice's slot
       credits and paces its beats, and the slice takes every valid beat.
     - ``stalls`` (all 16 slots used under an AXI stall), slice
       testbench at ``PIXEL_LANES`` = 2
     - covered: ``stalls`` and the two-lane slice run (``make lanes-check``) pass
   * - R4
     - Rising-edge port registers on both sides of the boundary left 6 ps of
       hold slack at FF at zero skew (35 ps clock-to-output less 6 ps hold,
       8 ps uncertainty and 15 ps OCV). The pixel bus fails with the slice
       clock late and the code bus with it early. At 60 ps of skew each of
       the 285 boundary bits of a slice needed four or five buffers, and
       with the SRAM inputs the spine went over 10% of its area in hold
       buffers.
     - serious
     - The spine's port registers work on the falling edge, so every
       boundary path is a half-cycle path with about 450 ps of hold
       margin.
     - flat timing with extracted parasitics at SS and FF in both modes,
       hold-buffer share of each level
     - covered: flat timing of top run t27 with slice run s26 meets setup
       and hold in both modes at SS and FF (``make top_flat_timing``,
       runs/release_checks.txt)
   * - R5
     - The SRAMs' one typical hold time of 50 ps holds at every corner,
       against about 34 ps of clock-to-output at FF. Each SRAM input needed
       about two hold buffers, 1,056 inputs in the spine alone.
     - serious
     - Each SRAM clock pin is tapped ahead of the registers that drive it
       (10 ps in a slice, 20 ps in the spine, on placement estimates),
       through a clock buffer of its own, within the 60 ps skew limit.
     - clock report of each level with the SRAM clock pins listed,
       hold-buffer share of each level
     - covered: hold buffers are 3.2% of the slice's cell area and 3.2% of
       the top level's (``make check-cells-slice``, ``check-cells-top`` on
       runs s24 and t24)
   * - R6
     - With a toggle handshake, ``hresetn`` alone returned the toggle to 0.
       The core saw a new request in mid-frame and loaded the reset values
       (``FRAME_BASE`` of 0), or did nothing after an even number of
       updates. The first status read after the reset could report idle.
     - serious
     - Four-phase handshake whose request resets to 0. An ``hclk`` reset
       alone acts on the core as ``ENABLE`` falling. Status synchronizers
       reset to busy.
     - ``hreset`` (``hresetn`` alone in mid-frame, AHB accesses in the
       first cycles after it), ``resets`` (alone at its minimum length),
       ``sweep``
     - covered: ``hreset``, ``resets`` and ``sweep`` pass
   * - R7
     - A core reset after an AW of four beats and two W beats stopped the
       writer. The fabric waited for two more beats and ``WLAST``, and took
       the next burst's beats as the old one's.
     - serious
     - ``core_rst_n`` is the AXI port's ARESETn, and the fabric's port must
       reset with it (*Mattagami-FBC integration notes*).
     - ``core_reset`` (reset in mid-burst, AXI slave model reset with it,
       next frame written whole and correct)
     - covered: ``core_reset`` passes
   * - R8
     - Only the rise of ``ENABLE`` crossed into the core. With frames sent
       back to back the core never saw itself disabled, and a new base
       address loaded at about group 10 of a frame's first line.
     - serious
     - The core follows the ``ENABLE`` level, starts a frame only while
       enabled with a valid configuration, and loads a configuration only
       while disabled and drained.
     - ``widths`` and ``content`` (configuration changed between frames,
       and written while ``ENABLE`` is 1), ``hreset`` (``ENABLE`` cleared
       in mid-frame)
     - covered: ``widths``, ``content`` and ``hreset`` pass
   * - R9
     - At 96 bytes a tile at offset 4,032 splits into bursts of 2 and 1
       beats with two write responses, and frame done counted tiles.
     - minor
     - Frame done comes with the response of the last burst of the frame's
       last tile, counting bursts.
     - ``rate83`` with a base that puts tiles across 4 KB boundaries
     - covered: ``rate83`` passes
   * - R10
     - The first line of a frame read carried error from power-up values
       or from the previous frame's last line.
     - minor
     - On the first line of a frame the carried error is 0 and the line
       above is 128, whatever the SRAMs hold.
     - ``content`` (back-to-back frames of different content), four-state
       reset simulation
     - covered: ``content`` and ``make reset-x`` pass
   * - R11
     - Three pixel lanes split a group across cycles that the rate loop and
       the line store cannot follow, and "lane" meant both a pixel and a
       sample.
     - minor
     - ``PIXEL_LANES`` is 4 or 2 and elaboration rejects any other value. A
       sample is one channel of one pixel. The two-lane schedule keeps the
       12-cycle bound.
     - own check that elaboration at ``PIXEL_LANES`` = 3 fails, slice
       testbench at ``PIXEL_LANES`` = 2 with the latency check
     - covered: ``make lanes-check`` (three lanes stop elaboration, two lanes pass)
   * - R12
     - Spine sinks next to the root were padded with cells, whose delay
       falls by about 40% from SS to FF, while the far sinks' delay is
       mostly wire. A tree balanced at SS was about 48 ps apart at FF.
     - minor
     - Near-root sinks get a wired trunk segment like the far sinks', and
       skew is measured at SS and FF.
     - clock report at SS and FF
     - covered: 42.9 ps at SS and 32.6 ps at FF in the slice (run s26),
       45.6 ps and 40.5 ps in the spine after the clock ECO (run t27),
       ``make check-clocks-slice``, ``check-clocks-top``
   * - R13
     - The slice's cell limit of 130,000 is above the roughly 110,000 cells
       that the sign-off command runs in one level.
     - minor
     - The limit stays, a ceiling at twice the estimate. ``PIXEL_LANES``
       goes to 2 if a slice synthesizes to more than about 100,000 cells.
     - first synthesis count in runs/
     - covered: run s1 in runs/README.rst
   * - R14
     - The reserve counted a 9-bit step-7 code with no residual and no
       ``B``. A tile at 2:1 whose first groups needed 128 bits spent 896
       bits on groups 0 to 6, and groups 7 to 15 got codes with no picture
       data.
     - serious
     - Step 7 is a flat code with ``B`` (41 bits), the reserve is 41 bits
       for each remaining group, and a spending cap
       ``res(g) = max(41 (15 - g), S (13 - g))`` keeps a detailed start at
       most two shares ahead.
     - ``content`` (detailed then flat tiles), ``rate83``, both checked
       against the model. A run against the model cannot show whether step
       7 carries ``B``, because the model and the RTL share the rule, so
       the model self-test (model/check_model.py, ``check_hand_codes``)
       holds a hand-worked tile: a first line of white and black pixels at
       768 bits, whose groups 3 to 15 get 41-bit step-7 codes that carry
       ``B`` and decode to white.
     - covered: ``content`` and ``rate83`` pass against the model, and the
       model self-test passes
   * - R15
     - ``ENABLE`` cleared while stripe 0 had begun frame *n* + 1 and
       stripe 3 was still in frame *n*. Stripe 0 stopped inside its frame,
       the merge waited for its tiles and the block never went idle.
     - serious
     - The frame start is decided once for all four streams, and each
       stream then takes its whole frame whatever ``ENABLE`` does.
     - ``frame_start``. Streams 1 to 3 are held at the last beat of frame
       *n* while stream 0 offers the first beat of *n* + 1, then ``ENABLE``
       is cleared or ``hresetn`` pulsed alone, and the three streams go on
       at nine offsets. Frame *n* + 1 must start on all four streams or on
       none, every started frame must be done, and a new ``FRAME_BASE``
       must reach the next frame.
     - covered: ``frame_start`` passes
   * - R16
     - A flat tile in the above mode (16 codes of 9 bits) closed its one
       data word and three zero-fill words in one cycle, four words
       against a write queue sized for two.
     - serious
     - Only data words are written and the merge supplies the zero words.
       With codes of at least 41 bits a cycle completes at most two words.
     - ``stalls`` and ``content`` (flat tiles under ``WREADY`` stalls)
     - covered: ``stalls`` and ``content`` pass
   * - R17
     - After a core reset alone the register file still held the
       programmed configuration and did not resend it, and the core wrote
       the next frames with its reset configuration (``FRAME_BASE`` of 0).
     - serious
     - A core reset clears the core's configuration-valid flag. The
       register file sees it through a synchronizer and sends its
       configuration again, and no frame starts without a valid
       configuration.
     - ``core_reset`` (configuration resent without a write), ``resets``,
       ``sweep``
     - covered: ``core_reset``, ``resets`` and ``sweep`` pass
   * - R18
     - Software cleared ``ENABLE`` and read ``STATUS`` at once. The core,
       quiet between frames, still showed idle from before the write, so
       ``IDLE`` read 1 while the core could still start a frame. In release
       1.4.1 an ``ENABLE`` pulse shorter than the round trip between the
       clocks still did so, since the echo and the quiet level were those
       from before the pulse, and ``IDLE`` read 1 with ``ENABLE`` set in the
       cycle in which a configuration transfer's acknowledge fell.
     - serious
     - ``STATUS.IDLE`` is 1 only when ``ENABLE`` is 0, the register file
       sends 0 and the core's echo matches it, no configuration transfer is
       dirty or in flight, and the core is quiet. The register file holds
       each level that it sends until the echo matches it, except while the
       core is in reset.
     - ``frame_start``, ``hreset``, ``registers``, ``sweep``. In
       ``frame_start`` ``ENABLE`` is cleared at 20 offsets around the first
       beats of a frame, and its idle cases send short pulses alone, behind
       a configuration write and at ``core_clk`` 3.0 ns, with ``STATUS``
       read in every ``hclk`` cycle after. ``IDLE`` must not read 1 while
       ``ENABLE`` is 1 or before a started frame is done, no frame may
       start after it, and a new ``FRAME_BASE`` must reach the next frame.
     - covered: ``frame_start``, ``hreset``, ``registers`` and ``sweep``
       pass, and ``frame_start`` fails on release 1.4.1's register file
   * - R19
     - An AHB transfer whose address phase fell in the first two ``hclk``
       cycles after ``hresetn`` rose was accepted with ``HREADYOUT`` at 1
       while the register file was still in reset, and lost: the write did
       nothing and the read returned 0. No port may take a transfer while
       the logic behind it is in reset.
     - serious
     - The register file holds the address phase and replays it once it is
       out of reset, with ``HREADYOUT`` at 0 meanwhile (two wait states at
       most).
     - ``registers``, ``hreset``, ``resets``, ``sweep`` and
       ``frame_start`` (transfers in the first and second cycle after
       ``hresetn`` rises, read back, and ``HREADYOUT`` checked in every
       ``hclk`` cycle)
     - covered: ``registers``, ``hreset``, ``resets``, ``sweep`` and
       ``frame_start`` pass
   * - R20
     - A transfer was held in its data phase after an ``hclk`` reset, and
       ``hresetn`` fell again. The flops that hold it have no reset, so
       ``HREADYOUT`` stayed 0 for up to two ``hclk`` cycles of the new
       reset, while AHB-Lite asks every slave to drive it high in reset.
       The ``HREADYOUT`` monitor did not sample those cycles.
     - serious
     - ``HREADYOUT`` is forced to 1 while ``hresetn`` is low. The hold
       flops clear on the idle cycles of the reset, which lasts at least
       four ``hclk`` cycles, so nothing is replayed after it.
     - ``hreset``: 80 writes held in the first or second cycle after an
       ``hclk`` reset, each cut by ``hresetn`` falling in its address phase
       or in one of the four cycles after it. ``HREADYOUT`` is checked at
       both ``hclk`` edges of the reset and just after ``hresetn`` falls,
       and no held write may be replayed. On the RTL before the fix the
       new check failed in ``hreset`` and in most other runs.
     - covered: ``hreset`` and every other run pass
   * - R21
     - Every power-on in the testbench released ``hresetn`` before
       ``core_rst_n``, so a configuration transfer or a pixel beat in the
       first cycle after the core reset, with the other side already
       running, was never seen.
     - serious
     - None needed in the RTL, if the runs pass. The specification states
       that ``tready`` is 0 until the logic behind it is out of reset.
     - ``resets``: a power-on from a random start with ``core_rst_n``
       released first, then both resets released with ``hresetn`` first
       and together, each with a write and reads of reset values in the
       first ``hclk`` cycle and a beat offered on every stream from the first
       ``core_clk`` cycle. Each stream's handshakes must equal its frame's
       beats, which must reach memory as the model gives them, and
       ``tready`` must be 0 at the first two edges after the release.
     - covered: ``resets`` passes
   * - R22
     - The spine's rising-edge ``core_clk`` flops sat in two chains of
       5,740 and 5,787 flops, while every slice chain holds 1,068 or
       1,069, so the block's shift time was 5.4 times the slices'.
     - serious for test time
     - The spine's flops are split by clock, edge and location into 14
       chains of at most 1,069 flops (30 chains at the top), with the new
       scan ports on the south edge.
     - ``check_floorplan.py`` holds each level's longest chain to the
       slice's; ``scan-shift-top`` shifts all 30 chains (runs/top_scan_split.rst)
     - covered: both pass
   * - R23
     - The records gave the worst slacks but not the paths behind them,
       and the top's hold margin of +3.8 ps at FF had no named cause.
     - moderate
     - ``make worst-paths`` writes the worst setup and hold paths at SS
       and FF of each level and of flat timing. The top's thin hold
       was on the pixel inputs, which the clock ECO stage now repairs with
       10 ps more margin.
     - runs/worst_paths.rst, and the sign-off of the top after the change
     - covered: the top's worst hold at FF is now +9.2 ps
   * - R24
     - Mutant survivors: slice 0's reset held high, the line-store read
       bypass that never fires, and a burst buffer with 15 tile slots,
       which the specification gave no depth for the W path to check
       against.
     - moderate
     - The four-state reset run checks every slice's outputs through each
       core reset. The slice bench fails if the bypass ever fires, since a
       line has at least 16 groups. The specification gives the beats each
       stream takes with W held (section *Merge and AXI write master*).
     - ``make reset-x``, the slice testbench, ``stalls``
     - covered: each fails on a copy of the RTL with its mutant and passes
       on the RTL
   * - R25
     - The Makefile included the equivalence step by the name of a tool,
       outside ``tools/``.
     - minor
     - The include is named after its step.
     - ``git grep`` of the four tools' names outside ``tools/``
     - covered: no match
   * - R26
     - One column of the four 64x256 burst buffers (187.9 um) in a top core
       about 281 um high always covers the die centre, where the clock
       trunk splits for the four slice clock pins at about y = 81.5 and
       218.2 um. Branches routed round the column came out 152 um against
       88 um, a trunk over the SRAMs got repair buffers (run t29), and one
       beside them was 78 ps late (run t31).
     - serious
     - The burst buffers stand in two columns of two facing a central
       strip, the west slices' buffers in the west column and the east
       slices' in the east. Each is centred on its slice's code outputs,
       so one pair lies in each half and the floorplan stops if a buffer
       comes within 1.08 um of a clock branch's height. The trunk runs up
       the strip on the spine's axis.
     - the top's clock report at SS and FF (branch delays, spine skew),
       runs/mattagami_fbc.large.png, runs/floorplan_1_2.rst (t36)
     - covered: branches 165.8 to 182.1 ps at SS, spine skew 51.1 ps at
       SS and 37.5 ps at FF in release 1.2 (run t47)
   * - R27
     - The trunk's share of the 650 ps insertion limit is 650 ps less the
       slice's largest published latency. Release 1.1 reached the slice
       clock pins at 242.3 to 286.0 ps with branch lengths matched within
       2 um, and nothing judged each branch against its share.
     - minor
     - ``check_clocks.tcl`` judges each branch, from ``core_clk`` to a
       slice's clock pin at SS, against 650 ps less the highest latency in
       the slice's SS clock report, and prints the four delays and their
       spread. The branches keep matched lengths, and the leaves are
       balanced to the port registers' mean arrival.
     - ``make check-clocks-top``, runs/own_checks.rst
     - covered: fails on a slice report of 420 ps, passes on t36 with a
       share of 455.1 ps
   * - R28
     - Nothing placed the register file, and in release 1.1 the placer put
       it about 225 um from the ``hclk`` pin, so the ``hclk`` latency rose
       from 129 / 155 ps to 230 / 249 ps.
     - minor
     - The register file, with the gates that synthesis left unnamed and
       whose neighbours mostly belong to it, is fenced into the south band
       under the south-east slice. The AHB pins lie over the fence and
       ``hclk`` at its middle.
     - the ``hclk`` latency in the top's slow view (runs/handoff_checks.txt),
       runs/floorplan_1_2.rst (t34 to t36)
     - covered: 85.4 / 97.7 ps at SS in release 1.2 (run t47)
   * - R29
     - The M6 straps of the spine have a pitch of 5.4 um. A channel of 6.9
       to 7.8 um between the slices of a side, or a new slice height, can
       put a strap within 0.1 um of a slice edge, the M6 spacing fault of
       run t29.
     - minor
     - The channel stays 8.1 um and the south band 16.2 um. With the slice
       128.52 um high the nearest strap lies 0.615 um below the north
       slices' lower edge, and a strap at the height of their upper edge
       stops 0.342 um short of the east slices.
     - sign-off's DRC of the top (runs/mattagami_fbc.signoff.txt)
     - covered: no DRC violation in run t47
   * - R30
     - The top's hold at SS is +0.5 ps at sign-off (release 1.2, run t47),
       on ``u_frame_ctrl.stream[0].data_q`` to ``u_port0.out_data_r``, one
       inverter between rising-edge registers. The frame control hangs on
       ``clock_leaf1`` by its quadrant and the port registers on
       ``clock_leaf0``, and the two clocks share only the trunk (64 ps apart
       at SS). No hold buffer is on the path, so cutting hold buffers cannot
       mend it.
     - major
     - Each stream's register slice and frame-control registers hang on
       the leaf of the slice that they feed (flow/top/cts.tcl), and the
       clock stage stops if it finds none of them.
     - top sign-off's slack check, flat timing
     - covered: +23.0 ps at SS and +6.5 ps at FF in both modes in release run t56, and +27.0 ps at SS on that path
   * - R31
     - The top's hold buffers take 6.98% of its cell area against the 7%
       limit (run t47), so any re-route fails the limit. The repair pads
       ends that meet its margin narrowly at every call: on the global
       routes it added 3,727 buffers for 147 ends under 2 ps, and sign-off
       still read +16 to +25 ps on the pixel inputs at FF.
     - major
     - Every hold repair of the top buffers only the ends under its margin
       (``repair_hold``, and the routed repair with the same option).
     - own cell check (``make check-cells-top``), ``make hold-groups``
     - covered: 4.27% in release run t56
   * - R32
     - Every input's hold counts from one reference register near the mean
       clock arrival, which shares only the trunk with the capture register
       and gets no reconvergence credit. The derates after the split put
       the two clocks 28 to 35 ps apart at FF for the pixel inputs, so each
       of the 1,048 pixel endpoints needs about two hold cells whatever the
       placement, and a budget that ignores it is missed.
     - minor
     - The floor is counted in the top's hold-buffer budget (160 um² for
       the pixel inputs), and the clock ECO repairs the pixel and scan
       inputs 4 ps beyond the rest for the reference's extraction.
     - ``make hold-paths``, ``make hold-groups``
     - covered: 183.9 um² on the pixel inputs and +6.5 ps at FF in release run t56
   * - R33
     - A grid changed after the trials changes the placement and the route
       (run t48 moved most cells and 30 more were buffered), so trials
       judged on one grid say nothing of the released one.
     - minor
     - The grid is decided first, by one trial with the ECO stage's straps
       in the grid stage (t48, and t50 with the new repair). Both pairs
       gave more hold buffers on the single grid, so the ECO stage stays
       and every later trial used that grid.
     - runs/hold_1_3.rst
     - covered: runs t47 to t52
   * - R34
     - Global route reads hold optimistically and the clock ECO adds
       buffers after routing, so a trial judged there is misjudged: run t49
       repaired to +2.7 ps at FF on the global routes, left the flow at
       +8.2 ps at SS and had +0.9 ps at SS at sign-off.
     - minor
     - Each trial is decided on the routed layout after the clock ECO, by
       sign-off's slack and clocks checks in a folder of its own and the own
       cell check. Global route only rejects a trial.
     - runs/hold_1_3.rst
     - covered: runs t49 to t55
   * - R35
     - A target for the hold-buffer share without a budget by group gives
       no way to tell which group to fix or when a trial is good enough.
     - minor
     - A budget by group from the measured groups of t47 and the stage that
       inserted each buffer: 513 um² for 6%, 98 um² of it in hand for a
       re-route, a margin step and the gap to sign-off.
     - runs/hold_1_3.rst
     - covered: 373.2 um² in release run t56
   * - R36
     - A spare flip-flop that is not a scan flop can be neither loaded nor
       read by scan, so a change that takes one breaks full scan. A
       rising-edge spare cannot take the place of a port register in a
       port lane, whose port registers work on the falling edge.
     - serious
     - Each cluster holds a scan flop, ``SDFHx1``, and ``SDFLx1`` in the
       fences ``port_lane0`` to ``port_lane3``. While spare, its CLK, SE,
       SI and D are tied low and it is on no chain. A change that takes it
       splices it into a chain of its own clock and edge. The floorplan
       check requires every scan flop to be on a chain, and lets a spare
       off only while its CLK is tied.
     - the spare checks of ``scripts/check_floorplan.py`` on the release
       layout, and the scan shift run of the first change that takes a
       flip-flop
     - not yet run: the spare and scan checks passed on the release layouts
       (runs s37 and t62), and no change has taken a flop
   * - R37
     - A metal-only change routed in place lets the router move the
       neighbouring wires and clock trunks, which costs up to 7 ps of
       slack on this kit. The top's hold at FF was +6.5 ps in release 1.3
       (run t56).
     - serious
     - The changed nets are routed alone with every other wire held, as
       special wiring in a scratch database whose routes are spliced back
       (*Mattagami-FBC integration notes*, section *Spare cells and
       metal-only changes*).
     - the margins in the release record (section *Room for a change* of
       the integration notes), and the first change's frozen check and
       slack
     - covered: release 1.4.1 (run e8) routed its 31 nets alone with
       54,824 nets held, its frozen check kept M5 to M9 and V4 to V8, the
       base layers, placement, clock tree and pins, and top hold at FF
       stayed +8.1 ps and spine skew at SS 53.4 ps (runs/eco_1_4_1.rst)
   * - R38
     - The frozen check of a change compares it with a rebuild of the
       release, not with the released layout. A rebuild at another thread
       count routes differently, and the check would pass a change whose
       base layers differ from the released masks.
     - serious
     - Each release commits a base-layer fingerprint of each level
       (``scripts/base_fingerprint.py``, ``eco/*.base.txt``), with every
       instance's master, origin, orientation and placement status, fill,
       decap and tap cells included. The ECO flow stops unless its rebuilt
       start matches it, and ``make signoff`` refuses a thread count other
       than 4.
     - the fingerprint check, seen to fail on a database with one cell
       moved
     - covered: the check passed on the release build (runs s37 and t62)
       and failed on a copy with one cell moved (runs/own_checks.rst). The
       ECO of release 1.4.1 started only once its rebuilt start matched
       both levels' fingerprints (run e8)
   * - R39
     - A change in the slice gives new slice views, but the top is built
       and timed with the released ones, and flat timing and the hand-off
       read those. The slice's change would never reach the block.
     - serious
     - A slice change comes with a top ECO configuration that reads the
       slice's new views and the patched RTL, keeps the top's base layers,
       and feeds flat timing and the hand-off.
     - the top's sign-off and flat timing of the first slice change
     - not yet run, since no slice change has been made
   * - R40
     - The first mix of a cluster had no AND, OR or AO gate and no
       tie-high cell. The likely first change, a read-only ID register,
       needs about ten OR or AO gates into the read data, which would take
       two cells each, and its constant ones need a tie-high.
     - minor
     - The cluster holds an AND2, an OR2, an AO21, an AO32 (in place of an
       AOI22, from the counts of the release 1.3 netlists) and a tie-high
       cell.
     - the spare mix check of ``scripts/check_floorplan.py`` on the release
       layout
     - covered: the mix check passed on runs s37 and t62
   * - R41
     - The register file's fence of 525 um² held about three clusters at
       the mean density, and a share by area can round below that, while
       the likely first change needs two flip-flops and about fifteen
       gates there.
     - minor
     - The fence gets at least three clusters whatever its share by area.
     - the count by fence of the spare checks on the release layout
     - covered: the fence holds three clusters in run t62
   * - R42
     - A spare flop clocked from the nearest leaf rather than from the leaf
       of the register that feeds it can miss hold at FF by up to the skew
       between the two leaves.
     - minor
     - A spare flop that a change takes hangs on the leaf net of the
       register that feeds it, and is checked for hold at FF and for skew.
     - hold at FF and the clock report of the first change that takes a
       flip-flop
     - not yet run, since no change has taken a flop
   * - R43
     - Spares made before the top's incremental global placement would be
       moved by it, and by legalization after it.
     - minor
     - The spares are FIRM. Each later stage compares every spare with the
       record that the spare stage wrote (``spares.txt``) and stops on any
       difference.
     - the spare record check in every stage of the release run
     - covered: every stage of the release build kept its spares (runs s37
       and t62)
   * - R44
     - A spare buffer used as a hold delay keeps its spare's name and is a
       ``BUFx2``, while the own cell check counts hold buffers by the name
       ``hold*`` or an ``HB*`` master, so the hold-buffer share would miss
       it.
     - minor
     - A spare buffer that a change uses as a hold delay counts among the
       hold buffers.
     - own cell check of the first change that uses one
     - not yet run, since no change has used a spare buffer
   * - R45
     - The slice's clock report counted the spare flops' tied clock pins,
       whose latency is minus infinity, so the mean latency that the top's
       checks read from it was lost.
     - major
     - The report leaves the spare flops out.
     - the slice's clock report of the release run
     - covered: the slice's clock report of run s37 counts its 4,274
       registers, 164.7 to 189.3 ps at SS
   * - R46
     - At the top the spares went in at the first global placement, before
       port buffering and the repair of long wires added their buffers.
       Those buffers lay up to 75 um from a cluster (run t57), under the
       west slices and by the pixel pins, and a slew buffer of the clock
       tree's repair lay 19.9 um from one (t58), against the limit of
       20 um.
     - major
     - The search for cells out of reach runs again after port buffering
       and after the tree's repairs, each time ahead of legalization, and
       adds clusters where a cell lies over 16 um from one.
     - the spare reach check of the release layout
     - covered: the farthest cell lies 15.7 um from a cluster in run t62
   * - R47
     - The own spare check requires every spare input on its cluster's
       tie-low net and every output open, so the first used OR2 fails the
       floorplan check of the change's layout, and ``make signoff`` records
       the own checks as failed while every figure of release 1.4 holds.
     - serious
     - The check reads the change's mapping table
       (``eco/id_register.map.csv``). A mapped pin must be on its mapped net
       alone, and every other spare pin stays on its tie-low net or open.
     - the floorplan check of the change's layout, seen to fail on a mapped
       pin on a wrong net and on an unmapped spare pin untied
     - covered: passed on run e8 and failed on both bad inputs
       (runs/own_checks.rst)
   * - R48
     - All inputs of a cluster share one tie-low net, so untying one pin
       changes that net. Held as special wiring, its stub still lands on
       the untied pin and shorts tie-low to the new signal. Rerouted, the
       frozen check counts it among the rerouted nets, over a goal of the
       mapping's nets alone.
     - serious
     - The mapping table names the tie net that each used pin leaves. The
       edit removes those nets' wires with the changed ones, they are
       routed again with them, and the goal counts them: 28 nets of the
       map and 3 tie-low nets.
     - the route of the change and its frozen goals
     - covered: 31 nets rerouted against a goal of 31, with no router
       violation and every net whole (run e8)
   * - R49
     - The cell fingerprint hashes the components alone. A rebuild that
       routes one net otherwise with the same cells matches it, and the
       change's mask list, judged against that rebuild, would call a layer
       unchanged that differs from release 1.4's mask.
     - serious
     - The fingerprint gains a digest of each GDS layer of both levels,
       taken from a clean release build at four threads. The change stops
       unless the rebuilt start matches every line, and the changed masks
       are listed from the digests.
     - the fingerprint check, seen to fail on a GDS with one shape moved,
       and the mask list of release 1.4.1
     - covered: failed on one M3 box moved by 1 unit (runs/own_checks.rst),
       passed on the rebuilt start, and listed 7 changed masks (run e8)
   * - R50
     - The lock compares only ``rtl/``, ``tb/`` and the limits, which the
       change leaves alone, and the locked testbench runs simulate the
       released files. A patch that dropped the unmapped-word loop would
       pass every check.
     - serious
     - The testbench patch only adds checks and changes the two
       expectations that word 10 breaks. CI runs the change's lock, design
       and bench checks on the patched copy. The patches are to join the
       lock once release 1.4.1 is released.
     - CI, and the change's bench check
     - covered: CI ran them on the patched copy, and the patched bench
       failed on the released RTL and on three faulty RTL patches
       (runs/eco_1_4_1.rst)
   * - R51
     - The spare gates, their tie nets and the port buffers are
       dont-touch, so the change's first edit is refused.
     - minor
     - The edit clears dont-touch on exactly the mapped spares, their tie
       nets and the seven port buffers, and sets it again after the edit.
     - the edit's log
     - covered: 21 instances and 3 nets cleared and set again (run e8)
   * - R52
     - The testbench's reset-value loop also expects 0 from word 10, and
       the register table lacks ``ID`` and its reset value.
     - minor
     - The testbench patch expects 0x4642_0101 there, and
       *Mattagami-FBC interface* lists ``ID`` with its reset value.
     - the change's bench check
     - covered: every bench run passed on the patched copy (run e8)
   * - R53
     - A cluster holds one OR2, and an AO32 in place of the AOI22 first
       planned, so seven ORs cannot each take an OR2.
     - minor
     - The mapping names what serves as each further OR: an AO21 or an
       AO32 with its spare inputs on the OR's own nets, or a NOR2 and an
       inverter (*Mattagami-FBC specification*, section *Metal-only change
       of release 1.4.1*).
     - equivalence of the change's netlist with the patched RTL
     - covered: equivalence and the RTL check passed (run e8)
   * - R54
     - The grid also lies on M1, M2 and M5 to M7, so a frozen table that
       holds every layer that the new routes avoid would also hold M1,
       which any change alters at the pins.
     - minor
     - The frozen table holds M5 to M9 and V4 to V8, which neither the old
       nor the new routes of the changed nets use.
     - the frozen check of the change
     - covered: those layers unchanged (run e8)
   * - R55
     - The router spaces new wires from special wiring by the layer's own
       spacing, so a new read-data wire passed an ``hclk`` tree wire on M4
       at 24 nm against the clock rule's 48 nm (trial e4).
     - major
     - The held wires of the clock rule are widened by the spacing that the
       rule adds, the changed nets are routed under the rule, and an own
       check stops the flow where a new wire lies within a clock rule's
       spacing.
     - the own spacing check of the change's layout, seen to fail on the
       route of trial e5
     - covered: no place in run e8, 5 box pairs at one place on the route
       of e5 (runs/eco_1_4_1.rst)
   * - R56
     - CI's router gate read the detailed route's report at both levels,
       from before the top's grid straps, the slice's routed repairs and
       the fill of each level. A marker made by one of them showed in no
       report that CI reads, and sign-off's DRC deck checks a sample of
       windows only.
     - major
     - Each level checks its final layout with the router's rules after
       every repair and the fill, and the gate and CI read that check. A
       missing check or an unreadable line stops both.
     - the final check of each level in CI, seen to fail on a report with
       one marker, on a missing report and on a line that is not a marker
     - covered: 0 markers at both levels (runs s39 and t65)
   * - R57
     - The reset ports' false path to every register data pin gave as its
       reason a consensus term that the bypass no longer has, and would
       have left a later use of a reset port as data untimed.
     - minor
     - The exception is removed. The timer follows no path from the ports
       past the synchronizers, and every path from them keeps the 900 ps
       bound.
     - sign-off's exception, constraint and slack checks
     - covered: no exception from the reset ports but the hold and
       ``HREADYOUT`` ones, slack met (run t65)
