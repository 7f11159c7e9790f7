Mattagami-FBC interface
=======================

This is what you see at the ports and registers of Mattagami-FBC, and what
happens wherever two requests meet on one address or resource. The coding
itself is defined in *Mattagami-FBC specification*, section *Coding*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low; also ARESETn of the AXI port
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``pix``\ *s*\ ``_tdata``
     - in
     - 128
     - ``core_clk``
     - four RGBA8888 pixels of stripe *s* (*s* = 0 to 3)
   * - ``pix``\ *s*\ ``_tvalid``
     - in
     - 1
     - ``core_clk``
     - beat valid
   * - ``pix``\ *s*\ ``_tready``
     - out
     - 1
     - ``core_clk``
     - beat taken when ``tvalid`` and ``tready`` are 1
   * - ``pix``\ *s*\ ``_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a line
   * - ``pix``\ *s*\ ``_tuser``
     - in
     - 1
     - ``core_clk``
     - first beat of a frame
   * - ``m_axi_awaddr``
     - out
     - 32
     - ``core_clk``
     - burst address, 32-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - ``core_clk``
     - beats less one (0 to 3)
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - ``core_clk``
     - AW handshake
   * - ``m_axi_wdata``
     - out
     - 256
     - ``core_clk``
     - write data, byte *j* in bits ``[8j+7:8j]``
   * - ``m_axi_wlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a burst
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - ``core_clk``
     - W handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - ``core_clk``
     - write response
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - ``core_clk``
     - B handshake
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 6 (``[7:2]``)
     - ``hclk``
     - word address of the register
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type; NONSEQ and SEQ are transfers
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready, qualifies the address phase
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1, except for the wait states after an ``hclk`` reset (see Resets)
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - always 0 (OKAY)
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - ``IRQ_STATUS & IRQ_ENABLE`` is not zero, registered
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30, 30
     -
     - scan chains (below)

The fabric ties the AXI signals that the block does not drive: ``AWSIZE``
is 5 (32 bytes), ``AWBURST`` INCR, ``WSTRB`` all ones, ``AWID`` and ``BID``
a single ID, ``AWCACHE``, ``AWPROT``, ``AWLOCK`` and ``AWQOS`` 0.

Scan chains 0 to 15 run through the slices (slice *s* holds chains ``4s``
to ``4s+3``), 16 to 26 through the spine's rising-edge ``core_clk``
registers, 27 and 28 through the spine's falling-edge port registers, and 29
through the ``hclk`` registers.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a spine port register
   * - ``pix_data``
     - in
     - 128
     - one beat, as ``tdata``
   * - ``pix_valid``
     - in
     - 1
     - beat valid; the slice takes every valid beat
   * - ``pix_last``
     - in
     - 1
     - ``tlast`` of the beat
   * - ``pix_sof``
     - in
     - 1
     - first beat of a frame, as the spine starts it
   * - ``cfg_rate``
     - in
     - 1
     - 0: 1,024-bit tiles, 1: 768-bit tiles
   * - ``cfg_tiles``
     - in
     - 4
     - tiles per stripe line less one
   * - ``cfg_weights``
     - in
     - 8
     - weight codes, channel *c* in ``[2c+1:2c]``
   * - ``pk_code``
     - out
     - 128
     - group code, bits above ``pk_bits`` zero
   * - ``pk_bits``
     - out
     - 8
     - code length, 9 to 128
   * - ``pk_valid``
     - out
     - 1
     - one group code
   * - ``pk_tile_end``
     - out
     - 1
     - the code is the last of its tile
   * - ``pk_sof``
     - out
     - 1
     - the code is the first of a frame
   * - ``st_frame_err``
     - out
     - 1
     - one cycle for each beat whose ``pix_last`` does not match the width
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Configuration inputs are taken with a frame's first beat and hold still
until its last code has left the slice. The spine sends ``pix_sof`` on the
first beat of every frame.

Registers
---------

The register file is an AHB-Lite slave without wait states, except after
an ``hclk`` reset (see Resets). Every
access is taken as a 32-bit access to the word at ``HADDR[7:2]``. Unmapped
words (0x2C to 0xFC) read 0 and ignore writes. Bits outside the fields read
0 and ignore writes.

``ID`` is a constant and ignores writes. Software can read it to tell the
part and its revisions apart: the base-layer revision counts releases with
new base layers, and the metal revision counts metal-only changes on them.
Releases before 1.4.1 read 0 at 0x28.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ``ENABLE``
   * - 0x04
     - ``RATE``
     - RW, configuration
     - 0
     - ``[0]`` 0: 128-byte tiles (2:1), 1: 96-byte tiles (8:3)
   * - 0x08
     - ``STRIPE``
     - RW, configuration
     - 15
     - ``[3:0]`` tiles per stripe line less one (``W = 64 (STRIPE + 1)``)
   * - 0x0C
     - ``HEIGHT``
     - RW, configuration
     - 0
     - ``[11:0]`` lines a frame less one
   * - 0x10
     - ``FRAME_BASE``
     - RW, configuration
     - 0
     - ``[31:5]`` base address
   * - 0x14
     - ``WEIGHTS``
     - RW, configuration
     - 0xAA
     - ``[2c+1:2c]`` weight code of channel *c*
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ``IDLE``, ``[1]`` ``ENABLED`` (the core's echo), ``[2]``
       ``CFG_VALID``. ``CFG_VALID`` is 0 only from a core reset until the
       configuration has been sent again, and for up to six ``hclk`` cycles
       after ``hresetn`` rises.
   * - 0x1C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``[0]`` ``FRAME_DONE``, ``[1]`` ``AXI_ERROR``, ``[5:2]``
       ``FRAME_ERROR`` of stripes 0 to 3
   * - 0x20
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x24
     - ``FRAME_COUNT``
     - RO
     - 0
     - ``[7:0]`` frames done since the last core reset, modulo 256
   * - 0x28
     - ``ID``
     - RO
     - 0x4642_0200
     - ``[31:16]`` part code 0x4642, ``[15:8]`` base-layer revision (2),
       ``[7:0]`` metal revision (0)

Normal operation
~~~~~~~~~~~~~~~~

Program the configuration registers, set ``ENABLE``, and send frames. To
change the configuration, clear ``ENABLE``, wait until ``STATUS.IDLE`` is
1, write the configuration, and set ``ENABLE`` again. A configuration
written while ``ENABLE`` is 1 is held back: the core stops starting frames,
drains, loads it, and then starts frames again.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in its own domain, two edges of its clock after the pin rises. The minimum
lengths are 16 rising ``core_clk`` edges while ``core_rst_n`` is low and 4
rising ``hclk`` edges while ``hresetn`` is low, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` alone
     - ``pix*_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
       ``m_axi_bready`` fall as the pin falls. Frames in flight, stored
       tiles and open bursts are dropped, and the fabric's port must reset
       with the block. The core's configuration becomes invalid until the
       register file has sent it again, which it does without software,
       and no frame starts until then. ``FRAME_COUNT`` restarts from 0.
       Registers on ``hclk`` keep their values, and no interrupt is raised
       by the reset. An event less than three ``hclk`` periods before
       ``core_rst_n`` falls, or, with ``hclk`` slower than 2.5 ns, less
       than two ``hclk`` periods after it rises, may not set its
       ``IRQ_STATUS`` bit.
   * - ``hresetn`` alone
     - Every register returns to its reset value, so ``ENABLE`` is 0.
       ``FRAME_COUNT`` is kept by the core and still counts the frames
       since the last core reset. It reads 0 for up to eight ``hclk``
       cycles after ``hresetn`` rises. The core acts as if ``ENABLE`` had
       fallen: frames already started complete and are written, and no new
       frame starts. The register file then sends its reset configuration
       to the core once the core is drained. ``STATUS.IDLE`` reads 0 until
       the core's echo and quiet level have crossed back.
   * - Both together
     - The block starts from its reset state. Program the configuration
       and set ``ENABLE`` as in normal operation.

An AHB transfer that arrives before the register file leaves reset is
held. Counting rising ``hclk`` edges from the first after ``hresetn`` rises,
a transfer sampled at edge 1 or 2 sees ``HREADYOUT`` 0 up to edge 3 and
completes at edge 4. ``HREADYOUT`` is 1 while ``hresetn`` is low and at all
other times. A held transfer that ``hresetn`` cuts is dropped, as AHB-Lite
drops every transfer in flight at a reset, and the master must drive
``HTRANS`` IDLE while ``hresetn`` is low. A pixel beat offered in the first
two ``core_clk`` cycles after ``core_rst_n`` rises sees ``tready`` at 0 and
waits, so no beat is lost.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An ``IRQ_STATUS`` write that clears a bit, and an event that sets it,
       in one ``hclk`` cycle
     - The bit is 1: the event wins.
   * - A ``STATUS`` read while the core changes state
     - Either the old or the new state. ``IDLE`` is never 1 while
       ``ENABLE`` is 1, nor before the core has seen the last ``ENABLE``
       written and is disabled and drained.
   * - ``ENABLE`` set and cleared again within a few ``hclk`` cycles
     - The core sees the 1, unless a configuration transfer held it back,
       and may start frames on it. They are written before ``IDLE`` reads 1.
   * - A configuration write while a transfer is in flight
     - The transfer carries the values of its start. The write marks the
       configuration dirty, and a second transfer follows.
   * - A configuration write while ``ENABLE`` is 1
     - The core stops starting frames, drains, loads the new
       configuration, and starts frames again.
   * - A frame start and ``ENABLE`` falling in one ``core_clk`` cycle
     - The core's view of ``ENABLE`` in that cycle decides. A frame that
       has started is taken whole on all four streams.
   * - A burst-buffer read run and a completed word in one cycle
     - The read goes first. The word waits in the write queue (four
       entries) and is written once the run ends. No word is lost.
   * - A line-store read and write to one SRAM in one cycle
     - The write waits one cycle in the write buffer. A read of that word
       while it waits returns the buffered data.
   * - Tiles of several slices ready in one cycle
     - The merge takes them round-robin. The order of tiles between slices
       on the AXI port is free, and the order within one slice is kept.
   * - AW and W
     - W beats may run ahead of their AW. W data always follows the order
       of the bursts on AW.
   * - A core reset and a configuration transfer in flight
     - After the reset the core takes the request that is still raised as
       a new one, since its configuration is invalid, and acknowledges it.
   * - An ``hclk`` reset and a configuration transfer in flight
     - The request falls with the reset. A core that has loaded the shadow
       keeps it; the register file then sends its reset configuration.
