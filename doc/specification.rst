Mattagami-FBC specification
===========================

Mattagami-FBC is a fixed-rate frame-buffer compressor for the display path
of a mobile SoC. It sits between the GPU's render output and the memory
fabric. The frame is cut into four vertical stripes of up to 1,024 pixels.
Each stripe arrives as its own 128-bit AXI4-Stream of RGBA8888 pixels, four
pixels a beat, and is coded by one slice partition into 64x1-pixel tiles of
exactly 128 or 96 bytes. The spine collects the tiles, merges the four
slices and writes them through one 256-bit AXI4 write master at linear
addresses, which the display controller reads back.

The block is built in ASAP7 for a 1.11 GHz core clock. This document is the
plan: it fixes the function bit for bit, the pipeline, the clocks and
resets, the floorplan and the budgets. The customer's requirements are
cited as the specification's requirements. What is seen at the ports and
registers, and what happens when requests meet, is given in
*Mattagami-FBC interface* (doc/interface.rst).

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Slice partition, hardened
     - ``fbc_slice``
     - ``u_slice0`` to ``u_slice3``, stripe *s* in ``u_slice``\ *s*
   * - Top, with the spine as its own logic
     - ``mattagami_fbc``
     - one

``PIXEL_LANES`` is the number of pixels that a slice processes a cycle. It
is 4, or 2, at which a slice takes a beat every other cycle. Elaboration
rejects any other value. It is a default inside ``fbc_slice`` and is never
overridden at an instance.

A *sample* is one channel of one pixel. A *group* is four horizontally
adjacent pixels, one input beat, 16 samples. A *tile* is 16 groups of one
line, 64 pixels.

Pixel format and framing
------------------------

A beat carries pixels ``p`` = 0 to 3, left to right, pixel ``p`` in
``tdata[32p+31:32p]``. Within a pixel, channel ``c`` (0 R, 1 G, 2 B, 3 A)
is in bits ``[8c+7:8c]``. Sample ``i`` of a group is ``i = 4p + c``.

A stripe line has ``W`` pixels, ``W = 64 T`` with ``T`` (tiles per stripe
line) from 1 to 16, so a line has ``G = 16 T`` groups. A frame has ``H``
lines, 1 to 4,096. ``tuser`` marks the first beat of a frame and ``tlast``
the last beat of each line. Group ``x`` (0 to ``G``-1) of line ``y`` holds
pixels ``4x`` to ``4x+3``. It belongs to tile ``t = x >> 4`` at position
``g = x & 15`` in that tile.

Coding
------

The coding is defined on one stripe. The decoder needs only the tile data
and its own reconstruction of the line above. Every slice codes its
stripe independently.

Line above and carried error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``A[k]`` is the reconstructed pixel in column ``k`` of the line above, and
``A[k].c`` its channel ``c``. Outside the stripe the edge column is
repeated: ``A[-1] = A[0]`` and ``A[W] = A[W-1]``. On the first line of a
frame every ``A[k].c`` is 128.

``e[k].c`` is the quantization error carried down from the sample above,
a 4-bit signed value from -8 to 7. On the first line of a frame it is 0,
whatever the error SRAMs hold.

Target
~~~~~~

With input sample ``v`` and the channel's weight code ``wc`` (0 to 3, from
the ``WEIGHTS`` register), the target of the sample is::

    t = clamp((v + ((e * wc) >>> 2)), 0, 255)

``>>>`` is an arithmetic shift right (a floor division by 4). The weight
codes 0 to 3 give weights of 0, 1/4, 1/2 and 3/4.

``B`` is the target of the group's first pixel (``p`` = 0), 32 bits,
channel ``c`` in bits ``[8c+7:8c]``.

Predictions
~~~~~~~~~~~

For the sample of pixel column ``k = 4x + p`` and channel ``c``, with
``k0 = 4x`` the group's first column, the four modes predict:

.. list-table::
   :header-rows: 1

   * - Mode code
     - Mode
     - Prediction ``P``
   * - 0
     - gradient
     - ``clamp(B.c + A[k].c - A[k0].c, 0, 255)``
   * - 1
     - above
     - ``A[k].c``
   * - 2
     - averaged above
     - ``(A[k-1].c + 2 A[k].c + A[k+1].c + 2) >> 2``
   * - 3
     - flat
     - ``B.c``

No prediction reads the current line's reconstruction. Gradient and flat
predict pixel 0 exactly, and their code carries ``B``.

Quantization
~~~~~~~~~~~~

The residual is ``d = t - P``, from -255 to 255. At step ``q`` from 0 to 6
the quantized residual is::

    qr = d                                  q = 0
    qr = (d + (1 << (q - 1))) >>> q         q = 1 to 6

and the reconstruction is ``r = clamp(P + qr * 2^q, 0, 255)``. Step 7
sends no residual: it always uses flat mode with a width field of 0, and
``r = B.c``.

The width ``w`` of a mode at a step is the smallest ``n`` from 0 to 9 for
which every one of the 16 ``qr`` values lies in ``[-2^(n-1), 2^(n-1) - 1]``,
with ``n = 0`` only when all 16 are zero. A value of -1 alone gives a width
of 1.

Group code
~~~~~~~~~~

A group code is a bit string, sent least significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - mode
   * - ``[4:2]``
     - step ``q``
   * - ``[8:5]``
     - width ``w``
   * - ``[40:9]``
     - ``B``, present in gradient and flat modes only
   * - ``h + 16 w - 1 : h``
     - residuals, sample ``i`` in ``[h + i w + w - 1 : h + i w]``, two's complement

``h`` is 41 in gradient and flat modes and 9 in the others. The length of
mode ``m`` at step ``q`` is::

    L(m, q) = 9 + 32 [m is gradient or flat] + 16 w(m, q)      q = 0 to 6
    L(flat, 7) = 41

A mode is allowed at a step only when its length is at most 128 bits.
``Lbest(q)`` is the least allowed length at step ``q``. Where several modes
give it, the lowest mode code wins. A step with no allowed mode has no
``Lbest``. Step 7 always has ``Lbest(7) = 41``.

Rate rule
~~~~~~~~~

Each tile has a budget ``N`` of 1,024 bits (``RATE`` = 0, 128 bytes) or 768
bits (``RATE`` = 1, 96 bytes), and a share ``S = N / 16`` of 64 or 48 bits.
Before group ``g`` of the tile the remaining budget is ``R(g)``, with
``R(0) = N`` and ``R(g+1) = R(g) - L(g)``, where ``L(g)`` is the length of
the code chosen for group ``g``. The reserve that group ``g`` must leave is::

    res(g) = max(41 (15 - g), S (13 - g))           the second term taken as 0 below 0

The first term is what the remaining groups need at step 7. The second is
a spending cap: after group ``g`` at most ``(g + 3) S`` bits have been
spent, so a detailed start can run at most two shares ahead and the end of
a tile keeps picture data. Group ``g`` takes the finest (lowest) step ``q``
whose ``Lbest(q) <= R(g) - res(g)``, and the mode that gives ``Lbest(q)``.

The specification's requirements compare the remaining budget with the
reserve at the coarsest step alone. The cap term refines that reserve,
because without it a noisy tile spends its budget on the first seven groups
and the rest of the tile carries headers only (*Mattagami-FBC design
review*, R14).

Step 7 always fits. ``R(0) - res(0)`` is 192 or 144, at least 41. If group
``g - 1`` fitted, ``R(g) >= res(g - 1)``, and ``res(g - 1) >= res(g) + 41``
holds for every ``g`` of the table below, because the first term falls by
exactly 41 a group and the second, where it binds, by ``S`` (48 or 64). A
tile therefore never exceeds its budget, and every group gets at least 41
bits.

The reserve table, ``res(g)`` for ``g`` = 0 to 15:

.. list-table::
   :header-rows: 1

   * - ``N``
     - ``res(0)`` to ``res(15)``
   * - 1,024
     - 832 768 704 640 576 512 448 384 320 256 205 164 123 82 41 0
   * - 768
     - 624 576 533 492 451 410 369 328 287 246 205 164 123 82 41 0

Reconstruction and error
~~~~~~~~~~~~~~~~~~~~~~~~

With the chosen mode and step, each sample gets its reconstruction ``r``
(above) and the error ``err = clamp(t - r, -8, 7)``. ``r`` becomes ``A`` of
the line below and ``err`` its ``e``.

Tile and memory layout
~~~~~~~~~~~~~~~~~~~~~~

The 16 group codes of a tile are joined in order, least significant bit
first, group 0 at tile bit 0, and the tile is filled with zeros to ``N``
bits. Tile bit ``j`` is bit ``j mod 8`` of tile byte ``j / 8``. The tile of
stripe ``s``, line ``y`` and tile column ``t`` is written at::

    FRAME_BASE + ((y * 4 + s) * T + t) * TB          TB = N / 8 = 128 or 96 bytes

``FRAME_BASE`` is 32-byte aligned, so every tile starts on a 32-byte beat.
Beat ``b`` of a tile holds tile bytes ``32b`` to ``32b+31``, byte ``j`` of
the beat in ``WDATA[8j+7:8j]``.

Throughput and latency
----------------------

At ``PIXEL_LANES`` = 4 each slice accepts one beat every cycle, so the block
takes 16 pixels a cycle. At 2:1 a slice emits on average 64 bits a cycle,
and the four slices fill one 256-bit W beat every cycle, so the W channel
has no idle cycle in steady state and the merge must switch between burst
buffers without a bubble. At 8:3 the W channel is 75% busy.

A group's code leaves the slice a fixed number of cycles after its beat
enters, at most 12, with no backpressure. The slice never stalls and never
refuses a beat. Flow control is the spine's: it sends a tile's first beat to
a slice only while that slice's burst buffer has a free tile slot, and it
sends at most one beat every ``4 / PIXEL_LANES`` cycles. An AXI stall
therefore stops the input streams at the north register slices and never
the slice pipeline.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Stream input and group alignment
     - ``fbc_align``
     - input port registers, line and tile position, first-line flag,
       framing check of ``pix_last``, SRAM read addresses
   * - Line store
     - ``fbc_line_store``
     - two 256x128 SRAMs for the reconstructed line above, two 256x64
       SRAMs for the carried error, one-entry write buffer
   * - Predictor bank
     - ``fbc_predict``
     - targets, four predictions per sample, residuals, ``Lbest`` of every
       step
   * - Rate controller
     - ``fbc_rate``
     - the one-cycle budget update and step choice
   * - Quantizer with error diffusion
     - ``fbc_quant``
     - quantized residuals, reconstruction, carried error
   * - Bit packer
     - ``fbc_pack``
     - header and 16 residuals joined into one group code, output port
       registers

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - 1
     - input port registers
   * - 2
     - group and position, SRAM read addresses
   * - 3
     - context ``A[k0-1]`` to ``A[k0+4]``, carried error, targets
   * - 4
     - predictions and residuals of the four modes
   * - 5
     - code length of each mode at each step
   * - 6
     - ``Lbest`` and its mode at each step, thresholds ``Lbest(q) + res(g)``
   * - 7
     - rate loop: remaining budget and step
   * - 8
     - quantized residuals, reconstruction and carried error, SRAM writes
   * - 9
     - group code and its length
   * - 10
     - output port registers

The rate loop is the only loop. In its one cycle it subtracts the last
chosen length from the remaining budget, compares the result with the
thresholds of edge 6, and picks the finest step that fits.

Line store
~~~~~~~~~~

The SRAMs are paired by group parity, not by line. Even groups live in one
256x128 and one 256x64 SRAM, odd groups in the other pair, at word
``x >> 1``. The line above is read one group ahead (word ``x+1`` while group
``x`` is in the context stage, and word 0 of the next line during a line's
last group), and the new line is written in place behind the read. In a
steady stream the read and the write of a cycle fall in different SRAMs.
Bubbles and line ends can put them in one SRAM, so a one-entry write buffer
holds the write for a cycle, and a read of the buffered word takes the
buffer's data. Consecutive reads always alternate SRAMs, so one entry is
enough. A line has at least 16 groups, so a read always finds the line
above already written.

The kit's SRAM model ORs a write into the stored word. Every simulation of
the project uses its own SRAM models (sram/), which overwrite.

Two lanes
~~~~~~~~~

At ``PIXEL_LANES`` = 2 a slice takes one beat every other cycle and
processes the group's two pixel pairs in consecutive cycles through
datapaths of half the width. The rate loop then runs once every two
cycles. The group code, its length and the 12-cycle bound are the same.

Spine
-----

The spine is the top's own logic. From north to south it holds:

- one AXI4-Stream register slice for each stream, next to the ``pix*`` pins
- the frame start, the beat pacing and the slot credits for each slice
- port registers on the falling edge of ``core_clk`` next to each slice's
  ports, for the pixel beats, ``rst_n`` and configuration out, and the
  group codes and status in
- a burst buffer for each slice (``fbc_burst_buffer``), a 64x256 SRAM as 16
  tile slots of four 256-bit words, with the code joiner, a write queue and
  tile descriptors
- the 4:1 merge (``fbc_merge``), round-robin over the slices that hold a
  whole tile
- the AXI4 write master (``fbc_axi_writer``)
- the AHB-Lite register file (``fbc_regs``) on ``hclk``, with the
  configuration handshake into ``core_clk`` and the status back

Frame start
~~~~~~~~~~~

A frame starts for all four streams at once. The spine starts frame *n*
when all four register slices hold a ``tuser`` beat, the core is enabled,
its configuration is valid, and fewer than four frames are unfinished.
From then on each stream takes exactly ``G H`` beats for that frame,
whatever ``ENABLE`` does, and then waits for the next frame start. A frame
is unfinished from its start until its frame-done event. While a stream
waits for a frame start, a beat without ``tuser`` is taken and dropped and
counts as a framing error of that stripe. Inside a frame a beat with
``tuser`` is coded as data and counts as a framing error. Each is counted
when the spine drops the beat or passes it to the slice. The slice counts a
``tlast`` that does not match the configured width as a framing error too.

Burst buffer
~~~~~~~~~~~~

The joiner appends each group code to the tile's bit string and writes
each 256-bit word of the tile as it fills. At the tile end it writes the
partly filled word. Words that would hold only zero fill are not written:
the tile descriptor records how many words hold data, and the merge sends
zero words for the rest. A cycle can therefore complete at most two words.

The SRAM has one port and no write mask, so reads and writes take turns.
A read run of a tile (its data words, four cycles at most) has priority,
and the words completed meanwhile wait in a write queue of four entries.
The merge does not start a read run from a buffer whose queue holds a word.
A tile slot is taken when the spine sends the tile's first beat to the
slice and freed when the merge has read the tile's last data word.

Merge and AXI write master
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge takes tiles round-robin over the slices that hold a whole tile.
Each tile is one INCR burst of ``TB / 32`` beats (4 or 3) with ``AWSIZE`` of
32 bytes, cut in two where it would cross a 4 KB boundary. All bursts use
one ID, so responses return in order. A response other than OKAY sets the
sticky ``AXI_ERROR`` status. The frame-done event of frame *n* comes with
the write response of the last burst of the frame's last tile, counting
bursts rather than tiles.

The W path holds four beats: the merge reads a word from a burst buffer only
while fewer than four beats are in its read stage and the AXI master's W
queue together, and the head of the W queue drives the W channel. Because a
slot is freed when the merge has read the tile's last data word, the first
tile that the merge takes while ``WREADY`` is low frees its slot. At 2:1
its four beats fill the W path. At 8:3 the fourth beat is the first word of
the next tile, which frees that slot too only if the tile holds one data
word. ``AWREADY`` does not change this, because the master queues the
addresses of four tiles and W beats may run ahead of their address.

With ``WREADY`` held low from the start of a frame, the block idle before
it and every stream offering beats, each stream takes exactly 258 beats:
256 for the 16 tiles in its burst buffer and two in its register slice. The
stream whose tile went into the W path takes 16 beats more, 274 in all. At
2:1 exactly one stream does, so the four streams take 1,048 beats together.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 900 ps (1.11 GHz)
     - slices, burst buffers, merge, AXI master, core side of the register file
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - AHB-Lite register file

Either clock can run at a longer period than its rated one, provided the
``hclk`` period stays below six ``core_clk`` periods.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are 1, and each scan chain holds registers of
one clock and one edge only. Uncertainty is 27 ps for setup and 8 ps for
hold in both modes. OCV is 5% at the SS (0.63 V, 100 C) and FF corners, and
10% on the SRAMs, which have only a typical view.

``core_rst_n`` and ``hresetn`` are asynchronous and active low, and each is
synchronized in its own domain. The synchronized core reset reaches each
slice as the registered input ``rst_n``. Every other register resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. The
reset synchronizers are the only asynchronous-reset registers, and
``test_mode`` bypasses them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 rising ``core_clk`` edges, with ``core_clk`` running
     - every core register, the slices, burst buffers, merge, AXI master
       and the core side of the handshake; the configuration becomes invalid
   * - ``hresetn``
     - 4 rising ``hclk`` edges, with ``hclk`` running
     - the register file, the handshake request and the status
       synchronizers on ``hclk``

While a domain is in reset no port of it takes a transfer: ``pix*_tready``
is 0, no AXI valid is raised, and an AHB transfer that arrives while the
register file is still held by its synchronized reset waits with
``HREADYOUT`` at 0 until the register file is out of reset.

A slice registers its ``rst_n`` once more inside, so a beat in the first
cycle after ``rst_n`` rises would be lost. The spine never sends a beat in
that cycle, and the runs that offer beats in the first cycle after a core
reset check that every beat reaches memory exactly once.
``core_rst_n`` is also the ARESETn of the AXI port, so the fabric's port
must reset with it. The outcome of a reset of one domain alone is given in
*Mattagami-FBC interface*, section *Resets*.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The configuration (rate, stripe width, frame height, weights, base)
crosses from ``hclk`` to ``core_clk`` by a four-phase handshake whose
request resets to 0. A write to a configuration register marks it dirty.
When dirty and no transfer is in flight, the register file copies the
configuration into a shadow, raises the request, and holds the shadow until
the acknowledge has returned to 0. The core loads the shadow only while it
is disabled and drained, or while its configuration is invalid, and then
acknowledges. A core reset makes the configuration invalid; the register
file sees that through a synchronizer and sends its configuration again.

``ENABLE`` reaches the core as a level through a synchronizer, and the
register file holds that level at 0 while a transfer is dirty or in flight.
The core therefore never sees a new enable ahead of the configuration that
goes with it. The register file changes the level that it sends only once
the core's echo (below) matches it, so the core sees every level, however
briefly ``ENABLE`` was set. While the core is in reset the level follows at
once, since the core takes it afresh when it leaves reset. The core starts
a frame only while it sees enable and its configuration is valid. An
``hclk`` reset alone acts on the core as ``ENABLE`` falling.

Status crosses back through synchronizers that reset to busy. The core
sends its enable as it sees it (the echo) and a quiet level (disabled,
drained and configuration valid). The core is drained when every frame
that it has started has had its frame-done event. ``STATUS.IDLE`` is 1 only
when ``ENABLE`` is 0, the register file sends 0 and the echo matches it, no
transfer is dirty or in flight, and the core is quiet, so a read after any
``ENABLE`` write or after an ``hclk`` reset never reports idle early. Events (frame
done, framing errors, AXI errors) cross as Gray-coded counts.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan: every register but the reset synchronizers' is a scan flop,
stitched after placement by location. Scan ports are declared in the RTL
of both levels, with outputs tied low until stitching. Clock gates,
synchronizers and SRAMs stand behind wrappers (``fbc_clock_gate``,
``fbc_sync``, ``fbc_reset_sync``, ``fbc_sram_*``). The clock gates take
``test_mode`` on their test enable.

Shift time is set by the longest chain, so no chain of the top may be
longer than the slice's longest. The slice's 4,274 flops form four chains
of 1,068 or 1,069 (run s24). The spine's registers are split by clock and
edge, and each group by location into chains of equal length, as many as
keep them within 1,069 flops. No chain then mixes clocks or edges, and no
chain needs a lockup latch. With the counts of run t25 the spine needs 14
chains, and the top has 30 with the 16 of the slices.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Chains
     - Numbers
   * - rising edge of ``core_clk``
     - 11,527
     - 11 (11,527 / 1,069 rounded up)
     - 16 to 26
   * - falling edge of ``core_clk``, the port registers
     - 1,140
     - 2
     - 27, 28
   * - ``hclk``
     - 250
     - 1
     - 29

Floorplan
---------

The top is a rectangle with a vertical spine down its middle, from the north
edge to a south band, and two slices on each side of the spine.
``u_slice0`` (north-west) and ``u_slice2`` (south-west) are mirrored about
the vertical axis (MY). ``u_slice1`` (north-east) and ``u_slice3``
(south-east) are placed as drawn (R0). The pins of every slice then face the
spine. The north and south slice of a side are separated by a channel of at
most 10 um. No signal crosses the channel, and it is kept free of cells,
because rows under 14 um beside a macro get no tap cells.

The pixel streams enter at the north end of the spine, and the AXI4-Stream
register slices of all four streams sit there, below their ``pix``\ *s*
pins. In run t36 the placer put those of streams 2 and 3, which feed the
south slices, just below those of streams 0 and 1. The burst buffers stand
in two columns of two 64x256 SRAMs, the buffers of the west slices in the
west column and those of the east slices in the east column, each beside its
own slice's code outputs, so that no write path crosses the spine. Both
columns face a central strip on the spine's axis, which holds the merge, the
AXI write master's W path and the clock trunk, and takes the read data of
all four SRAMs. In run t36 the placer put the AXI write master at the south
end of the strip and in the south band, next to the AXI pins. The register
file is fenced into the south band under the south-east slice, next to the
AHB-Lite pins and ``hclk``. The SRAMs obstruct M1 to M4 only, so wires can
pass over them on M5 to M7.

Each of the three SRAMs has its pins on its west edge, on M4. The slice SRAMs
and the burst buffers of ``u_slice1`` and ``u_slice3`` are placed N (R0),
with their pins to the west. The burst buffers of ``u_slice0`` and
``u_slice2`` are placed FN (MY), with their pins to the east. Macros take N,
FN, S or FS only.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Size (um)
     - Used for
   * - ``fakeram_256x128``
     - 16.72 x 84
     - line store, two a slice
   * - ``fakeram_256x64``
     - 16.72 x 42
     - carried error, two a slice
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - burst buffer, four in the spine

Sizes
~~~~~

The customer's requirements estimate 65,000 cells a slice and 25,000 in the
spine. The first synthesis of the slice at four lanes gave 23,054 cells
(3,217 um² of logic, run s1), about a third of the estimate, because the
four modes share one set of width detectors per step and the packer needs
no word buffer. Four lanes were kept, since two lanes give fewer cells
still. The spine came out well above its estimate. Each burst buffer holds
its write queue of four 262-bit entries, the word being joined and the code
shifter in flops, and the AXI master holds a W queue of four 257-bit beats,
so the four buffers and the master make up about three quarters of the
spine.

The plan therefore takes the measured sizes in place of the estimates. The
table gives the synthesis of each level whole and of each unit on its own
(runs/unit_cells.rst). Cells count standard cells only, without the SRAMs
and, at the top, without the slices. Flops are counted before the scan
swap.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Instances
     - Cells each
     - Flops each
   * - slice
     - ``fbc_align``
     - 1
     - 674
     - 303
   * - slice
     - ``fbc_line_store``
     - 1
     - 1,566
     - 427
   * - slice
     - ``fbc_predict``
     - 1
     - 12,460
     - 1,710
   * - slice
     - ``fbc_rate``
     - 1
     - 428
     - 132
   * - slice
     - ``fbc_quant``
     - 1
     - 6,101
     - 1,438
   * - slice
     - ``fbc_pack``
     - 1
     - 861
     - 264
   * - slice
     - ``fbc_slice``, whole
     -
     - 21,070
     - 4,274
   * - spine
     - ``fbc_stream_slice``
     - 4
     - 668
     - 263
   * - spine
     - ``fbc_frame_ctrl``
     - 1
     - 1,694
     - 636
   * - spine
     - ``fbc_spine_port``
     - 4
     - 1,143
     - 570
   * - spine
     - ``fbc_burst_buffer``
     - 4
     - 6,339
     - 1,697
   * - spine
     - ``fbc_merge``
     - 1
     - 622
     - 19
   * - spine
     - ``fbc_axi_writer``
     - 1
     - 5,675
     - 1,785
   * - spine
     - ``fbc_regs``
     - 1
     - 1,018
     - 357
   * - spine
     - ``mattagami_fbc``, whole
     -
     - 41,273
     - 12,935

The units synthesized one at a time add up to 4.8% more cells than the
whole slice and 0.8% more than the whole spine, because logic at the unit
boundaries is not shared. The sizes of the plan are those of the levels
synthesized whole.

Slice outline
~~~~~~~~~~~~~

As drawn, a slice has its spine edge on the west and its four SRAMs in two
columns, one for each bank. The even bank's column holds error-even (256x64)
to the north over line-even (256x128) to the south, and the odd bank's column
stands against the core's east edge, with line-odd to the north over
error-odd. All four SRAMs are placed N, so their pins face the spine edge.
The logic lies between the pin edge and the even column, with the input and
output port registers next to the pins, and the even bank's SRAM pins face
it. The odd bank's pin channel lies between the two columns. The floorplan
(flow/slice/1_floorplan.tcl) derives the outline from the synthesized
netlist on every run, as follows.

A column sets the height. Each SRAM takes its height in rows of 0.27 um,
rounded up, which is 312 rows for a 256x128 SRAM and 156 rows for a 256x64
SRAM, and the two SRAMs of a column are stacked with no rows between them.
A column is then 312 + 156 = 468 rows, and the core is 126.36 um high.

Utilization sets the width. The 66% counts cells and SRAMs in the slice
core. The cell area is that of the synthesized netlist with every flop at
the size of its scan twin, raised by 10.7% for the cells that the clock
tree, hold repair and timing repair add later. The one-column slice grew by
18.6% (runs/slice_utilization.rst). Run s28, the first with two columns and
still sized for 18.6%, grew from 3,251 to 3,598 um² of cells after routing,
which is 10.7%. For the netlist, unchanged since run s23:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - cells, flops at scan size
     - 3,251
   * - cells after tree and repair, 3,251 x 1.107
     - 3,599
   * - SRAMs, 2 x 16.72 x 84 + 2 x 16.72 x 42
     - 4,213
   * - core at 66%, (3,599 + 4,213) / 0.66
     - 11,837

The width is 11,837 / 126.36 = 93.68 um, rounded up to whole sites of
0.054 um, so the core is 93.69 x 126.36 um. A margin of four rows (1.08 um)
on every side gives the slice outline of 95.85 x 128.52 um, which is
12,319 um² and under the slice outline goal of 12,900 um². Release 1.1's
one-column slice was 50.544 x 254.88 um (12,883 um²).

The columns are placed from the core's east edge at x 94.77 um. The odd
bank's pin channel holds the 2.16 um halo at the edge of each column, a band
of 5.4 um for the hold buffers on the odd SRAMs' inputs, and a strip of
4.32 um for the odd bank's write-data multiplexers.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size (um)
   * - odd bank's pin channel
     - 2 x 2.16 + 5.4 + 4.32, rounded up to sites
     - 14.04
   * - odd column, west edge
     - 94.77 - 16.72
     - 78.05
   * - even column, west edge
     - 94.77 - 2 x 16.72 - 14.04
     - 47.29
   * - logic, from the core's west edge to the even column
     - 47.29 - 1.08
     - 46.21

On the pin side of each column, one row beyond the halo, a band of 5.4 um
is kept at 50% density through global placement, so that hold repair finds
room next to the SRAM inputs. Wires from the logic to the odd bank cross the
even column on M5 and M6, since the SRAMs obstruct M1 to M4 only.

The SRAMs stand in two columns so that the slice is about square and the
top, with two slices on each side of the spine, nearly square. The
one-column slice of release 1.1 was five times as tall as it was wide, and
its top had an aspect of 3.02. In the two-column slice the main logic lies
within about 46 um of both the pins and the even bank's SRAM pins.

The routed slice of run s29 is 66.2% utilized (flow report; the floorplan
check reads 66.7%). Setup closes with +51.6 ps at SS and hold with +13.5 ps
at FF at the flow's final timing, and the router left no violations. The
gaps in the rows are filled with decap cells where they fit and with fillers
elsewhere, 2,872.7 um² of decap in the slice (run s29, flow report). The
same layout, run s31, gives SIGNOFF PASS with setup +61.3 ps at SS and hold
+13.0 ps at FF.

Slice pins
~~~~~~~~~~

The slice has 296 pins, all on the spine edge. Because the edge is
vertical, the pins are on a horizontal layer, and every pin is on M4. The
inputs lie on the north half of the edge and the code outputs on the south
half, since the pixel beats come down the spine from the register slices at
its north end, and each slice's burst buffer stands beside its code outputs.
``core_clk`` sits at the middle of the edge, for the clock tree below, and
the test pins at the south corner. The edge is 128.52 um long, and its
middle is at 64.26 um. The north group spans from 2 um below the slice's
north corner to 3 um above the middle, the south group from 3 um below the
middle to 14 um, and the test pins from 12 to 2 um. The pins of a group are
spread evenly over its span, so the pitch is the span divided by the count.
Each pin is placed at the middle of its share of the span, on the nearest
track. Heights are measured from the slice's south edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Span (um)
     - Pitch (um)
     - Placed in run s29 (um)
   * - ``pix_data``, ``pix_valid``, ``pix_last``, ``pix_sof``, ``rst_n``,
       ``cfg_rate``, ``cfg_tiles``, ``cfg_weights``, ``st_frame_err``
     - 146
     - 126.52 to 67.26
     - 0.406
     - 67.452 to 126.3
   * - ``core_clk``
     - 1
     - 64.26
     -
     - 64.284
   * - ``pk_code``, ``pk_bits``, ``pk_valid``, ``pk_sof``, ``pk_tile_end``
     - 139
     - 61.26 to 14
     - 0.340
     - 14.172 to 61.068
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 10
     - 12 to 2
     - 1.0
     - 2.988 to 12.012
   * - total
     - 296
     -
     -
     -

``st_frame_err`` is the one output in the north group, next to the clock
pin. The other three edges have no pins. All four slices share one
abstract, so every pin is at the same height on each spine edge, mirrored
slices included.

Top outline
~~~~~~~~~~~

The top floorplan (flow/top/floorplan.tcl) builds the outline from the
slice's abstract, the burst-buffer SRAM and the synthesized netlist, and
each part of the spine is sized from what it holds. Widths are rounded to
sites of 0.054 um and heights to rows of 0.27 um.

The heights are built as in release 1.1: a south band of 16.2 um, the two
slices of a side (128.52 um each), a channel of 8.1 um between them and no
north band, so the core is 281.34 um high. The south band holds the port
buffers of the AXI, AHB and test pins, the register file and part of the AXI
write master. It was sized from release 1.0's south band, which held the AXI
write master's output registers, the register file and the reset
synchronizers, 1,018 um² of cells in run t27, 36% of a band of 16.2 um
across release 1.1's core. The band is also a whole number of strap pitches
(5.4 um), which keeps the slices' edges where they were in the spine's M6
grid. At 13.5 um (run t29) a strap lay 0.1 um from the north slices' lower
edge, and the router left an M6 spacing fault there. In run t36 the nearest
M6 straps end 0.615 um below the north slices' lower edge, and the spine's
top M6 strap (y 282.249 to 282.537 um) ends 0.342 um short of the east
slices' west edge. The router and the flow's final DRC found no violations
(run t36, flow report), and so did sign-off's DRC of the same routes in
runs t46 and t47. The north
band is dropped, because the stream register slices sit in the spine. The
channel between the slices of a side is 8.1 um, within the 10 um of the
budget.

The spine's width follows from its contents. The synthesized top has
6,444 um² of standard cells without the slices and SRAMs (run t65). In
release 1.1 the cells grew from 6,473 um² after synthesis to 9,953 um² in
the routed top with its tap cells (run t33), a factor of 1.54, so the
floorplan takes 1.54 times the netlist's cells. With the four burst buffers
(6,224 um²) they are to fill 55% of the spine between the slices, which is
inside the 35 to 65% that ``check_floorplan.py`` asks for.

Across the spine, a lane of 4.32 um beside each slice holds that slice's
spine port registers and the unnamed gates between them, fenced next to its
pins, so that only the short hop across the boundary is a half-cycle path. In run t27 the port registers of a
slice and the hold cells on their paths took 229 um², which fills 41% of the
lane along the slice's 128.52 um edge. The rest of the lane takes the
slice's clock leaf and the repair buffers of the boundary paths. Inside each
lane stands a column of two burst buffers, 33.25 um wide. The central strip
between the columns holds the merge, the W path and the clock trunk, and the
floorplan stops if it would be under 10.8 um. The strip also takes the read
data of all four SRAMs, 1,024 wires. In run t28, an early trial of release
1.1's one-column floorplan, a strip of 21.6 um beside a column facing one
way carried as many, and the global router found 9,218 crowded gcells and
overflowed once hold repair had added its buffers. The central strip of
29.242 um has 812 tracks on M3, 609 on M5 and 456 on M7, over a third more
than that strip.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size (um)
   * - core height
     - 16.2 + 2 x 128.52 + 8.1
     - 281.34
   * - spine width
     - (6,444 x 1.54 + 6,224) / 0.55 / 281.34, rounded to sites
     - 104.382
   * - central strip
     - 104.382 - 2 x (4.32 + 33.25)
     - 29.242
   * - core width
     - 2 x 95.85 + 104.382
     - 296.082
   * - die
     - core with a margin of 1.08 on every side
     - 298.242 x 283.5
   * - west burst-buffer column, x
     - 96.93 + 4.32
     - 101.25
   * - east burst-buffer column, x
     - 201.312 - 4.32 - 33.25, rounded to sites
     - 163.728
   * - south burst buffers, y
     - 17.28 + (14.172 + 61.068 - 46.98) / 2, rounded to rows
     - 31.32
   * - north burst buffers, y
     - 153.9 + (14.172 + 61.068 - 46.98) / 2, rounded to rows
     - 167.94
   * - register file fence
     - x from 201.312 + 1.08, 32.4 wide, over the south band
     - 202.392 to 234.792, y 1.08 to 17.28

The die is 84,552 um² with an aspect of 1.05. That is 11% less than release
1.1's 177.552 x 536.22 um (95,207 um², aspect 3.02), and under the top's
outline goal of 90,000 um². The slices are flush with the core's west and
east sides, the south slices on the south band and the north slices one
channel above them. The placed macros' lower edges lie on multiples of 0.048
um, so in run t36 the north slices stand at 153.936 um instead of 153.9 um
and the channel is 8.136 um. The south burst buffers stand at 31.344 um and
the north ones at 167.952 um for the same reason. The spine runs from x
96.93 to 201.312 um. Its cells and SRAMs fill 50.6% of the spine between the
slices, against 40.6% in release 1.1 (``check_floorplan.py`` on run t65).

Each burst-buffer SRAM takes 174 rows (46.98 um). The west column holds
``u_buffer0`` (north-west slice) and ``u_buffer2`` (south-west), mirrored
(FN) with their pins to the east. The east column holds ``u_buffer1``
(north-east) and ``u_buffer3`` (south-east), placed N with their pins to
the west. Both columns then face the strip. Each SRAM is centred on its
slice's code outputs, which lie from 14.172 to 61.068 um above the slice's
south edge. The clock branches cross the spine at the heights of the slices'
clock pins, 81.564 and 218.22 um in run t36, and the floorplan stops if a
burst buffer comes within 1.08 um of either height. The buffers end 3.42 um
below the south branch and 3.47 um below the north one. The die centre and
the branches are therefore clear of SRAMs. In release 1.1 the single column,
187.92 um tall on the spine's axis, always covered the centre.

The register file is fenced into the south band under the south-east
slice, next to the AHB-Lite pins and ``hclk``, so that the ``hclk`` tree
stays short. Left to the placer, it went about 225 um from ``hclk`` in run
t33. Synthesis leaves many of the register file's gates without its name,
so the fence also takes every unnamed gate whose neighbours mostly belong to
the register file. Each unnamed gate is given, over a few rounds, to the
unit that most of its neighbours on nets of at most 16 pins belong to, and
the fence held 1,318 cells in run t36. The trials before it are compared
below, by the gcell edges over their adjusted capacity after global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Register file and AHB-Lite pins
     - Crowded gcell edges
   * - t33 (release 1.1)
     - placed freely in the spine, pins east of the spine
     - 11
   * - t34
     - AHB-Lite pins spread over the edge east of the spine
     - 243
   * - t35
     - fence of the 360 named cells, pins over the fence; the unnamed
       gates were placed outside its east edge
     - 240
   * - t36
     - fence with the unnamed gates, 1,318 cells, pins over the fence
     - 4, by one track each, three of them in the central strip

Top pins
~~~~~~~~

The top's pins are on its north and south edges, on the vertical layers M5
and M7, at least two tracks apart. Each group of ports is kept to a span of
its edge, measured from the west corner. The pixel streams enter over the
spine, which runs from 96.93 to 201.312 um. Between the port lanes it is cut
into quarters of 23.936 um, one stream each, with the streams of the south
slices in the middle two since they run down the spine. A stream's span
keeps 0.5 um from the ends of its quarter. On the south edge the AXI pins
keep 1 um inside the spine, and the test and reset pins 2 um from the west
corner and from the spine. The AHB-Lite pins, ``irq`` and ``hresetn`` lie
over the register file's fence, with ``hclk`` at its middle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Placed in run t65 (um)
   * - north
     - ``pix0_*``, 132 a stream (``tdata`` 128, ``tvalid``, ``tlast``,
       ``tuser``, ``tready``)
     - 132
     - 101.75 to 124.686
     - 101.82 to 124.668
   * - north
     - ``pix2_*``
     - 132
     - 125.686 to 148.621
     - 125.724 to 148.092
   * - north
     - ``pix3_*``
     - 132
     - 149.621 to 172.557
     - 165.328 to 172.496
   * - north
     - ``pix1_*``
     - 132
     - 173.557 to 196.492
     - 181.692 to 196.476
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``core_rst_n``
     - 63
     - 2 to 94.93, west of the spine
     - 2.0 to 94.928
   * - south
     - ``m_axi_*`` (300 out, 5 in)
     - 305
     - 97.93 to 200.312, under the spine
     - 118.524 to 175.696
   * - south
     - ``core_clk``
     - 1
     - 149.121, the centre
     - 149.1
   * - south
     - ``ahb_*`` (43 in, 34 out), ``irq``, ``hresetn``
     - 79
     - 202.392 to 234.792, over the register file
     - 202.428 to 234.704
   * - south
     - ``hclk``
     - 1
     - 218.592, the fence's middle
     - 218.604

In run t65 the pin placer kept each stream towards its own slice's side of
its quarter, so the pins of stream 3 lie within 7.2 um and those of
stream 0 fill their span. Each stream has 74 to 77 pins on M5 and the rest
on M7. ``core_clk`` and ``hclk`` are on the nearest track to their places.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - slice
     - M2 to M6, clocks M4 to M6
     - M1 and M2 rails, M5 and M6 straps
   * - top
     - M2 to M7, clocks M4 to M7, M7 alone over the slices
     - M8 and M9 grid, spine M5 and M6 straps


Clock tree
----------

The root is the ``core_clk`` pin at the centre of the south edge. The
central strip between the burst-buffer columns is free of macros, so the
trunk runs straight up the spine's axis (x 149.256 um) from a root buffer
next to the pin, through one repeater halfway, to the split at the mean
height of the four slice clock pins (149.892 um in run t36). There it splits
into four branches, one for each slice. Each branch runs to a leaf buffer
next to its slice's clock pin, crossing the spine at the pin's height, which
the floorplan keeps clear of the burst buffers, and the four are routed on
M6 and M7 to the same length within 2 um. The pin is at the middle of the
spine edge, because the north and south slices of a side are both placed
without a mirror about the horizontal axis.

The trunk's two nets are kept from the router's repair. In release 1.1,
whose SRAM column covered the spine's axis, the repair laid buffers on a
trunk over the SRAMs (four in run t29) and on one beside them (four BUFx8
and BUFx10 in run t31, 78 ps later at the slice clock pins than run t32
without them).

Inside a slice the tree aims at 250 ps from its clock pin to every sink, and
the specification's requirements allow 380 ps. The total from the root is at
most 650 ps. The trunk, from the root to a slice's clock pin, may take
650 ps less the largest latency that the slice publishes at SS, which is
given by the slice's clock report written with its hand-off views. For
slice run s29 that is 194.9 ps, so the trunk's share is
650 - 194.9 = 455.1 ps. The 380 ps limit inside a slice still holds, and a
slice at that limit would leave the trunk 270 ps. The own clock check
(``scripts/check_clocks.tcl``) reads the slice's report and judges each
branch against the share, on the top at SS with extracted parasitics.

.. list-table:: Clock trees, own clock check on extracted parasitics
   :header-rows: 1

   * - Figure
     - Release 1.1 (t33)
     - Run t36
   * - root to the slice clock pins, SS
     - 242.3 to 286.0 ps
     - 164.7 to 181.0 ps
   * - spread of the slice clock pins, SS
     - 43.7 ps
     - 16.3 ps
   * - largest insertion delay from the root, SS
     - 493.8 ps, in ``u_slice1``
     - 385.2 ps, in the spine
   * - spine skew, SS and FF
     - 51.5 ps, 49.9 ps
     - 50.4 ps, 36.7 ps
   * - skew in each slice, SS and FF
     - 42.9 ps, 32.6 ps
     - 37.2 ps, 23.8 ps

In run t36 the slice clock pins are reached after 164.7 ps (``u_slice0``),
166.7 ps (``u_slice1``), 165.4 ps (``u_slice2``) and 181.0 ps
(``u_slice3``). The clock tree stage delayed the leaf of ``u_slice3`` by
one buffer, so that the mean arrival at the port registers of its quadrant
matches that of the other leaves, and its clock pin is reached 14 to 16 ps
after the others.

The spine's registers and SRAMs are balanced to the slices' port registers,
not to the slice clock pins. Their latency is the trunk delay plus the
slice's own insertion delay. A spine tree balanced to the slice clock pins
would clock the spine about 200 ps ahead of the slices' port registers, far
over the 120 ps limit.

Many spine sinks, those of the AXI master, the south burst buffers and the
core side of the register file among them, sit much nearer the root than
the slice clock pins. Each leaf drives its slice and the spine's sinks in
its quadrant, so those sinks get the missing delay from the trunk and a
branch like the slices, not from a chain of cells.

The register slice of stream N and the frame control's registers of stream
N (``u_streamN``, ``u_frame_ctrl.stream[N]``) hang on the leaf of slice N
wherever the placer puts them, since their data goes only to that slice's
port registers. A path from the frame control into the port registers is
one inverter between two rising-edge registers. With its clock hung by
quadrant, stream 0's frame control sat on ``clock_leaf1`` and its port
registers on ``clock_leaf0``, whose clocks share only the trunk and ended
64 ps apart at SS, and the path kept +0.5 ps of hold at sign-off (release
1.2, run t47). On one leaf the two share the clock up to the leaf buffer,
and the path has +27.0 ps of hold at SS (release 1.3, run t56). Wire delay hardly
changes between SS and FF, while cell delay falls by about 40%. Had 120 ps
of the far sinks' wire delay been matched with cells, those sinks would
arrive about 48 ps early at FF in a tree balanced at SS. Every sink
therefore has about the same mix of wire and cell delay on its path, and
skew is measured at both corners.

.. list-table::
   :header-rows: 1

   * - Skew between
     - Limit
   * - any two sinks of one slice
     - 60 ps
   * - any two sinks of the spine
     - 60 ps
   * - spine port registers and the slice port registers they connect to
     - 120 ps, in all four instances

Clock balance after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine's trees are built and balanced on placement estimates, and after
routing their branches end apart by a different amount in each run: 50 to
75 ps at SS over six runs of the same scripts (runs/clock_sram_buffer.rst).
A clock ECO stage between routing and finishing (flow/top/clock_eco.tcl)
therefore judges each branch of the spine's tree, a clock gate or a buffer
that drives registers or an SRAM, on the routed and extracted top. A late
branch gets the SLVT twin of its own cell or of its driver, which keeps
every wire and takes a few picoseconds off; an early one gets a delay
buffer. Each step is timed on the routed top and kept only if it brings
the clock pins nearer the median without widening their spread, and the
hold that the steps cost is repaired. The slices need no such stage: their
trees end within about 43 ps at SS.

Hold repair
~~~~~~~~~~~

Hold is repaired at the top in four stages, each time only at the ends
under the stage's margin: 10 ps on placement estimates after the tree,
2 ps on the global routes, 3 ps on the routed and extracted top, and 12 ps
in the clock ECO, 16 ps on the pixel and scan inputs. The last margin
covers the sign-off extraction, which reads hold up to 5 ps worse than the
router's after fill on the SRAMs' write data, and the inputs' reference
clock, which it puts a few picoseconds further away. A repair that also
pads ends which meet its margin narrowly, the router's default, left 8,832
hold buffers at the top in release 1.2 (6.98% of its cell area, against
4,880 and 4.27% in run t55), while sign-off read +16 to +25 ps on the
pixel inputs at FF. Setup is repaired to 50 ps on the global routes,
ahead of the hold repair there. Without that margin the repair stopped at
+6 ps, and the routed top kept +38.3 ps at sign-off (run t52, +89.0 ps in
run t55). The routed repair works to a setup margin of 60 ps. With the
spares of release 1.4 in place, one burst buffer's SRAM address bit came
out of routing at +26.6 ps behind about 240 ps of hold cells (run t59), and
at +60.4 ps with that margin (run t61).

Every input's hold counts from the reference register of its budget
(section *Budgets*), which shares only the trunk with the capture register
and gets no reconvergence credit. The 5% derates on both branches after
the split put the two clocks 28 to 35 ps apart at FF for the pixel inputs.
With 8 ps of uncertainty and the register's hold time, less the input
buffer and the register slice's multiplexer, each of the 1,048 pixel
endpoints needs about two hold cells, 160 um² in all. The hold-buffer
budget of the top, 6% of its cell area, counts that floor (runs/hold_1_3.rst).

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM views have one typical hold time of 50 ps, which holds at every
corner, against about 34 ps of clock-to-output for the driving register at
FF. At zero skew an SRAM input then has 34 - 50 - 8 = -24 ps of hold slack,
and each of the 1,056 SRAM inputs of the spine and the 424 of each slice
would need about two hold buffers. Each SRAM clock pin is therefore tapped
ahead of the registers that drive it: the aim is 10 ps ahead in a slice and
20 ps in the spine, on placement estimates. The router's hold repair covers
what remains.

An SRAM clock pin loads 25 fF, about forty registers' worth. Hung straight
on a leaf net of the tree, it slowed that net's registers by up to 50 ps at
SS, and those late leaves set each level's skew (runs/clock_sram_buffer.rst).
Each SRAM clock pin therefore has a BUFx8 of its own beside it, and that
buffer's input is hung on a net of the tree that drives only clock buffers
and clock gates, never on a net that clocks registers.

The tap costs the SRAM input paths its lead in setup. With the SRAM's 50 ps
setup and a 20 ps lead they keep 900 - 27 - 50 - 20 = 803 ps for the
register and the little logic ahead of the pin. The read side gains the
same lead. Because the SRAM clock pins sit early, the registers of a level
share what the lead leaves of its 60 ps skew limit.

Boundary paths
~~~~~~~~~~~~~~

Every bit between a spine port register and a slice port register runs
from one register to the other through a few micrometres of wire and no
logic. With rising-edge registers on both sides the hold slack at FF would
be 35 ps of clock-to-output less 6 ps of hold, 8 ps of uncertainty and
15 ps of OCV, which is 6 ps at zero skew. The pixel bus fails with the slice
clock late, the code bus with it early, so any skew above a few picoseconds
breaks one of them.

The spine's port registers therefore work on the falling edge of
``core_clk``. Pixel beats, ``rst_n`` and the configuration leave the spine
on the falling edge and are captured by the slice on the next rising edge.
Group codes and status leave the slice on a rising edge and are captured by
the spine on the following falling edge. Each boundary path is a half-cycle
path, and its hold check is against the edge half a cycle earlier, which
adds 450 ps. The hold slack at FF is then about 456 ps at zero skew and
336 ps at the 120 ps skew limit, so the boundary needs no hold buffers.

For setup a half-cycle path has 450 - 27 = 423 ps at SS, or 303 ps at the
skew limit, for clock-to-output, wire and setup. The long runs along the
spine start and end at rising-edge registers next to the port registers,
so only the short hop across the boundary, and the hop between those
registers and the port registers, is a half cycle. The slice's port budgets
count from the falling edge. The falling-edge registers form scan chains 27
and 28 of their own.

Power
-----

The top's power grid is on M8 (horizontal) and M9 (vertical) over the whole
die. It reaches each slice's M6 straps and the spine's M5 and M6 straps
through via stacks with short M7 pieces. Its straps are 1.6 um wide, and each net has
one every 8.1 um on both layers: the grid lays one every 16.2 um, and a
power-grid ECO stage after routing (flow/top/power_eco.tcl) lays a second
set halfway between them. No signal runs above M7, so that stage leaves the
routed layout as it is. With the grid's straps alone the release run of
the two-column top found 1.51% of static drop at the middle of a slice
(run t37), and 1.19% with the second set (run t46, runs/floorplan_1_2.rst).
Inside a slice and in the spine the
cells take their supply from M1 and M2 rails, which M5 straps join to the M6
straps. The SRAMs' supply pins are M4 rails across the macro, so the M5
straps continue over the SRAMs to pick them up.

The static drop is at most 2% of the supply on each rail, from the top's
supply to any cell or SRAM pin. A slice's drop adds to the top's drop at its
M6 straps, so the limit is shared out. Each slice is allowed 0.5%, counted
from its own M6 straps, because its current runs only a few micrometres from
a strap to a cell. The top is allowed 1.5%, because its grid carries the
current of the four slices and the spine across the die.

The SRAM views give power only on their clock pin, which the analysis
counts from the activity like any cell's: about 3.2 mW for each SRAM on the
sustained workload in release 1.2 (12.69 mW for the four burst buffers,
12.74 mW for the four SRAMs of a slice). The array's own power is missing
from the views, so the analysis adds the following estimate at full rate
for each SRAM on top. These figures are estimates, and so is every drop
figure that rests on them.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Power at full rate (estimate)
     - Count
     - Total
   * - ``fakeram_256x128``
     - 2.5 mW
     - 8
     - 20 mW
   * - ``fakeram_256x64``
     - 1.5 mW
     - 8
     - 12 mW
   * - ``fakeram7_64x256``
     - 3 mW
     - 4
     - 12 mW

A slice's SRAMs take 8 mW and the spine's 12 mW. The power of the cells
comes from the sustained workload run of the testbench, which gives the
activity.

Spare cells
-----------

From release 1.4 both levels carry spare cells in their base layers, so
that a fix found after tape-out can be made in the metal layers alone. The
spares stand in clusters of 16 cells. Every cluster is fixed in place
before the tree and the repairs, and the clusters are spread so that every
standard cell has one within reach of a change. The flow is
flow/common/spares.tcl, called from flow/slice/6_spares.tcl and
flow/top/place.tcl.

Mix
~~~

A cluster holds the gates below, one scan flop and a tie cell of each
polarity. Its tie-low cell drives every input of the cluster, and every
output is left open. All cells are LVT (``_ASAP7_75t_L``), the design's
first threshold voltage, at x1 or x2, since the flow keeps the cells below
x1 (``xp``) out of use.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Name
     - Cell
     - Count
     - Width each (um)
     - Area (um²)
   * - ``tie_lo``
     - ``TIELOx1``
     - 1
     - 0.162
     - 0.044
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1``
     - 2
     - 0.324
     - 0.175
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1``
     - 2
     - 0.324
     - 0.175
   * - ``and2``
     - ``AND2x2``
     - 1
     - 0.324
     - 0.087
   * - ``or2``
     - ``OR2x2``
     - 1
     - 0.324
     - 0.087
   * - ``ao21``
     - ``AO21x1``
     - 1
     - 0.324
     - 0.087
   * - ``ao32``
     - ``AO32x1``
     - 1
     - 0.432
     - 0.117
   * - ``oai22``
     - ``OAI22x1``
     - 1
     - 0.540
     - 0.146
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - 0.648
     - 0.175
   * - ``inv_0``, ``inv_1``
     - ``INVx1``
     - 2
     - 0.162
     - 0.087
   * - ``buf``
     - ``BUFx2``
     - 1
     - 0.270
     - 0.073
   * - ``dff``
     - ``SDFHx1``, ``SDFLx1`` in the port lanes
     - 1
     - 1.350
     - 0.365
   * - ``tie_hi``
     - ``TIEHIx1``
     - 1
     - 0.162
     - 0.044
   * - cluster
     -
     - 16
     - 6.156 in all
     - 1.662

The complex gates follow the counts by function in the release 1.3
netlists (runs s33 and t56). AO32 is the most used complex gate at both
levels, so the cluster has one in place of an AOI22, which appears 15
times in a slice and once at the top level. OAI22 stays.
The AND2, OR2 and AO gates serve the OR and AO trees of a read path, which
would otherwise take two cells a gate, and the tie-high cell gives a
change its constant ones.

.. list-table:: Cells by function in release 1.3
   :header-rows: 1

   * - Function
     - Slice
     - Top level
   * - INV
     - 6,379
     - 8,990
   * - AO32
     - 1,900
     - 7,618
   * - AO21
     - 1,132
     - 289
   * - OR2
     - 749
     - 517
   * - XOR2
     - 658
     - 93
   * - AND2
     - 618
     - 1,242
   * - NOR2
     - 258
     - 2,234
   * - NAND2
     - 191
     - 332
   * - OAI22
     - 108
     - 1,181
   * - AOI22
     - 15
     - 1

Quantity
~~~~~~~~

The spares take 2% of the standard-cell area that a level is expected to
have once routed. The spare stage runs at global placement, before the
tree, hold repair and timing repair add their cells, so it takes the cell
area there and grows it by what release 1.3 grew from global placement to
the routed layout. That is 7.8% in the slice (3,358.5 um² to 3,620.7 um²,
run s33) and 17.9% at the top level (7,413.4 um² to 8,737.1 um², run t56).
The count is the grown area times 2% over the cluster's 1.662 um², rounded.
The table gives the areas that the spare stage read in slice run s37, whose
layout the slice still has, and top run t65.

.. list-table:: Clusters by area
   :header-rows: 1

   * - Item
     - Slice
     - Top level
   * - cells at global placement
     - 3,327.7 um²
     - 7,725.1 um²
   * - growth to the routed layout
     - 1.078
     - 1.179
   * - expected routed cells
     - 3,587.2 um²
     - 9,107.9 um²
   * - clusters, 2% of them over 1.662 um², rounded
     - 43
     - 110
   * - clusters added for reach
     - 1
     - 11 at the first placement, 6 after port buffering, 2 after the
       tree's repairs
   * - clusters in all
     - 44
     - 129
   * - spare area
     - 73.1 um²
     - 214.4 um²

Spread
~~~~~~

The clusters of each fence, and those of the cells outside every fence,
are spread over their own cells. The cells are ordered along a snake over
bands 12 um high, left to right in one band and right to left in the next,
and cut into as many chunks of equal cell area as there are clusters. Each
cluster is first aimed at the cell nearest the centre of area of its chunk,
so denser logic gets more clusters and none is aimed at a macro between two
groups of cells. Six rounds then move each aim to the centre of area of the
cells nearest it, and the aim ends on the cell nearest that centre, which
evens out the distance from a cell to its cluster.

While any cell still lies more than 16 um from a cluster's centre, a
cluster is added at the farthest cell. The limit is 20 um, and the 4 um
between them allow for legalization and for the cells that the routed
repairs and the clock ECO add. A cell that global placement left over a
macro is not counted, since legalization moves it. At the top, port
buffering and the repair of long wires add buffers far from the logic
(under the west slices for the test and reset inputs, and by the pixel
pins), and so do the clock-tree stage's repairs, so the same search for
cells out of reach runs again after port buffering and after the tree's
repairs, each time ahead of legalization (runs/spares_1_4.rst, runs t57 to
t59).

A cluster is placed on two rows, 3.4 um wide, as near its aim as it fits.
It keeps clear of fixed cells, macros with their halos, blockages (the
slice's hold-buffer bands by the SRAM pins included) and every other
fence, and stays inside its own. Where two rows do not fit, it takes five
rows 1.5 um wide. This is the case in the port lanes, whose rows hold
1.94 um between their end caps. The flow stops if a cluster finds no room
within 20 um of its aim.

Fences
~~~~~~

Each fence of the top gets its share of the clusters by its cell area,
with the floor and the flops below.

.. list-table::
   :header-rows: 1

   * - Fence
     - Clusters
     - Flop
   * - ``registers``
     - at least three
     - ``SDFHx1``
   * - ``port_lane0`` to ``port_lane3``
     - share by area, three each, and one more each for reach
     - ``SDFLx1``
   * - ``port_reset``
     - none by area
     - ``SDFHx1``

The register file's fence of 525 um² holds about three clusters at the mean
density, and a share by area could round below that. A small change such
as a read-only register needs about fifteen gates there: an address decode
and about ten OR or AO gates into the read data. The fence therefore gets at least three clusters. The cells of
``port_reset`` lie within reach of the spine's clusters, so it gets a
cluster only if one of its cells is out of reach. The slice has no fences.

Flip-flops
~~~~~~~~~~

The spare flop of each cluster is a scan flop, so that a change which
takes it keeps full scan. It is ``SDFHx1``, and ``SDFLx1`` in the port-lane
fences, whose port registers work on the falling edge. CLK, SE, SI and D
are tied low, so the flop adds no load to the clock tree, leaves skew and
clock power as they are, and stays out of the scan chains. A change that
takes it hangs its clock on the leaf net of the register that feeds it,
since a flop on another leaf can miss hold at FF by up to the skew between
the two. It is then spliced into a chain of its own clock and edge and
checked for hold at FF and for skew.

The gates, tie cells and tie nets are dont-touch. The flops are not,
because a dont-touch flop stops the tree builder.

Names
~~~~~

A cluster is ``spare_NNN``, numbered from 000 in the order that the flow
creates them. Its cells are ``spare_NNN_`` followed by the names in the
table above (``spare_017_nand2_0``, ``spare_017_dff``,
``spare_017_tie_lo``), and its tie net is ``spare_NNN_low``.

Flow
~~~~

The slice's spare stage, ``6_spares``, follows ``5_global_place``, and the
later stages are numbered 7 to 14, from ``7_scan_stitch`` to
``14_final``. At the top the spares are made inside the place stage, after
the first global placement and before scan stitching and the incremental
global placement, with more after port buffering and in the clock-tree
stage as given above. The spares are FIRM, so the incremental placement,
legalization, the tree, scan stitching and the repairs work round them.

The spare stage writes each spare's name, master, place, orientation,
placement status, input nets and output loads to ``spares.txt`` in the
level's build folder. Every later stage compares every spare with that
record and stops on any difference. At the top, each step that adds
clusters first compares the spares with the record and then writes it
again.

Outlines and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

The outlines do not change. The slice is sized from the synthesized netlist
at the floorplan, before the spares exist, and the top's floorplan is as in
release 1.3. Utilization follows from the spares. The slice's rose from
66.2% in release 1.3 to 66.7% in run s37 (flow report), and the spine's
from 50.0% to 50.6% (floorplan check).

Checks
~~~~~~

``scripts/check_floorplan.py`` checks the spares of each level on its final
layout. It checks the count and the mix by level and fence, the share of
1.5 to 3% of the standard-cell area, the farthest cell at most 20 um from a
cluster's centre, every input tied and every output open. On the layout of
a metal-only change it reads the change's mapping table: each mapped pin
must be on its mapped net alone, and every other spare pin stays tied or
open. Its scan check
requires every scan flop to be on a chain, and lets a spare flop off only
while its CLK is tied low. ``scripts/spare_list.py`` writes the spare list
of each level for the hand-off and reads it back against the DEF.

``scripts/base_fingerprint.py`` hashes every instance of a level's final
layout with its master, origin, orientation and placement status, by kind
(standard cells, spares, fill, decap, taps and macros), and every layer of
the level's GDS, each cell's own shapes and every placement of a cell that
holds the layer. A rebuild that routes one net otherwise therefore fails it
too. The release commits the result in ``fingerprints/fbc_slice.base.txt``
and ``fingerprints/mattagami_fbc.base.txt``, taken from a clean build of the
release at four threads, and ``make own-checks`` compares a rebuilt layout
with them. A rebuild repeats the layout exactly only at the same thread
count and tool versions, so ``make signoff`` refuses any thread count but
4.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Measured by
   * - Cells a slice
     - 21,070 synthesized, limit 130,000
     - sign-off size check on the synthesized slice
   * - Cells in the spine
     - 40,788 synthesized (release run t27), limit 50,000
     - sign-off size check on the synthesized top
   * - Slice utilization
     - 66% of the slice core, cells and SRAMs
     - floorplan check in CI on the placed slice
   * - Channel between slices
     - at most 10 um
     - floorplan check in CI on the placed top
   * - SLVT cells
     - at most 32% of cells at each level, LVT free
     - own count on the final netlist of each level
   * - Hold buffers
     - under 7% of cell area at each level, and at most 6% at the top so
       that a re-route and a margin step stay under the limit
     - own count on the final netlist of each level
   * - Spare cells
     - 2% of the expected routed cell area, 1.5 to 3% of the final
       standard-cell area, every cell within 20 um of a cluster's centre
     - floorplan check on the final layout of each level
   * - Static IR drop
     - 0.5% in a slice, 1.5% at the top, 2% a rail in total
     - sign-off IR check at each level
   * - Insertion delay
     - 650 ps from ``core_clk`` to every sink, 380 ps inside a slice from
       its clock pin, and for the trunk 650 ps less the slice's largest
       published latency at SS (455.1 ps with slice run s29)
     - clock report of each level and of the flat design, at SS and FF,
       and the own clock check for each trunk branch at SS
   * - Skew
     - 60 ps within a slice and within the spine, 120 ps between spine and
       slice port registers
     - clock report at SS and FF, sign-off clock check at the ports
   * - Setup and hold
     - closed at SS and FF in both modes, hold with at least 5 ps at the
       top
     - flat timing with extracted parasitics of both levels, and the top's
       sign-off

The cell limits are twice the customer's estimates (section *Sizes*),
since synthesis settings alone can move a count by half. The spine's
40,788 cells in release run t27 take 82% of its limit. The sign-off command runs up to about
110,000 cells in one level. If the first synthesis gives a slice more than
about 100,000 cells, ``PIXEL_LANES`` goes to 2.

The top's port budgets, in ``func``, are given against ``core_clk`` or
``hclk`` as the port's clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``pix*``
     - 405 ps
     - 405 ps (``tready``)
   * - ``m_axi_*``
     - 360 ps (ready and response)
     - 450 ps
   * - ``ahb_*``, ``irq``
     - 1.0 ns
     - 1.0 ns
   * - every port, in ``shift``
     - 4.0 ns
     - 4.0 ns
