Flensburg-VDEC integration notes
================================

The decoder ``vdec`` is delivered as one hard block for the DVR receiver
chip. It takes the four coax ADCs on its south edge, sends the decoded lines
of all four channels to the CSI-2 packetizer on its north edge and is
configured by the serial control block through a register port on its east
edge. Its south-west corner is left empty for the video PLL. Inside, the
channel partition ``vdec_channel`` is hardened once and placed four times
(``u_chan0`` .. ``u_chan3``), and the top holds the register hub, the output
FIFOs with their interleaver and the BIST controller.

These notes give what the chip must provide around the block and what it
gets back. Port behaviour and registers are specified in the Flensburg-VDEC
interface specification, and the floorplan, clocking and budgets are derived
in the Flensburg-VDEC design plan.

Outline and placement
---------------------

The block is a landscape rectangle of about 3,320 x 2,100 um (6.97 mm2), which
includes the PLL keep-out and stays within the 7.0 mm2 that the die plan
allows. These are first figures from the plan. The outline is fixed at RTL
freeze, and the hand-off LEF gives the final size and pin positions.

The keep-out is the square from (0, 0) to (400, 400) um in the block's own
coordinates, at its south-west corner. The block puts no cells, routing or
power straps there, and the video PLL with its guard ring is placed in it by
the chip, beside the front end of ``u_chan0``. The block's abstract must show
no obstruction in the keep-out, so that the chip's tools accept the PLL
there.

======================  ===================================================
edge                    pins
======================  ===================================================
south, next to the PLL  ``vclk``, ``vrst_n``, ``adc0_data``
south, under channels   ``adc1_data`` .. ``adc3_data``, each under its own
                        channel
north                   output stream ``out_*`` and, west of it, the scan
                        pins ``scan_en``, ``test_mode``, ``scan_in``,
                        ``scan_out``
east                    ``rclk``, ``rrst_n`` and the register port ``reg_*``
======================  ===================================================

Clocks
------

=========  ============  =====================  =========================
clock      frequency     source                 shift mode
=========  ============  =====================  =========================
``vclk``   151.2 MHz     video PLL              25 MHz from the tester
``rclk``   27 MHz        serial control block   25 MHz from the tester
=========  ============  =====================  =========================

Every register in the block is clocked on the rising edge. ``vclk`` also
clocks the four ADCs, so ``adc0_data`` .. ``adc3_data`` are synchronous to it
and are registered without a synchronizer. ``rclk`` is asynchronous to
``vclk``, and the block crosses between them inside the register hub. No other
clock is needed, and the block generates none.

Resets
------

``vrst_n`` resets everything on ``vclk`` and ``rrst_n`` the register port on
``rclk``. Both are asserted low and asynchronously, and each is released inside
the block through a two-flop synchronizer on its own clock, so the clock must
run for two cycles before the release takes effect. The two resets are
independent. The chip may pulse either one alone at any time, and the
interface specification, section Resets, states what happens to a register
access or a line in flight. After ``vrst_n`` every channel and every FIFO
output is disabled (``ENABLE`` and ``OUT_ENABLE`` are 0), so software must
enable them again.

Ports and budgets
-----------------

Every port is registered inside the block, except the clocks and resets. A
budget is the time that the chip takes outside the block, and it is counted
from the mean arrival of the clock at the block's port registers, not from
the clock pin. The budgets below are the specification's limits.

================  ============================================  =====  ==============================
group             ports                                         clock  budget outside the block
================  ============================================  =====  ==============================
ADC               ``adc0_data`` .. ``adc3_data``                vclk   input 2.4 ns
output stream     ``out_data``, ``out_chan``, ``out_sol``,      vclk   output 3.3 ns
                  ``out_eol``, ``out_sof``, ``out_valid``
ready             ``out_ready``                                 vclk   input 3.3 ns
register request  ``reg_req``, ``reg_write``, ``reg_addr``,     rclk   input 16.7 ns
                  ``reg_wdata``
register answer   ``reg_ack``, ``reg_rdata``                    rclk   output 16.7 ns
scan              ``scan_in``, ``scan_out``                     both   40% of the shift period (16
                                                                       ns), in shift mode
================  ============================================  =====  ==============================

Minimum delays are 0 ns on every port. The budgets assume that each input is
driven by ``sg13g2_buf_4`` or a stronger cell and that each output drives at
most 20 fF.

Clock alignment
~~~~~~~~~~~~~~~

Inside the block, ``vclk`` reaches the port registers some nanoseconds after
its pin. The Flensburg-VDEC design plan, section Clock and power, allows at
most 5.1 ns of insertion delay to any register.
Because the budgets are counted from that arrival, the chip's clock tree must
deliver the ADCs' sampling clock and the packetizer's capture clock aligned
with the mean arrival of ``vclk`` at the block's port registers. A packetizer
clocked straight from the PLL would see the outputs late by the whole
insertion delay and miss setup, and ADCs clocked that way would change their
data before the block samples it and break hold. The same holds for
``rclk`` and the serial control block, where the 16.7-ns budget leaves more
room.

The figure to align to is the mean insertion delay of each clock from its pin
to the port registers, at the slow and the fast corner, with the spread of the
port registers about that mean. It is published with each release, from the
flat timing run of the routed block. Until the first release, plan the chip's
tree against the 5.1-ns limit.

Output stream
~~~~~~~~~~~~~

The packetizer sees one 64-bit valid/ready stream on which the four channels
interleave word by word, each word tagged by ``out_chan``, and every line is
exactly 960 words. With all four channels live the stream is busy about 86%
of the cycles, so the packetizer may hold ``out_ready`` low only within the
rule of the interface specification, section Output stream. For example, from
empty FIFOs it may stall for up to about 1,170 cycles (7.7 us) without loss,
and after a stall of 1,000 cycles it must keep ``out_ready`` high for about
7,000 cycles before another stall of that length. Words lost to a longer
stall are replaced by fill words, so the framing holds, and
``STATUS.OVERFLOW`` and ``LOST_WORDS`` tell software of the loss.

Software
--------

The register port is a four-phase request/acknowledge handshake on ``rclk``
with 16-bit word addresses and 32-bit data. Reading ``ID`` (``0x0000``)
returns ``0x56444543``. After reset, channel ``c`` is started by writing its
``CTRL`` at ``0x1000 + 0x100 c`` and then its bit in the global ``CTRL``. For
example, at 15 frame/s with adaptation on, all four channels start with
writes of ``0x5`` to ``0x1000``, ``0x1100``, ``0x1200`` and ``0x1300`` and a
write of ``0xF`` to ``0x0001``. At 12.5 frame/s the channel value is ``0x7``.

Memory test
~~~~~~~~~~~

All 20 SRAMs are tested by the block's own BIST with March C-, one group of
four at a time, under software control. The four banks of channel ``c`` form
group ``c``, and the four FIFOs form group 4. A group is tested only while its video path
is idle, otherwise the start is refused. To test the banks of channel ``c``:

1. Clear ``ENABLE`` in the channel's ``CTRL`` (for example, write ``0x4``).
2. Read the channel's ``STATUS`` until ``BIST_READY`` (bit 3) is set. The line
   being read out is finished first, which takes up to about two line
   intervals.
3. Write ``0x100 + c`` (``START`` with ``GROUP`` = ``c``) to ``BIST_CTRL``
   at ``0x0010``.
4. Read ``BIST_STATUS`` at ``0x0011`` until ``DONE`` (bit 1) is set. If
   ``REFUSED`` (bit 2) is set instead, the group was not idle. Each set bit of
   ``FAIL`` (bits 7:4) marks a failing SRAM of the group.
5. Set ``ENABLE`` again. The first line after the test is dropped.

For the FIFOs, clear every ``OUT_ENABLE`` bit in the global ``CTRL``, wait
until ``STATUS`` shows all four FIFOs empty (bits 11:8) and the packetizer
has taken the last word, and write ``0x104``. A test runs 10 operations on
each of the 256 words, so it takes at least 2,560 ``vclk`` cycles (about
17 us).

Scan
----

The block is fully scanned. It has 20 chains of about 1,200 flops or fewer,
four in each channel partition and four of the top's own, and each chain has
its own ``scan_in`` and ``scan_out`` bit. Chain 19 is clocked by ``rclk`` and
the others by ``vclk``. The assignment of the other chains to bits, and each
chain's length, are given with each release. The SRAMs are not in the chains.
They are tested by BIST.

In shift mode the tester drives ``scan_en`` and ``test_mode`` high and both
clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so
``vrst_n`` and ``rrst_n`` act directly, and opens the clock gates. In
functional mode the chip must hold ``scan_en`` and ``test_mode`` low. The
block's constraints cover functional and shift mode only, so capture at speed
is not timed.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to
``VSS`` inside the block. The top carries its power on TopMetal1 and
TopMetal2, and the chip connects to the TopMetal2 straps. Each partition has
its grid on Metal5 and TopMetal1, joined from the top's TopMetal2. Signals use
Metal1 to Metal5 at both levels. No strap enters the PLL keep-out.

The static IR drop inside the block is at most 3% on each rail, counted from
the TopMetal2 straps, with 1.5% in the partitions and 1.5% in the top. The
chip's own drop up to those straps is outside that figure. The block's power
on the sustained workload is measured on the final netlist and published with
each release.

Hand-off
--------

The Makefile builds every view from a clean checkout. The partition's views
are built once and used for all four instances, and the top's GDS refers to
the partition's layout by name, so the chip's merge needs both.

==================  ===================  ==============================================
view                levels               contents
==================  ===================  ==============================================
GDS                 partition, top       the partition's layout, and the top's layout
                                         with four placements of it
LEF                 partition, top       abstract with outline, pins and obstructions
Liberty             partition, top       timing model at the slow, typical and fast
                                         corners
netlist             partition, top       final Verilog netlist with scan
SPEF                partition, top       extracted parasitics at each corner
SDC                 partition, top       final constraint set for functional and shift
                                         mode
budget table        partition            the partition's port budgets, in the plan,
                                         section Port budgets
clock arrival       top                  mean insertion delay at the port registers,
                                         from the flat timing run
==================  ===================  ==============================================

Each release states whether every level has signed off, and lists any target
still missed with its figure.
