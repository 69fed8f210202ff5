Mizar-SDP interface
===================

This document gives what is seen at the ports and registers of
``mizar_sdp``. Behaviour behind the registers is in the Mizar-SDP
specification.

Ports
-----

Every input is driven by ``sg13g2_buf_4`` (clocks by ``sg13g2_buf_8``) and
every output sees 20 fF. Delays are from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget (func)
   * - ``in_valid``, ``in_data``, ``in_sof``, ``in_eol``, ``in_frame``
     - in
     - 1, 24, 1, 1, 8
     - west
     - clk_core
     - 5.4 ns input delay
   * - ``in_ready``
     - out
     - 1
     - west
     - clk_core
     - 5.4 ns output delay
   * - ``out_data``, ``out_de``, ``out_hsync``, ``out_vsync``
     - out
     - 24, 1, 1, 1
     - east
     - clk_pix
     - 4.0 ns output delay
   * - ``clk_pix``, ``rst_pix_n``
     - in
     - 1, 1
     - east
     -
     -
   * - ``s_axi_awvalid``, ``s_axi_awaddr``, ``s_axi_wvalid``,
       ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bready``, ``s_axi_arvalid``,
       ``s_axi_araddr``, ``s_axi_rready``
     - in
     - 1, 16, 1, 32, 4, 1, 1, 16, 1
     - south
     - clk_axi
     - 7.5 ns input delay
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``,
       ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 1, 1, 1, 2, 1, 1, 32, 2
     - south
     - clk_axi
     - 7.5 ns output delay
   * - ``fault_crc``, ``fault_frozen``
     - out
     - 1, 1
     - south
     - clk_core
     - 4.2 ns output delay
   * - ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``
     - in
     - 1 each
     - south
     -
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 12
     - south
     - all (shift)
     - 16 ns in shift
   * - ``scan_out``
     - out
     - 12
     - south
     - all (shift)
     - 16 ns in shift

AXI4-Lite slave
---------------

The slave handles one transfer at a time. A write is accepted when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high: ``s_axi_awready`` and
``s_axi_wready`` rise together for one cycle. Where a write and a read are
both waiting in the same cycle, the write is taken first. Byte lanes follow
``s_axi_wstrb`` for registers and memories. Addresses are byte addresses;
bits 1:0 are ignored.

``s_axi_bresp`` and ``s_axi_rresp`` are OKAY (0) or SLVERR (2). SLVERR is
returned for an unmapped address, a write to a committed register while a
commit is pending, a write to a pixel-side register while an update is
pending, and a core-side transfer that a core reset cuts off (below). A
write to a read-only register is ignored with OKAY. Slots of regions at and above
``NUM_REGIONS`` read 0 and ignore writes. They answer OKAY, apart from a
``REGION_RESULT`` transfer that a core reset cuts off.

Core-side addresses are ``STATUS``, ``FALLBACK``, ``ERROR``, ``FRAME_COUNT``,
the monitor status, the ``REGION_RESULT`` words of all 20 slots, the palette
and the icon memory. While the core is in reset, ``s_axi_awready`` and
``s_axi_arready`` are low for core-side addresses, from at most three
``clk_axi`` cycles after ``rst_core_n`` falls. A core-side transfer accepted
after the assertion and before the release answers SLVERR, as does one
accepted before the assertion and not answered within two ``clk_axi`` cycles
of it. Such a transfer is dropped, and a write to a register or a memory may
or may not have been made.

Register map
------------

Access: RO read only, RW read and write, W1C write 1 to clear (or to request
a clear), W1S write 1 to set. "C" marks a committed register. All fields not
listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4D530001
     -
   * - 0x0004
     - CONFIG
     - RO
     - NUM_REGIONS
     - 4:0 NUM_REGIONS, 11:8 windows (8)
   * - 0x0008
     - CTRL
     - RW
     - 0x00000001
     - 0 out_enable (pixel-side setting), 1 parity_invert
   * - 0x000C
     - COMMIT
     - W1S
     - 0
     - 0 request (reads 1 while pending)
   * - 0x0010
     - STATUS
     - RO
     - 0x00000004 (no_config)
     - 0 commit pending, 1 pixel update pending, 2 no_config, 3 core in
       reset (reads 0 whenever readable), 4 fault_crc, 5 fault_frozen,
       6 output aligned
   * - 0x0014
     - FALLBACK
     - RO / W1C
     - 0
     - NUM_REGIONS-1:0 fallback state; writing 1 requests a clear
   * - 0x0018
     - ERROR
     - W1C
     - 0
     - 0 frame, 1 underflow, 2 realign, 3 parity, 4 overlap
   * - 0x001C
     - FRAME_COUNT
     - RO
     - 0
     - 15:0 frame ends counted since the core reset
   * - 0x0020
     - FRAME_SIZE
     - RW C
     - 0x02D00780
     - 10:0 width (16 to 2047), 25:16 height (2 to 1023)
   * - 0x0024
     - FREEZE_CTRL
     - RW C
     - 0x00000300
     - 0 enable, 11:8 threshold (0 to 15)
   * - 0x0028
     - FREEZE_STATUS
     - RO
     - 0
     - 3:0 repeat count, 15:8 previous ``in_frame``
   * - 0x002C
     - FREEZE_SIG
     - RO
     - 0
     - previous frame's signature
   * - 0x0030
     - REGION_ENABLE
     - RW C
     - 0
     - NUM_REGIONS-1:0 enables
   * - 0x0040
     - H_TIMING
     - RW
     - 0x08980780
     - 11:0 h_active, 27:16 h_total
   * - 0x0044
     - H_SYNC
     - RW
     - 0x080407D8
     - 11:0 hsync_start, 27:16 hsync_end
   * - 0x0048
     - V_TIMING
     - RW
     - 0x02EE02D0
     - 10:0 v_active, 26:16 v_total
   * - 0x004C
     - V_SYNC
     - RW
     - 0x02DA02D5
     - 10:0 vsync_start, 26:16 vsync_end
   * - 0x0050
     - UNDERFLOW_COLOUR
     - RW
     - 0x00FF00FF
     - 23:0 RGB
   * - 0x0054
     - PIX_UPDATE
     - W1S
     - 0
     - 0 request (reads 1 while pending)
   * - 0x0100 + 32k
     - WIN_CTRL(k), k = 0 to 7
     - RW C
     - 0
     - 0 enable, 7:4 palette select, 24:16 step (128 to 256)
   * - 0x0104 + 32k
     - WIN_POS(k)
     - RW C
     - 0
     - 10:0 x0, 25:16 y0
   * - 0x0108 + 32k
     - WIN_SIZE(k)
     - RW C
     - 0
     - 6:0 src_w, 14:8 src_h (1 to 64), 23:16 dst_w, 31:24 dst_h
       (1 to 128; 0 means 128)
   * - 0x010C + 32k
     - WIN_BASE(k)
     - RW C
     - 0
     - 8:0 icon base row
   * - 0x0200 + 16i
     - REGION_X(i), i = 0 to 19
     - RW C
     - 0
     - 10:0 x_min, 26:16 x_max
   * - 0x0204 + 16i
     - REGION_Y(i)
     - RW C
     - 0
     - 9:0 y_min, 25:16 y_max
   * - 0x0208 + 16i
     - REGION_EXPECT(i)
     - RW C
     - 0
     - expected CRC-32
   * - 0x020C + 16i
     - REGION_RESULT(i)
     - RO
     - 0
     - CRC-32 latched at the last compare
   * - 0x0400 + 4n
     - PALETTE(n), n = 0 to 255
     - RW
     - none
     - ARGB
   * - 0x4000 + 8w + 4h
     - ICON(w, h)
     - RW
     - none
     - w = 4 x row + bank (0 to 2047), h = 0 for texels 7:0 and 1 for
       texels 15:8 of that word

Memory contents are not reset. CTRL.out_enable takes effect through
``PIX_UPDATE`` like the timing registers; CTRL.parity_invert takes effect
on the next word written. A field written outside its stated range gives
no defined picture, but never stops the pipe or the bus.

Reset values of the committed set are loaded into the core only through a
commit, or at a core reset's release as the specification describes.

Response times
--------------

The ports show these times, which the specification leaves to the design.
The bounds are the largest that the design was seen to take.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
   * - the commit sample point
     - ``COMMIT.request`` and ``STATUS.no_config`` read 0
     - at most 10 ``clk_core`` cycles
   * - the load of the pixel-side settings
     - ``PIX_UPDATE`` reads 0
     - at most 6 ``clk_axi`` plus 6 ``clk_pix`` cycles
   * - a pixel-side event
     - its bit reads 1 in ``ERROR``
     - at most 12 ``clk_core`` cycles
   * - the acceptance of a palette or icon transfer
     - its response
     - at most 6,000 ``clk_axi`` cycles
   * - the acceptance of a pixel
     - the read side can show its word
     - at most 7 ``clk_core`` plus 8 ``clk_pix`` cycles
   * - the read side can show a word
     - the word is shown
     - free, set by the raster and the words ahead of it

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AXI write of a committed register and a pending commit
     - SLVERR, register unchanged
   * - ``COMMIT`` write response within 8 core cycles of the sample point
     - order free: the set takes effect at the next ``in_sof`` or the one
       after
   * - ``COMMIT`` and an early ``in_sof``
     - a commit pending at the early ``in_sof`` applies to the frame it
       starts; the ``in_sof``'s frame error puts the old set's regions in
       fallback, and no region is compared in that frame
   * - ``COMMIT`` sampled in a frame without a frame end (its last line
       ends early, or an early ``in_sof`` cuts it)
     - the set applies with the next ``in_sof``
   * - ``COMMIT`` taken at the pixel right after an early ``in_sof`` or an
       early ``in_eol``, where that pixel is the sample point
     - every line of the current frame keeps the set in force for it, also
       a line whose fill is still under way; the set takes effect at the
       next ``in_sof``
   * - an early ``in_sof`` on a pixel that also carries ``in_eol``
     - the pixel is the whole of line 0 of the new frame, the pixel after
       it is at (0, 1) with a transparent telltale pixel, and the plane
       goes on from (1, 1)
   * - ``in_eol`` on the pixel after an early ``in_sof``
     - line 0 ends at (1, 0), the pixel after it is at (0, 1) with a
       transparent telltale pixel, and the plane goes on from (1, 1)
   * - an early ``in_eol`` and the pixel after it
     - the pixel after it has a transparent telltale pixel, and the plane
       goes on from the pixel after that
   * - ``FALLBACK`` clear and a miss at the same frame end
     - the miss wins, the clear is used up
   * - ``FALLBACK`` clear and a forced frame's CRC mismatch
     - the clear wins
   * - ``FALLBACK`` clear pending and a frame error or pixel-side error
       before that frame end
     - the clear applies at the frame end, and the ``ERROR`` bit stays set
   * - ``FALLBACK`` clear response within 8 core cycles of a frame end
     - order free: it applies at this frame end or the next
   * - ``ERROR`` clear and a new event of the same bit in the same cycle
     - the event wins, the bit stays set
   * - ``ERROR`` clear and ``fault_crc``
     - ``fault_crc`` falls in the core cycle after the clear, unless a
       region is in fallback
   * - AXI palette or icon write and a fill that reads the same word
     - a fill that starts after the write response reads the new word;
       one already under way may read either
   * - AXI palette or icon access and a fill
     - the fill goes first; the access waits for a free cycle and then
       completes exactly once
   * - AXI access to a core-side address and a core reset
     - the transfer answers OKAY or SLVERR as the AXI4-Lite slave section
       states, and one that answers SLVERR is dropped
   * - AXI access and an AXI reset
     - the transfer is dropped, and a write to a register or a memory may or
       may not have been made
   * - commit sampled in the last cycles before a core reset
     - the commit may read as taken or as still pending
   * - commit sampled and an early ``in_sof`` before the frame end
     - the sampled set takes effect at that ``in_sof``
   * - commit sampled and an AXI reset before the next ``in_sof``
     - the sampled set still takes effect at that ``in_sof``
   * - commit pending and an AXI reset before the sample point
     - the commit is cancelled
   * - core reset release and a write to a committed register after the
       last commit
     - the core starts with every region and window disabled and
       ``STATUS.no_config`` set
   * - ``PIX_UPDATE`` and a raster start
     - the settings load at the first raster start after the request
       reaches ``clk_pix``, or at once while the output is disabled or
       unaligned
   * - ``REGION_RESULT`` read and a frame end
     - the old or the new result; the order is free
