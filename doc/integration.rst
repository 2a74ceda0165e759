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

Port behaviour and registers are specified in the Flensburg-VDEC interface
specification. The floorplan, clocking and budgets are derived in the
Flensburg-VDEC design plan.

Every figure below names the run that made it. R3 is the last run recorded
in ``runs/``, and the release run will replace its figures.

Outline and keep-out
--------------------

The outline was fixed at RTL freeze. The block is 3,588.00 x 1,924.02 um
(6.90 mm2 with the keep-out), within the 7.0 mm2 that the die plan allows.
The partition is 876.96 x 1,466.64 um. ``u_chan0`` sits directly above the
keep-out, and ``u_chan1`` .. ``u_chan3`` sit 30 um above the south edge.
``u_chan0`` and ``u_chan1`` are placed as drawn, ``u_chan2`` and ``u_chan3``
mirrored about the vertical axis.

The PLL keep-out is the square from (0, 0) to (400, 400) um in the block's
own coordinates. The block puts no cells, no routing on any layer and no
power straps there. The chip places the video PLL and its guard ring in it,
and keeps its own wires and straps out of it too, except those of the PLL.

Pins
----

Every port except the clocks and resets is registered inside the block. A
budget is the time that the chip takes outside the block, counted from the
mean arrival of the clock at the block's registers (see Clock alignment
below). Minimum delays are 0 ns on every port. The budgets assume
inputs driven by ``sg13g2_buf_4`` or stronger and outputs loaded with at most
20 fF.

=====  ============================================  =========  =================  ================================
edge   pins                                          layer      place, um          budget outside the block
=====  ============================================  =========  =================  ================================
south  ``vclk``, ``vrst_n``, beside the keep-out     Metal4     x 438 .. 439       clock and reset
south  ``adc0_data`` .. ``adc3_data``, each under    Metal4     x 449 .. 510,      input 2.4 ns on ``vclk``
       its own channel                                          1,346 .. 1,408,
                                                                2,181 .. 2,242,
                                                                3,077 .. 3,139
north  ``out_data``, ``out_chan``, ``out_sol``,      Metal4     x 1,791 .. 1,864   output 3.3 ns on ``vclk``
       ``out_eol``, ``out_sof``, ``out_valid``
north  ``out_ready``                                 Metal4     x 1,854            input 3.3 ns on ``vclk``
north  ``scan_en``, ``test_mode``, ``scan_in``,      Metal4     x 401 .. 1,713     40% of the period, in both
       ``scan_out``, west of the output stream                                     modes (16 ns in shift)
east   ``rclk``, ``rrst_n``                          Metal3     y 1,574 .. 1,591   clock and reset
east   ``reg_req``, ``reg_write``, ``reg_addr``,     Metal3     y 1,541 .. 1,608   input 16.7 ns on ``rclk``
       ``reg_wdata``
east   ``reg_ack``, ``reg_rdata``                    Metal3     y 1,533 .. 1,587   output 16.7 ns on ``rclk``
top    ``VDD``, ``VSS``                              TopMetal2  straps             see Power
=====  ============================================  =========  =================  ================================

The places were read from the layouts rebuilt for the views trial. The
floorplan script derives them from the outline, and the released GDS is the
reference. Scan chain 19 runs on ``rclk`` and the
others on ``vclk``.

Clocks
------

``vclk`` (151.2 MHz) comes from the video PLL and enters on the south edge
beside the keep-out. One trunk along the 30-um strip under ``u_chan1`` ..
``u_chan3`` drives the four partition clock pins and, up a channel, the top
region. ``rclk`` (27 MHz) comes from the serial control block and enters on
the east edge at the register port. The two clocks are asynchronous, the
block crosses between them only inside the register hub, and every register
is clocked on the rising edge. In shift mode both clocks run at 25 MHz from
the tester.

=====================================================  ======  ======  ===============  ================================
figure                                                 corner  limit   value            run
=====================================================  ======  ======  ===============  ================================
insertion delay, ``vclk`` pin to any register or SRAM  slow    5.1 ns  3.37 ns          R3, flat timing
skew between partition and top port registers          slow    0.8 ns  0.53 .. 0.64 ns  R3, flat timing
mean clock latency of the top's registers              slow    \-      2.60 ns          R3, sign-off of ``vdec``
mean latency inside the partition, from its clock pin  slow    2.0 ns  1.83 ns          R3, sign-off of ``vdec_channel``
clock arrival at the top's port registers              slow    \-      2.79 .. 2.89 ns  trial layouts, flat timing
clock arrival at the partitions' port registers        slow    \-      3.00 .. 3.32 ns  trial layouts, flat timing
clock arrival at the top's port registers              fast    \-      1.22 .. 1.27 ns  trial layouts, flat timing
clock arrival at the partitions' port registers        fast    \-      1.30 .. 1.44 ns  trial layouts, flat timing
=====================================================  ======  ======  ===============  ================================

The port registers in this table are those at both ends of the paths across
the partition pins.

Clock alignment
~~~~~~~~~~~~~~~

The chip's budgets are counted from the mean arrival of the clock at the
block's registers, not from the clock pin. The chip's tree must therefore
deliver the clock of the ADCs and of the packetizer about one mean latency
later than it delivers ``vclk`` to the block's pin. For example, at the slow
corner with the R3 latency of 2.60 ns, a packetizer clocked at the same time
as the block's ``vclk`` pin would lose 2.6 ns of its 3.3 ns on ``out_data``,
and ADCs clocked that way would change their data before the block samples
it.

Hold leaves little room either way, because the minimum delays are 0 ns. A
packetizer clocked early makes ``out_ready`` change too soon after the
block's edge, and one clocked late sees ``out_data`` change before its own
edge. The top's ``out_`` group had only +0.006 ns of hold at the fast corner
in R3's flat run. We publish the mean arrival at both corners with each
release. Until then, plan the chip's tree against the figures above.

Note that two means are in use. Sign-off of the top times the partitions
through their timing views and takes the mean over the top's own registers,
and the flat run takes it over every register, most of which are in the
partitions. On the trial layouts these were 2.65 ns and 2.88 ns at the slow
corner, so the ADC and scan ports read about 0.2 ns apart in setup and in
hold between the two runs. Both runs pass, and the ADC inputs kept at least
+0.09 ns of hold at the fast corner and over 2.1 ns of setup in either. Until
the release says which mean the chip aligns to, keep that difference as
margin on the ADC and scan ports.

Resets
------

``vrst_n`` resets everything on ``vclk`` and ``rrst_n`` the register port on
``rclk``. Both are asserted low and asynchronously. Each is released inside
the block through a two-flop synchronizer on its own clock, so its clock must
run for two cycles before the release takes effect. The partitions get the
synchronized video reset from the top.

The two resets are independent and may be released in either order. The
chip may also pulse either one alone at any time. The interface
specification, section Resets, states what happens to a register access or a
line in flight. A register access made while ``vrst_n`` is asserted is held
without an acknowledge until the video side leaves reset. After ``vrst_n``
every channel and every FIFO output is disabled (``ENABLE`` and
``OUT_ENABLE`` are 0), so software enables them again. In shift mode the
tester holds both resets released, because ``test_mode`` bypasses the
synchronizers.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to
``VSS`` inside the block.

=========  ==================================  ===========================================
level      grid layers                         supply pins
=========  ==================================  ===========================================
top        TopMetal1 and TopMetal2 straps,     TopMetal2 straps, 3.2 um wide at a pitch of
           3.2 um wide at a pitch of 75.6 um   75.6 um, which the chip connects to
partition  Metal5 and TopMetal1, with Metal5   TopMetal1 straps, joined from the top's
           straps over the SRAMs               TopMetal2
=========  ==================================  ===========================================

Signals use Metal1 to Metal5 at both levels. No strap enters the PLL
keep-out.

The specification allows 3% of static IR drop on each rail. The partition is
fed through the top's grid, so the two drops add, and the limit is shared out
as 1.5% in the partition and 1.5% in the top, counted from the top's TopMetal2
straps. The chip's own drop up to those straps is outside this figure.

=================  =======  ========  ==========================================
level              limit    drop      run
=================  =======  ========  ==========================================
``vdec_channel``   1.5%     0.098%    R3, sign-off of ``vdec_channel``
``vdec``           1.5%     0.107%    R3, sign-off of ``vdec``
=================  =======  ========  ==========================================

On the sustained workload sign-off puts the block at 138.0 mW and each
partition at 31.4 mW (R3, sign-off of each level).

Partition constraints and budgets
---------------------------------

One constraint set serves all four partition instances. The partition is
closed against one budget table, which gives the top's share of each
``vclk`` cycle on every partition port, counted from the mean clock arrival
at the partition's port registers. The table was moved once, from the flat
run of R2, and the partition and top were closed again in R3.

=======  ==================================================  ====  ===========  ===============
group    ports                                               dir   top's share  partition's
                                                                                share
=======  ==================================================  ====  ===========  ===============
adc      ``adc_data``                                        in    3.2 ns       3.41 ns
rst      ``rst_n``                                           in    2.5 ns       4.11 ns
cfg      ``cfg_valid``, ``cfg_write``, ``cfg_addr``,         in    4.2 ns       2.41 ns
         ``cfg_wdata``
cfg      ``cfg_ack``, ``cfg_rdata``                          out   4.4 ns       2.21 ns
pix      ``pix_valid``, ``pix_data``, ``pix_sol``,           out   3.3 ns       3.31 ns
         ``pix_eol``, ``pix_sof``
bist     ``bist_mode``, ``bist_valid``, ``bist_write``,      in    4.2 ns       2.41 ns
         ``bist_addr``, ``bist_data``
bist     ``bist_fail``, ``bist_ready``                       out   3.3 ns       3.31 ns
scan     ``scan_in``, ``scan_out``                           both  2.65 ns      3.97 ns
=======  ==================================================  ====  ===========  ===============

The partition's share is the period (6.6138 ns) less the top's, before the
0.2 ns of setup uncertainty. The ADC's 3.2 ns are the chip's 2.4 ns plus
0.8 ns of top route.

The flat run confirms the single set in every context. It times the top and
all four partition netlists together with their extracted parasitics, and it
measures the time that the top takes on every partition port of every
instance, counted as the budget counts it. In R3 every port fitted its share
in every context, and the least margin was 0.20 ns, on ``u_chan0``'s
``cfg_rdata`` (4.20 ns of 4.4). The worst flat slack was +0.065 ns of setup
and +0.006 ns of hold (fast corner), both on the top's ``out_`` group. The
run record of R3 gives the slack of every instance and port group before and
after the rebudget.

Hand-off views
--------------

``make views`` builds every view from the routed databases, and a view that
cannot be built stops it. The files are placed under ``build/views/``, one folder
for each level. The top's layout, its sign-off and the project's own checks
read the partition only through these files, so the hand-off is exactly what
the top was closed against.

=============  ==================  ====================================================
view           level               file under ``build/views/``
=============  ==================  ====================================================
GDS            partition           ``vdec_channel/vdec_channel.gds``
GDS            top                 ``vdec/vdec.gds``, with the partition placed four
                                   times and the SRAMs merged
LEF            partition           ``vdec_channel/vdec_channel.lef``
Liberty        partition           ``vdec_channel/vdec_channel_slow.lib``, ``_typ.lib``,
                                   ``_fast.lib``
netlist        partition, top      ``vdec_channel/vdec_channel.v``, ``vdec/vdec.v``
SPEF           partition, top      ``vdec_channel/vdec_channel_slow.spef`` and so on,
                                   ``vdec/vdec_slow.spef`` and so on, for ``slow``,
                                   ``typ`` and ``fast``
SDC            partition, top      ``vdec_channel/vdec_channel.func.sdc``,
                                   ``vdec_channel/vdec_channel.shift.sdc``,
                                   ``vdec/vdec.func.sdc``, ``vdec/vdec.shift.sdc``
budget table   partition           ``vdec_channel/vdec_channel.budget.csv``
=============  ==================  ====================================================

The GDS of the top holds the partition's layout as a cell of its own, placed
four times, and the chip's merge needs nothing else. Sign-off's LVS of the
top takes the partition as a black box, and accepts it only because the
partition's own sign-off passed LVS on the same GDS. The LEF abstract gives
the partition's pins on Metal4, obstructions over the whole outline on Metal1
to TopMetal1, and ``VDD`` and ``VSS`` as TopMetal1 straps, which is how the
top joins them from TopMetal2.

The netlists are the routed ones, with the scan chains and the clock tree,
and without fill cells. The SPEF files come from the same extraction as
sign-off, which is OpenROAD's extraction of the routed DEF with the kit's
rules. These rules hold one nominal model, so the capacitance is taken 1.12
times at the slow corner and 0.88 times at the fast corner, and the
resistance is left as it is. A timing run with these files therefore repeats
sign-off's parasitics. The SDC files are the
committed constraints as sign-off reads them on the routed design, one for
each mode, with every port budget bound to the register pin at the mean clock
arrival. The reasons for the exceptions are given as comments in the
committed constraint files under ``constraints/``. The budget table lists the
top's and the partition's share of each partition port. ``make views`` checks
every row of it against the functional SDC and stops on a difference.

Each Liberty view is written in a session of its own, from the routed
partition with its extracted parasitics at that corner. ``make model-timing``
times the top alone through these views and sets the result beside the flat
run of the same layouts. On the trial layouts, the views read the ``pix``,
``cfg``, ``bist`` and ``rst`` groups of every instance at most 0.043 ns
better and 0.069 ns worse than the flat run did. On ``adc`` and ``scan`` the
two differ by about 0.2 ns, for the reason given in Clock alignment, and not
because of the views.

Output stream
-------------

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
group ``c``, and the four FIFOs form group 4. A group is tested only while its
video path is idle, otherwise the start is refused. To test the banks of
channel ``c``:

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
the others by ``vclk``. The SRAMs are not in the chains. They are tested by
BIST.

In shift mode the tester drives ``scan_en`` and ``test_mode`` high and both
clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so
``vrst_n`` and ``rrst_n`` act directly, and opens the clock gates. In
functional mode the chip must hold ``scan_en`` and ``test_mode`` low. The
block's constraints cover functional and shift mode only, so capture at speed
is not timed.

Open items
----------

The block is not signed off. These items stay open, each with its figure.

===============================================================  =======================  ======================
item                                                             figure                   run
===============================================================  =======================  ======================
The partition's benches catch too few mutants, so its sign-off   23 of 30 (77%), 85%      R3, sign-off of
stays open.                                                      asked                    ``vdec_channel``
The top's levels check follows the partition's verdict.          open                     R3, sign-off of ``vdec``
The top region stays far under the planned utilization,          34.1% placed, 62%        R3
because its height is set by ``u_chan0``'s column over the       planned
keep-out.
The top's output stream has the thinnest timing margins of the   +0.065 ns setup,         R3, flat timing
block.                                                           +0.006 ns hold (fast)
The mean clock arrival at the block's registers at both corners  not yet published        \-
is published with the release.
Sign-off of the top and the flat run count the chip's port       2.65 and 2.88 ns, slow   trial layouts
budgets from different mean clock arrivals, which moves the
ADC and scan groups by about 0.2 ns.
The table of the timing views against the flat run is a trial.   view - flat at most      trial layouts
The release run gives the final one.                             +0.043 ns on ``pix``,
                                                                 ``cfg``, ``bist``,
                                                                 ``rst``
The assignment of scan chains to ``scan_in`` bits and the        not yet published        \-
length of each chain are published with the release.
``make views`` builds no LEF abstract and no Liberty view of     not built                \-
``vdec`` itself. An abstract in the partition's style would
block every layer over the keep-out, so the chip's abstract
needs its obstructions cut back there.
===============================================================  =======================  ======================
