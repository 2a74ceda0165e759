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
208 .. 231             back porch          blanking
232 .. 2215            active video        blanking + luma (0 .. 700) + chroma
2216 .. T-1            front porch         blanking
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
sample ``240 + p / 0.98``. Each half also carries eight guard pixels at each
end (``p`` = -8 .. -1 and 1,928 .. 1,935), so that the decoder's filters have
settled on both sides of the overlap. Guard pixels inside the line are the
line's own pixels, and those beyond its ends repeat pixel 0 or pixel 3,839.
The decoder does not output guard pixels. At 8 MP there are 2,160 active lines, so a frame at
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
  as the mean of the back porch (``n`` = 72 .. 95) of the same interval and
  applied from ``n`` = 96 on, so that blanking reads 0 and the sync tip about
  -224. The sync pulse itself is clamped with the previous interval's level.
  A vertical sync interval takes its level from ``n`` = 1,800 .. 1,823,
  after the broad pulse, and applies it from ``n`` = 1,824. Output is 11-bit
  signed.

``cable_eq``
  FIR equalizer of ``EQ_TAPS`` taps (cursor at tap 2) with 14-bit
  coefficients, main tap reset to 1.0. Sign-sign LMS adapts every tap:
  ``c[k] += mu * sign(e) * sign(x[n-k])``, where ``e`` is the known level
  (-224 inside the sync pulse, 0 on the back porch) minus the equalizer output,
  on the training samples that ``sync_sep`` marks. The loop from a coefficient
  register through the multiply-add pipeline, the error slicer and the update
  back to that register takes at most 8 cycles, which fixes the pipeline
  depth of the multiply-add.

``sync_sep``
  Slices the equalized signal half-way between the measured sync tip and
  blanking, finds the sync edge, tells horizontal from vertical sync by the
  pulse width, reads the interval tag (blanking, A or B) and measures the sync
  height (blanking mean minus sync-tip mean) of every interval. It gives the
  LMS training gate and the clamp window, and the edge and interval type to
  the line lock. Slicer levels, sync height and clamp are taken only from a
  sync that comes one line period (within 8 samples) after the previous one,
  so that a spurious pulse in active video cannot move them. A broad pulse
  that comes on time sets the clamp alone (section Clamp). Such a pulse
  still reaches the line lock, which loses lock as it should and regains it
  after four good intervals. Levels that have not been taken for too long
  are dropped and measured afresh (section Sync separator).

``line_lock``
  A digital loop locked to the horizontal sync. It measures the distance
  between sync edges to a sixteenth of a sample and steers the increment of a
  phase accumulator (nominally 0.98 pixel per sample) that updates every
  cycle. The accumulator is restarted at the sync edge of half A only, unless
  the lock rejects that edge as more than eight samples off the period, and
  runs on through half B, so the seam lands at the same sub-pixel phase. Near the
  end of every interval the pixel count drops by the nominal 0.98 T pixels,
  which puts half B's pixels on half A's grid. Lock is
  declared after four intervals with a period error under one sample, and
  lost after a missing sync or a period error over eight samples.

``resampler``
  6-tap polyphase interpolator with 64 phases, driven by the phase
  accumulator, one output pixel and ``valid`` for each accumulator wrap. Each
  pixel also takes the carrier angle at its own instant. Pixel 0 of a half is
  marked only once a restart has set the grid after a reset.

``yc_sep``
  Separates luma from chroma at the pixel rate: a notch at the subcarrier for
  luma and the matching band-pass for chroma.

``chroma_demod``
  A burst-locked NCO at the sample rate, whose phase the resampler hands on
  with each pixel, a chroma gain set from the burst, demodulation of chroma to
  Cb and Cr, a low-pass filter, scaling to 8-bit Y, Cb and Cr, and 4:2:2
  formatting to 16-bit pixels: Y in bits 7:0, Cb (even pixels) or Cr (odd
  pixels) in bits 15:8.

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
* the read of banks 0 and 1 ends there, about 1,340 cycles before half A of the
  next line begins to overwrite them at ``n = 240`` of the next interval;
* the read reaches bank 3 at about ``n = 1,080`` of the next interval and ends
  at about ``n = 2,120``, before the next line's read starts.

Behind these figures is an exact rule. Each word that a line needs is read
once, nine cycles before its first pixel is on ``pix_data``. In that cycle
``A_MEN`` and ``A_REN`` of its bank are high and ``A_ADDR`` holds the word's
address. Word ``w`` of the line
(pixels ``4w`` .. ``4w + 3``) is read from bank 0 at address ``w`` for ``w``
below 256, and from bank 1 at ``w - 256`` up to word 481. Words 478 .. 959 are
read from bank 2 at ``w - 478`` and from bank 3 at ``w - 734``, but only where
half B was written under lock, because the rest are fill. Words 478 .. 481
therefore read banks 1 and 2 in the same cycle. A bank is read at no other
time, ``A_REN`` is high only for a read and ``A_MEN`` only for a read or a
write, and no bank is read and written in the same cycle.

A line is output only if its half A was written whole (all 1,928 pixels) while
the line lock held. Reset, loss of lock and a BIST session clear that
condition, so a half A in progress at any of them is dropped. Only a loss of
lock counts it: a reset clears the counter, and a BIST session holds the count
off. A vertical sync does not drop a line: the first half A after it is
normally whole. Once the read of a line has started, it sends 3,840 pixels with
``pix_eol`` on the last, unless ``bist_mode`` rises. Half-B pixels written
while the lock held are counted, and any half-B pixel at or beyond that count
is the fill pixel (``0x8010``, black), in the overlap blend too. A half B that
never arrives gives a line whose second part is all fill. The first line output
after a vertical sync carries ``pix_sof``. A vertical sync seen while
``ENABLE`` is clear counts, and a BIST session forgets one seen before it ends.

A half A may also follow a half A, when noise on the cable hides a sync or
makes a tag read wrong. The line being read then goes on as a line without half
B and is fill from pixel 1,927 on. The new half A begins while that read still
needs banks 0 and 1, and it is not written. Its line could only start once the
read of the line before has ended, about 4,400 cycles after it began, and by
then the next half A would be overwriting banks 0 and 1. So a half A that
begins while the line being read still needs banks 0 and 1 is dropped and
counted, and the half A after it starts a line as usual. In normal operation
the read leaves banks 0 and 1 about 1,340 cycles before the next half A begins.
For example, with the intervals A0, A1, A1, B1, A2, B2, line 0 is sent with
fill from pixel 1,927, the first A1 is dropped, and lines 1 and 2 are sent
whole.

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

Clocks and resets
-----------------

The decoder has two clocks, and every register is clocked on the rising edge.

=========  =====================================  ======================  ===============
clock      source and pin                         func                    shift
=========  =====================================  ======================  ===============
``vclk``   video PLL, south edge next to the PLL  6.6138 ns (151.2 MHz)   40 ns (25 MHz)
``rclk``   serial control block, east edge        37.037 ns (27 MHz)      40 ns (25 MHz)
=========  =====================================  ======================  ===============

Setup uncertainty is 0.2 ns on ``vclk`` and 1.0 ns on ``rclk``, and hold
uncertainty is 0.05 ns on both, in both modes. Setup is signed off at the slow
corner (1.08 V, 125 C) with 5% on-chip variation, and hold at the slow and the
fast corner.

``vclk`` also clocks the ADCs, so ``adc_data`` is synchronous and is
registered at the partition pin without a synchronizer. ``rclk`` is
asynchronous to ``vclk``. The only paths between them are in the handshake
crossing of ``reg_hub``, where the request and the acknowledge, each with its
sequence bit, pass through ``sync_2ff`` and the held address, write data and
read data registers have no reset.

``vrst_n`` and ``rrst_n`` are asserted asynchronously and released through
``reset_sync``, each on its own clock. The video synchronizer sits in the
pocket beside the clock entry, and its output reaches the four partitions as
``rst_n`` along the south strip. The two resets are independent, and the
Flensburg-VDEC interface specification, section Resets, states what each does
alone.

``vrst_n`` has a second ``reset_sync`` on ``rclk`` in ``reg_hub``, which
resets no register of the crossing itself. A ``sync_2ff`` behind it gives
the level that withdraws the request and holds back acknowledges and new
requests, so a video reset changes the register side only on an ``rclk``
edge, never between two. An acknowledge already in the status synchronizer
can therefore still rise on the first two ``rclk`` edges after ``vrst_n``
falls (three, when ``vrst_n`` falls within an edge's setup window). The reset synchronizer catches a pulse of any width, also while
``rclk`` stands. After its own reset the video side takes a request only once
it has seen the request level low, so a request withdrawn by the reset is
carried out once, when the register side issues it again. The request
synchronizer on ``vclk`` resets to a raised request for that reason.

The modes are ``func``, with ``scan_en`` and ``test_mode`` low, and ``shift``,
with both high. In ``shift`` the reset synchronizers are bypassed, so the
resets act straight from their pins, and the clock gates are open. Each
partition has four scan chains and the top four of its own (three on
``vclk`` and one on ``rclk``), 20 in all, each of about 1,200 flops or fewer
and each on its own ``scan_in`` and ``scan_out`` bit. The SRAMs are not in the
chains. BIST tests them.

Floorplan
---------

The floorplan follows the data flow. The ADCs enter on the south edge, each
partition carries its samples north through the front end to its SRAM stack,
and the output stream leaves on the north edge from the top region, which
holds the FIFOs and the interleaver.

========================  ==================================================  ===========
object                    place                                               orientation
========================  ==================================================  ===========
PLL keep-out              (0, 0) to (400, 400) um, with no cells, routing or
                          straps
``u_chan0``               directly above the keep-out, x 10 .. 887 um         R0
``u_chan1``               30 um above the south edge, 20 um right of          R0
                          ``u_chan0``
``u_chan2``, ``u_chan3``  30 um above the south edge, further right           MY
top region                above ``u_chan1`` .. ``u_chan3``, abutting their
                          north edges, about 2,470 x 420 um, and the strip
                          above ``u_chan0``
south strip and pocket    30 um under ``u_chan1`` .. ``u_chan3``, and the
                          440 x 420 um pocket between the keep-out and
                          ``u_chan1``
========================  ==================================================  ===========

The channels between partitions are plain and 20 um wide (see section Sizing,
Outline at RTL freeze). The south strip
carries the ``vclk`` trunk, ``rst_n`` and the ADC port buffers, and the pocket
holds the clock entry and the reset synchronizers. Pocket, strip and channels
are blocked for placement except for those cells.

A partition has its ADC and clock pins on the east half of its south edge and
all other pins on the east half of its north edge, so mirrored copies face the
middle. Inside it, the front end, equalizer and resampler sit near the ADC
pins, Y/C separation and demodulation above them, and the four banks at the
north as two facing pairs (R0 over MX) with the bank logic in the channel
between each pair. The top region holds the four FIFO SRAMs as a 2 x 2
cluster whose pins face a shared channel, the interleaver in that channel
under the output pins, ``reg_hub`` at the east end next to the register port,
and ``bist_ctrl`` between them. ``u_chan0`` is the odd context. Its clock and
ADC bus come up beside the PLL corner, and its north-edge bus runs along the
strip above it to the top region, which makes it the channel farthest from the
interleaver.

Utilization is standard-cell area over the core area left to standard cells,
which is the core less the macros with their halos, the keep-out and, at the
top, the partition footprints. At the top it is taken over the top region and
the strip above ``u_chan0`` only. Both levels are held to 62%.

First figures
~~~~~~~~~~~~~

The outline below is derived from the estimates of 28,000 partition cells and
16,000 top cells, at a first mean cell area of 20 um2. We allow a halo of 5 um
around each SRAM and a core margin of about 4 um inside each partition edge.

========================  ==============================================  ==============
figure                    derivation                                      value
========================  ==============================================  ==============
partition width           SRAM width 784.48 um plus about 9 um on each    802 um
                          side for halo and core margin
die width                 10 + 4 x 802 + 3 x 30 + 12 (west margin, four   3,320 um
                          partitions, three channels, east margin)
SRAM stack height         4 x (118.78 + 2 x 5)                            515 um
row height                28,000 x 20 / 0.62 / 802                        1,126 um
partition height          515 + 1,126 + core margins                      1,650 um
die height                30 (south strip) + 1,650 + 420 (top region)     2,100 um
die area                  3,320 x 2,100, keep-out included                6.97 mm2
aspect ratio              3,320 / 2,100                                   1.58
========================  ==============================================  ==============

Each 1 um2 of mean cell area adds 28,000 / 0.62 / 802, about 56 um, to the
partition height, and the cap of 7.0 mm2 allows a die height of 2,108 um. The
first outline therefore leaves only about 8 um of partition height, or
0.15 um2 of mean cell area, before the cap. The west column gives the same
height, with 420 um for the keep-out and pocket under ``u_chan0`` and a 30-um
strip above it.

The top region does not bind. With the strip above ``u_chan0`` it covers about
1.06 mm2, the four FIFO SRAMs with their halos take 0.41 mm2, and the
remaining 0.65 mm2 holds 16,000 cells of up to about 25 um2 at 62%.

These figures are corrected at trial synthesis, where the measured mean cell
area replaces the first one and ``EQ_TAPS`` is chosen as section Sizing says.
The partition height, die height and outline are then derived again in the
same way and fixed at RTL freeze.

Aspect ratio and top utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for a landscape die of about 3:2. The floorplan check
takes this as a width-to-height ratio of 1.35 to 1.65, within 10% of 1.5,
which admits the first outline above (1.58). The outline fixed at RTL freeze
(section Sizing) is 3,588.00 x 1,924.02 um, which is 1.86:1, and its top region
is at 34.1% placed against 62% (R3; 33.9% in R5). Both misses are listed in ``tb/pending``.
We looked for arrangements of the frozen partition (876.96 x 1,466.64 um, R0
or MY only) that reach either target within 7.0 mm2, with the keep-out and
with channels of 30 um or less.

No arrangement of the frozen partition reaches 3:2. Since no partition may be
turned, any two of them stand either side by side or one above the other. With all four side by side
the die is at least 4 x 876.96 + 2 x 10 = 3,528 um wide, even with abutted
partitions, and a height of 3,528 / 1.65 = 2,138 um then takes 7.54 mm2. At
the cap the squarest such die is 3,528 x 1,984 um (1.78:1), or 1.84:1 with the
20-um channels of the frozen outline. With two partitions in one column the die
is at least 2 x 1,466.64 + 30 = 2,963 um tall, and a landscape die of 1.35:1
would take 11.9 mm2. Two columns of two also fail on their wiring. The
north-edge pins of a lower partition (124 signals) face the partition above it,
so the buses of both lower partitions would have to leave through one 30-um
channel. That channel has 62 tracks on each of Metal2 and Metal4, or about 74
after the router's layer adjustments, against 248 signals. A die of 3:2 within
the cap would need partitions no wider than about 790 um in one row, which is
narrower than the bank stack with its routing channel, so it needs a new
partition outline. Section Derivative outline derives one, 771.84 um wide
with its banks turned, which gives a die of 1.49:1.

The top region's height is set by ``u_chan0``. The top needs 366,300 um2 of
rows for its 206,274 um2 of cells (scan flops counted) at 56.3%, which becomes
62% after the growth through clock tree and repair. The FIFO SRAMs with their halos take
464,400 um2 as a 2 x 2 cluster, or 428,300 um2 in one row. Over ``u_chan1`` ..
``u_chan3`` the region is 420 um tall because ``u_chan0`` stands on the
keep-out (400 + 20 + 1,466.64 um), while the cells need only 330 um. Every
arrangement that keeps ``u_chan0`` over the keep-out keeps that height. With
``u_chan0`` 30 um east of the keep-out the die is 4,008 um wide and the region
can shrink to what the top needs, but a 2 x 2 cluster still takes 381 um of
it, which makes the die 7.54 mm2. Only the FIFOs in one row along the north
edge, with their pins facing south, give a region low enough: 4,008 x 1,716 um,
6.88 mm2 and 2.34:1, with 54.8% at the floorplan because the outline grows by
whole rows past the planned 56.3%.

We took the frozen outline and the one-row arrangement at four region heights
through the layout flow to detailed routing, on the routed partition abstract.
Utilization is the check's placed figure, overflow counts the gcell edges with
more wires than free tracks after global routing, and setup slack is taken on
the global routes. The wire is the longest routed path, through repair buffers,
from the hub to a partition's own ``cfg`` pins (``u_chan0`` in every run).

===  ==========================  ===================  =====  ===========  ========  =========  ==========  ========
run  arrangement                 die, um              ratio  utilization  overflow  setup WNS  violations  cfg wire
===  ==========================  ===================  =====  ===========  ========  =========  ==========  ========
F1a  frozen outline              3,588.00 x 1,924.02  1.86   34.4%        0         +0.40 ns   0           2,691 um
F1b  one row, region as planned  4,008.00 x 1,716.12  2.34   64.5%        54        -0.70 ns   0           2,331 um
F1c  one row, 45 um more         4,008.00 x 1,727.46  2.32   56.1%        10        -0.49 ns   0           1,945 um
F1d  one row, 60 um more         4,008.00 x 1,742.58  2.30   49.1%        0         +0.22 ns   0           1,456 um
F1e  one row, 75 um more         4,008.00 x 1,757.70  2.28   43.0%        0         +0.48 ns   0           1,998 um
===  ==========================  ===================  =====  ===========  ========  =========  ==========  ========

The one-row arrangement reaches the planned utilization (F1c) but misses setup
by 0.49 ns on the global routes, from ``u_fifo3`` to the interleaver across the
3,258-um row of FIFOs. It meets timing from 49.1% (F1d), and F1e is over the
cap. Every version widens the die to about 2.3:1, further from 3:2, and none
meets 62% with timing met, so none meets more of the specification's targets
than the frozen outline, which stays. The best figures of release 1.0 are
therefore 1.86:1 for the aspect ratio, limited by the width of four partitions and the cap, and
34.1% at the top in the frozen outline (33.9% in R5), or 49.1% at 2.30:1 if the die may be
widened.

Clock and power
---------------

``vclk`` enters in the pocket next to the PLL. One top trunk along the south
strip drives the four partition clock pins and, up the channels, the top
region.

=========================================================  ==========
figure                                                     budget
=========================================================  ==========
insertion delay, ``vclk`` pin to any flop or SRAM clock    5.1 ns
pin, flat
insertion delay inside the partition, clock pin to its     2.0 ns
registers and SRAMs
skew between partition and top port registers              0.8 ns
static IR drop in the partition                            1.5%
static IR drop in the top                                  1.5%
=========================================================  ==========

The partition's 2.0 ns leaves about 3.1 ns of the flat limit for the trunk to
the partition clock pins. The trunk is balanced so that the four pins see
``vclk`` at the same time, and the top's own tree is built against the
latency that the partition's timing view gives, so that the top's port
registers are clocked within 0.8 ns of the partition's. For example, with the
trunk at 2.8 ns and a partition latency of 1.9 ns, the top's registers on the
``pix``, ``cfg`` and ``bist`` buses are aimed at about 4.7 ns. The SRAM read
path is the longest in the partition (5.2 ns of clock-to-output), so the SRAM
clock may be tapped early if placing the read register at the pins is not
enough.

The hub's registers that take ``cfg_ack`` and ``cfg_rdata`` back from the
partitions sit behind a delay cell (``sg13g2_dlygate4sd1_1``, about 0.2 ns at
the slow corner) in front of their clock pins. Without it they hung about
0.65 ns ahead of the partitions' port registers, and the budget counts that
lead against the top's share of the longest return path, from ``u_chan0``.

The partition routes signals on Metal1 to Metal5 and may have its grid on
Metal5 and TopMetal1. In release 1.0 its banks stand upright, with their
supply pins running north-south on Metal4, and Metal5 straps over the banks
meet them. The derivative turns the banks, so their supply strips run
east-west. Its grid is Metal1 rails and TopMetal1 straps. Each bank has
straps of its own over its strips, which reach them by via stacks from
Metal4, and there are no Metal5 straps (section Derivative outline, Bank
supplies). The top routes signals on Metal1 to Metal5 and power on TopMetal1
and TopMetal2, and joins the partitions' TopMetal1 pins from TopMetal2. No strap enters the keep-out. The partition's grid is fed from the
top's, so their drops add, and the limit of 3% on each rail is shared out
equally between the two levels.

Port budgets
------------

A port budget is the part of the ``vclk`` period that the top takes outside a
partition port, counted from the mean arrival of ``vclk`` at the port
registers. One budget serves all four instances. The table gives the first
budget and the one set once from the flat run of R2:

======  ==================================================  ====  ============  ============
group   ports                                               dir   first         rebudgeted
======  ==================================================  ====  ============  ============
pix     ``pix_valid``, ``pix_data``, ``pix_sol``,           out   3.3 ns        3.3 ns
        ``pix_eol``, ``pix_sof``
cfg     ``cfg_valid``, ``cfg_write``, ``cfg_addr``,         in    3.3 ns        4.2 ns
        ``cfg_wdata``
cfg     ``cfg_ack``, ``cfg_rdata``                          out   3.3 ns        4.4 ns
bist    ``bist_mode``, ``bist_valid``, ``bist_write``,      in    3.3 ns        4.2 ns
        ``bist_addr``, ``bist_data``
bist    ``bist_fail``, ``bist_ready``                       out   3.3 ns        3.3 ns
reset   ``rst_n``                                           in    3.3 ns        2.5 ns
adc     ``adc_data``                                        in    3.2 ns        3.2 ns
scan    ``scan_in``, ``scan_out``                           both  40% of the    40% of the
                                                                  period        period
======  ==================================================  ====  ============  ============

Minimum delays are 0 ns. The ADC's 3.2 ns are 2.4 ns outside the decoder and
0.8 ns of top route. After 0.2 ns of setup uncertainty, the partition kept
about 3.1 ns of each cycle on a 3.3-ns port in the first budget, which is
ample for one register and its buffers at the pin. The top's share has to
carry the longest route, which is ``u_chan0``'s bus along the strip to the top
region. The budgets of the top's own ports are the specification's limits and
are listed in the Flensburg-VDEC integration notes, section Ports and budgets.

The flat timing run (see section Verification plan) times both levels
together with their extracted parasitics, each instance in its own context,
and reports the worst setup and hold slack for each instance and port group.
It also measures the time that the top takes on every partition port in each
context, counted as the budget counts it. The budget is moved once from that
run. Each port's share is set from the worst of the four contexts with about
0.2 ns to spare, the partition is closed again with that single constraint
set, the top is closed against the new partition views, and the flat run is
repeated.

The partition's timing view gives its real delays, so a top laid out against
it could spend whatever the partition leaves of its own share. The top is
therefore placed, repaired and routed against a budget view of the partition,
one for each of the slow and fast corners. It is the partition's view with
every arc of a budgeted port shifted as a whole, so that at the slews and load
of the partition's own constraints the top sees exactly its share, counted
from the mean clock arrival at the partition's port registers as the flat run
counts it:

=======  ==========================  ==================================================
port     arc                         time from the partition's clock pin
=======  ==========================  ==================================================
input    setup                       period - 0.2 ns - (late mean + budget - wire to
                                     the first cell)
input    hold                        early mean - 0.05 ns, so that nothing changes at
                                     the pin before the early mean
output   clock to output, latest     late mean + period - 0.2 ns - budget + wire from
                                     the last cell
output   clock to output, earliest   late mean + 0.05 ns, where the partition's own
                                     hold check puts its earliest change
=======  ==========================  ==================================================

The output arcs are divided by the layout's 5% derate, since a budget is a
fixed share of the cycle. For example, at the slow corner the mean arrival at
the port registers is 1.973 ns after the partition's clock pin, and
``cfg_rdata[29]`` has 0.046 ns of wire after its last cell, so its latest
clock-to-output arc is (1.973 + 6.614 - 0.2 - 4.4 + 0.046) / 1.05 = 3.84 ns,
where the partition's own view gives 3.31 ns. The scan ports keep the view's
own arcs, because their functional share only stands in for the shift mode's,
and a chain end that runs straight to a top scan port would get 40% of the
cycle at both levels. Sign-off of the top reads the real views, and the flat
run confirms the budget in every context.

In R2 the ``cfg`` and ``bist`` buses of ``u_chan0`` and ``u_chan1``, which
run from the hub and the BIST controller at the east end across most of the
die, took up to 4.14 ns, over the first 3.3 ns. ``rst_n`` took 2.13 ns at
most, and it carried the partition's worst path (0.088 ns of slack), so its
budget gives 0.8 ns back to the partition. The run record of R3 keeps the
slack of each instance and port group before and after.

Sizing
------

The die width is fixed by the SRAMs, so the area cap limits the partition
height and with it the partition's cell area. A realistic mean cell area in
this kit with scan flops, clock tree and repair is 21 to 24 um2, which puts
the decoder over 7.0 mm2 at the planned 14 taps. The equalizer's tap count
is the sizing parameter, and it is set at trial synthesis by this rule:

Among the values 4 .. 16, ``EQ_TAPS`` takes the one whose partition cell
count is nearest to 28,000 while its outline, derived as in section Floorplan
at 62% utilization, keeps the die within 7.0 mm2.

The mean cell area for the outline is that of the trial synthesis with scan
flops, plus the growth through clock tree and repair that the first trial
layout shows. The chosen value, the cell count and the outline are reported
against the estimate of 28,000 cells.

Trial synthesis
~~~~~~~~~~~~~~~

The partition was synthesized at several tap counts from the same RTL
(synthesis at the slow corner, registers kept). Scan flops add 14.5 um2 to
each register.

=======  ========  =========  ===============  ===================
taps     cells     registers  cell area, um2   with scan, um2
=======  ========  =========  ===============  ===================
4        21,638    3,454      344,175          394,258
8        25,280    3,702      388,470          442,149
9        26,166    3,764      399,791          454,369
10       27,111    3,826      410,667          466,144
11       28,329    3,888      424,189          480,565
12       29,096    3,950      434,718          491,993
14       31,072    4,074      458,433          517,506
16       32,497    4,198      478,224          539,095
=======  ========  =========  ===============  ===================

The first trial layout at 10 taps (run R1 in the run table) corrected two of
the first figures. The
bank stack blocks vertical routing on Metal2 to Metal4, so the partition needs
a routing channel beside the stack and wider channels between the bank pairs:
the partition is 876.96 um wide, and the die 3,618.24 um. Clock tree, hold
and timing repair took the partition's cell area from 466,743 um2 at the
floorplan to 520,724 um2 after routing, a growth of 11.6%.

With that width the cap of 7.0 mm2 allows a die height of 1,934 um, which is
410 um under ``u_chan0``, its partition and a 47-um strip above it, so the
partition may be 1,477 um tall. Holding the routed cell area to 62% of the
rows then gives this fit, where the routed areas at 9 and 8 taps are the
synthesized difference grown by the same 11.6%:

=======  ======================  ==================  ============
taps     routed cell area, um2   partition height    die area
=======  ======================  ==================  ============
10       520,700                 1,525 um            7.17 mm2
9        507,600                 1,501 um            7.09 mm2
8        493,900                 1,476 um            6.99 mm2
=======  ======================  ==================  ============

``EQ_TAPS`` is therefore 8, with 25,280 partition cells against the estimate of
28,000. The outline is derived again from the routed design at 8 taps and
fixed at RTL freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit e89c2a8 (``EQ_TAPS`` = 8). Its routed layout (run
R2 in the run table) fixes this outline:

=============================  ==================================
figure                         value
=============================  ==================================
partition                      876.96 x 1,466.64 um
partition cells, synthesis     25,269
partition utilization          56.1% floorplan, 59.4% placed,
                               61.8% routed
die                            3,588.00 x 1,924.02 um, 6.90 mm2
channels between partitions    20 um
aspect ratio                   1.86
=============================  ==================================

The floorplan now plans the rows for the routed cell area: 62% divided by the
growth through tree and repair, which was 10.1% at 8 taps. The channels
between partitions are 20 um, under the 30 um that the specification allows,
because 30-um channels left less than three rows of partition height under
the cap. The aspect ratio is wider than the 3:2 first planned, because the
routing channels beside the bank stack widen every partition and the cap then
limits the height. The top region stays at 30.0% utilization at the floorplan
and 37.8% routed, because its height is set by ``u_chan0`` over the keep-out
and not by the top's 7,000 cells. After freeze an RTL change needs a reason
from a report, a review or a failing test, and its commit names it.

A later netlist keeps the outline as long as its cells fill the frozen rows
within 1.5 points of the planned 56.3% at the floorplan, either way; the
floorplan stage stops on any other. The changes after freeze (the sync separator's
recovery and the rule for a half A after a half A) took the partition to 56.9% at the floorplan and 60.1% placed.

Derivative outline
------------------

Release 1.0 (R5) is built as the sections Floorplan and Sizing describe, and it
misses two floorplan targets. The die is 1.86:1 against about 3:2, and the top
region is at 33.9% placed against 62%. The ratio comes from the partition's
shape. Its upright bank stack blocks vertical routing, so the partition needs a
routing channel beside the stack and is 876.96 um wide, and four such
partitions in a row leave the cap no room for a taller die (section Aspect
ratio and top utilization).

The derivative keeps the RTL, the testbench, the targets, the partition's
area goal of 1,286,200 um2, the row of four partitions with ``u_chan0`` over
the keep-out, and the edge of every pin at both levels. It changes the
partition's shape and the place of its banks, and at the top the place of the
FIFO cluster, with the output stream pins, and the FIFO SRAMs' supply hookup
(section Top floorplan). The flow builds the derivative,
and release 1.0 stays buildable from its tag. The derivative becomes release
1.1 only if it signs off at both levels and meets more of the specification's
targets than release 1.0.

Partition outline
~~~~~~~~~~~~~~~~~

The four banks are turned and stand side by side at the north of the
partition as two facing pairs. In each pair an R90 bank, whose pins are on its
east side, stands west of an MXR90 bank, whose pins are on its west side. Both
pin edges then face the channel between them, with bit 0 at the south end of
each. The LEF allows the turn (``SYMMETRY X Y R90``). An R270 partner would
face the channel too, but with its bits in reverse order. A turned bank is
118.78 um wide and 784.48 um tall. The pair channels keep release 1.0's
98.28 um and hold the bank logic and the read registers. The backs of the two
pairs stand one halo (7.56 um) apart, and a corridor along the east side of
the stack carries the nets between the north pins and the logic south of the
stack.

=====================  ===========================================  =========
part                   derivation                                   width, um
=====================  ===========================================  =========
core margins           2 x 0.96                                     1.92
banks                  4 x 118.78                                   475.12
pair channels          2 x 98.28                                    196.56
gap between the pairs  one halo                                     7.56
corridor               halo of 7.56 included, see section Corridor  90.24
sum                                                                 771.40
partition              1,608 sites of 0.48 um                       771.84
=====================  ===========================================  =========

The banks stand at x 0.96, 218.02, 344.36 and 561.42 um, and the 0.44 um that
the site grid adds goes to the corridor.

The height is the largest on the 3.78-um row grid that keeps the area within
the goal. 1,286,200 / 771.84 = 1,666.41 um holds 438 rows of core between the
two 3.78-um margins, which gives 1,663.20 um and 1,283,723 um2. One more row
would add 2,918 um2 and pass the goal by 441 um2. The banks hang 15.12 um
(four rows) below the core's north edge, so they span y 859.82 .. 1,644.30 um,
and with the halo the stack reaches down to 852.26 um.

=================  ==============================================  ===========
region             rows                                            area, um2
=================  ==============================================  ===========
south region       224 whole rows of 1,604 sites, up to y 850.50   651,907
pair channels      214 rows of 172 sites in each of the two        133,569
corridor           214 rows of 173 sites, 210 of them under a      1,256
                   soft blockage (67,173 um2 in all)
free for cells                                                     786,731
=================  ==============================================  ===========

The corridor's rows up to the foot of the north band are under a soft
blockage. Global placement leaves them to the wires, and repair can still put
its buffers for the long nets there. Utilization counts only the rows free
for cells, so these corridor rows (65,917 um2) are left out of the
denominator, while any buffer that repair puts there counts among the cells.
Counted in, they would put the floorplan at 52.7%. The north band has rows over the pair
channels and the corridor, up to the core's edge, and they take the port
buffers of the north pins. Over the banks it has none. The halo takes 7.56 um
of the band, and the row cut removes the rest with it (the floorplan's 866 rows
are 224 whole rows and 214 cut into three).

The cells of release 1.7, with the flops counted as scan flops, fill 57.7% of
the free rows at the floorplan (about 454,000 um2) against the planned 56.3%.
For 56.3% the floorplan stage would need about 806,000 um2 of rows, seven rows
more, over the goal. The outline is therefore frozen at 1,663.20 um under the
rule of section Outline at RTL freeze, and the stage stops on a netlist whose
cells fill the rows more than 1.5 points off the planned utilization. At this
height the width has about 2 um to spare. With release 1.0's growth of 10.1%
through tree and repair, the routed cells would fill about 63.5% of the rows,
over the 62% that the rows are planned for. Placement, at 61.3%, stays within
the floorplan check's window of 55.3 to 62%.

Pins
~~~~

The 12 south pins (``adc_data``, ``vclk`` and ``rst_n``) stay on the east half
of the south edge. The 122 north pins stay on the east half of the north edge
(x 385.92 .. 771.84 um), but not over a bank or its halo, because the band has
no rows there for their buffers. They stand over pair 1's channel (x 470.70 ..
553.86 um) and over the corridor (x 687.76 .. 771.84 um), 167.24 um in all. At
one pin every two Metal4 tracks (0.96 um) that is about 173 places for 122
pins.

Corridor
~~~~~~~~

The banks obstruct Metal1 to Metal4, so no vertical wire crosses the stack.
Metal5, which is horizontal, crosses it and carries the nets between the two
pair channels. Of its 1,867 tracks at 0.42 um over the stack's height, the
pads of the via stacks from the banks' strips to their straps take a good
part. A wire that crosses all four straps of a bank must pass between the
pads, which leaves about 700 usable tracks after the router's adjustment
(finding RB-5 of the derivative's review), not the 1,590 that a free layer
would give. A net between a north pin and
the south region therefore runs down a pair channel or the corridor.

We counted the nets from the synthesized partition netlist. Every cell name
there begins with the instance name of its unit (``u_eq``, ``u_assembly`` and
so on), so each net was classed by the units of the cells on it and by whether
it reaches a pin. Line assembly, the BIST collar and the bank wrappers are the
bank logic in the pair channels, the units from ``adc_input`` to
``chroma_demod`` the south logic, and ``chan_regs`` was counted apart, because
where it is placed decides which nets pass. Clock and reset were left out, and
so were nets through the 81 cells outside the units, which may hide a few
more.

=====  ======================================================================
count  nets
=====  ======================================================================
122    north pins in all (75 ``cfg``, 20 ``pix``, 17 ``bist``, and 10 scan
       and test pins)
47     north pins of ``chan_regs`` (``cfg`` and ``bist_ready``)
37     north pins of the bank logic (``pix``, ``bist`` and ``test_mode``)
9      north pins of the scan chains (``scan_en``, and ``scan_in`` and
       ``scan_out`` once the chains are stitched)
29     north pins with no load, the ``cfg_wdata`` bits that no register takes
       (the channel writes three bits)
141    between ``chan_regs`` and the south logic, mostly the equalizer's
       coefficients and the line lock's increment for read-back
57     between ``chan_regs`` and the bank logic
33     between the bank logic and the south logic
=====  ======================================================================

We expect placement to put ``chan_regs`` south of the stack, beside its 141
nets, because that gives the shorter wires. The corridor then carries the 47 register pins and the 9
scan nets, 56 in all. The 37 pins of the bank logic stand over pair 1's
channel, and the 90 nets between the pair channels and the logic south of the
stack leave through the channels' south ends, each 204 tracks wide on Metal2
and on Metal4. The worst case for the corridor is ``chan_regs`` at the north
edge, which sends its 141 nets down beside the 9 scan nets.

==================  ============================================  =====
figure              derivation                                    value
==================  ============================================  =====
tracks              90.24 / 0.48, each of Metal2 and Metal4       188
under the straps    two TopMetal1 straps, about 8 tracks of each  16
                    layer under each strap's via stacks
Metal2              (188 - 16) x (1 - 0.65)                       60
Metal4              (188 - 16) x (1 - 0.15)                       146
usable              Metal2 and Metal4                             206
nets, expected      47 register pins and 9 scan nets              56
nets, worst case    141 from ``chan_regs`` and 9 scan nets        150
==================  ============================================  =====

At 2.5 usable tracks per um (0.35 / 0.48 + 0.85 / 0.48), the 150 nets of the
worst case need 60 um. With the halo and the two straps that is about 76 um,
which was our first estimate of the corridor (75.6 um). The corridor takes the
rest of the 771.84-um width, so it keeps room over the worst case, and its
rows hold the repair buffers of nets that run 800 um or more from the north
band to the south region.

Along a pair channel the wires now run north-south on Metal2 and Metal4,
where release 1.0's channels ran on Metal3 and Metal5. Its 204 tracks on each
layer, less about 16 under the channel's two straps, give about 226 usable
tracks, against about 316 before (finding RB-6 of the derivative's review).
They carry the write data to pins spread over 763 um, the 128 read
registers' outputs and the 90 nets that leave the channel at its south end.
In R6 global routing left one gcell edge over its
adjusted capacity, by one track, among the equalizer's nets in the south
region, and none in the corridor, the pair channels or over the stack.

Read registers
~~~~~~~~~~~~~~

A turned bank has its 64 ``A_DOUT`` pins along its 784-um pin edge, 11.24 um
apart (about three rows) with one gap of 66.1 um in the middle, so no two
pins share a row. Each read register is placed in the row at its own pin's
height, right past the halo on the channel side, and is fixed while timing
placement runs. The scan flop is 16.8 um wide with its data input near its
west end. A register east of its pins (an R90 bank) therefore has its data
input about 10 um from the pin, and one west of its pins (an MXR90 bank)
about 22 to 25 um, against the 20 um that release 1.0 keeps. Upright banks
keep release 1.0's rule, two rows in front of the pins, filled in pin order.
The placement stage prints the longest and the median distance from pin to
register, 24.7 and 22.4 um in R6 (28.5 um at most once the tree and repair
have moved some), and the read paths are timed at sign-off, which R6 passed
with +0.557 ns of setup on the partition.

Bank supplies
~~~~~~~~~~~~~

A bank's supply pins are strips on Metal4 across its short side, which run
east-west in a turned bank. VDD! has 64 strips that cover only the 38.8 um
next to the pin edge and four that cross the whole bank. VDDARRAY! has 64
strips over the 73.3 um beyond a gap of 6.6 um, and VSS! has 68 strips across
the whole bank. Straps at one pitch would lie over the VDD! span of some banks
and miss it on others, so each bank gets four TopMetal1 straps (3.2 um wide)
of its own, placed from its pin shapes:

=====  ==================================================  ================
strap  over                                                from the pin
                                                           edge
=====  ==================================================  ================
VDD    the middle of the VDD! span                         19.4 um
VSS    the gap between the two spans                       42.1 um
VDD    the middle of the VDDARRAY! span                    82.1 um
VSS    a quarter of the VDDARRAY! span from the back edge  100.4 um
=====  ==================================================  ================

A strap reaches the strips of its net that it crosses by via stacks from
Metal4 through Metal5, and the partition has no Metal5 straps. Each pair
channel and the corridor also get a VSS and a VDD strap, so that their
short rows reach both supplies, and the 7.56-um gap between the pairs gets
none. All 22 straps run the height of the core, and the Metal1 rails join
them by via stacks. The power stage counts, for each bank and supply pin,
the strips that carry a via to a strap of their net, prints them as ``strips
reached`` (68 VDD!, 64 VDDARRAY! and 68 VSS! strips a bank) and stops on a
strip without one. Placement then runs ``check_power_grid`` and a static IR
map on each supply. The partition's static drop at sign-off is 0.101% (R6).
The placement stage's own map reads 4.93%, but it is a screen for a broken
grid rather than a figure to compare with the budget. It solves with the
estimate layer resistances that the flow writes into the database (Metal1 ten
times the kit's), at the timer's default activity (108 mW against the
workload's 31.4 mW) and at the slow corner's 1.08 V. Run at the workload's
power with sign-off's feed, the same map reads 0.61%, and with the kit's
resistances and the typical corner's 1.2 V as well it reads 0.097% (section
Known weaknesses).

Top floorplan
~~~~~~~~~~~~~

The top keeps release 1.0's arrangement. The partitions stand in a row over
the 30-um south strip with 20-um channels between them, and ``u_chan0``
stands on the keep-out at y 420 um. The top region's height is still set by
``u_chan0``'s column (section Aspect ratio and top utilization).

==============  ======================================================  ============
figure          derivation                                              value
==============  ======================================================  ============
die width       2 x 10 + 4 x 771.84 + 3 x 20 = 3,167.36, on the site    3,167.52 um
                grid
die height      559 rows of 3.78 um, the fewest that reach from the     2,120.58 um
                core's south edge to 420 + 1,663.20 + 30 = 2,113.20 um
                (the strip above ``u_chan0``), plus the two core
                margins of 3.78 um
die area        keep-out included, limit 7.0 mm2                        6.72 mm2
aspect ratio    3,167.52 / 2,120.58                                     1.49
top region      2,365.68 x 427.38 um over ``u_chan1`` .. ``u_chan3``    1.04 mm2
                and 801.84 x 37.38 um above ``u_chan0``
==============  ======================================================  ============

The die is within the floorplan check's window of 1.35 to 1.65. The top
region is smaller than release 1.0's (1.18 mm2), because the die is narrower
and the FIFO SRAMs are not. The top's 7,226 cells take 206,274 um2 with scan
flops and need 366,300 um2 of rows at 56.3%. Spread over the die's width,
with the FIFO cluster and its halos (464,400 um2) and the 801.84 x 390 um that
``u_chan0``'s column takes from that band (312,700 um2), they would need a
region 361 um tall, but ``u_chan0`` holds it at 420 um, 427.38 um once the
die is rounded to whole rows. After the halos, the channels and
the cluster, about 560,000 um2 of rows remain, so the floorplan stands at
about 37% and placement at about 42% (release 1.0 went from 30.0% to 33.9%).
The top's utilization therefore still misses 62% and stays in
``tb/pending`` with its figure, 42.5% placed in R6.

The FIFO cluster (2 x 784.48 + 150 = 1,718.96 um wide and 350.96 um tall with
the north band) no longer fits centred on the die. Centred at 1,583.76 um it
would start at x 724.28 um, 57.56 um over ``u_chan0``, whose top (2,083.20 um)
is above the lower FIFOs (from 1,765.84 um). It is centred over ``u_chan1`` ..
``u_chan3`` instead, at (801.84 + 3,157.36) / 2 = 1,979.60 um, from x 1,119.84
to 2,838.80 um. The output stream pins move with it to x 1,909.60 .. 2,049.60
um, and the scan pins take the north edge from 400 to 1,899.60 um.

Between the partitions' north edges (y 1,693.20 um) and the lower FIFOs'
halo lies a band of about 65 um. With the cluster moved east, ``u_chan3``'s
north pins lie under it as well as ``u_chan1``'s and ``u_chan2``'s, so the
band carries the ``cfg`` and ``bist`` buses of all four partitions beside the
top's cells there. In R6 global routing left 2,109 gcell edges over their
adjusted capacity, most of them in this band east of x 2,000 um, and all
within the free tracks (finding RA-7 of the derivative's review). Detailed
routing ended clean.

The top's grid is on TopMetal1 and TopMetal2 only. The FIFO SRAMs' supply
pins are upright Metal4 strips, which TopMetal1 runs along and TopMetal2
crosses. Each TopMetal2 strap that crosses a strip of its own net drops a via
stack onto it, and where no regular strap crosses a strip whole, the power
stage adds a TopMetal2 strap for it. The stage counts the stacked strips of
each SRAM and supply pin and stops on a strip without a stack (800 of 800 in
R6). Release 1.0 joined these pins with Metal5 straps instead.

The clock has further to go in the taller partition. In R6 the tree stage
reaches the partition's registers 1.78 to 1.98 ns after its clock pin at the
slow corner, without derates, and sign-off gives an arrival of 1.734 ns, so
the 2.0 ns that section Clock and power allows holds with little room. The
flat run puts the port registers of the four instances at 2.95 to 3.09 ns
and their skew to the top's registers at 0.205 to 0.274 ns, against the
0.8-ns limit (findings RA-5 and RB-8 of the derivative's review).

Rejected arrangement
~~~~~~~~~~~~~~~~~~~~

We first worked through two rows of two landscape partitions (about 1,250 x
1,030 um, the same area) around a central pocket, with the lower row shifted
east of the keep-out. That die also reaches about 3:2. It gains nothing on
the top region's utilization, and its wiring has no room. The first three
points below decide it. The last two were first given as reasons too, but
they would yield to a wider channel or a changed budget (findings RA-8 and
RB-11 of the derivative's review):

* The pocket must hold two facing pairs of turned FIFO SRAMs with 100-um
  channels, 4 x 118.78 + 2 x 100 + 2 x 7.56 = 690 um wide at least. A first
  pocket of 585 um left 49 to 70 um beside the SRAMs, which block Metal1 to
  Metal4, for at least 458 wires (the ``cfg`` and ``bist`` buses of two
  partitions, scan, and the FIFOs' 4 x 64 read-data bits).
* With a 690-um pocket, the pocket and the column under it give a region of
  about 1.0 mm2. The four SRAMs with their halos take 4 x 133.90 x 799.60 =
  428,300 um2, and the 206,274 um2 of cells fill about 36% of the 572,000 um2
  left.
* Each lower partition's 122 north pins must run along the channel of at
  most 30 um between the two rows. Such a channel has 71 horizontal tracks
  at 0.42 um on each of Metal3 and Metal5, about 96 usable after the
  adjustments, shared with the register port and the other lower partition.
* The register port (85 pins with ``rclk`` and ``rrst_n``) reaches the hub
  through a channel between partitions. At 20 um that is 47 tracks on each
  of Metal3 and Metal5, 47 x 0.5 + 47 x 0.85 = 63 usable, which ``u_chan3``'s
  ADC bus also needs. A 30-um channel would just carry the port alone.
* ``u_chan2`` stands in the upper row, so its ADC bus runs 1.45 to 2.08 mm
  from the south edge. That is 3.23 to 3.54 ns with the 2.4 ns outside the
  decoder, against the 3.2-ns budget of ``adc_data``. A rebudget to about
  3.8 ns would cover it and leave the partition about 2.6 ns.

The row of four keeps each partition over its ADC pins and the top
region in one piece, so we kept it.

Results
~~~~~~~

The figures below come from R6, the first run of the derivative.

====================================  ====================  ==========
figure                                planned               R6
====================================  ====================  ==========
partition utilization, placed         about 61%             59.6%
partition utilization, routed         about 63%             63.9%
pin to read register, longest         about 25 um           24.7 um placed,
                                                            28.5 um routed
bank strips reached                   all                   all (200 a bank)
static IR drop in the partition       1.5% at most          0.101%
partition setup and hold slack        0 ns or more          +0.557, +0.100
top utilization, placed               about 42%             42.5%
die                                   3,167.52 x 2,120.58   3,167.52 x 2,120.58
flat timing, worst slack              0 ns or more          +0.110, +0.100
====================================  ====================  ==========

Chip views
----------

The chip takes ``vdec`` as one hard block. Release 1.2 gives it an abstract
and timing models of the whole block, so that its floorplan can place the
block and its timing need not read the four partitions and the top flat
(about 138,000 cells). The layout is release 1.1's.

Abstract
~~~~~~~~

The abstract is one LEF macro of class BLOCK, 3,167.52 x 2,120.58 um, written
from the routed top. Its signal pins are the top's block pins with their
names, directions, layers and shapes. ``VDD`` and ``VSS`` are pins whose
shapes are the top's TopMetal2 straps, which the chip's grid joins. Every
layer that the block uses, Metal1 to TopMetal2 and the cut layers between
them, is obstructed over the outline, except for each pin's own shape on its
own layer and the 400 x 400 um PLL keep-out at the south-west corner. The
keep-out is part of the block's area, but the chip places the PLL and its
guard ring there and routes to them, so no layer may be obstructed over it.

The top's TopMetal2 straps stop about 1 um short of the east and west edges,
some start at the keep-out or further in, and three short ones end inside
the block. With the whole layer
obstructed around the pins the chip's grid could not reach them, since
nothing lies above TopMetal2. So the strip between each end of a strap and
the edge that it faces is left open on TopMetal2, wherever no other strap
lies in it. The abstract allows the block mirrored about either axis
(``SYMMETRY X Y``). The outline is a whole number of tracks in both
directions (6,599 of 0.48 um and 5,049 of 0.42 um), so a mirrored copy whose
origin lies on the chip's track grid keeps every pin on it. A turned copy
would not, because the two axes have different pitches and preferred
directions.

The macro's SIZE is a rectangle and holds the keep-out, where the chip places
the PLL. So the abstract also gives the block's footprint, the outline without
the keep-out, on the technology's overlap layer, which the chip's overlap
checks read. Each signal pin carries the antenna figures of the net behind
it, gate area on the inputs and diffusion area on the outputs, so that the
chip's antenna check can judge the wire that it adds.

A check reads the abstract beside the routed top's DEF and its merged GDS,
in which the partitions and SRAMs are flat. It stops on a pin that differs
from the routed top in name, direction, layer or shape, or that an
obstruction on its layer covers, on an obstruction over any part of the
keep-out or over a strap's open end, on any part of the outline outside the
keep-out, the pins and the strap ends that no obstruction covers, and on any
shape of the layout outside the pins that no obstruction on its layer covers.
It also stops on a footprint that is not the outline without the keep-out,
and on a signal pin without its antenna gate or diffusion area, and it reports
how far each layer's nearest shape lies from the keep-out. It judges the
drawing, pin and resistor-marker shapes of all 13 layers from Metal1 to
TopMetal2. The layers
below Metal1 are not judged and get no obstruction, since the chip routes on
none of them. The check is seen failing on nine damaged copies of the
abstract, each for its own reason (``make check-abstract-selftest``): a pin
moved, a pin on another layer, an obstruction over the keep-out, an
obstruction removed, an obstruction over a pin, a strap end blocked, a
footprint cut, an antenna figure lost, and a file cut short.

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell ``vdec``, written from the routed top with the
four partition netlists linked in, and with the extraction of both levels that
the flat timing run reads. There are five: ``func`` at the slow, typical and
fast corners, and ``shift`` at the slow and fast corners. Each is written in
a session with only its own corner loaded, because with a second corner
loaded the fast model took the slow clock-to-output. The constraints are the
top's own, read without ``set_driving_cell``, since the model would otherwise
count the driving cell of the clock pins into every arc. The chip adds its own
drivers.

The arcs count from the ``vclk`` and ``rclk`` pins. An input has a setup and a
hold arc to its clock, an output a clock-to-output arc, and each clock pin
carries the block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. The setup arcs hold the 5% on-chip variation of
sign-off as late data against an early clock, and the hold arcs as early data
against a late clock. The clock-to-output arcs hold none, so the chip's own
cell-delay derate must apply to them, and a cell-delay derate leaves check
arcs alone. Each pin also carries its capacitance, inputs a
``max_transition`` of about 1 ns and outputs a ``max_capacitance`` of 0.3 pF,
or 0.6 and 1.2 pF on five scan outputs. The tables run over input transitions
from 0 to about 1 ns. An output's tables are indexed by the whole net's
capacitance and start at the block's own share of it, which is 56 to 106 fF
on ten scan outputs, so a chip load there is read below the first index. The
check compares those pins with the flat layout at the budgets' 20 fF and
found them within 10.2 ps (R7). What a model cannot hold:

* The paths between ``rclk`` and ``vclk`` inside the block, which cross only
  in the register hub's synchronizers. They have no pin.
* The reset bound. The block bounds the assertion of ``vrst_n`` and
  ``rrst_n`` by one ``vclk`` period without clock latency. A model arc counts
  from the clock pin, so its reset arcs read more slack than the block has, by
  up to the insertion delay of the reset's clock.
* ``scan_en`` and ``test_mode``, which each mode holds constant. In ``func``
  both are 0, and in ``shift`` both are 1 with the resets released. The
  layout gives both pins two ``vclk`` periods (13.2 ns) to settle, so the
  chip must change them only that long before the next clock edge, with both
  clocks stopped or at the shift rate.

Chip context check
~~~~~~~~~~~~~~~~~~

The models are checked in a chip netlist that holds only ``vdec``, with the
specification's port delays at its pins: ADC 2.4 ns, output stream 3.3 ns,
register port 16.7 ns, and scan 40% of the period in both modes. The
budgets' ``sg13g2_buf_4`` drives every input and 20 fF loads every output,
and the chip's 5% derate applies as above. The specification counts the port
delays from the mean clock arrival at the block's registers, and the flat
run counts them from the register whose clock arrives nearest that mean. So
the chip's devices get clocks of their own, whose source latency is that
register's early and late arrival.

The same constraints are then read once more on the flat layout, the top and
the four partition netlists with the extraction of the flat run, and that
session finds the reference register and its arrivals. The two sessions
differ only in how the block is given, so every data pin's setup and hold
slack in the model must lie within a tolerance of the flat one, at the slow,
typical and fast corners in ``func`` and at the slow and fast corners in
``shift``. A pin with a path in one and not in the other fails too, so a lost
arc shows even where it is not the worst of its group. Not compared are the
clock pins, ``scan_en`` and ``test_mode`` in both modes, and ``vrst_n`` and
``rrst_n`` in ``shift``, since each mode holds them constant. The reset pins
in ``func`` are reported beside the flat run but not judged, for the reason
above. The port groups of the sign-off flat run stand beside the table for
comparison. Its groups read up to 0.102 ns more than the chip context
(R7), since that run credits the clock path that a port register shares with
the reference register, and a chip's device shares none.

The tolerance comes from the two ways in which a model can differ from the
layout it was written from. Its figures are tables, rounded and read between
index points. In a trial on the R6 build, with an ideal ramp of 0.174 ns (an
index point) at every pin in place of the drivers, the models repeated the
flat layout within 12 ps (``scan_in[13]`` at the slow corner). That trial is
not kept as a check. And the chip's driver sees a pin's net as one lumped
capacitance, where the flat layout shields part of it behind the wire's
resistance. With ``sg13g2_buf_4`` drivers this added about 12 ps more, on the
same 0.122-pF scan input net, so 24.1 ps in all. The check allows 30 ps, the
sum of the two parts rounded up, and fails a pin beyond it in either
direction. In R7 all 234 data pins of every run were within that, setup and
hold (``make
check-models``).

The check is seen failing on two copies of the fast functional model (``make
check-models-selftest``): one without the hold arc of ``adc2_data[3]``, and
one whose hold arc on that pin reads 50 ps more slack, on a pin that is not
the worst of its group.

Supply as the chip feeds it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off feeds the top's grid over its pins, the whole length of each
TopMetal2 strap, and reads 0.106%. The chip can reach a strap only at its
ends. ``make ir-chip-feed`` runs the same static analysis with the straps fed
only there and reads 0.663% on ``VDD`` and 0.653% on ``VSS`` at the
workload's 137.8 mW, with 114.8 mA on each rail and at most 7.2 mA on one
strap (R7). With the partition's own 0.101% the block then drops about
0.76% of the 3% that the specification allows a rail, which leaves about 2.2%
for the chip's grid up to the strap ends.

Metal fill
----------

The chip tapes out with every layer inside the kit's density rules (SG13G2
layout rules, sections 5.6 and 5.9 for Activ and GatPoly, 5.16 to 5.18 for
Metal1 to Metal5 and their filler, 5.22 and 5.25 for TopMetal1 and
TopMetal2). The chip's abstract obstructs every layer over the block, so the
chip can neither route nor fill inside it. Release 1.3 therefore hands the
block over fill-complete, and its timing is signed off with the fill in
place. Release 1.2, run through the density runset, had every metal layer
under its minimum (Metal2 15.5% on the assembled block, 35 windows under 25%)
and Activ at 32.7%.

Targets
~~~~~~~

We aim each layer inside both bounds of its global rule with a few points
to spare, and keep the densest pattern that an empty area can get under the
window's upper bound. Density is judged on the assembled block, as the chip
receives it.

==========  ===========  =============  ===========  ============================================
layer       global       800-um window  aim          from
==========  ===========  =============  ===========  ============================================
Activ       35 .. 55%    25 .. 65%      about 37%    decaps in free rows, Activ squares off rows
GatPoly     15% or more                 as drawn     the cells give about 21%, no fill
Metal1..5   35 .. 60%    25 .. 75%      38 .. 50%    pieces fitted to the free space
TopMetal1   25 .. 70%                   35 .. 50%    pieces fitted to the free space
TopMetal2   25 .. 70%                   35 .. 50%    the top only, over the partitions too
==========  ===========  =============  ===========  ============================================

The fill pieces follow the filler rules (Rev 0.4). On Metal1 to Metal5 we
keep margin on the least width and the space, and on TopMetal1 and TopMetal2
the pieces sit at the rules' own least width and space:

==========  =============  ============  =====  ===========================================
layer       least width    largest size  space  rule
==========  =============  ============  =====  ===========================================
Metal1..4   1.2 um         5.0 um        0.5    MFil.a1 1.0, MFil.a2 5.0, MFil.b 0.42
Metal5      2.0 um         5.0 um        1.6    the same
TopMetal    5.0 um         10.0 um       3.0    TM1Fil.a 5.0, TM1Fil.a1 10.0, TM1Fil.b 3.0
==========  =============  ============  =====  ===========================================

A piece is a rectangle fitted to the free space it lies in, not a fixed tile.
Most of Metal2 and Metal3's free space is narrow gaps between wires, so the
least width decides how much of it fill can take. In trials on the release
1.2 partition, fixed 2 x 5 um tiles raised Metal2 by 5.9 points, fitted
pieces of at least 2.0 um at 0.6 um space by 16.4, and the pieces above by
21.2 (Metal3 22.3, Metal4 24.5). A piece whose shape breaks the least width
or space after fitting is dropped. Sign-off's DRC judges the filler rules'
width and space too (it failed a first run on such pinched pieces).

Metal5 is nearly empty in both levels. With 5 um pieces 0.5 um apart an
empty area would reach 83%, over the window's 75%, so Metal5 keeps its
pieces 1.6 um apart, which gives at most (5.0 / 6.6)^2 = 57% of an empty area.
On Metal1 to Metal4 an empty area could also pass 75%, but no 800 um window
is mostly empty on those layers, and the fitted pattern takes only about
half of what is free there. The runset judges every window.

Fill keeps clear of the wires it would load. It keeps 0.5 um from drawn
shapes (pins, obstructions, the grid), 0.8 um from signal wires (0.5 um on
Metal2 and Metal3, which need the space), 0.6 um from a partition's outline
at the top, and 3.2 um from everything on TopMetal1 and TopMetal2. Nets of
the clock tree, and at the top every signal net longer than 500 um (the
millimetre buses between the partitions, the hub and the FIFOs), count as
critical: fill keeps 1.5 um from them on their own layer and leaves their
footprint, grown by 1 um, empty on the layers above and below.

Where each level fills
~~~~~~~~~~~~~~~~~~~~~~

=============  ==================================================  ====================================
level          fills                                               leaves empty
=============  ==================================================  ====================================
partition      Metal1 to Metal5 and TopMetal1, Metal5 and          TopMetal2 (the top's), the SRAMs'
               TopMetal1 over the banks                            Metal1 to Metal4, 0.5 um inside the
                                                                   outline (3 um on TopMetal1), the
                                                                   band y = 371.4 .. 388.6 um
top            Metal1 to TopMetal2 in its region, the channels     the partitions below TopMetal2, 3 um
               and the south strip, TopMetal2 over the partitions  round the keep-out, the strap-end
                                                                   strips and the die edge
=============  ==================================================  ====================================

The chip's shapes meet the block at the keep-out, at the open strap ends on
TopMetal2, and at the die edge, at their own minimum space from our outline.
That is less than the filler rules ask of fill (MFil.c 0.42 um, TM1Fil.c and
TM2Fil.c 3 um, AFil.c 1.1 um), and only the chip's DRC would see it, since the
fill lies under the obstruction. So no level fills within 3 um of any of
them, on any layer. The strap-end strips from y 404.4 to 407.6 um and from 412.4 to
415.6 um cross ``u_chan1`` to ``u_chan3``, whose origin is at y 30 um, so
the partition leaves the band from 371.4 to 388.6 um of its own height, the
strips with their halo, empty on every layer. The abstract check fails on fill inside the halo.

The top's own shapes come close to a partition's edge: TopMetal1 strap ends
1.64 um from the partition's obstruction and short Metal2 to Metal5 runs at
0.21 to 0.24 um. Partition fill keeps 3 um from its outline on TopMetal1 and
0.5 um on Metal1 to Metal5, and the top's fill keeps 0.6 um from the outline
as from drawn metal, so fill on the two levels is at least 1.1 um apart.

Activ
~~~~~

Activ is not a layer of the technology LEF, so its fill cannot be a
database object. It comes from two places. The free rows get decap cells
ahead of the detailed router (``sg13g2_decap_8`` and ``sg13g2_decap_4``,
then ``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the gaps), so that the
router keeps clear of their Metal1 (rule M1.b). Inside its LEF footprint a
``sg13g2_decap_8`` holds 42.1% Activ against 28.8% for ``sg13g2_fill_8``.
Where no row lies (the banks' and FIFOs' halos, the channels, the margins),
a step on each level's streamed GDS draws Activ filler squares in the top
cell: 4.0 um squares 1.2 um apart, placed again with a new origin until none
fits, then 2.0 um squares in what is left. They keep 1.5 um from the box of
every cell (the largest filler spacing, AFil.i), 1.0 um inside a partition's
outline, and 3 um from the keep-out, the strap-end strips and the die edge.
Sign-off accepts shapes in the top cell that lie over no cell, and its DRC
and LVS read the squares.

Fill and the ECO
~~~~~~~~~~~~~~~~

Fill goes in after detailed routing, as a stage of its own that saves its
database, and before the ECO. The ECO's extraction, the router's own,
counts the fill objects: on R8's partition it read 183.6 pF of wire
capacitance with the fill against 172.1 pF without (median net +5.0%). The
ECO then works in two rounds. The first takes hold cells off paths that miss
its setup target and puts delay cells onto hold misses, and the second sizes
cells for setup and the drivers of slew and load violators, on the wires of
the first extracted again. In each round the row fill gives way within 5 um
of every new or resized cell. The fill on Metal1 to Metal5 is taken out over
the box of each touched net's pins and old wire, grown by 2 um, and the
router takes the remaining fill as obstruction. Once the nets are routed,
fill is laid again in those boxes on Metal2 to Metal5. Metal1 stays open
there, since the row fill cells have moved. Sign-off's routing trace reads
the fill and stops on any short, and the densities below are taken after
the ECO.

Timing with the fill counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run FL1 found that sign-off's extraction leaves the fill out: the top with
and without its 87,768 fill shapes gave the same total capacitance. The
hand-off extraction, which writes the block's SPEF, counts the fill as
grounded metal by copying each fill shape into a wire of a ground net of its
own. Grounded fill is a fair model for setup on a data net, but no bound by
itself, because it also delays the capture clocks (the ``vclk`` trunk runs
on Metal4 and Metal5), and it says nothing for hold. So ``make fill-timing``
times each level and the block flat, at the slow and fast corners in both
modes, on four extractions: without fill, as sign-off sees it; with fill on
every net; with the clock nets without fill and the data nets with it; and
the reverse. The last two bracket a change that the fill makes to every
clock branch alike. They do not bound a change that loads the launch branch
and spares the capture branch, which the plan's Known weaknesses give with
its measured size. The check fails on any negative setup or hold slack in
any of the four. Port budgets count, since they are path constraints of each
level. Clock insertion, skew, slew and load are judged by sign-off on the
extraction without fill, and not again under the four.

Results
~~~~~~~

R8 filled both levels and signed them off (run record R8). The assembled
block's densities are sign-off's, from the kit's runset. The partition's come
from the same runset run on R8's partition GDS alone, outside sign-off, which
leaves density off at the partition because its TopMetal2 is the top's:

==========  ==============  ===============  ===========================
layer       aim             ``vdec``, R8     ``vdec_channel`` alone
==========  ==============  ===============  ===========================
Activ       about 37%       38.97%           40.06%
GatPoly     as drawn        21.58%           22.26%
Metal1      38 .. 50%       41.80%           42.04%
Metal2      38 .. 50%       38.64%           37.62%
Metal3      38 .. 50%       40.16%           40.02%
Metal4      38 .. 50%       42.04%           43.62%
Metal5      38 .. 50%       38.02%           40.15%
TopMetal1   35 .. 50%       38.34%           43.18%
TopMetal2   35 .. 50%       46.92%           0 (the top's layer)
==========  ==============  ===============  ===========================

Every global figure and every 800-um window of the assembled block is inside
its bounds. Metal2 and Metal5 reach the lower end of the aim. On Metal2 the
free space is mostly gaps between wires, and on Metal5 the wider spacing
holds an empty area under the window's bound.

With the fill counted, every timing target holds on all four extractions
(R8, ``make fill-timing``). Fill on every net costs the partition 0.044 ns of
setup and the top 0.045 ns, and the worst hold falls by up to 0.024 ns where
only the clock nets see the fill:

================================  ===========  ===============  =============
figure                            no fill      worst of four    variant
================================  ===========  ===============  =============
partition setup, slow             +0.556 ns    +0.512 ns        all
partition hold, fast              +0.101 ns    +0.077 ns        clock
top setup, slow                   +0.265 ns    +0.220 ns        all
top hold, fast                    +0.124 ns    +0.124 ns        none
flat setup, slow                  +0.265 ns    +0.220 ns        all
flat hold, fast                   +0.063 ns    +0.056 ns        clock
``u_chan0`` ``cfg_rdata`` budget  0.172 ns     0.076 ns         all
================================  ===========  ===============  =============

The last row is the least margin of a partition port against its budget in
the flat run (4.4 ns, from the mean clock arrival at the port registers).
The fill delays the partitions' clock more than the top's (the port
registers' mean arrival moves by 56 to 68 ps inside the partitions and 30 to
33 ps in the top region at the slow corner), which lengthens the paths from
the partitions' outputs to the top, so the budget of ``cfg_rdata`` loses
more than the setup slack does.

Functional ECO 1
----------------

Release 1.3 was signed off and handed over with one failure listed and not
traced: at ``EQ_STEP`` = 3 (8 LSBs) the first lines after a reset or a change
of step could lose their line tags. Run record E1 traced it with a cycle
model of the loop, written from this specification, against the RTL. The RTL
follows the specification in every cycle, and the specified loop is at fault.
The loop moves the coefficients on every training sample, but the equalized
sample shows a move only five cycles later, so near its target the DC gain
swings about five moves past it and back (8% at 8 LSBs with 8 taps).
Training ends at any point of that swing, and the tip level that gives half
A's sync height is measured while the gain moves, so half A's video and the
seam gain of half B can be several percent off.

Fix
~~~

At 4 and 8 LSBs, once the equalized sample lies within ``2 * s`` codes of
the training level, for a step of ``s`` LSBs, the error slicer gives a sign
only when no move is still in the loop. Each move then sees the one before it,
and training ends near the target instead of anywhere in the swing. Farther
out the loop moves on every training sample as before, so acquisition is as
fast as it was. At 1 and 2 LSBs the loop is left as released, and nothing
bounds the swing of its DC gain. Section Equalizer gives the rule and the
figures in moves, and the interface specification's ``EQ_STEP`` row refers to
it. In ``cable_eq`` it takes two 12-bit distance compares and three registers
that hold the moves of the last three cycles.

Three versions were tried (run record E1). Holding the moves at every step
brought the DC gain within the benches' bound at all four steps, but at the
reset step of 2 LSBs it moved the last tap change in frame 1, and the released
``test=workload`` and ``test=rate`` then read ``PHASE_INC`` 3 LSB off at two
seeds of eight, and at seed 1 in sign-off's simulator. Holding them on the tip
alone kept those runs, but the porches then carried the gain past its target
at 8 LSBs. Holding them at 4 and 8 LSBs on every training sample is the
released fix.

The block was signed off, so release 1.4 took the change as an ECO on
release 1.3's database, and release 1.3 stayed as make built it. The files
and targets below are those of release 1.4's commit (168ad9a):

* ``eco/eco1/design.patch`` held the RTL change, the changed sections of
  this specification and of the interface specification, and the cycle
  model's rule. ``eco/eco1/bench.patch`` added the ECO's runs to both
  benches. ``make eco1-src`` applied both to a copy in ``build/eco1/src``,
  and stopped on a bench patch that changed or removed a released line.
* Every output of the ECO lived under ``build/eco1``: the patched copy, its
  synthesis, the changed partition layout and its views, the merged top GDS,
  and the project's own checks on them.
* The layout ECO was a scripted stage on release 1.3's routed and filled
  partition (``flow/eco1``). It compared the synthesis of the patched copy
  with release 1.3's, register by register, and copied the cones that
  changed into the layout, replacing decaps and filler cells next to their
  fan-in. New registers were scan flops stitched into the nearest chain, on a
  clock-tree leaf within the fanout limit of 8, with a delay cell on a new
  scan link that missed hold. Touched nets were routed again with the fill
  taken out round them as whole pieces, before routing round the old wires
  and after it round the new ones, since the router keeps only the least
  metal space from fill and the filler rules want 0.42 um. A first layout
  without the second pass failed sign-off's DRC on 10 Metal3 and Metal4
  filler spaces. Repair locked every cell that the change did not add.
* The partition's pins, outline and obstructions stayed as they were, so the
  top's layout stayed release 1.3's with the changed partition inside.
  ``signoff/vdec_channel_eco1.toml`` and ``signoff/vdec_eco1.toml`` included
  each level's limits unchanged and held the layout to release 1.3's by their
  ``[frozen]`` tables. The partition's table kept ports, pins, pin order,
  outline and placement, with the ten gates of the old cones that the change
  leaves dead excepted by name, and goals bounded the cells added, removed,
  resized and moved and the nets routed again from the ECO's estimate. The
  sign-off command refuses a start that equals the final layout, and the
  top's DEF was release 1.3's, so the top's table started from release 1.3's
  netlist and kept ports and netlist, and ``make eco1-top-unchanged`` held
  the rest by comparing the two DEFs byte for byte.

Acceptance
~~~~~~~~~~

Seeds alone cannot accept a change to the loop, because it moves the phases
at which a fault shows. The benches run every step from reset and
switched in mid-frame at both levels (``test=eq_step``), the probe of the
identical channels (``test=eq_probe``), and at 8 LSBs a reset swept across
one line interval in 16 places (``test=eq_sweep``). Each run prints its
measured figures against a stated bound:

==================  ================================================  ==============
figure              bound                                             source
==================  ================================================  ==============
line tag            4 codes from ``30 + 12 * tag``                    the bench's
                                                                      tag read
DC gain             ten steps of ``s`` (0.24, 0.49, 0.98 and 1.95%    one move at
                    at 1, 2, 4 and 8 LSBs) from the channel's mean,   10 taps
                    read once a line
seam gain           2.06% from the halves' gain ratio, the tag        line tag
                    tolerance at tag 15
sync height         2.06% of 224 codes, half B against half A's       line tag
                    height times the gain ratio
==================  ================================================  ==============

In R9 they ran on the ECO's RTL and on release 1.3's. At 4 and 8 LSBs every
run passed on the ECO's RTL at both levels, but for the first frame after a
reset in the top bench's sweep, and failed on release 1.3's. At 1 and 2 LSBs
both RTLs gave the same figures, since the ECO leaves those steps as
released, and the DC gain misses its bound by the swing of the released
loop, while tags, seam and sync heights stay in bounds. Section Equalizer
gives that swing, which nothing in the loop bounds. In the first frame after a
reset at 8 LSBs the top's sweep reads a DC gain departure of 2.15%, a seam
gain error of 2.62% and a sync height error of 6 codes, because half A's sync
height is taken while the tip trains, and its line tags stay within 3 codes.

The benches' DC gain bound of ten steps is one move at 10 taps, but 1.25
moves at the delivered 8. Against one move at 8 taps (1.56% at 8 LSBs) the
top's switch at 8 LSBs (1.71%) and the partition's sweep (1.76%) would miss as
well (R13). Sign-off runs both benches as they stand, so the bound stays.
They run 8 taps on a clean input only, and run record E2 gives the partition
bench's runs at other tap counts and with noise (section Equalizer). ``make
eq-bench`` runs them all on the RTL and fails unless every run passes with
every figure within its bound,
and ``make eq-trace`` holds the cycle model to the RTL on the probe's trace.
These misses stand in ``tb/pending`` under ``eq-bench`` and in the
section Known weaknesses.

From release 1.5 the RTL, this specification, the cycle model and both
benches hold the change. The patches and the database ECO scripts were
removed from the sources, and release 1.4 is built from its commit 168ad9a.

Next base revision
------------------

Release 1.5 is the next base revision: functional ECO 1 in the sources, the
register groups that mostly hold behind clock gates, and spare cells in both
levels, laid out afresh from the RTL at release 1.4's outlines, pins, keep-out
and floorplan, and signed off at the same limits.

Power estimate
~~~~~~~~~~~~~~

Written before any RTL change, from the partition's sign-off power check of
run R9 (per instance, with the workload's activity of every pin) and the RTL of
every unit read group by group (run record PW1, ``runs/pw1_power_estimate.md``,
with the register table ``runs/pw1_power_groups.txt`` that
``scripts/power_groups.py`` makes). In R9, 1,485 flops that are clocked in
most cycles change their output in fewer than 5% of them, and draw 8.76 mW.

A gated flop keeps its leakage and data power and loses its clock-pin power in
the cycles that its gate is closed, about 6.4 uW at the full clock, and the
leaf buffers below a closed gate stop too, about 2.15 uW a flop; a gate costs
2.3 to 3.0 uW. Under the rules below, ten gates in line assembly, the sync
separator and the line lock take 393 flops off the clock for 2.98 mW. The
other half of the holding flops, 747 in the equalizer, chroma demodulator,
resampler, Y/C separation and ADC input, hold because the workload's data
holds: they load in every cycle, or in every sample whose valid drops for
single cycles only, and the RTL has no load condition for them.

========================================  ==============  =================
figure                                    release 1.4     expected
========================================  ==============  =================
partition at the workload                 31.4 mW (R9)    about 28.7 mW
top's own power (``vdec`` less four       12.6 mW (R9)    about 12.9 mW
partitions)                                               (spares only)
``vdec`` in all                           138.2 mW (R9)   about 127.7 mW
========================================  ==============  =================

The partition's goal is 25.1 mW, 20% under release 1.4
(``signoff/vdec_channel.toml``). The estimate expects it to be missed by about
3.6 mW, because the plan's 27% counted every holding flop as gateable.

Clock gating
~~~~~~~~~~~~

The rules: a register group that holds in most cycles and has a load
condition in the RTL is clocked through a ``clock_gate`` with that condition as
its enable; groups that share a condition share a gate; groups under about
eight flops stay on the free-running clock. The enable comes from a register or
a short cone, since it is timed against the gate's own clock, which arrives
ahead of the flops'. No new gate takes an enable that arrives through a
partition port, at either level, and the top's registers that capture
partition outputs (``cfg_rdata`` on ``cfg_ack``, the pixel bus on
``pix_valid``) stay on the free-running clock (review finding BR-1). Release
1.4's 57 gates of the partition and 66 of the top stay as they are. The
equalizer's adaptation loop keeps its length and the line-lock accumulator its
update in every cycle. Scan shift opens every gate (``scan_en`` on its test
enable), and no port changes its behaviour in any cycle.

Release 1.5 adds ten gates, all in the partition; the top takes none:

=======================  ========================================  =======  ============
gate                     enable                                    flops    enable duty
=======================  ========================================  =======  ============
``u_assembly``           the bank's read issued two cycles before  4 x      0.025 ..
``u_bank_q_gate0`` .. 3  (from ``tag2``) or BIST mode (its         64       0.029
                         registered copy ``bist_mode_q``)
``u_assembly``           the stage before it holds a valid pixel   32,      0.428
``u_stage5_gate`` .. 7   (``tag4`` .. ``tag6``)                    32, 16
``u_assembly``           ``overlap_take``                          11       0.004
``u_overlap_gate``
``u_sync``               ``level_lost | searching``                34       under 0.0001
``u_search_gate``
``u_lock``               ``sync_missing | edge_valid``             12       0.0005
``u_lock_gate``
=======================  ========================================  =======  ============

A bank's read register may now hold between its own reads, since the macro
holds its output until the next read, as the released design already relied on
for three of the four lanes; under BIST all four run free. The other groups
load exactly as before in every cycle in which their value changes (the pixel
copies, the search and the lock state), or are read only in the cycle after an
enabled edge (the overlap sample). Stages 5 to 9 of the pixel pipeline beyond
the plain copies are not gated: their values in cycles without a valid pixel
reach ``pix_data``, which the interface specification defines in every cycle.

The flat run reports the setup slack of every gate's enable against its own
gate's clock, per instance (``make flat-timing``, ``gate_enables.txt``), and
fails on a negative or untimed enable.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Run record PW2 gives each attempt, laid out and measured by sign-off's power
check. The plan's rules (attempt 1) took the partition from 32.48 to
29.31 mW, as estimated. A tree of inverters only (attempt 2) added 0.39 mW. Leaf
edges aimed at 123 ps instead of the libraries' 92 ps (attempt 3), within
sign-off's 150-ps clock slew limit at the typical corner, took 0.86 mW off and
stay in the flow. The spare cells add 0.74 mW. The goal of 25.1 mW is missed,
because half the holding flops hold with the workload's data and have no load
condition; the miss is listed in ``tb/pending`` with the release's figure.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes
(``flow/spares/spares.tcl``, run in the place stage after the first global
placement). A cluster holds two NAND2, two NOR2 and two inverters, a buffer, a
two-input multiplexer, an AOI21 and an OAI21, one scan flop, and its own tie
cells: three ``tielo`` for the logic inputs, since Liberty lets a tie cell
drive eight pins, and one ``tiehi`` for the flop's reset. Every input is tied
through a tie cell of its own cluster, so a change cuts one connection; every
output is open. The logic spares and tie cells are ``dont_touch``. The flop is
not (the tree builder refuses such a flop): it hangs on the clock tree with
its data tied low and its reset tied high, and the stitch takes it into the
chain nearest to it, so its link is timed, hold-repaired and shifted like any
other, and a metal-only change that uses it touches only its data, reset and
output (review finding BR-3).

The grid comes from the rows, found by query: rows of equal span that abut are
joined into rectangles, and each rectangle is cut into the fewest equal cells
whose diagonal is at most 200 um, with a cluster at each centre, so that no
point of a row lies more than 100 um from one. Clusters take free sites
nearest their grid points and are ``FIRM`` from then on, so that placement
works round them and the grid measured at placement is the grid that is
routed.

* The partition's rows form one 770.9 x 846.7 um block south of the banks and
  three 83-um strips beside them, each 809 um tall (the two bank channels and
  the corridor), and each strip needs a column of its own: 50 clusters, not
  the 40 that a grid over the area alone would give.
* The top's logic lies in bands 204 um apart (under the FIFO SRAMs and in
  their channel), the regions either side of them, the column gap and the
  22.7-um strip over ``u_chan0``, 1,111 um long; the pocket, the south strip
  and the channels hold only clock trunk, reset and port buffers and take
  none (review finding BR-2): 45 clusters, not the 28 of a single line.
* At the top, the flop of each cluster within 100 um of a register of the
  register port moves to ``rclk`` and into chain 19 once those registers have
  their sites (``flow/spares/clocks.tcl``; BR-4).

The floorplan check holds every logic cell within 100 um of a cluster, with
10 um for the cluster's own size, every cluster's contents and ties, and the
spare flops by clock, and ``make check-floorplan-selftest`` sees the reach
fail on a placed partition with one cluster taken out.

Pin contract
------------

Releases 1.1 to 1.4 kept the same pin places, and the chip is floorplanned and
routed against them. Release 1.5 ran the pin placer on its new netlists and
moved 213 of the top's 240 signal pins (up to 77.8 um) and 105 of the
partition's 134 (up to 194.9 um). Release 1.6 puts both levels back on release
1.4's places and makes them a committed contract. Nothing else of release 1.5
changes: RTL, benches, outlines, keep-out, floorplan, clock gates, spares and
grid.

Pin tables
~~~~~~~~~~

Each level has one table, ``constraints/pins/vdec.pins`` and
``constraints/pins/vdec_channel.pins``, with a row for every signal pin: name,
edge, layer, centre x and y, width along the edge and depth into the die, in
um. ``scripts/pin_table.py`` wrote both once from release 1.4's routed DEFs
(run R9), and the head of each table says so. From then on the table is the
source; a pin that is added or moved is edited there by hand, with a comment
line giving the reason.

The floorplan stage places every signal pin from its table and runs the pin
placer at neither level (``flow/floorplan/pins.tcl``). It stops on a netlist
port without a row, a row without a port, a die other than the table's, a
place off its edge or the die, a layer that is not a signal layer running
across its edge, a centre off the layer's tracks, or two pins that overlap on
one layer. Supply pins and strap ends are made by the grid as before.

Three checks hold the pins to the tables:

=====================================  ==================================================
check                                  what it holds, and how it is seen to fail
=====================================  ==================================================
floorplan check, both levels           placed pins equal to the table, each by layer and
                                       rectangle; ``make check-floorplan-selftest`` moves
                                       one partition pin two tracks and sees only that
                                       line fail
abstract check                         the top's abstract equal to the table, beside its
(``make check-abstract``)              check against the routed DEF and merged GDS; case
                                       ``pin_off_table`` of its self-test moves one pin
``scripts/compare_abstract_pins.py``   two abstracts pin by pin, every rectangle of every
                                       pin; release 1.5's against release 1.4's gives
                                       213 top and 105 partition pins that differ
=====================================  ==================================================

Hold at the FIFO SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's slow model asks 0.9 to 1.2 ns of hold on its data inputs and up to
0.85 ns on its BIST address, so the paths into the four FIFO SRAMs need delay
cells wherever their registers stand: about 600 of them. In the first trial at
release 1.4's places they were left to the repair on the global routes and to
the route ECO, whose two cells before ``u_fifo3``'s BIST address bits 4 and 5
were legalized 170 um away, across the macro, and drove the pins at 1.76 ns
of slew against 0.595 ns (hold +0.010 ns at bit 2). The cause is where the
cells go, not how many, so release 1.6 changes where:

* Two rows beyond the halo along each FIFO SRAM's pin edge (15.12 um from the
  macro) carry a placement blockage from global placement to the clock-tree
  stage, so logic does not fill them.
* At the clock-tree stage, once the tree is built and setup repaired, the
  blockages go and the paths that end at the four SRAMs' input pins, found by
  query, are hold-repaired to 0.25 ns: every other end under that slack is
  taken off the hold paths for this one repair and put back after
  (``flow/cts/macro_hold.tcl``). The target is the level's hold margin of
  0.2 ns and 0.05 ns for routing and extraction, which took up to 0.03 ns from
  these pins in the trials.
* The top's general hold repair stays on the global routes, since hold cells
  placed earlier sat on ``u_chan0``'s setup-critical ``cfg_rdata`` paths (run
  record R4).
* Spare clusters keep out of a box 30 um deep in front of each SRAM's address
  and control band, which FIFO 2 and FIFO 3 face across one channel; the
  floorplan check holds the boxes free of fixed cells.
* The route ECO inserts each delay cell at its load pin, clears the row fill
  15 um round it, and refuses a cell legalized more than 40 um from its load,
  naming it. Run once on R11's database with the distance cut to 1 um and
  cells asked at ends under 0.3 ns, it placed 297 cells 3.4 to 36.5 um from
  their loads and refused each (run record R11).
* ``make fill-timing`` reports each SRAM's worst hold and slew at its input
  pins, slow and fast, with all fill counted, and fails on negative hold or a
  slew over the Liberty's limit (0.5952 ns slow, 0.38 ns fast).

Port budgets in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout sees the partitions only through their budget views, so its
constraints count the port budgets from the register nearest the mean over the
top's own registers, 0.5 to 0.7 ns (slow) after the partitions' registers.
Flat timing counts them from the mean over all registers, which the
partitions' 15,240 dominate. On the ports whose paths end or start inside a
partition (the ADC inputs and the partitions' scan chains) the flow was
therefore 0.5 ns pessimistic on setup and 0.2 ns optimistic on hold: its own
timing ended at -0.09 ns on ``adc0_data`` in the trials, and a first pass of
R11 left ``scan_out[4]`` out of ``u_chan1`` at -0.212 ns in the flat run. Once
wires are estimated or extracted, the flow takes the difference between its
reference and each partition's registers off those input delays and adds it
to those output delays (``count_ports_from_partitions``, from the mean
latency of the partition's registers that the budget views' step measures).
Sign-off and flat timing read the constraints as written.

The top's own chains (16 to 18 on ``vclk``, 19 on ``rclk``) now start behind
an input buffer in the row at their ``scan_in`` pin, as the partitions' chains
already did. Without it, repair buffered ``scan_in[17]`` beside its first
flop, 640 um from the pin, and the chip model read that port 41 ps off the
flat layout against the check's 30 ps.

Verification plan
-----------------

The testbench is self-checking and is written from this specification and the
interface specification, not from the RTL. It drives the top ``vdec`` with
four modelled cable signals in the line format above, a register master on
``rclk`` and a packetizer that can stall, and compares every line on the
stream with the reference model. Frames are short (a testbench may use a few
active lines), so that all twelve runs together finish within 40 seconds, as the
gate-level and mutant runs repeat them many times.

=================  ================================================================  ===========
run                what it checks                                                    findings
=================  ================================================================  ===========
``test=workload``  All four channels at 15 frame/s. Every line matches the model,    DR-5, DR-8
                   and the run prints ``FIGURE line_cycles N``, the mean number of
                   cycles between successive complete lines of the slowest channel
                   over the active lines of one frame, which must not exceed 4,480.
                   Its activity gives the power figure.
``test=rate``      12.5 frame/s (``CTRL.RATE`` = 1), where lines come 5,376 cycles   DR-8
                   apart, and frames with full vertical and frame blanking. The
                   first line of each frame carries ``out_sof``.
``test=vreset``    ``vrst_n`` alone in mid-traffic and in mid-line, with register    DR-3, DR-4,
                   accesses waiting, in flight and in the first cycle after the      SR-2
                   reset ends. ``out_valid`` falls at once, the cut line is
                   followed by whole lines, the first line of each channel is
                   dropped, no joined line is sent, and every access has the
                   outcome of one made after the reset.
``test=rreset``    ``rrst_n`` alone in mid-traffic, also while the video side waits  DR-3, SR-2
                   for ``cfg_ack``, and a request in the first cycle after the
                   reset ends. Video goes on untouched, an abandoned write takes
                   effect once, and no stale acknowledge is taken.
``test=regs``      Reset values, read-back of read-write bits, read-only bits,
                   write-1-to-clear and clear-on-write behaviour of every register
                   of the top and the four channels, and unmapped addresses.
``test=stall``     ``out_ready`` low for the stated allowance from empty FIFOs and   DR-1, DR-9,
                   for repeated stalls within the recovery rule, with no loss. A     SR-3, SR-6
                   stall past the FIFO depth in mid-line then gives fill from the
                   first lost word, ``out_eol`` on word 959, later lines framed
                   correctly, ``OVERFLOW`` and ``LOST_WORDS``. A line that finds
                   the record queue full is dropped, counted in ``DROPPED``, and
                   its frame start moves to the next line. As that queue drains,
                   a held record of channel 0 is retired in the cycle in which
                   the next line is taken, and every later line must still be
                   kept whole.
``test=bist``      Every group, with the guard assertions of the collar and FIFOs    DR-2
                   around each change of ``A_BIST_EN``. Starts with video enabled,
                   while ``BUSY`` and with an unknown group are refused or ignored,
                   a channel ``CTRL`` write during a session takes effect after it,
                   and the first line after a session is clean.
``test=lock``      Lock lost in mid-line during half A and during half B. No joined  DR-4, SR-1
                   or short line is sent, every started line has 3,840 pixels with
                   fill where half B was missing, and a line whose half A was not
                   written whole under lock is dropped and counted.
``test=seam``      Half B at gain 0.9, and in a separate case at offset -10 ADC      DR-5, SR-5
                   codes. Output is checked against the model away from the seam
                   and across the blend, and ``SEAM`` reports gain and offset.
``test=exact``     Grey staircases whose half-A luma and ``SYNC_HEIGHT`` must
                   decode exactly from the ``EQ_COEF`` values read back in the
                   same frame, coefficients that hold between the training sync
                   and the next vertical sync, ``PHASE_INC`` within 2 LSB of
                   0xFAE148 for exact line periods, and a saturated colour whose
                   clipped components are exactly 0 or 255 and whose unclipped
                   part is within 3 codes of the gain measured on the seam field.
                   Channel 0 sends eight lines a frame, so that four of them
                   come after its chroma acquisition.
``test=disable``   When ``ENABLE`` is cleared in mid-line, the line is completed,
                   no new line starts and ``BIST_READY`` rises. Setting and
                   clearing ``OUT_ENABLE`` takes effect at a line start, and lines
                   already in the FIFO are still sent.
``test=resync``    Two pulses that pass for syncs, one line period apart in the      LF-1
                   middle of a line, with the sync between them lost, on channel 0
                   at 15 frame/s, on channel 1 at 12.5 frame/s and on channel 3
                   at 15 frame/s in another line. ``LOCKED`` falls and is back
                   within the stated 18 line intervals, every later line is
                   whole and matches the model, and ``SYNC_HEIGHT`` reads 224
                   again. Channel 2 loses its signal for ten intervals, and a
                   line whose half A starts five intervals after the signal
                   returns must come out.
=================  ================================================================  ===========

Every run must also pass with ``+seed=1`` to ``+seed=8``, which move the
channels' start offsets and carrier phases. ``make bench-seeds`` runs all twelve
at the eight seeds, and CI runs it on every landing.

Two checks aim at small datapath faults that tolerances cannot see. At the
end of ``test=vreset`` all four channels take the same signal from the same
reset, and every stream word and channel register must agree across them. Two
carrier steps in that part send the burst decisions through a quarter turn
and then a half turn, the second to 215 degrees of error, the middle of the
band from 204 to 225 degrees in which the half turn wins by less than 4,096 in
the burst sums. In ``test=workload`` channel 0 has an ideal cable, so its equalizer taps must stay
exactly at their reset values.

A second bench drives one ``vdec_channel`` at its own ports, where every
output is seen in every cycle. The partition's sign-off runs it beside the
main bench. In every run, ``cfg_ack`` comes only for a request, 2 to 8 cycles
after it, and never while ``rst_n`` is low, ``pix_valid`` is high in at most 7
of any 8 cycles, and every line is 3,840 pixels from ``pix_sol`` to
``pix_eol``. A monitor on the pins of each bank macro also holds every access
to the bank schedule of section Line assembly, so that a read out of turn, a
read enable held on or a bank read and written in one cycle fails the run.

====================  ===========================================================
run                   what it checks
====================  ===========================================================
``test=replay``       Every output is recorded for 30,000 cycles after the first
                      reset. Six resets follow in mid-traffic, with ADC codes and
                      requests changing while ``rst_n`` is low and a request cut
                      by the reset, which is never acknowledged. After each, the
                      same input is replayed and every output must repeat cycle
                      by cycle, so that a reset leaves nothing of the traffic
                      before it. Two more resets are shorter than a cycle and
                      hold no rising clock edge, in two successive cycles of a
                      line's output, because ``rst_n`` is asynchronous and must
                      clear every register without a clock.
``test=replay_slow``  The same at 12.5 frame/s with ``EQ_STEP`` = 3.
``test=halfb``        A line whose half B is replaced by a blanking interval:
                      pixels 0 .. 1,911 equal those of the same line sent whole,
                      pixels 1,928 .. 3,839 are fill, the next two lines are
                      sent whole and ``LINES`` counts three lines.
``test=early_a``      A line whose half B is replaced by the next line's half A,
                      which then comes twice. The first line is checked as in
                      ``test=halfb``, the first copy of the next half A is
                      dropped and counted in ``LINES``, and the next two lines
                      are sent whole. Their luma must match the same lines of
                      the reference exactly and their chroma within one code.
``test=cfg``          Reset values of every channel register and of unmapped
                      offsets, read-back, 20 requests back to back, and writes
                      cut by a reset that must not take effect.
``test=tip_reset``    Six resets end in the sync pulse of a blanking interval,
                      with 28 to 33 tip samples still to come. ``STATUS.SYNC``
                      is read every 100 cycles until the next pulse and must be
                      0 in every read after the releases with 30 or fewer tip
                      samples left and 1 in every read after the others
                      (section Sync separator). After the next whole pulse
                      ``STATUS`` reads 0xA.
``test=bist``         A March run that passes, and faults that must fail (zeros
                      read as ones, one word of ones, a single wrong read), with
                      ``bist_fail`` cleared when ``bist_mode`` rises, no pixel
                      in BIST mode and video resuming after it. BIST operations
                      are issued in every cycle around both changes of
                      ``bist_mode``, and a monitor at the pins of every bank
                      macro fails the run on an access in the cycle before or
                      after a change of ``A_BIST_EN``.
====================  ===========================================================

Assertions in the RTL hold in every run: no bank is read and written in one
cycle, ``A_MEN`` and ``A_BIST_MEN`` are low in the cycles around each change of
``A_BIST_EN`` (in the channel collar and in each FIFO), the ``out_*`` outputs
hold while ``out_valid`` is high and ``out_ready`` low, the hub has at most one
``cfg`` request outstanding, and the equalizer's coefficient loop is at most
8 cycles. The bench itself checks that every line on the stream is 960 words.

The benches must catch 26 of 30 mutants drawn over all modules and 14 of 20
drawn in control logic, from the first landing whose testbench passes. From
RTL freeze on, the runs together must reach 90% of the RTL's lines and
branches. Every run also passes on the synthesized and the final netlist of
each level, from three random start states and from all ones.

Known weaknesses
~~~~~~~~~~~~~~~~

These were found by probes outside the benches' listed runs and are not fixed yet:

* The equalizer adapts only on syncs that follow a blanking interval, so it
  trains during vertical blanking only.
* The partition mutant on bit 5 of the chroma low-pass sum (1/8 code before
  rounding) survives every run of the main benches at every seed. By its
  arithmetic it changes about one Cr code in sixteen, by one. Cb and Cr depend
  on the exact carrier and resampler phase of every pixel, which follow from
  the loops' whole history since reset, so no run can expect them to the code
  from the ports. The chroma bench's gain runs catch it by the mean of Cb
  against that of Cr over a ramp on which they are equal, held within 0.03
  code.
* The floorplan stage packs every load of ``vrst_n``'s input buffer into the
  pocket beside the clock entry, meant for the video reset synchronizer. Since
  release 1.7 that includes the register hub's reset synchronizer on ``rclk``,
  so the ``rclk`` tree reaches from the hub at the east end to the pocket at
  the west: in R13 the top's ``rclk`` insertion in the chip models is 1.52 to
  1.88 ns at the slow corner (0.40 to 0.44 ns in R11), and the register
  port's hold at the fast corner has +0.095 ns in the models. All checks
  pass. Packing only the ``vclk`` loads would put that synchronizer back
  beside the hub. Releases 1.7 and 1.8 leave it as it is.
* A half A that comes in place of a half B gives the chroma gain loop one more
  burst to steer on than the same lines sent normally, so ``test=early_a``
  allows one code of Cb or Cr in the lines after it. The plan gives no bound
  for that step.
* The bank pin monitor is bound to the SRAM macro in the partition bench,
  which sign-off runs on the RTL and its mutants but not on the netlists. It
  finds each bank by its instance name (``u_bank0`` .. ``u_bank3``), and a run
  in which it cannot fails.
* The lost reset of the ``eol`` bit of ``tag7`` in line assembly, a sign-off
  mutant, reaches no output, because every use of that bit is gated by the
  tag's ``valid`` bit, which keeps its reset. It stays a survivor.
* The top's hold repair on the global routes reads the top region's clock
  leaves about 0.34 ns later behind a partition's clock pin than extraction
  does, and pads paths that the routed top does not need. The ECO stage takes
  such cells off every path under its setup target, but the estimate is not
  mended, and the top carries more hold cells than it needs.
* The record-count check of ``test=stall`` rests on a coincidence: a stall of
  28,081 cycles makes a held record of FIFO 0 retire in the cycle in which the
  next line is taken, which a probe inside the FIFO showed at seeds 1 to 8.
  Nothing at the ports shows that the coincidence happened, so a change to the
  FIFO or interleaver latency can remove the check without a failure. The
  stall length must be measured again after such a change.
* At ``EQ_STEP`` = 3 the first lines after a reset or a change of step could
  lose their line tags in release 1.3, because the specified loop ran on past
  its target (run record E1). Functional ECO 1 fixes it in release 1.4 at 4
  and 8 LSBs. At 1 and 2 LSBs the loop is left as released, and nothing
  bounds the swing of its DC gain, which noise on the input widens. With 8
  taps it reached about 7.4 and 5.7 moves behind two cables on a clean input
  and 9.6 and 7.0 moves with 2 codes of noise, against the benches' bound of
  1.25 moves. At 2 LSBs it can carry the seam gain past the 2.06% that the
  line tags allow, and on the first line after a vertical blanking the design
  bounds neither the seam gain nor the position of half A's grid (section
  Equalizer). The benches' own cables give up to 0.70% and 1.10% with their
  tags, seam and sync heights in bounds. In the first frame after a reset at
  8 LSBs the top bench's sweep reads a seam gain error of 2.62% against 2.06%
  and a sync height error of 6 codes against 4.62, because half A's sync
  height is taken while the tip trains. Both stand in ``tb/pending`` under
  ``eq-bench``.
* The equalizer is accepted at the delivered 8 taps on a clean input only.
  In the partition bench's runs at other tap counts and with noise (run
  record E2), 14 and 16 taps miss the line tags at the reset step of 2 LSBs
  on a clean input (5 and 6 codes against 4), and from 10 taps on noise of 2
  codes makes the tags miss at 2, 4 and 8 LSBs (at 14 and 16 taps at 1 LSB
  as well). At 8 taps that noise leaves the tags within 3.68 codes, but at 8
  LSBs the seam gain reads 2.80% and the sync height 6.05 codes against 2.06%
  and 4.62. A derivative at another tap count needs its own acceptance of the
  loop.
* The benches bound the equalizer's DC gain by ten steps, which is one move
  at 10 taps but 1.25 moves at the delivered 8. Against one move the top's
  switch at 8 LSBs (1.71% against 1.56%) and the partition's sweep (1.76%)
  would miss as well (R13).
* In release 1.4 the ECO's three new flops hung on the clock leaf
  ``clknet_leaf_10_vclk``, about 0.25 ns earlier than its neighbours, and
  the partition's sign-off read its clock skew as 0.460 ns and its port skew
  as 0.367 ns (R9). Release 1.5 lays the partition out afresh with the change
  in the RTL, and reads 0.138 and 0.076 ns (R10).
* The ECO's estimate of its own size was written after the first trial runs
  of its layout stage, from the cone difference alone, not before any run.
* The cycle model leaves out the sync separator's level watchdog and search
  and stops where a trace would reach them, and it was run at 15 frame/s only.
* Sign-off read the partition's static drop as 0.278% in releases 1.3 and
  1.4, against 0.101% in release 1.2: a reading of the solver where a decap's
  supply pin overlaps a neighbour's by 5 nm, not a change of the grid (run
  record IR1, ``make ir-decaps``). Release 1.5's layout reads 0.108% (R10);
  whether its decaps still overlap was not traced.
* Four top-level mutants of sign-off's draw reach no port in functional
  mode with sound SRAMs, and survive. Bit 1 of the BIST collar's sticky fail
  inverted toggles on each of a session's 1,280 March reads and ends at 0.
  The collar's BIST write enable inverted makes every write no access and
  every read a write of the expected bit, which the macro model returns by
  write-through. One bank's BIST clock inverted moves each access half a
  cycle earlier, which changes the compared data only where a read follows a
  read, and in March C- those read the same bit. The lost reset of the sync
  separator's ``vsync`` is loaded with 0 on the two clock edges at least that
  the reset synchronizer always leaves inside a video reset. Capture cycles
  in test mode during a BIST session, or a video reset in test mode with the
  clocks stopped, reach all four, but the interface specification defines no
  BIST session or video reset with ``test_mode`` high, so no test expects an
  outcome there.
* The top-level mutant that lets an output FIFO's line start ignore its BIST
  hold reaches no port in any mode, and survives. The hold resets the write
  side and the record queue ahead of any line start, so no record is pushed,
  and a FIFO session starts only with ``OUT_ENABLE`` clear and the record
  queue empty, so no line can be dropped while the hold lasts. The only other
  load of the line start, the kept count of an unused record, is loaded again
  before it is read.
* The partition misses its power goal: 29.57 mW at the workload against
  25.1 mW (R13), after three attempts (run record PW2). Half the flops that
  mostly hold, 747 of 1,485, hold because the workload's data holds and have
  no load condition in the RTL, so the gating rules give them no gate. It
  stands in ``tb/pending``, and the partition's sign-off is open on it,
  so the top's is too.
* By the partition's own bench alone, which is what sign-off counts at a
  release (``--release``), 73.3% of the drawn mutants are caught against the
  bar of 85%; the extra benches of the configuration (the partition bench and
  the gating bench) bring it to 90%. The project does not run the release
  bars, since items stand open.
* The gating bench's ``test=seam`` catches the lost compare of
  ``overlap_last`` only by when ``SEAM`` is written, to within about seven
  cycles: it rests on the ADC-to-assembly latency and the seam solver's 34
  cycles, and a legitimate change of either would fail it on a correct RTL.
  The mutant of the lost reset of ``u_sync.run`` reaches no output (every
  use of ``run`` is gated by ``low``), and stays a survivor.
* The number of the top's spare flops on ``rclk`` follows the legalized
  place of the register port's registers, and moved between 4 and 7 in
  trial builds (5 in R10). The floorplan check holds each spare flop to the
  rule, not to a count.
* The spare grids take 50 clusters in the partition and 45 at the top,
  against the plan's 40 and 28 (section Spare cells): the rows form strips
  and bands that each need their own line of clusters. Each cluster has four
  tie cells, since a tie cell drives eight pins at most.
* The top's flow counts the ports that end or start in a partition from each
  partition's own registers (section Pin contract), while flat timing counts
  them from one mean over all registers, so the two can still differ by the
  spread between the partitions' clock pins. In R11 the flow ends at
  +0.003 ns of hold on ``adc0_data`` in its own view, and flat timing reads
  +0.120 ns.
* The top's static drop rose from 0.099% (R10) to 0.154% (R11) on the same
  grid, with its worst node beside ``u_fifo1``'s delay cell rows; the cause
  was not traced.
* A trial build with the clock-tree stage's SRAM repair switched off stopped
  at the route ECO's extraction on two nets that touched other metal; that
  variant is not used, and the fault was not traced.
* One delay cell of the clock-tree stage's SRAM repair stood 45.1 um from its
  load in R11; the 40-um refusal covers only the route ECO's cells.
* The top region is at 42.5% placed against 62% (R6), because ``u_chan0``'s
  column over the keep-out sets its height. It stays in ``tb/pending``,
  and the floorplan check fails on it. Release 1.0's frozen outline gave
  33.9% at 1.86:1 (R5), and no arrangement of that partition met either
  target (section Aspect ratio and top utilization). The derivative meets the
  aspect ratio at 1.494:1 (section Derivative outline).
* The partition's routed cells fill 63.9% of its rows (R6), over the 62% that
  they were planned for. The floorplan stands at 57.2%, 0.1 point under the
  upper edge of the stage's window, so a netlist that grows by about 1,000
  um2 stops the floorplan stage.
* The placement stage's own static map of the partition reads a worst drop
  of 4.93% on ``VDD`` and 3.78% on ``VSS``, where sign-off reads 0.101%.
  ``make ir-compare`` runs the stage's map again with one input changed at a
  time (R7, run record R7, section Placement IR map). At equal power the two
  stand about 14 times apart, for three reasons. The stage's map solves with
  the estimate layer resistances that ``set_layer_rc`` writes into the
  database (Metal1 1.37 ohm a square against the kit's 0.135), which alone
  gives a factor of 5.1. The timer's default activity puts 5.4 mW into the
  100 x 100 um around the ADC input logic, where the workload puts 0.07 mW,
  a factor of 2.3 at equal total power. The slow corner's 1.08 V against
  sign-off's 1.2 V gives a factor of 1.23. The feed is the same, since both
  take the full length of the 22 TopMetal1 straps. At the workload's power
  with sign-off's feed the stage's map reads 0.61%, which replaces the
  earlier scaled figure of "near 1.4%". The stage does not stop on its map,
  and it is kept as a screen for a grid that does not reach a cell.
* On the routed partition with every input set as sign-off sets it, the
  router's own grid solver reads 0.148% where OpenROAD's reads sign-off's
  0.101% on the same DEF. The difference lies in how the two model the
  Metal1 rails and is not explained further (run record R7, section
  Placement IR map).
* The MXR90 banks' read registers stand west of their pins with the scan
  flop's data input at its far end, so the longest pin-to-register distance
  is 28.5 um after repair (R6) against the 20 um of release 1.0. Placing them
  mirrored would bring it to about 10 um. The read paths pass sign-off as
  they are.
* The top's global routing leaves 2,109 gcell edges over their adjusted
  capacity (R6), most in the band under the FIFO cluster east of x 2,000 um.
  All are within the free tracks, and detailed routing ends clean, but a top
  with more wires there has little room.
* The timing models' reset arcs read more slack than the block has, by up to
  the insertion delay of the reset's clock (``rrst_n`` +3.172 ns in the model
  against +2.671 ns flat at the slow corner, R7). The chip context reports
  them but does not judge them, and the integration notes give the chip the
  flat figure instead.
* The models' tolerance of 30 ps rests on measured parts, 12 ps of table
  error (a trial on the R6 build, not kept as a check) and about 12 ps from
  the lumped load that a driver sees. On ``scan_in[13]`` at the slow corner
  the models lie 24.1 ps from the flat layout, so a model error of 6 ps more
  on that pin would fail the check.
* The abstract check finds each pin's antenna figures present, but does not
  recompute them from the layout. They come from the router's own abstract
  writer.
* The strip from a TopMetal2 strap's end to the edge is left open however
  long it is. The strap at y 12.4 um starts at x 755.36 um, so the chip's
  TopMetal2 may run 355 um over the block east of the keep-out there.
* Sign-off's static IR figure of the top (0.106%) feeds the straps along their
  whole length. Fed only at their ends, as the chip can, the top reads 0.661%
  (R8, ``make ir-chip-feed``), with ideal sources at the ends.
* Sign-off's extraction leaves the metal fill out, so sign-off's timing
  figures are those of the layout without fill. The fill's effect is judged
  by the project's own ``make fill-timing``, with the fill as grounded metal.
  Real fill floats, which couples neighbouring wires through it and loads
  them less than grounded fill does.
* The four extractions of ``make fill-timing`` bracket a change that the
  fill makes to every clock branch alike, not one that loads a launch
  branch and spares the capture branch. At the slow corner the fill moves the port registers' mean clock
  arrival by 56 to 68 ps inside the partitions and by 30 to 33 ps in the top
  region (R8, ``make fill-timing``). Taken whole against the worst setup
  (+0.220 ns) and the worst hold at the fast corner (+0.056 ns, where the
  shift is 19 to 24 ps), the bound still holds, but per-register shifts were
  not measured.
* ``make fill-timing`` judges setup and hold slack, with the port budgets
  as path constraints. Clock insertion, skew, slew and load are judged by
  sign-off on the extraction without fill, and not again with it.
* The hand-off SPEF and the chip's timing models come from the extraction
  with grounded fill on every net. For hold at the chip that is the later
  of the two figures. Inside the block the worst hold of the four variants
  is held, but the models are written from one extraction only.
* The partition counts no net as critical for fill but the clock nets
  (``fill_long_net`` 0), so its long nets to the north pins keep only the
  signal spacing. With fill on every net its setup falls from +0.556 to +0.512 ns (R8).
* The fill picks the clock nets by the database's clock flag, and
  ``make fill-timing`` by the timer's clock network. In R8 the two found the same
  number of nets at each level (789 in the partition, 719 at the top), but
  their names were not compared.
* The partition's empty band round the strap-end strips (y 371.4 .. 388.6 um)
  is written into its settings from the top's straps. A change of the top's
  grid must change it too. The abstract check would then fail on the
  partitions' fill in the new strips' halo.
* The ECO leaves Metal1 open where it took fill out, and Metal2 is the
  thinnest layer at 38.64% on the assembled block, 3.6 points over its
  minimum (R8). A top with more wiring on Metal2 has little room.
* The density runset reports only windows out of bounds, so the worst 800-um
  window of each layer is not known. Every window is inside both bounds.

The rest is checked outside the testbench:

=======================================  ====================================================
check                                    what it shows
=======================================  ====================================================
equivalence                              The final netlist of each level is proved equal to
                                         the RTL, with ``scan_en`` held low and the scan
                                         outputs left out. CI proves the last netlist of its
                                         flow.
scan shift simulation                    A pattern shifted through each of the 20 chains of
                                         the final netlist in ``shift`` comes out unchanged
                                         after the chain's length.
four-state simulation                    From reset, no control output of either level
                                         (``out_valid``, ``out_sol``, ``out_eol``,
                                         ``out_sof``, ``reg_ack``, ``pix_valid``,
                                         ``cfg_ack``, ``bist_ready``, ``bist_fail``) is
                                         unknown.
flat timing run                          Both levels with extracted parasitics, all four
                                         instances, ``func`` and ``shift``, slow and fast
                                         corners. It gives the worst slack for each instance
                                         and port group and the mean arrival of ``vclk`` at
                                         the port registers.
floorplan check script                   Run in CI on the placed design and the flow's
                                         settings. It checks utilization, keep-out, pin
                                         sides, macro orientation, chains and routing layers.
utilization check at each level          62% over the areas that section Floorplan defines.
top-level global and detailed route      No unrouted net and no router violation.
trial synthesis and outline derivation   Cell and area counts, and the outline of section
                                         Floorplan derived again from them.
abstract check                           The chip abstract of ``vdec`` against the routed
                                         DEF and merged GDS (section Chip views).
chip context check                       The timing models of ``vdec`` in a chip netlist,
                                         each port group beside the flat run (section Chip
                                         views).
fill timing run                          Each level and the block flat on four extractions
                                         with and without the metal fill (section Metal
                                         fill).
fill in the ECO's extraction             Each level's filled database extracted as the ECO
                                         extracts it, with and without the fill.
=======================================  ====================================================

Sign-off runs the partition first and then the top, each at the slow and fast
corners with extracted parasitics, and the design is signed off when every
level passes and the checks above pass.

Channel datapath arithmetic
---------------------------

The front end works in equalized ADC codes until the last stage. Blanking is
0, the sync tip -224 and white 700, all as 11-bit signed values that saturate
at -1,024 and 1,023. Only ``chroma_demod`` turns them into 8-bit video codes.

==================  ===========================  ==========================================
signal              format                       note
==================  ===========================  ==========================================
clamped sample      11-bit signed                ADC code minus the blanking level
equalizer taps      14-bit signed, 1.0 = 0x1000  saturate at -2.0 and just under 2.0
equalized sample    11-bit signed                rounded, saturated
edge time           1/16 sample                  area under the edge, serial division
increment           Q0.24 pixels per sample      reset 0xFAE148 (0.98)
pixel position      13-bit index, 24-bit         index 0 is pixel 0 of the half
                    fraction
carrier NCO         24-bit phase per sample      reset increment 0x200000 (1/8)
pixel carrier       8-bit angle                  256 steps a cycle
sine table          9-bit, 256 = 1.0             65 entries of a quarter wave
chroma gain         Q2.10                        limited to 0.5 .. 4.0
Y, Cb, Cr           8-bit                        clipped to 0 .. 255
==================  ===========================  ==========================================

Clamp
~~~~~

``adc_input`` sums the 24 back porch samples and divides by 24 with one
constant multiplication, ``(sum + 12) * 10923 / 2^18``, which is exact for
every sum of 24 codes. The mean is taken while sample 95 is in the pin
register, so the new level applies from ``n`` = 96. A broad pulse's back porch
lies inside its tip. A vertical sync interval whose pulse came one line period
after the sync before it therefore takes the mean of ``n`` = 1,800 .. 1,823,
which lies as far after the end of the pulse (``n`` = 1,791) as the usual
window lies after a sync. The level applies from ``n`` = 1,824, so the front
porch before the next pulse reads 0 in every interval.

Equalizer
~~~~~~~~~

Each tap multiplies the upper six and the lower five bits of its sample
separately, which keeps every stage within about 5.5 ns at the slow corner.
The adaptation loop then runs as follows.

=====  ===========================================================
cycle  register
=====  ===========================================================
1      two partial products for each tap (low one without 4 LSBs)
2      sum of the upper products and sum of the lower products
3      equalized sample, rounded and saturated
4      error signs, gated by the training window, ``ADAPT`` and, at a
       coarse step near the target, the moves still in the loop
5      coefficients, each moved by the step and saturated
=====  ===========================================================

In full, the equalized sample is ``(2 * sum(c * x_high) + sum(floor(c *
x_low / 16)) + 128) >> 8``, saturated to 11 bits, where ``c`` is a tap in
units of 1/4,096, ``x_high`` the signed upper six bits of its sample
(``x[10:5]``) and ``x_low`` the lower five (``x[4:0]``).

A coefficient therefore reaches its own update in five cycles
(``LOOP_CYCLES``, held to at most 8 by an assertion). A sample reaches the
equalized output six cycles after the clamped sample for the cursor tap. The
sign of the input uses a dead zone: samples within 16 codes of blanking count
as 0, so the flat back porch trains nothing.

The training samples, counted from the first sample below the slice, are the
tip ``n`` = 32 .. 63 (-224) and the back porch ``n`` = 64 .. 95 (0). The
rising edge alone leaves the two precursor taps free to drift, so while the
lock holds and the last period was within 1/8 sample of nominal we also train
across the next falling edge where it is expected: the last 8 samples of the
front porch (0) and the first 32 samples of the next sync (-224). A sync is
clamped with the previous interval's blanking, so only the syncs that follow
a blanking interval train, and the predicted edge only at the end of a
blanking interval. A spurious pulse in active video reads as a blanking
interval, so the sync of that interval and the training sync must each come
one line period after the sync before them. Half B never trains, which leaves
its gain and offset for seam matching.

With the cursor at tap 2 the update uses the input signs four samples back
from the error. ``EQ_STEP`` sets a step ``s`` of 1, 2, 4 or 8 coefficient
LSBs of 1/4096. Each tip sample moves every tap by one step, so it moves the
DC gain by ``EQ_TAPS * s`` LSBs and the tip by ``224 * EQ_TAPS * s / 4096``
codes. We call that a move. A move grows with the tap count, so the figures
below are given in moves, with percentages for the delivered 8 taps (section
Trial synthesis):

====  ===========================================  ===================
taps  one move at 1, 2, 4 and 8 LSBs, DC gain      tip, codes a move
====  ===========================================  ===================
8     0.20, 0.39, 0.78 and 1.56%                   ``0.44 * s``
16    0.39, 0.78, 1.56 and 3.13%                   ``0.88 * s``
====  ===========================================  ===================

Far from the target the coefficients move on every training sample, so a
coarse step converges in a few intervals. Near it they must not at a coarse
step, because the equalized sample shows a move only five cycles later: four
more moves follow before the error turns, and the gain swings about five
moves past its target and back, 4% at 4 LSBs and 8% at 8 LSBs with 8 taps.
Training would then end at any point of that swing, and the tip level that
gives the sync height would be measured while the gain moves. So at 4 and 8
LSBs, once the equalized sample lies less than ``2 * s`` codes from the
training level, the error slicer gives a sign only if no move is still in the
loop, that is, if there was none in the four cycles before. Each move then
sees the effect of the one before it. The four moves still in the loop when
the sample first comes within ``2 * s`` codes shift the tip by about
``1.75 * s`` codes with 8 taps, less than the window, so they cannot carry it
far past the target. With 16 taps they shift it by about ``3.5 * s`` codes and
can carry it past. Training then leaves the DC gain within about two moves of
its settled value, as the tip and the porches each pull it by up to a move.
The first frame after a reset or a change of step at 8 LSBs read 1.4 moves
with 8 taps in the top bench's sweep (2.15%, R13), up to 1.1 moves in the
partition bench's sweep at every even tap count from 4 to 16 (run record E2),
and 1.7 moves with 16 taps twelve intervals after the step was changed from
its reset value (5.27%).

At 1 and 2 LSBs the loop moves on every training sample as it always did, and
nothing in the loop bounds the swing of its DC gain. Near the target the
sign-sign update follows the sign of each error, so noise on the input gives
it random signs and widens the swing, and the design gives no bound for that
either. No figure in moves holds at every tap count. The partition bench's
runs at seeds 1 to 4, with its own lossy cable, gave these largest departures
of the DC gain from its mean, in moves (run record E2, ``make eq-taps``), with
noise of 2 codes either way on every sample or none:

====  ============  ============  ==================================================
taps  clean, 1 and  noise, 1 and  bounds missed beside the DC gain
      2 LSBs        2 LSBs
====  ============  ============  ==================================================
4     0.6, 3.1      7.3, 3.4      clean, the 8-LSB sweep's seam gain and sync height
6     1.2, 3.3      5.8, 3.4      with noise, seam gain and sync height at 8 LSBs
8     3.2, 2.9      4.4, 4.3      with noise, seam gain (2.80%) and sync height
                                  (6.05 codes) at 8 LSBs
10    2.2, 2.2      4.1, 2.9      clean, the sweep's seam gain and sync height;
                                  with noise, line tags at 2, 4 and 8 LSBs, seam
                                  gain and sync height at 8 LSBs
12    1.4, 1.6      4.4, 5.0      as at 10 taps, and with noise seam gain and sync
                                  height at 2 LSBs as well
14    0.8, 3.6      4.9, 4.1      clean, line tags (5 codes), seam gain and sync
                                  height at 2 LSBs, the reset step, and the
                                  sweep's seam gain and sync height; with noise,
                                  line tags at every step, seam gain and sync
                                  height at 2 and 8 LSBs
16    3.4, 4.1      3.9, 3.9      clean, as at 14 taps (6 codes at 2 LSBs); with
                                  noise, line tags, seam gain and sync height at
                                  every step
====  ============  ============  ==================================================

At the delivered 8 taps the line tags stayed within their bound of 4 codes in
every run, and within 3.68 codes with noise.

Behind other cables the swing is larger. On channels 0 and 1 of the top with
8 taps, behind a low-pass cable (0.2, 0.6, 0.2) and an asymmetric one (0.12,
0.2, 0.5, 0.18), both of DC gain 1, with the taps summed once a frame and the
departure taken from the fourth frame on, the DC gain departed by up to 7.4
and 5.7 moves at 1 and 2 LSBs on a clean input (1.45% and 2.21%, 96 runs) and
9.6 and 7.0 moves with 2 codes of noise (1.88% and 2.72%, 24 runs a step).
The partition with 16 taps at 2 LSBs, no cable and noise of 1 to 4 codes,
with the taps read once an interval, gave 6.0 moves (4.7%, 24 runs).

At 2 LSBs the swing alone can pass the 2.06% that seam matching and the line
tags allow. With noise of 2 codes and no cable, the top with 8 taps read a
seam gain off 1.0 by up to 1.81% at 1 LSB and 3.05% at 2 LSBs, and 26 of 1,728
lines were past 2.06%. Without noise it read 1.0 on every line.

The first A sync after each vertical blanking trains while its tip mean gives
half A's sync height, so the first line of a frame takes its seam gain and
the position of half A's grid from whatever point of the swing the loop is at.
At 1 and 2 LSBs the design gives no bound on either. With 16 taps at 2 LSBs
and noise of 1 to 4 codes, the seam gain of that line was off by up to 6.1%
over 24 runs, and half A's grid lay 0.21 to 0.26 pixel off, where the other
lines kept within 0.2 pixel. In one such line ``SYNC_HEIGHT`` read 225 for
half A and 215 for half B through the same taps, ``SEAM`` read a gain of
1.0465 and an offset of -5, and half B's luma came out 6 codes low (57 for
63). Without noise every line of 120 such runs kept its luma within 3% and 3
codes and its grid within 0.2 pixel.

The runs of this section that name no run were made on release 1.8 outside
the project's benches. The benches themselves run 8 taps on a clean input,
and ``make eq-taps`` runs a copy of the partition bench at other tap counts
and with noise.

The tap settling that the line lock's increment follows stays as it was at
these steps. Holding the moves at 1 and 2 LSBs as well brought the DC gain
within the benches' bound at every step, but it moved the last tap change in
frame 1 so that ``PHASE_INC`` read 3 LSB off ``0xFAE148`` 5.6 intervals
later, inside the eight intervals that section Line lock allows, and the
released ``test=workload`` and ``test=rate`` check it there. A large step is
meant for acquisition and 1 LSB for tracking.

For example, at 8 LSBs a tip sample of -223 is 1 code from its target, which
is within 16 codes, so after one move the error slicer waits four cycles, and
the next move comes with the equalized sample that shows the first. At 2 LSBs
the same sample moves the coefficients on every cycle.

Sync separator
~~~~~~~~~~~~~~

The slice is half-way between the tip and blanking means of the last horizontal
sync (reset values -224 and 0). A sync is confirmed once 32 samples in a row
are below it, and the falling crossing before it is the edge. We place the
crossing from the area under the edge rather than by a straight line through
the two samples beside the slice, whose error depends on the sub-sample phase
of the edge. Over the 8 samples from 3 before the last sample above the slice
(``t0``), the samples sum to ``S = (t0 + 4.5 - crossing) * tip`` for any
band-limited edge from the front porch at 0 to the tip. The front porch was
clamped with its own interval's level, a vertical sync interval's included
(section Clamp). It therefore sits at 0 even when the halves differ in offset,
also across the vertical sync. We divide by the tip mean of the same pulse
(``n`` = 16 .. 47), which a broad pulse has as well, although no slicer level
is taken from it. The division runs at ``n`` = 90 .. 98, and the edge goes to
the line lock at ``n`` = 100, within two samples either side of ``t0`` in 1/16
sample. The sync edge itself is taken half a sample after the crossing, which
puts it on sample 0 of an ideal sampled step.

==========================  ==================  ===================================
window (``n``)              samples             use
==========================  ==================  ===================================
16 .. 47                    32                  tip mean, divisor of the edge area
72 .. 87                    16                  blanking mean, sync height
72 .. 95 (ADC samples)      24                  clamp level
1,800 .. 1,823 (ADC         24                  clamp level of a vertical sync
samples)                                        interval
176 .. 207                  32                  tag, against 150 and 450 codes
==========================  ==================  ===================================

A pulse longer than 512 samples is a vertical sync, and only the first in a
row gives ``vid_vsync``. A missing sync is declared 48 samples after the
expected edge. The tag is read against the blanking mean, so a tag sum under
4,800 is blanking, under 14,400 half A, and above half B.

``STATUS.SYNC`` rises in the cycle after a sync is confirmed and falls when a
missing sync is declared 48 samples after the expected edge. It is 0 after a
reset until the first sync is confirmed.

A reset may end inside a sync pulse. While ``rst_n`` is low the clamped sample
holds 0 and the pin register is cleared, so the first clamped sample after the
reset is ADC code 0 less the reset blanking level of 256. That is -256, below
the slice. With ``k`` tip samples of the pulse still to come, the slicer sees
``k + 1`` samples in a row below it, and the rest of the pulse is a sync only
if ``k + 1`` reaches 32. For example, when the first ADC sample after the
reset is ``n`` = 34, 30 tip samples remain and the slicer sees 31 below it, so
no sync is confirmed. ``STATUS.SYNC`` then stays 0, and the line lock gets no
edge until the next pulse.

Two spurious pulses one line period apart, with the real sync between them
lost, get past the one-period check. The second pulse sets blanking and the
clamp to a video level. The slice then lies above the real blanking, no later
sync rises before ``n`` = 72, and no sync ever qualifies again. To recover,
the separator watches how long ago its levels were taken. After 16,384 samples
without a level update it acts as follows:

1. It declares a missing sync, so the line lock drops lock at once.
2. Over the next line period it finds the lowest equalized sample and takes
   it as the tip, with blanking 224 codes above it. This finds the syncs again
   even where a wrong clamp has moved the whole signal. If the period holds no
   dip of at least 112 codes, there is no sync to find (the signal is lost),
   and the reset levels are taken instead.
3. The next horizontal sync that the slicer confirms after the search sets
   the clamp and the levels without the one-period check. A sync confirmed
   before the search ended, or in its last cycle, was sliced with the levels
   that the search replaces, so it sets neither, even where its level window
   closes after the search. The new clamp brings blanking to 0 from ``n`` =
   96, so the levels are stored as they will stand after it: blanking 0 and
   the tip at minus the measured sync height.

Levels are then taken as usual from the following sync. If the search finds
no sync, the watchdog runs out again and the search is repeated. In normal
operation the levels are at most four intervals old (across the vertical
sync), while 16,384 samples are 7.3 intervals at 15 frame/s and 6.1 at
12.5 frame/s.

The edge of the fresh sync is placed under the old clamp and may be wrong, so
the line lock counts its four good intervals from the sync after it. Waiting
for a horizontal sync can take up to four intervals, if the search ends just
before a vertical sync. Lock therefore returns at most 18 line intervals
after the last level update:

============  ===========================================  =================
rate          watchdog + search + wait + relock, samples    line intervals
============  ===========================================  =================
15 frame/s    16,384 + 2,240 + 4 x 2,240 + 5 x 2,240        17.3
12.5 frame/s  16,384 + 2,688 + 4 x 2,688 + 5 x 2,688        16.1
============  ===========================================  =================

Every line whose half A starts after that is output whole and right. The
pulses do not disturb the equalizer, because neither of them may train it.

Line lock
~~~~~~~~~

The accumulator holds the position of the current equalized sample in pixels of
the half. Once the tag is read, at ``n`` = 209, the lock compares it with the
position that the edge gives for the next sample, ``p = (n - t_edge - 240) *
inc``, which it has worked out bit-serially from the edge fraction. On half A
it loads that position, which is the restart, unless the lock rejected the edge
as more than eight samples off the period of the edge before it. A spurious
pulse read as half A therefore leaves the grid where the last restart put it.
From a reset to the first restart the index runs from 0 on a grid of its own,
so the resampler marks no pixel 0 until a restart has set the grid.

Half B keeps half A's grid by renumbering, not by reloading. When the index
reaches 1,944 (past the last pixel that line assembly uses) it drops by the
nominal pixels per interval, 0.98 T. That is 2,195.2 at 15 frame/s and
2,634.24 at 12.5 frame/s, so pixel ``p`` of half B falls exactly on
``240 + p / 0.98`` after its own edge when the lock is right. The fraction
of 0.98 T must be taken out as well, or half B would sit 0.2 pixel off.

The position error at each tagged edge, minus the error left after the
previous one, is the pixel error of one interval, ``inc * T_measured - 0.98
T``. The increment is steered by that error divided by 4,096, a loop gain of
about 0.55 at 15 frame/s and 0.66 at 12.5 frame/s. For an input whose line
period is exactly T, ``PHASE_INC`` therefore settles within 2 LSB of 0xFAE148
(0.98 in units of 2^-24) within eight intervals of the last change of a tap. Steering stops while the
period is more than 8 samples off. The period itself is counted between
confirmations to 1/16 sample for the lock rules.

Resampler
~~~~~~~~~

A pixel lies ``nu = fraction / inc`` samples before the sample in which the
accumulator carried. We take ``nu = fraction * 64 / 0.98``, rounded to 1/64,
because the increment never strays far enough from 0.98 to matter at that
resolution. The kernel is Lanczos-3, ``h(x) = sinc(x) sinc(x / 3)``, taken at
``x = k - 3 + nu`` for taps ``k`` = 0 .. 5 and rounded so that every phase
sums to exactly 512, which keeps flat fields flat. Phases 33 .. 64 are phases
31 .. 0 with the taps reversed, so the table holds 33 phases. At the
subcarrier its gain is 0.999 to 1.009 over all phases. Each pixel also takes
the carrier angle at its own instant, ``angle = carrier - nu / 8``.

Luma and chroma
~~~~~~~~~~~~~~~

The subcarrier lies at 0.125 / 0.98 = 0.1276 cycles a pixel. Chroma is the
band-pass ``(-19, -34, -27, 5, 44, 62, 44, 5, -27, -34, -19) / 256``, whose
taps sum to 0 and whose gain at the subcarrier is 0.998. Luma is the centre
pixel minus chroma.

Demodulation and scaling
~~~~~~~~~~~~~~~~~~~~~~~~

The products of chroma with the sine and cosine of the pixel's angle are kept
in quarter codes. Over the burst window (pixels -136 .. -73 of the half) each
pixel adds its own products and those of the pixel two places on, and the
totals are halved, so pixels -136 .. -71 count with weights 1/2, 1/2, 1, ...,
1, 1/2, 1/2. The sums are then about ``8192 cos e`` and ``8192 sin e`` for a
carrier error ``e``. A plain 64-pixel sum holds 8.16 subcarrier cycles and
would leave the products at twice the subcarrier at up to 1.9% of the sum.
Pairing pixels two apart puts a null there (0.255 cycles a pixel, gain 0.03)
and keeps them under 0.1%.

After each burst we correct the NCO phase by ``320 * S_cos`` in units of 2^-24
cycle and its frequency by 1/4,096 of that, or turn it by a quarter or a half
cycle when the error is that large (section Acquisition). The chroma gain is
steered towards ``S_sin`` = 8192 after each burst of a reference interval, so
what the equalizer leaves of the cable's loss at the subcarrier is taken out.
It moves by ``(8192 - S_sin) / 8`` until this burst and the one of the last
update both have ``|S_cos| < S_sin / 16``, and whenever ``|8192 - S_sin|`` is
128 or more. Otherwise it moves by ``(8208 - S_sin) / 32``, a quarter of the
error, rounded. It is steered on half A and blanking intervals only, because
half B keeps its own gain for seam matching.

The low-pass ``(1, 4, 8, 12, 14, 12, 8, 4, 1) / 64`` has a near null at twice
the subcarrier (0.255 cycles a pixel, gain 0.0002). Then ``Y = 16 + L * 1281 /
4096``, ``Cb = 128 + LPF(c sin)`` and ``Cr = 128 + LPF(c cos)``, rounded.
The gain-scaled chroma ``c`` saturates at -1,024 and 1,023 before it is
demodulated, and the codes at 0 and 255.
Each pixel carries the chroma filtered at its own place: Cb on even pixels of
the half, Cr on odd ones.

In full, every shift below floors. The scaled chroma is ``c = (x * g + 512)
>> 10`` for the band-pass output ``x`` and the gain ``g`` in units of 1/1,024,
saturated to 11 bits. A product is ``(c * s) >> 6`` for the table's signed
sine or cosine ``s`` (256 = 1.0), so it is in quarter codes. The low-pass sum
``S`` of nine products with the integer taps above is exact, in units of 1/256
code, and ``Cb = 128 + (((S >> 4) + 8) >> 4)`` from the sine products, saturated
to 0 .. 255, with Cr the same from the cosine products. Luma is ``Y = ((L *
1281 + 2048) >> 12) + 16``, saturated to 0 .. 255. The RTL adds the sum in two
parts (taps 1, 4, 4, 1 and taps 8, 12, 14, 12, 8), which does not change it.

Acquisition
^^^^^^^^^^^

The carrier loop starts with the first burst under lock, and a burst comes in
every interval except the three vertical sync intervals of a frame. A fine
correction of ``320 * S_cos`` takes out ``Kp`` = 0.98 of a small phase error,
since ``S_cos`` is about ``8192 sin e``. The frequency step of 1/4,096 of it
drifts the phase by ``Ki = Kp * T / 4096`` of that error over the next
interval, 0.54 at 15 frame/s and 0.64 at 12.5 frame/s. The error from one burst
to the next then follows ``z^2 - (2 - Kp - Ki) z + (1 - Kp)``, whose slower root
is 0.44 at 15 frame/s and 0.32 at 12.5 frame/s. At 200 ppm
the phase moves by 20 degrees an interval at 15 frame/s and by 24 degrees at
12.5 frame/s, and three intervals go by without a burst at each frame start.

A burst takes a fine correction while ``S_sin`` is not negative and ``|S_cos|
<= 1.125 S_sin``, which is up to 48.4 degrees, a quarter turn beyond that while
``|S_cos| > |S_sin|``, and a half turn beyond 135 degrees. Turns correct no
frequency. A quarter turn does not move the measured angle by exactly 90
degrees, because the ADC codes of the burst and the table's rounding leave each
reading up to about 1 degree off. The 3.4 degrees between 45 and 48.4 degrees
keep a turned error from being turned back. Every turn lands within 45 degrees
plus that error, inside the fine region, so the boundary at 135 degrees needs
no margin of its own.

The chroma loop must be acquired by the tenth burst under lock. From the
interval of that burst on, the carrier phase error stays within 2 degrees over
all of the active video and the chroma gain within 1% of its final value, for
any start phase, subcarrier offsets up to 200 ppm, both rates and frames of two
or more active lines. A 2-degree error moves a chroma component by at most 4.2
codes for the strongest colour of the test patterns (120 codes from grey).

The reference model's ``acquisition`` command runs this loop burst by burst,
with the decisions of the RTL, burst sums taken as exact sine and cosine at the
nominal burst level, and a gain that starts at 1.0. Over 720 start phases it
finds at most these bursts under lock whose intervals still miss a tolerance:

===============  ==============
offset           bursts
===============  ==============
0 .. 200 ppm     6
===============  ==============

While the phase still moves, each gain update leaves ``1 - b cos e`` of the
gain error for a burst at ``b`` times its nominal level, so the gain can be off
by up to 50% (1 / cos 48.4 degrees). The first update at which this burst and
the last one both lie within 3.6 degrees sets the gain within 0.2% of what the
burst reads. The rounding of the 64-code burst to ADC codes leaves that reading
up to 0.7% off, and at some offsets this error moves only slowly from burst to
burst. Later updates therefore take a quarter of an error under 1.6%, which
holds the gain within 1% of its final value.

The lock does not wait for an enable. After a reset it needs its first sync and
four good periods, so the testbench judges chroma from the half A whose own
burst is the tenth counted from the sixth interval after the reset. It judges
earlier lines on framing and luma only.

Latency
~~~~~~~

=================  ==============================================
unit               latency
=================  ==============================================
``adc_input``      2 cycles, pin to clamped sample
``cable_eq``       6 cycles for the cursor sample
``sync_sep``       sync confirmed at ``n`` = 31, edge reported at 100
``line_lock``      1 cycle, position register
``resampler``      6 cycles after the carry, 2 samples of look-ahead
``yc_sep``         5 pixels and 4 cycles
``chroma_demod``   4 pixels and 6 cycles
=================  ==============================================

From the ADC pin to ``vid_first`` it is about 35 cycles. ``vid_half`` is
taken at pixel 0, and ``vid_sync_height`` at the end of the burst, so both
hold from before the first pixel of an interval to after its last.
``vid_valid`` is high for pixels 0 .. 1,943 of every interval, at most once a
cycle and in runs of up to 49 cycles, because the accumulator carries 0.98
times a cycle.
