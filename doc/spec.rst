Mizar-SDP specification
=======================

Mizar-SDP is the safety display path of the instrument cluster SoC. It takes
the composed 24-bit RGB picture from the composition engine on a valid/ready
stream, blends a telltale plane over it, checks up to 20 screen rectangles by
CRC-32, watches the picture for frozen frames, and drives one 1920x720, 60 Hz
panel at a 99 MHz pixel clock through a two-port FIFO. The SoC holds two
copies, one per display output. The block is one flat hardened level,
``mizar_sdp``, on IHP SG13G2.

Ports and registers are listed in the interface document (Mizar-SDP
interface). This document gives the behaviour and every number that
verification needs.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - input stage, blender, telltale plane, checkers, monitor, core-side
       shadows, FIFO write side
   * - ``clk_axi``
     - 16.667 ns (60 MHz)
     - AXI4-Lite slave and bus-side registers
   * - ``clk_pix``
     - 10.101 ns (99 MHz)
     - FIFO read side, timing generator, output registers

``clk_axi`` is made in the SoC by dividing ``clk_core`` by two, with rising
edges aligned, and arrives on its own port. The two are timed as synchronous.
Chip integration must keep the skew between the ``clk_core`` and ``clk_axi``
ports within 100 ps in either direction. The block's constraints add this
skew to the setup and hold uncertainty of every path between the two clocks.
``clk_pix`` is asynchronous to both.

Because an AXI-domain level lasts two core cycles, every strobe from the AXI
domain becomes a single core-cycle pulse by edge detection in the core, and
every core event that the AXI domain must see is held as a level until the
AXI side has acknowledged it or cleared it. Correct operation does not depend
on which core edge the AXI edge coincides with.

There are two modes. In ``func`` the clocks run at the periods above. In
``shift`` every clock runs at 40 ns with ``scan_mode`` high, and the tester
pulses all three clocks on aligned edges. ``scan_mode`` takes each reset
straight from its port, bypassing its synchronizer. ``scan_en`` is the test
enable of every clock gate: while it is high (the shift cycles) each gate is
open and the chains shift, and while it is low (the capture cycle) each gate
follows its own enable, as in ``func``. The capture cycle is therefore timed
with the shift cycles, at 40 ns, and every path between the three clocks is
timed as synchronous in it, the paths from the bus-side settings into the
pixel-side registers included. With ``scan_mode`` low the scan ports have no
effect, and ``scan_out`` is low until the chains are stitched.

Release 1.2 took the gates' test enable from ``scan_mode``, which held every
gate open in capture, so that a fault in an enable's logic (the frozen-frame
monitor's among them) could not be observed. Release 2.0 takes it from
``scan_en``.

Resets
------

Each clock has its own active-low reset port (``rst_core_n``, ``rst_axi_n``,
``rst_pix_n``). Assertion is asynchronous. Release is synchronized in the
reset's own domain by two flip-flops. Every reset must be held low for at
least 200 ns, which covers the synchronizers and every handshake it clears
in the other domains (at most 4 cycles of the slowest clock, 67 ns, plus
margin). Resets may be asserted in any order and at any time, alone or
together.

No port accepts a transfer while the logic behind it is in reset:
``in_ready`` is low while the core is in reset; ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low while the AXI domain is in
reset, and also for core-side addresses while the core is in reset, from the
cycle that the interface notes give (AXI4-Lite slave). The outputs
``fault_crc`` and ``fault_frozen`` are low while the core is in reset. ``out_de``, ``out_hsync``, ``out_vsync`` and ``out_data`` are low while
the pixel side is in reset.

Registers that one domain reads from the other (the bus-side committed set
read by the core, and the core state read by the AXI domain) are cleared
synchronously, after the reading domain has stopped sampling them, so that a
reset of one domain alone never gives the other a mixture of old and cleared
bits. The reading domain learns of the reset through a two-flop synchronizer.

Core reset alone (``rst_core_n``)
   Clears the input stage, blender, telltale plane, checkers, monitor and the
   core-side shadows, and the FIFO write side. The FIFO read side sees the
   reset through a synchronizer and then flushes, so the output loses
   alignment. Until the read side sees the reset, it shows the words already
   in the FIFO or the underflow colour. Neither this nor the flush raises an
   error. Bus-side registers keep their values. Core-side transfers that
   meet the reset answer as the interface notes state (AXI4-Lite slave).
   After the release the core loads the bus-side set if the last commit was
   taken and no committed register has been written since. Otherwise the
   core takes the reset values of the committed set (every region and
   window disabled, a frame of 1920x720, the monitor off), and
   ``STATUS.no_config`` is set, until the next commit is taken. Frames of
   another size then show frame errors, and a source frame that an early
   ``in_sof`` cuts after whole lines still carries the marks of a raster of
   its own size, so the display shows it. The core then fills telltale line 0 with
   ``in_ready`` low, and accepts and discards pixels up to the first
   ``in_sof``.

AXI reset alone (``rst_axi_n``)
   Clears the AXI slave and every bus-side register to its reset value, and
   cancels a commit that the core has not yet sampled. The core keeps running
   with the set it holds, and a commit that it already sampled is still
   applied at the frame start. A memory transfer under way in the core is
   dropped, and the core's memory access state is cleared. Pixel-side
   settings already loaded stay loaded. A ``PIX_UPDATE`` that is pending, or
   whose write the reset drops, either loads the values requested or is
   cancelled.

Pixel reset alone (``rst_pix_n``)
   Clears the timing generator, the output registers and the FIFO read side,
   and returns the pixel-side settings to their reset values. The core sees
   the reset through a synchronizer: while it lasts, ``in_ready`` is low,
   pixels already inside the pipe are dropped at the FIFO, and both FIFO
   pointers return to zero. After the release the output starts unaligned
   and aligns at the next frame mark. A pending ``PIX_UPDATE`` that has not
   loaded when the reset comes loads after the release. One that had loaded
   may be lost with the reset, and ``PIX_UPDATE`` then clears.

Main pipe
---------

Pixels enter on the west port. A transfer takes place on a ``clk_core`` edge
where ``in_valid`` and ``in_ready`` are both high. ``in_data`` is RGB (red in
bits 23:16, green 15:8, blue 7:0). ``in_sof`` marks the first pixel of a
frame, ``in_eol`` the last pixel of each line, and ``in_frame`` is the
source's frame counter, valid with ``in_sof``.

``in_ready`` is a register. It is high when the FIFO, counted by credits, and
the telltale queue can take the next pixel, and low in the frame-end bubble,
during reset, during a telltale line-0 fill after a reset or an early
``in_sof``, and where a short line (width under about 1,100 pixels) must wait
for its telltale line fill.

The pipe has no internal stall. Every accepted pixel reaches the FIFO write
port in exactly five ``clk_core`` cycles: the pixel accepted at edge 0 is
sampled by the FIFO's write port at edge 5. The specification's limit is 7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - input register, position of the pixel
   * - 2
     - blend product, telltale pixel joins, region membership registered
   * - 3
     - blend sum and rounding, fallback select registered
   * - 4
     - fallback mux, output pixel register
   * - 5
     - FIFO write

Position
   The input stage counts x (0 to width-1) and y (0 to height-1) against the
   programmed frame size (``FRAME_SIZE``). A pixel with ``in_sof`` is at
   (0, 0). A pixel with ``in_eol`` ends its line, and the next pixel is at
   x = 0 of the next line. A pixel accepted at x = width-1 of line
   height-1 with ``in_eol`` ends the frame (frame end). Any ``in_eol`` on
   line height-1, early or late, ends the frame's lines, so (0, 0) is
   predicted for the next pixel, but only the one at x = width-1 is a frame
   end. The count of x stops
   at 2047, so the pixels of a long line from x = 2047 on all take
   x = 2047, for the region checkers too, and never a second x = 0.

Blend
   The telltale pixel is ARGB (alpha in bits 31:24). With a = A + (A >> 7),
   each channel is::

      out = M + floor((a * (T - M) + 128) / 256)

   where M is the main channel, T the telltale channel, and the division is
   rounded towards minus infinity (an arithmetic shift). a = 0 gives M and
   A = 255 gives T.

Fallback mux
   Where a region in fallback covers the pixel, the output is the telltale
   pixel's RGB with alpha taken as 255 (a transparent telltale pixel, RGB 0,
   gives black). The select is the OR over all regions of (membership AND
   fallback state).

Throughput
   One pixel per core cycle, 120 Mpix/s, with one planned loss: after the
   frame-end pixel is accepted, ``in_ready`` stays low until the compare
   results are registered, at most 8 cycles. The panel drains only
   99 x 1920 / 2200 = 86.4 Mpix/s, so the throughput figure counts only
   stalls with FIFO room. The bench keeps its own FIFO occupancy, accepted
   pixels minus pixels shown (``out_de`` high while aligned), and counts a
   stall in each ``clk_core`` cycle where ``in_valid`` is high, ``in_ready``
   is low and at least 16 entries are free. The figure is
   120 x accepted / (accepted + stalls) in Mpix/s, over whole frames after
   the first. The bound is 119.9 Mpix/s.

Frame errors
------------

A frame is malformed when one of these is seen:

* a pixel with ``in_eol`` at x below width-1 (early end of line);
* a pixel at x = width-1 without ``in_eol`` (long line); the extra pixels
  (x of width and more) get a transparent telltale pixel and take none from
  the telltale queue, and the line ends at the next ``in_eol``;
* a pixel with ``in_sof`` anywhere but at the predicted position (0, 0)
  (early ``in_sof``, a short frame); it starts a new frame at (0, 0);
* a pixel without ``in_sof`` where (0, 0) is predicted, after the last
  line (long frame); such pixels are accepted and discarded, without reaching
  the FIFO, up to the next ``in_sof``. Only the first discarded pixel is a
  frame error.

One cycle after the pixel that shows the error, every enabled region's
fallback state is set, and ``ERROR.frame`` is set. The pixel that shows a
frame error is forced itself. After an early ``in_eol`` the rest of that
line's telltale pixels are discarded. The pixel after an early ``in_eol`` is
accepted before the error is known, and its line's telltale pixels may not
be generated yet, so it takes no pixel from the telltale queue. It is drawn
with a transparent telltale pixel, the telltale pixel at its position is
discarded too, and the plane goes on at the pixel after it. ``in_ready``
stays low until the discard has ended. After an early ``in_sof`` the
telltale plane restarts at line 0 of the new frame. A pixel with ``in_sof`` that arrives
with x > 0 is accepted before the error is known, and so is the pixel after
it. Neither takes a pixel from the telltale queue: both are drawn with a
transparent telltale pixel. They are normally at (0, 0) and (1, 0), where
the telltale plane is transparent in every frame (below), so no telltale is
lost. ``in_ready`` then stays low until line 0 is filled and the telltale
queue holds pixels again.

Either of these two pixels may also carry ``in_eol``. It then ends its line
early, as any pixel with ``in_eol`` does, and the telltale plane goes on
with the next line:

* The ``in_sof`` pixel with ``in_eol`` is the whole of line 0. The pixel
  after it is at (0, 1) and is drawn with a transparent telltale pixel in
  this frame, and the plane goes on at (1, 1).
* With ``in_eol`` on the pixel after the ``in_sof`` pixel, line 0 ends at
  (1, 0). The next pixel, at (0, 1), follows an early ``in_eol`` and is drawn
  with a transparent telltale pixel, and the plane goes on at (1, 1).
* With both, lines 0 and 1 hold one pixel each. The pixel at (0, 2) is drawn
  with a transparent telltale pixel, and the plane goes on at (1, 2).

The same holds where the pixel after the ``in_sof`` pixel comes later, after
a gap in ``in_valid``, and for the first ``in_sof`` after a core reset.
An ``in_sof`` pixel with ``in_eol`` shows one frame error, not two, and
after a core reset its ``in_eol`` is that error.

``in_ready`` is high again within 3,400 ``clk_core`` cycles (up to three line
fills) of the pixel that showed a frame error, provided the FIFO has room.

The frame that begins with an early ``in_sof`` is drawn but its region CRCs
are not compared, since every region enabled when the error was seen is
already in fallback. A region that a commit taken at that ``in_sof`` enables
is not compared in that frame either. The next well-formed frame is checked
as usual.

Telltale plane
--------------

Eight window descriptors place icons on the screen. Each holds an enable, a
screen position (x0, y0), a source size (src_w, src_h, 1 to 64 texels), a
screen size (dst_w, dst_h, 1 to 128 pixels), an icon base row (0 to 511), a
palette select (0 to 15) and a scale step (128 to 256, in 1/256 texel per
screen pixel, 256 being 1x and 128 being 2x).

Icon memory
   Four banks of 512 words of 64 bits. Bank j holds texels 16j to 16j+15 of
   each icon row. Texel t of a word lies in bits 4t+3:4t. Source row r of a
   window with base row b is at address (b + r) mod 512 in every bank, so one
   read of the four banks gives a whole 64-texel row.

Palette
   256 words of ARGB (alpha 31:24, red 23:16, green 15:8, blue 7:0). Texel
   value i of a window with palette select p gives entry 16p + i.

Coverage
   Window k covers screen pixel (x, y) when it is enabled and
   x0 <= x < x0 + dst_w and y0 <= y < y0 + dst_h. Where window j > i would
   cover a line y that window i also covers, and their x ranges overlap,
   window j is not drawn on that line and ``ERROR.overlap`` is set. Pixels
   (0, 0) and (1, 0) are transparent in every frame, whatever covers them.
   A pixel that no drawn window covers is 0x00000000.

Scaling
   For a covered pixel, with X = x - x0 and Y = y - y0::

      v  = Y * step;   r  = min(v >> 8, src_h - 1);   r2 = min(r + 1, src_h - 1);   fv = v & 255
      u  = X * step;   t  = min(u >> 8, src_w - 1);   t2 = min(t + 1, src_w - 1);   fh = u & 255

   The line buffer entry for texel c is, for each of the four channels::

      L[c] = (P(r, c) * (256 - fv) + P(r2, c) * fv + 128) >> 8

   where P(r, c) is the palette colour of texel c of row r. The telltale
   pixel is, for each channel::

      T = (L[t] * (256 - fh) + L[t2] * fh + 128) >> 8

Line buffers and timing
   The fill for line y+1 (fetch, two palette lookups a texel and the vertical
   blend) writes one line buffer while the horizontal scaler reads line y
   from the other, 64 entries a window. The scaler runs ahead of the pipe
   through a queue of at least eight pixels, swaps buffers as soon as it has
   read its own last texel of a line and the next fill is done, and keeps the
   first two texels of each window in registers. A fill takes at most about
   1,100 cycles, so at full width the pipe never waits for the telltale
   plane. Over lines without windows a fill runs ahead of the pipe, and the
   fills of lines 1 and 2 of frame N+1 are done between frames. A palette or
   icon write between frames is therefore seen in frame N+1 only from line 3
   on, and whole from frame N+2.

Descriptor sets
   Every line of a frame is drawn with the descriptor set in force for that
   frame. The fill for line 0 of frame N+1 starts at the commit sample point
   of frame N (below), from the set that frame N+1 will use, and every later
   fill that belongs to frame N+1 uses that set too, even where it starts
   before frame N has ended. A fill of frame N that is still under way at
   the sample point keeps frame N's set. This happens where an early
   ``in_eol`` on the line before the last makes the pixel after it the
   sample point, and where that pixel follows a restart pixel that ends
   line 0. A restart takes its set for line 0 at once, so a commit sampled
   at the pixel right after it takes effect at the ``in_sof`` that follows
   the frame that the restart begins.

Region checkers
---------------

``NUM_REGIONS`` rectangles (12 in this build; 12 to 20 are supported, and
the address map has room for 20). The trial synthesis gave 51,982 instances
with 16 regions and 47,558 with 12, against an estimate of 31,000, so the
build takes the smallest count the customer accepts. Region i covers pixel (x, y) when it is
enabled and x_min <= x <= x_max and y_min <= y <= y_max (inclusive).
Membership uses the pixel's own position in the input register, so a frame
that starts early is tested at its true position.

CRC
   CRC-32 as in IEEE 802.3 and zlib: polynomial 0x04C11DB7, reflected (LSB
   first), initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF. It runs over the
   output pixels (after the fallback mux) that the region covers, in raster
   order, three bytes a pixel: blue (bits 7:0) first, then green, then red.
   A region that covers no pixel of the frame gives 0x00000000.

Compare
   At frame end every enabled region's CRC is latched into its result
   register and compared with its expected value. A mismatch is a miss,
   unless the region was in fallback at any pixel of that frame (its output
   was forced, so its CRC says nothing). A region that is not in fallback is
   compared as usual where an overlapping region in fallback forces some of
   its pixels, so it misses unless its expected value allows for them. A
   miss sets the region's fallback state. A frame error (above) or a
   pixel-side error (below) sets the fallback state of every enabled region
   directly.

Fallback and clear
   Fallback holds until software clears it. Writing 1 to a bit of
   ``FALLBACK`` requests a clear of that region. The core applies the
   request at the next frame end, and it takes effect from the first pixel
   of the next frame. A miss or a frame error at that same frame end wins
   over it, and the request is then used up. A frame error or a pixel-side
   error that sets the state while the request is pending does not hold it.
   The request still clears the state at that frame end, and the error's
   ``ERROR`` bit stays set. A CRC mismatch of a frame in which the region
   was forced is not a miss, so the clear succeeds and the next, unforced
   frame is checked as usual. A clear write whose response comes within 8
   ``clk_core`` cycles of the frame-end pixel may take effect at that frame
   end or at the next; the order is free there.

Faults
   ``fault_crc`` is high while any region is in fallback or any of
   ``ERROR.underflow``, ``ERROR.realign`` or ``ERROR.parity`` is set.
   ``fault_frozen`` is high while the monitor is enabled, its threshold is
   not zero and its repeat count is at or above the threshold. Both are core
   registers.

Frozen-frame monitor
--------------------

The monitor computes the same CRC-32 over ``in_data`` of every pixel of a
frame, in the input register, and captures ``in_frame`` with ``in_sof``. At
the end of a well-formed frame:

* if the signature equals the previous frame's and ``in_frame`` differs from
  the previous frame's, the repeat count increases by one, up to 15;
* if the signature differs, the count returns to zero;
* if both are equal, the count is unchanged.

The frame's signature and ``in_frame`` then become the previous ones. A
malformed frame changes nothing. An early ``in_sof`` makes the frame that it
cuts short malformed. The frame that it begins is monitored if its own lines
are well formed. The count and the previous values clear while the set in
force has the monitor disabled. A set that disables the
monitor is therefore seen from the ``in_sof`` at which it takes effect
(Configuration and commit). Up to that ``in_sof`` the monitor status and
``fault_frozen`` keep the values of the last monitored frame.

Configuration and commit
------------------------

The bus-side registers are on ``clk_axi``. Window descriptors, regions,
frame size and monitor settings form the committed set. Software writes
them, then writes 1 to ``COMMIT.request``. While a commit is pending, a
write to a committed register is refused with SLVERR and changes nothing.

The commit sample point of a frame is the acceptance of the pixel at
(0, height-1), the start of the last programmed line. A commit pending
there is sampled: the core copies the whole committed set in one cycle and
the commit is taken (``COMMIT.request`` reads 0 again, and
``STATUS.no_config`` clears). The fill for line 0 of the next frame reads
the copy. The frame's own compare and monitor check
at its frame end still use the set in force. The copy takes effect with the
next ``in_sof`` that the core accepts, predicted or early, so it is in force
from the first pixel of the next frame. Between the frame end and that
``in_sof`` the old set stays in force, so the monitor status,
``fault_frozen`` and the regions that a pixel-side error sets still follow
it. A commit requested after the sample point takes effect a frame later.
A commit whose write response comes within 8 ``clk_core`` cycles of the
sample point may take effect at either frame; the order is free there. So
a frame never sees half an update.

An early ``in_sof``, and the first ``in_sof`` after a core reset, are also
sample points: a commit pending then is sampled and applied at once, to the
frame that this ``in_sof`` starts, so that a source that keeps sending short
frames cannot hold a commit pending. A frame error that the ``in_sof``
pixel shows is seen before the copy applies, so it puts the regions of the
set in force before it in fallback, and those of the new set keep their
state. The telltale plane then restarts at line 0 with the new set, as after
an early ``in_sof``: pixels (0, 0) and (1, 0) are accepted first, and
``in_ready`` stays low until line 0 is filled.

Settings outside the committed set (``CTRL``, pixel timing) take effect as
described with each register.

Memory access
-------------

AXI reads and writes of the icon banks and the palette wait for cycles that
the fill leaves free. Every accepted
transfer completes exactly once. A memory write takes effect before any
fill read that starts after its write response; a fill already under way
may read the old or the new word.

FIFO and pixel side
-------------------

The FIFO is a two-port 256x32 SRAM, written on ``clk_core`` and read on
``clk_pix``, with Gray pointers through two-flop synchronizers. A word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 23:0
     - RGB
   * - 24
     - frame mark (the pixel at (0, 0))
   * - 25
     - line mark (the pixel ends its line)
   * - 29:26
     - even parity of bits 25:24, 23:16, 15:8 and 7:0, from bit 29 down
   * - 31:30
     - zero

``CTRL.parity_invert`` inverts the four parity bits of written words, to test
the parity path.

Timing generator
   Counters h (0 to h_total-1) and v (0 to v_total-1) run on ``clk_pix``.
   ``out_de`` is high for h < h_active and v < v_active, ``out_hsync`` for
   hsync_start <= h < hsync_end, ``out_vsync`` for vsync_start <= v <
   vsync_end, all active high. The reset values are 1920x720 active in
   2200x750 total, hsync 2008 to 2052 and vsync 725 to 730. All outputs are
   registers.

Alignment
   The output starts unaligned. While unaligned it shows the underflow colour
   in the active area, discards FIFO words that carry no frame mark at one
   per ``clk_pix`` cycle, and holds a word with the frame mark at the head
   of the FIFO. At the next raster start (h = 0, v = 0) with such a word at
   the head it becomes aligned, and from then on pops one word for every
   active pixel. Blanking shows 0.

Pixel-side errors
   Once aligned, each of these raises an event and drops alignment:
   underflow (an active pixel with the FIFO empty), realignment (a popped
   word whose frame or line mark disagrees with the raster position) and
   parity (a popped word with a parity error). A pixel that shows an
   underflow shows the underflow colour, and one that shows a realignment
   or parity error shows the popped word. Each event is synchronized to the
   core, sets its bit in ``ERROR``, and counts as a miss for every enabled region. ``fault_crc``
   stays high until software clears the ``ERROR`` bit.

Output enable
   With ``CTRL.out_enable`` low the timing generator stops with its counters
   at zero, every ``out_*`` is low, the output is unaligned and every FIFO
   word is discarded at the same rate, so words written shortly before an
   enable can still be shown once the output aligns.

Pixel-side settings
   The timing, underflow colour and output enable are written on the bus
   side and loaded into ``clk_pix`` registers when software writes 1 to
   ``PIX_UPDATE``: the request is synchronized to ``clk_pix``, the settings
   load at the next raster start, or at once while the output is disabled
   or unaligned (the raster then restarts at h = 0, v = 0), and the
   acknowledgement returns through a synchronizer. While the update is
   pending, writes to these registers are refused with SLVERR.

Sizes and margins
-----------------

* Port budgets after 3% setup uncertainty: west 8.333 - 5.4 - 0.25 =
  2.68 ns, east 10.101 - 4.0 - 0.30 = 5.80 ns, AXI 16.667 - 7.5 - 0.5 =
  8.67 ns, faults 8.333 - 4.2 - 0.25 = 3.88 ns. Every west, east and fault
  port is therefore connected straight to a register.
* The 512-word SRAM read at the slow corner takes about 6.5 ns, 6.8 ns with
  5% OCV, of the 8.08 ns left after uncertainty: every SRAM read is captured
  in a register with no logic in between.
* The fill needs at most 8 x (2 row reads + 2 x 64 palette lookups) plus the
  descriptor walk, about 1,100 cycles, against 1,920 cycles of a full line.
* Macros take 0.91 mm2. At 52% starting utilization the core is about
  2.9 mm2, near 2,100 x 1,400 um. Trial synthesis fixes the outline.

Power workload
--------------

The product's use case sets the activity for the power estimate. The panel
shows 1920x720 active pixels in a 2200x750 raster (the timing generator's
reset values), 60 frames a second. Eight telltales are drawn in one band of
lines (24 to 119):

* four 64x64-texel icons at 1.5x (step 171, 96x96 pixels);
* four 32x32-texel icons at 2x (step 128, 64x64 pixels).

Twelve regions are checked. Eight lie on the telltales' rectangles and four
on static safety content of the picture: a gear indicator of 160x120
pixels, a speed readout of 320x160 and two warning fields of 240x80. The
frozen-frame monitor is on with a threshold of 4, since 30 Hz content
shows each picture twice. Once a frame the display software reads
``STATUS``, ``ERROR``, ``FALLBACK``, ``FRAME_COUNT``, ``FREEZE_STATUS`` and
every ``REGION_RESULT``, and every few frames it commits a telltale that
changes colour, with its region's new expected CRC.

The bench's ``workload`` run keeps full lines and scales the line count by
12/720 = 1/60. The horizontal total is cut to 2112 so that the active share
and the core's busy share (accepted pixels over ``clk_core`` cycles) stay
the product's. The ``clk_core`` cycles of a frame are the frame time at
120 MHz, 2,000,000 in the product and 33,282 in the run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Product
     - Run
   * - Raster, active in total
     - 1920x720 in 2200x750
     - 1920x12 in 2112x13
   * - Frame time
     - 16.67 ms
     - 277.3 us
   * - Active share
     - 83.8%
     - 83.9%
   * - Core busy share
     - 69.1%
     - 69.2%

The windows keep the product's descriptors. The large icons start on the
run's last line and the small ones on the line before, so that each large
icon draws one line and each small icon two, and the telltale work per
frame is about a sixtieth of the product's. Region widths are the
product's, and their heights are scaled to whole lines.

.. list-table::
   :header-rows: 1

   * - Work per frame
     - Product
     - Product / 60
     - Run
   * - Pixels through the input stage, blender, monitor and FIFO
     - 1,382,400
     - 23,040
     - 23,040
   * - Icon row reads (two per window line)
     - 1,280
     - 21
     - 24
   * - Texels filled
     - 32,768
     - 546
     - 512
   * - Palette lookups (two per texel)
     - 65,536
     - 1,092
     - 1,024
   * - Telltale pixels from the scaler
     - 53,248
     - 887
     - 896
   * - Each 96x96 telltale region
     - 9,216
     - 154
     - 96 (one line)
   * - Each 64x64 telltale region
     - 4,096
     - 68
     - 128 (two lines)
   * - Gear indicator
     - 19,200
     - 320
     - 320 (160x2)
   * - Speed readout
     - 51,200
     - 853
     - 960 (320x3)
   * - Each warning field
     - 19,200
     - 320
     - 240 (240x1)
   * - All regions
     - 162,048
     - 2,701
     - 2,656
   * - Bus reads
     - 17
     - 17
     - 17
   * - Bus writes
     - 1 on average
     - 1 on average
     - 7 in the 6 frames of the window

The run's writes are two colour changes of three writes each (``WIN_CTRL``,
``REGION_EXPECT``, ``COMMIT``) and one ``FALLBACK`` clear. The bus works
per frame as in the product, so it is idle for most of the run's shorter
frames.

The power window spans input frames 1 to 6, from the acceptance of one
``in_sof`` to that of the frame after the window. Reset, icon loading and
set-up come before it. Frame 0 holds the alignment, the bulb check (every
telltale in one palette, the large icons unscaled), the change to the
operating set and bus traffic that the product does not make. The source
holds ``in_valid`` high, so the FIFO's back-pressure sets the pace, as
with the composition engine.

The picture is smooth video under the static regions: gradients that pan
a step or two a frame, a moving object and noise in bit 0 of each
channel. Every third frame repeats the picture before it with
``in_frame`` advancing, so the monitor counts to 1. The third frame of the
window changes eight pixels of two lines of the speed readout, which then
misses and is in fallback for one frame until the software clears it.
Every other region matches in every frame.

The run prints the window's bounds (``power_from_ns``, ``power_to_ns``)
and the measured shares (``active_share_pct``, ``core_busy_pct``) as
figures, and fails where either share is more than 5% from the product's.
At commit ``247bc74`` it measured 83.92% and 69.23% over a window from
322,224.6 ns to 1,986,216.4 ns.

Floorplan
---------

The RTL is frozen, and the outline with it: the core is 2,379.36 x
1,587.60 um (aspect 1.50) in a die of 2,460.00 x 1,670.76 um, which leaves
room for the supply ring. The frozen netlist's standard cells with scan take
1.057 mm2 and the macros 0.906 mm2, so the starting utilization is 52.0%.
From the freeze on, an RTL change needs a reason from a report, a review or
a failing test.

* North edge, pins facing south: u_icon0, u_icon1, u_palette, west to east.
* South edge, mirrored so that the pins face north: u_icon2 and u_icon3 on
  the western part. The south-eastern part holds the AXI, fault, clock,
  reset and scan pins.
* East edge, flush right: u_line0 (pins down) and u_line1 (mirrored, pins
  up) below the palette, with a channel between them for the scaler, and
  u_fifo lower down with ``out_*`` and ``clk_pix`` beside its read port.
* West edge at mid-height: the ``in_*`` pins and ``in_ready``.
* Every macro has a 40 um halo. The north row needs 2,066 um of the
  2,380 um core width, so the palette stays in it.

Signals route on Metal1 to Metal5, every signal net at twice the layers'
spacing but for the nets on SRAM pins, and the cells are spread evenly over
the core. Both keep the global-route estimate of each net's wire capacitance
close to extraction, as the Mizar-SDP wire correlation report describes. The
grid uses Metal1 rails, Metal5 horizontal straps that also cross each SRAM's
Metal4 supply pins, and TopMetal1 vertical straps. The block's supply pins
are on TopMetal1, and nothing is drawn on TopMetal2.

Clock trees and scan
--------------------

Each clock has its own tree from its port, within the kit's fanout limit of
8, with the SRAM clock pins balanced against the registers that capture
them. The clk_axi tree is built to clk_core's insertion delay, because
about 1,800 bus-side registers feed core shadows.

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement into 12 chains (``scan_in[i]`` to
``scan_out[i]``), each within one clock and at most 1,200 flops long: nine
on clk_core, two on clk_axi and one on clk_pix. No chain ends on a
synchronizer's first stage.
