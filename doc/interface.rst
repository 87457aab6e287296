==========================
Khondalite-DOF interface
==========================

This document specifies what is seen at the ports and registers of both
levels. The arithmetic of the output pixels is given in *Khondalite-DOF plan*,
section *The algorithm*.

Top level ``dof_engine``
========================

Ports
-----

=================  ===  =====  =========  =====  ======================================
port               dir  width  clock      edge   function
=================  ===  =====  =========  =====  ======================================
``clk_pix``        in   1                 left   pixel clock, 1.6 GHz (1.5 GHz in
                                                 release 1.3), lower corner
``rst_pix_n``      in   1      async      left   pixel reset, active low
``clk_fab``        in   1                 left   fabric clock (HCLK), 100 to 400 MHz
``rst_fab_n``      in   1      clk_fab    left   HRESETn, active low, synchronous
``pix_in_valid``   in   1      clk_pix    left   input pixel valid
``pix_in_data``    in   64     clk_pix    left   R [15:0], G [31:16], B [47:32],
                                                 CoC [63:48]
``pix_in_ready``   out  1      clk_pix    left   input pixel accepted
``pix_out_valid``  out  1      clk_pix    right  output pixel valid
``pix_out_data``   out  72     clk_pix    right  R [15:0], G [31:16], B [47:32],
                                                 column [59:48], row [71:60]
``pix_out_ready``  in   1      clk_pix    right  output pixel accepted
``ahb_hsel``       in   1      clk_fab    left   AHB-Lite slave select
``ahb_haddr``      in   12     clk_fab    left   byte address
``ahb_htrans``     in   2      clk_fab    left   transfer type
``ahb_hwrite``     in   1      clk_fab    left   write
``ahb_hsize``      in   3      clk_fab    left   transfer size
``ahb_hwdata``     in   32     clk_fab    left   write data
``ahb_hready``     in   1      clk_fab    left   bus ready
``ahb_hrdata``     out  32     clk_fab    left   read data
``ahb_hreadyout``  out  1      clk_fab    left   slave ready, always 1
``ahb_hresp``      out  1      clk_fab    left   response, always 0 (OKAY)
``irq``            out  1      clk_fab    left   frame-done interrupt, level
``scan_en``        in   1                 left   scan shift enable
``test_mode``      in   1                 left   test mode
``scan_in``        in   12                left   scan chain inputs
``scan_out``       out  12                right  scan chain outputs
=================  ===  =====  =========  =====  ======================================

Both pixel ports are valid/ready streams. A transfer happens at a rising edge
of ``clk_pix`` where valid and ready are both 1. Valid, once raised, stays with
the same data until the transfer. Ready may change at any time.

Pixel input
-----------

The engine takes the pixels of a frame in raster order, ``W * H`` of them with
the size of the applied configuration. There is no frame marker: the first
pixel accepted after the engine was enabled or after the last pixel of the
previous frame is the first pixel of a new frame. ``pix_in_ready`` is 0 while
the pixel side is in reset, while the engine is disabled, and while a new
configuration waits for the engine to drain. It is also 0 for 8 cycles after
the first and after the last pixel of each row, while the outer halos are sent
to stripes 0 and 7, and whenever a partition's row buffer is full.

Pixel output
------------

Every input pixel yields exactly one output pixel with its frame column and
row. Within one stripe (the columns ``s*W/8`` to ``s*W/8 + W/8 - 1``) the output
is in raster order. Across stripes the order is free. Frames leave in order:
every output pixel of a frame leaves before any output pixel of the next frame.
``pix_out_valid`` is 0 while the pixel side is in reset.

Registers
---------

The registers are on ``clk_fab``, 32 bits wide, at word addresses. The slave
has no wait states and always responds OKAY. Reads and writes of any size are
taken as word accesses of the addressed word (``ahb_haddr[11:2]``): a write
writes all 32 bits of ``ahb_hwdata`` and a read returns the whole word. An
address that is not listed reads 0 and ignores writes. The write takes effect at
the end of its data phase, and a read in the next address phase sees it.

==========  ===============  ======  ======  ==========================================
address     name             bits    access  function
==========  ===============  ======  ======  ==========================================
``0x000``   ``CTRL``         [0]     RW      staged enable
``0x004``   ``WIDTH``        [11:0]  RW      staged frame width in pixels
``0x008``   ``HEIGHT``       [11:0]  RW      staged frame height in rows
``0x00C``   ``RINGS``        [2:0]   RW      staged ring limit, 0 to 4
``0x010``   ``COMMIT``       [0]     W / R   write 1: send the staged fields;
                                             read: 1 from a commit, or from the
                                             resend after a pixel reset, until
                                             the pixel side has acknowledged
                                             that copy and no copy is held
``0x014``   ``STATUS``       [0]     R       engine busy, from a frame's first
                                             input pixel until its last output
                                             pixel has left the engine
                                     [1]     pixel side in reset
``0x018``   ``FRAMES``       [31:0]  R       frames completed since fabric reset
``0x01C``   ``IRQ_STATUS``   [0]     R/W1C   frame done, write 1 to clear
``0x020``   ``IRQ_ENABLE``   [0]     RW      frame-done interrupt enable
==========  ===============  ======  ======  ==========================================

Unused bits read 0. Reset values: ``CTRL`` 0, ``WIDTH`` 3840, ``HEIGHT`` 2160,
``RINGS`` 4, all others 0.

Written values are brought into range as they are stored, with the whole
32-bit write data taken as an unsigned number. ``WIDTH`` is rounded down to a
multiple of 128 and then limited to 256 to 3840, so ``0x1000`` is stored as 3840.
``HEIGHT`` is rounded down to a multiple of 4 and limited to 16 to 2160.
``RINGS`` above 4 is stored as 4.

``irq`` is ``IRQ_STATUS[0] & IRQ_ENABLE[0]``. When a frame completes (the last
output pixel of its eight stripes has left the engine), ``FRAMES`` counts up
and ``IRQ_STATUS[0]`` is set, even when a pixel reset follows at once. Both
change within six ``clk_fab`` cycles after the ``clk_pix`` edge at which that
pixel leaves the engine, with ``rst_fab_n`` high. If a write of 1 to
``IRQ_STATUS`` meets a frame completion in the same cycle, the bit stays set.

Configuration
~~~~~~~~~~~~~

The staged fields ``CTRL``, ``WIDTH``, ``HEIGHT`` and ``RINGS`` do nothing on
their own. A write of 1 to ``COMMIT[0]`` takes a snapshot of all four as one
copy and sends it to the pixel side. The pixel side applies a copy only while
the engine is idle between frames, with every partition and the output path
drained. While a received copy waits, ``pix_in_ready`` is 0 after the last pixel
of the current frame. One configuration therefore covers each frame from its
first input pixel to its last output pixel. Frames follow each other without
a drain while no copy is received. Every received copy is applied at a drain,
even one equal to the configuration in force.

The newest commit wins. A commit while an earlier copy is still in transfer is
held and sent when the transfer ends, and a later commit replaces a held one.
A copy that the pixel side has received but not yet applied is replaced by a
newer copy. Staged fields written after a commit never reach the pixel side
without another commit. With both sides out of reset, the pixel side receives
a committed copy within 10 ``clk_fab`` and 12 ``clk_pix`` cycles of the commit,
even when an earlier copy is still in transfer.

Resets
~~~~~~

Each clock domain can be reset alone.

A pixel reset (``rst_pix_n`` low) is asserted asynchronously and released
synchronously inside the engine. It drops every pixel in flight, clears the
partitions and returns the pixel side to disabled. Neither the reset nor the
dropped frame raises a frame-done event. After the pixel side leaves reset, it
receives the last committed copy exactly once, if there has been a commit since the
fabric reset, and never an older copy after a newer one. The engine takes the
next input pixel as the first of a new frame. ``STATUS[1]`` shows the pixel side in reset. It stays set for 32
``clk_pix`` cycles after the synchronized reset is released, so that the fabric
sees even a pixel reset shorter than one ``clk_fab`` cycle. The reset clears
none of the register values, ``FRAMES`` or ``IRQ_STATUS``, and a frame that
completed before it may still be counted while it lasts.

A fabric reset (``rst_fab_n`` low at a ``clk_fab`` edge) returns every register
to its reset value, without sending a copy. A copy in transfer either arrives
whole or not at all. The pixel side finishes its frames with the configuration
it holds. Frames that complete after the fabric reset are counted from zero. A
frame that completes while ``rst_fab_n`` is low, or within four ``clk_fab``
cycles after it rises, may or may not be counted. The register block takes an
AHB transfer in the first cycle after ``rst_fab_n`` rises.

While ``rst_pix_n`` is low, or the engine is disabled, no input pixel is taken.
A pixel offered in the first cycle after ``rst_pix_n`` rises waits until a copy
with the enable set is applied.

The pixel side takes a copy only once it shows itself alive again, 32
``clk_pix`` cycles after the synchronized reset is released, when the source of
``STATUS[1]`` falls. A copy in transfer when the pixel reset asserts stays in
transfer and is taken then. The fabric side sends the last copy again when it
sees the pixel side alive, unless a copy is in transfer or held at that moment.
A commit's cycle is the data phase of its write, and ``STATUS[1]`` falls in the
first data phase of a read that returns 0. The outcome of each point at which a
pixel reset can meet the handshake:

=====================================================  ==========================================
case                                                   outcome after the pixel reset
=====================================================  ==========================================
commit while the pixel side is in reset                that copy, once
copy sent and not acknowledged when the reset          that copy, once, then a copy committed
asserts                                                after it, if any
acknowledgment in flight when the reset asserts        the same copy again, once
commit in the ``clk_fab`` cycle in which               the new copy, once, and no resend of the
``STATUS[1]`` falls, or in a cycle before it           older one
commit in a cycle after the fall of ``STATUS[1]``      the older copy (the resend), then the new
                                                       one, each once
second commit while the first copy waits for the       the first copy, then the second, each once
pixel side
pixel reset shorter than one ``clk_fab`` cycle         as for a long one
fabric reset during a pixel reset, or just after it    nothing is sent until the next commit; a
                                                       copy in transfer arrives whole and once,
                                                       or not at all
=====================================================  ==========================================

Partition ``dof_stripe``
========================

All pins are on the spine edge. Every data and control port is registered next
to its pin. ``clk_pix``, ``rst_pix_n``, ``scan_en``, ``test_mode`` and the scan ports
are not.

=================  ===  =====  ===============================================
port               dir  width  function
=================  ===  =====  ===============================================
``clk_pix``        in   1      pixel clock
``rst_pix_n``      in   1      pixel reset, active low, synchronized inside
``in_valid``       in   1      window pixel valid
``in_data``        in   64     R, G, B, CoC as ``pix_in_data``
``in_sof``         in   1      first pixel of a frame (window column 0, row 0)
``in_eol``         in   1      last pixel of a window row
``in_eof``         in   1      last pixel of a frame
``in_ready``       out  1      window pixel accepted
``out_valid``      out  1      output pixel valid
``out_data``       out  48     R [15:0], G [31:16], B [47:32]
``out_x``          out  9      core column, 0 to ``Ws - 1``
``out_y``          out  12     row
``out_eof``        out  1      last output pixel of the frame's stripe
``out_ready``      in   1      output pixel accepted
``cfg_max_rings``  in   3      ring limit, values above 4 act as 4
``status_busy``    out  1      a frame is in the partition
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs
=================  ===  =====  ===============================================

The input is the stripe window in raster order, ``Ww`` pixels a row, with the
flags on the pixels that they name. The partition takes the window width from
the first ``in_eol`` of a frame and the height from ``in_eof``. ``in_ready`` and
``out_valid`` come from flops next to their pins, so they fall at the first
``clk_pix`` edge after ``rst_pix_n`` falls, when every register on both sides of
the boundary is cleared, and stay 0 while the partition is in reset. ``cfg_max_rings`` must not
change while ``status_busy`` is 1. ``status_busy`` is 1 from the first ``clk_pix``
edge after the one that takes a frame's first pixel until the first edge after
the one at which its last output pixel leaves ``out_*``, and 0 at other times.

The output of a stripe frame is the ``Ws * H`` core pixels in raster order, the
last with ``out_eof`` set.

Requests that meet
==================

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
two samples of one group on one bank after the clamp   the group is issued over several cycles;
(first and last eight rows)                            the result is the same
output pixels of two stripes in one cycle              the merge chain takes them in any order
                                                       (order across stripes is free)
stripe ``a`` ends frame ``f`` while stripe ``b`` has   stripe ``a``'s pixels of frame ``f + 1`` wait
pixels of frame ``f`` left                             at its entry to the merge chain until every
                                                       stripe has sent the end of frame ``f``
staged field written during a frame                    no effect until a commit
commit during a frame                                  the copy is applied after the frame drains
second commit before the first is applied              the newest copy is applied; the older one
                                                       is never applied if the newer arrives first
commit while the pixel side is in reset                received once, when the pixel side shows
                                                       itself alive (see Resets)
AHB transfer in the first cycle after ``rst_fab_n``    taken
rises
AHB write and a frame completion on ``IRQ_STATUS`` in  the bit stays set
one cycle
=====================================================  ==========================================
