Flensburg-VDEC interface
========================

This is what the decoder shows at its ports and registers. Signal processing,
the input line format and the line assembly schedule are in the Flensburg-VDEC
design plan.

Top ports
---------

All ports of ``vdec`` are registered inside the decoder, except the clocks and
resets. Port budgets are counted from the mean arrival of the clock at the
port registers.

==============================  ===  ======  =====  ===============================================
port                            dir  width   clock  function
==============================  ===  ======  =====  ===============================================
``vclk``                        in   1       -      video clock, 151.2 MHz, from the video PLL
``vrst_n``                      in   1       -      video-domain reset, asserted low, asynchronous
``rclk``                        in   1       -      register-port clock, 27 MHz
``rrst_n``                      in   1       -      register-domain reset, asserted low, asynchronous
``adc0_data`` .. ``adc3_data``  in   10      vclk   ADC samples of channels 0 .. 3, unsigned
``out_data``                    out  64      vclk   four pixels, pixel ``i`` in bits ``16i+15 .. 16i``
``out_chan``                    out  2       vclk   channel of the word
``out_sol``                     out  1       vclk   first word of a line
``out_eol``                     out  1       vclk   last (960th) word of a line
``out_sof``                     out  1       vclk   first word of the first line of a frame
``out_valid``                   out  1       vclk   a word is offered
``out_ready``                   in   1       vclk   the packetizer takes the word
``reg_req``                     in   1       rclk   register request
``reg_write``                   in   1       rclk   1 for a write
``reg_addr``                    in   16      rclk   register word address
``reg_wdata``                   in   32      rclk   write data
``reg_ack``                     out  1       rclk   acknowledge
``reg_rdata``                   out  32      rclk   read data, valid while ``reg_ack`` is high
``scan_en``                     in   1       -      scan shift enable, also opens the clock gates
``test_mode``                   in   1       -      test mode (bypasses reset synchronizers, idles the SRAMs)
``scan_in``                     in   20      -      scan chain inputs
``scan_out``                    out  20      -      scan chain outputs
==============================  ===  ======  =====  ===============================================

In functional mode ``scan_en`` and ``test_mode`` are held low.

Pixel format
~~~~~~~~~~~~

A pixel is 16 bits: luma Y in bits 7:0, and Cb (even pixel of the line) or Cr
(odd pixel) in bits 15:8, all with 8-bit video ranges (Y 16 .. 235, chroma
16 .. 240, 128 for no colour). The fill pixel is ``0x8010`` (black).

Output stream
-------------

A word is transferred in a cycle where ``out_valid`` and ``out_ready`` are both
high. While ``out_valid`` is high and ``out_ready`` low, ``out_valid`` and all
``out_*`` outputs hold. ``out_ready`` may change in any cycle.

Every line on the stream is 960 words (3,840 pixels), word ``w`` holding pixels
``4w`` .. ``4w + 3``. ``out_sol`` is set on word 0, ``out_eol`` on word 959,
and ``out_sof`` on word 0 of the first line after a vertical sync. Words of the
four channels interleave word by word in any order, and the words of one
channel come in order; a receiver sorts them by ``out_chan``.

When a FIFO overflows, the words of that line from the first lost one on are
sent as fill words, ``out_eol`` stays on word 959, ``STATUS.OVERFLOW`` of the
channel is set and ``LOST_WORDS`` counts the fill words sent. A line that
finds its FIFO's record queue full is not sent at all and is counted in
``DROPPED`` only. If it had ``out_sof``, the next line sent for that channel
carries it.

A stall of ``S`` cycles (``out_ready`` low) with all four channels live loses
nothing if the FIFOs hold at most ``256 - 7 S / 32`` words when it begins.
After a stall, ``out_ready`` high for ``7 S`` cycles brings the FIFOs back to
where they were before it. The packetizer must keep to this.

Register port
-------------

The register port is a four-phase handshake on ``rclk``:

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``, and holds all four until it sees ``reg_ack``.
2. The hub raises ``reg_ack``; for a read ``reg_rdata`` is valid while
   ``reg_ack`` is high (it reads 0 after a write).
3. The requester lowers ``reg_req``.
4. The hub lowers ``reg_ack``. A new request may start in the cycle after
   ``reg_ack`` is seen low.

Accesses are carried out in order, one at a time, so requests never meet in
the hub. ``rclk`` may stop while no access is in flight (``reg_req`` and
``reg_ack`` low). An address with no register reads 0 and ignores writes, and is
acknowledged like any other.

A register written and then read returns the written value (for the bits that
are read-write). A write reaches its channel register a few ``vclk`` cycles
before its acknowledge, so a read that follows always sees it.

Resets
------

``vrst_n`` and ``rrst_n`` are asserted asynchronously and leave reset through
two-flop synchronizers, each in its own domain. They are independent: either
may be pulsed at any time, alone or together.

``vrst_n`` alone
  Everything on ``vclk`` returns to its reset state: the channels' registers
  and pipelines, line assembly, the global registers, the FIFOs, the
  interleaver and the BIST controller. ``out_valid`` is low from the first
  cycle of the reset. A line that was being sent is cut short, so the receiver
  sees a line without ``out_eol``; the stream restarts with a whole line, and
  no line whose half A began before the reset is sent. The register port sees
  the reset on ``rclk``: an acknowledge that rises on one of the first two
  rising edges of ``rclk`` (three, when ``vrst_n`` falls within an edge's
  setup window) after ``vrst_n`` is asserted belongs to an access made before
  the reset, and a write acknowledged so is undone by the reset.
  Any other access that is waiting or arrives while the video domain is in
  reset is held without an acknowledge and is carried out after the reset ends,
  and one that had begun on the video side is carried out again. Either way its
  outcome is that of an access made after the reset: a read returns the value
  after reset, and a write takes effect once. A pulse of any width on
  ``vrst_n`` is seen, also while ``rclk`` stands.

``rrst_n`` alone
  The register port's own state clears, and ``reg_ack`` is low from the first
  cycle of the reset. Video processing and the stream go on untouched. An
  access that had already crossed to the video side is finished there (a
  write takes effect, read data are dropped), and one that had not crossed is
  dropped; neither is acknowledged. A request raised in the first cycle after
  ``rrst_n`` ends is accepted, and acknowledged once the abandoned access has
  finished on the video side.

Both together
  Both rules apply; nothing is held over.

Global registers
----------------

Registers are 32 bits wide, at word addresses. Global registers are at
``0x0000`` .. ``0x00FF`` and are reset by ``vrst_n``. Bits not listed read 0.

========================  ==================  ====  ==========  ==============================================
address                   name                type  reset       function
========================  ==================  ====  ==========  ==============================================
``0x0000``                ``ID``              RO    0x56444543  identification ("VDEC")
``0x0001``                ``CTRL``            RW    0           bits 3:0 ``OUT_ENABLE``, one for each channel's FIFO
``0x0002``                ``STATUS``          mix   0x00000F00  bits 3:0 ``OVERFLOW`` (sticky, write 1 to clear);
                                                                bits 11:8 FIFO empty (RO)
``0x0003``                ``SCRATCH``         RW    0           no function
``0x0004`` .. ``0x0007``  ``LOST_WORDS0`` ..  RO    0           fill words sent after an overflow, one register for
                          ``LOST_WORDS3``                       each channel in turn, 16 bits, saturating; cleared
                                                                by any write. A line dropped at a full record queue
                                                                counts in ``DROPPED`` only
``0x0008`` .. ``0x000B``  ``DROPPED0`` ..     RO    0           lines dropped at a full record queue, 16 bits,
                          ``DROPPED3``                          saturating; cleared by any write
``0x0010``                ``BIST_CTRL``       WO    -           bit 8 ``START``, bits 2:0 ``GROUP`` (0 .. 3 a
                                                                channel's banks, 4 the FIFOs); reads 0
``0x0011``                ``BIST_STATUS``     RO    0           bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``REFUSED``,
                                                                bits 7:4 ``FAIL`` (one for each SRAM of the group),
                                                                bits 10:8 ``GROUP`` of the last ``START`` write that
                                                                was not ignored
========================  ==================  ====  ==========  ==============================================

``OUT_ENABLE`` of a channel takes effect at a line start: when set, the FIFO
takes the next line that starts; when cleared, the line being written is
finished and no further line is taken. Lines already in the FIFO are still
sent. A line that is not taken is not sent, and a frame start that it carried
is lost.

A ``BIST_CTRL`` write without ``START``, or with ``START`` while ``BUSY``, is
ignored. Otherwise it
clears ``DONE``, ``REFUSED`` and ``FAIL`` and then:

* group 0 .. 3 starts if that channel reports ``bist_ready`` (``CTRL.ENABLE``
  clear and its line assembly idle), else sets ``REFUSED``;
* group 4 starts if every ``OUT_ENABLE`` bit is clear and the FIFOs and the
  stream are empty, else sets ``REFUSED``;
* any other group sets ``REFUSED``.

A started test runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; up r0``) on the four SRAMs of the group, then sets ``DONE`` and clears
``BUSY``. ``FAIL`` bit ``i`` is set if any read of bank ``i`` of the channel
(group 0 .. 3) or of FIFO ``i`` (group 4) differed. After the
test the SRAMs of the group start empty: line assembly drops its first line
and the FIFOs hold no words.

Channel registers
-----------------

Channel ``c`` has its registers at ``0x1000 + 0x100 c`` and up; the low eight
bits are the ``cfg_addr`` of the channel. They are reset by ``vrst_n``.

====================  ===============  ====  ========  ================================================
offset                name             type  reset     function
====================  ===============  ====  ========  ================================================
``0x00``              ``CTRL``         RW    0x4       bit 0 ``ENABLE`` (line assembly and pixel output
                                                       only), bit 1 ``RATE`` (0: 15
                                                       frame/s, 2,240-sample intervals; 1: 12.5 frame/s,
                                                       2,688), bit 2 ``ADAPT`` (equalizer adaptation on)
``0x01``              ``STATUS``       RO    0x8       bit 0 ``LOCKED``, bit 1 ``SYNC`` (sync seen in the last
                                                       interval), bit 2 ``ACTIVE`` (a line is being read),
                                                       bit 3 ``BIST_READY``
``0x02``              ``EQ_STEP``      RW    0x1       bits 1:0, LMS step ``s`` of 1, 2, 4 or 8 coefficient
                                                       LSBs; at 4 and 8 LSBs a move within ``2 * s`` codes
                                                       of the training level waits until the moves before it
                                                       show (the design plan, section Equalizer)
``0x03``              ``LINES``        RO    0         bits 15:0 lines output, counted at ``pix_eol``;
                                                       bits 31:16 lines dropped while ``ENABLE`` is set:
                                                       each half A begun out of lock, cut by a loss of
                                                       lock, or begun while the line before still needs
                                                       banks 0 and 1, and each half B that follows no
                                                       half A. Both saturating; cleared by any write
``0x04``              ``SEAM``         RO    0x4000    bits 15:0 gain ``g`` of the last line (Q2.14), bits
                                                       31:16 offset ``o`` (signed luma codes)
``0x05``              ``SYNC_HEIGHT``  RO    0         bits 9:0 of the last half A, bits 25:16 of the last
                                                       half B
``0x06``              ``PHASE_INC``    RO    0xFAE148  bits 23:0, the line lock's increment (Q0.24, pixels
                                                       per sample)
``0x10`` .. ``0x1F``  ``EQ_COEF0`` ..  RO    -         bits 13:0, coefficient ``k`` (signed, 1.0 = 0x1000);
                      ``EQ_COEF15``                    taps at or above ``EQ_TAPS`` read 0; tap 2 resets to
                                                       0x1000, the others to 0
====================  ===============  ====  ========  ================================================

While ``ENABLE`` is clear the channel sends no pixels; clearing it takes effect
at the end of the line being read. The clamp, equalizer, sync separator, line
lock and chroma loop run whenever the channel is out of reset (its ``rst_n``
high), whatever ``ENABLE`` is, so ``LOCKED`` holds across a disable. A write to
``CTRL`` during a BIST session of the channel is kept and takes effect when the
session ends.

``LOCKED`` also falls when the sync separator has taken no new levels for
16,384 samples, for example after a spurious pulse one line period after
another. The separator then measures the levels afresh, and ``LOCKED`` is set
again at most 18 line intervals after the last level update (the design plan,
section Sync separator).

Partition ports
---------------

Every partition port is registered inside the partition. All are on ``vclk``.

=================  ===  =====  ================================================
port               dir  width  function
=================  ===  =====  ================================================
``vclk``           in   1      clock
``rst_n``          in   1      synchronized video reset, asserted low
``adc_data``       in   10     ADC sample
``pix_valid``      out  1      a pixel in this cycle
``pix_data``       out  16     pixel
``pix_sol``        out  1      first pixel of a line
``pix_eol``        out  1      last (3,840th) pixel of a line
``pix_sof``        out  1      with ``pix_sol``: first line after a vertical sync
``cfg_valid``      in   1      one-cycle register request
``cfg_write``      in   1      1 for a write
``cfg_addr``       in   8      register offset
``cfg_wdata``      in   32     write data
``cfg_ack``        out  1      one-cycle acknowledge
``cfg_rdata``      out  32     read data, valid with ``cfg_ack`` (0 after a write)
``bist_mode``      in   1      the banks belong to BIST
``bist_valid``     in   1      one March operation on all four banks
``bist_write``     in   1      1 write, 0 read and compare
``bist_addr``      in   8      word address
``bist_data``      in   1      data bit, written to or expected in every bit
``bist_fail``      out  4      sticky mismatch, one for each bank
``bist_ready``     out  1      channel disabled and line assembly idle
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs
=================  ===  =====  ================================================

Pixels
  ``pix_valid`` is high in at most 7 of any 8 cycles. A line is 3,840 pixels
  from ``pix_sol`` to ``pix_eol``. ``pix_sol``, ``pix_eol`` and ``pix_sof`` mean
  nothing without ``pix_valid``.

Configuration
  The hub sends one request at a time and waits for its ``cfg_ack``, which
  comes 2 .. 8 cycles after ``cfg_valid``. While ``rst_n`` is low no request is
  taken or acknowledged.

BIST
  ``bist_mode`` is raised and lowered only while ``bist_valid`` is low, and
  ``bist_valid`` may be raised from the fourth cycle after ``bist_mode`` rises;
  ``bist_mode`` may fall from the fourth cycle after the last ``bist_valid``.
  Around each change of the SRAMs' ``A_BIST_EN`` the collar holds ``A_MEN``
  and ``A_BIST_MEN`` low in the cycle before and the cycle after the change. ``bist_fail`` is cleared when
  ``bist_mode`` rises and is final from the fourth cycle after the last read.
  While ``bist_mode`` is high the channel sends no pixels, and when it falls
  the line assembly starts empty. A line being read when ``bist_mode`` rises
  is cut short without ``pix_eol``, and a half A being written is dropped
  without a count.
