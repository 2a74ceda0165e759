Flensburg-VDEC design plan
==========================

Flensburg-VDEC decodes four coax video channels of the DVR receiver chip. Each
channel is sampled by its own 10-bit ADC at 151.2 MHz and carries HD-TVI
8-megapixel video, in which every 3,840-pixel line arrives as two
time-compressed halves in successive line intervals. The decoder joins the
halves into one YCbCr 4:2:2 line of 16-bit pixels and sends the four channels
out on one 64-bit valid/ready stream to the CSI-2 packetizer. It is built in
IHP SG13G2 as one hardened channel partition (``vdec_channel``), placed four
times as ``u_chan0`` .. ``u_chan3`` inside the top ``vdec``, which holds the
register hub, the output FIFOs with their interleaver and the BIST controller.

This document is the specification. Ports, registers and the behaviour seen at
them are in the Flensburg-VDEC interface specification.

Levels
------

=================  ============  =====================  ==============  ==================
level              module        instances              own cells       SRAMs
=================  ============  =====================  ==============  ==================
channel partition  vdec_channel  u_chan0 .. u_chan3     28,000 planned  4 banks, 256x64
top                vdec          one                    16,000 planned  4 FIFOs, 256x64
=================  ============  =====================  ==============  ==================

All 20 SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um,
0.0932 mm2 from its LEF) behind the wrapper ``sram_256x64``. Clock gates are
behind ``clock_gate`` (``sg13g2_slgcp_1``), synchronizers behind ``sync_2ff``
and reset synchronizers behind ``reset_sync``.

Input signal
------------

The decoder expects the following line format at each ADC, in 10-bit codes at
the nominal cable gain. Sample ``n`` counts from the first sample of the
horizontal sync pulse of a line interval.

=====================  ==================  ==========================================
samples ``n``          content             level (ADC code)
=====================  ==================  ==========================================
0 .. 63                horizontal sync     sync tip, 32
64 .. 95               back porch          blanking, 256
96 .. 175              colour burst        blanking plus 64 times the subcarrier sine
176 .. 207             interval tag        blanking (vertical blanking interval),
                                           blanking + 300 (half A), blanking + 600
                                           (half B)
208 .. 239             back porch          blanking
240 .. 2207            active video        blanking + luma (0 .. 700) + chroma
2208 .. T-1            front porch         blanking
=====================  ==================  ==========================================

The line interval ``T`` is 2,240 samples at 15 frame/s and 2,688 samples at
12.5 frame/s. Sync, burst, tag and active timing are the same at both rates,
so the slower rate only has a longer front porch. The chroma subcarrier is
nominally one eighth of the sample rate (18.9 MHz) and may be off by up to
200 ppm with any phase; chroma is ``(Cb - 128) * 2 * sin(phase) + (Cr - 128)
* 2 * cos(phase)`` codes for 8-bit Cb and Cr. Luma code ``L`` above blanking
gives ``Y = 16 + L * 219 / 700``.

A frame starts with three vertical sync intervals, in which the sync tip lasts
from ``n = 0`` to ``n = 1,791``. Blanking intervals with the blanking tag
follow, then the active lines, each as a half-A interval followed by its half-B
interval. Half A carries pixels 0 .. 1,927 of the line and half B pixels
1,912 .. 3,839, so pixels 1,912 .. 1,927 are sent twice (the overlap). Pixel
``p`` of a half (``p`` = 0 .. 1,927 counted within the half) is centred on
sample ``240 + p / 0.98``. At 8 MP there are 2,160 active lines, so a frame at
either rate is 4,500 line intervals. The decoder does not count lines: it
outputs every complete pair that follows a vertical sync, so a testbench may
use short frames.

The cable attenuates and low-pass filters the signal. Halves A and B may
arrive with slightly different gain and offset.

Channel partition
-----------------

The channel runs at one ADC sample per cycle and has no backpressure.

``adc_input``
  Registers ``adc_data`` at the pin. Subtracts the blanking level, measured
  as the mean of the back porch (``n`` = 72 .. 95) of the previous interval,
  so that blanking reads 0 and the sync tip about -224. Output is 11-bit
  signed.

``cable_eq``
  FIR equalizer of ``EQ_TAPS`` taps (cursor at tap 2) with 14-bit
  coefficients, main tap reset to 1.0. Sign-sign LMS adapts every tap:
  ``c[k] += mu * sign(e) * sign(x[n-k])``, where ``e`` is the known level
  (-224 inside the sync pulse, 0 on the back porch) minus the equalizer output,
  on the training samples that ``sync_sep`` marks. The loop from a coefficient
  register through the multiply-add pipeline, the error slicer and the update
  back to that register takes at most 8 cycles; this fixes the pipeline depth
  of the multiply-add.

``sync_sep``
  Slices the equalized signal half-way between the measured sync tip and
  blanking, finds the sync edge, tells horizontal from vertical sync by the
  pulse width, reads the interval tag (blanking, A or B) and measures the sync
  height (blanking mean minus sync-tip mean) of every interval. It gives the
  LMS training gate, the clamp window and the burst gate.

``line_lock``
  A digital loop locked to the horizontal sync. It measures the distance
  between sync edges to a sixteenth of a sample and steers the increment of a
  phase accumulator (nominally 0.98 pixel per sample) that updates every
  cycle. The accumulator is restarted at the sync edge of half A only and runs
  on through half B, so the seam lands at the same sub-pixel phase. Lock is
  declared after four intervals with a period error under one sample, and
  lost after a missing sync or a period error over eight samples.

``resampler``
  6-tap polyphase interpolator with 64 phases, driven by the phase
  accumulator, one output pixel and ``valid`` for each accumulator wrap.

``yc_sep``
  Separates luma from chroma at the pixel rate: a notch at the subcarrier for
  luma and the matching band-pass for chroma.

``chroma_demod``
  A burst-locked NCO at the pixel rate, demodulation of chroma to Cb and Cr,
  a low-pass filter, scaling to 8-bit Y, Cb and Cr, and 4:2:2 formatting to
  16-bit pixels: Y in bits 7:0, Cb (even pixels) or Cr (odd pixels) in bits
  15:8.

``line_assembly``
  Writes the halves into the four banks and reads out the joined line (see
  the next section).

``chan_regs``
  The channel's registers on the ``cfg`` bus.

``bist_collar``
  Connects the BIST bus to the four banks through the macros' BIST ports and
  compares read data locally.

Line assembly
-------------

Each bank holds 1,024 pixels as 256 words of four pixels; pixel ``4w + i`` of
a bank is in bits ``16i + 15 .. 16i`` of word ``w``.

========  ==========================  =============================
bank      pixels of the line          written during
========  ==========================  =============================
0         0 .. 1,023                  half A
1         1,024 .. 1,927              half A
2         1,912 .. 2,935              half B
3         2,936 .. 3,839              half B
========  ==========================  =============================

Pixels are written as they come from ``chroma_demod``, one word per four
pixels. A line is read out as 3,840 pixels, paced at 7 pixels in every 8
cycles, starting when the last word of half A is written. Pixels 0 .. 1,911
come from half A, pixels 1,928 .. 3,839 from half B after seam matching, and
the 16 overlap pixels are blended:
``out = (A * (16 - w) + B' * w + 8) / 16`` with ``w = p - 1,911`` (1 .. 16).

Seam matching corrects the luma of half B only. While the halves are written,
the block sums the luma of the 16 overlap pixels of each half and takes the
sync heights ``hA`` and ``hB`` that ``sync_sep`` measured for the two
intervals. The gain ``g = hA / hB`` (unsigned Q2.14, limited to 0.5 .. 2.0)
comes from a serial divider, and the offset ``o = meanA - (16 + g * (meanB -
16))``. Each half-B luma value then becomes ``16 + g * (Y - 16) + o``,
rounded and limited to 0 .. 255. Both are ready long before the read reaches
the seam. With fewer than 16 overlap pixels of half B, ``g`` is 1 and ``o`` 0.

The bank schedule, at 15 frame/s, in cycles of the half-B interval (``n``):

* half A's last word is written at about ``n = 2,208`` of the A interval, and
  the read of the line starts then;
* bank 2 is complete at about ``n = 1,285`` of the B interval;
* the read reaches the seam (pixel 1,912) at about ``n = 2,150``, and reads
  banks 1 and 2 together from there;
* the read of banks 0 and 1 ends there, 2,430 cycles before half A of the
  next line begins to overwrite them at ``n = 240`` of the next interval;
* the read reaches bank 3 at about ``n = 1,080`` of the next interval and ends
  at about ``n = 2,120``, before the next line's read starts.

No bank is read and written in the same cycle.

A line is output only if its half A was written whole (all 1,928 pixels) while
the line lock held. Reset, loss of lock, a vertical sync and a BIST session
clear that condition, so the first line after any of them is dropped and
counted. Once the read of a line has started, it always sends 3,840 pixels
with ``pix_eol`` on the last. Half-B pixels written while the lock held are
counted, and any half-B pixel at or beyond that count is sent as the fill
pixel (``0x8010``, black). A half B that never arrives gives a line whose
second part is all fill. The first line output after a vertical sync carries
``pix_sof``.

Disabling the channel (``CTRL.ENABLE`` = 0) takes effect at the end of the line
being read: the line in progress is completed, no new line starts, and
``bist_ready`` rises once the line assembly is idle.

Top
---

``reg_hub``
  The register port on ``rclk``, the crossing into ``vclk``, the global
  registers and the ``cfg`` bus to the four channels.

``out_fifo`` (four)
  Packs four pixels into a 64-bit word, writes it into its SRAM through a
  staging register and reads ahead into a prefetch register, with one SRAM
  access per cycle, writes first. Beside the SRAM, a queue of four line
  records (frame start, words kept, closed) describes the lines in the FIFO.

``out_interleaver``
  Takes one word at a time from each FIFO in turn (round robin over those that
  have a word to give) and drives ``out_*`` through a two-entry skid buffer.

``bist_ctrl``
  Runs March C- on one group of four SRAMs at a time.

Lines on the output stream
--------------------------

Every line on the stream is exactly 960 words. When a FIFO is full, the word
that does not fit and every later word of that line are discarded; the line's
record keeps the number of words stored before the loss, and the interleaver
sends fill words (four fill pixels, ``0x8010_8010_8010_8010``) for the rest
of the line, so the pixels that are sent stay in their places. When the record
queue is full at a line start, the whole line is dropped and counted, and a
frame start it carried moves to the next line that is kept.

Throughput
----------

Each channel delivers one 3,840-pixel line every 4,480 cycles at 15 frame/s
(two line intervals), which is 960 words or 0.214 words per cycle; four
channels give 0.857 words per cycle against the stream's capacity of one.
While ``out_ready`` is low, each FIFO fills at 7/32 words per cycle, so an
empty 256-word FIFO absorbs a stall of about 1,170 cycles. While it is high,
each FIFO drains at 1/4 - 7/32 = 1/32 word per cycle with all four channels
live, so a stall of ``S`` cycles needs about ``7 S`` ready cycles before the
full allowance is back.
