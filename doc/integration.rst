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

Every figure below names the run that made it. The figures come from the
release run R5 (release 1.0, commit 0891e2b), which passed sign-off at both
levels.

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
south  ``adc0_data`` .. ``adc3_data``, each under    Metal4     x 449 .. 457,      input 2.4 ns on ``vclk``
       its own channel                                          1,346 .. 1,355,
                                                                2,233 .. 2,242,
                                                                3,130 .. 3,139
north  ``out_data``, ``out_chan``, ``out_sol``,      Metal4     x 1,790 .. 1,864   output 3.3 ns on ``vclk``
       ``out_eol``, ``out_sof``, ``out_valid``
north  ``out_ready``                                 Metal4     x 1,838            input 3.3 ns on ``vclk``
north  ``scan_en``, ``test_mode``, ``scan_in``,      Metal4     x 401 .. 1,713     40% of the period, in both
       ``scan_out``, west of the output stream                                     modes (16 ns in shift)
east   ``rclk``, ``rrst_n``                          Metal3     y 1,582 .. 1,587   clock and reset
east   ``reg_req``, ``reg_write``, ``reg_addr``,     Metal3     y 1,544 .. 1,612   input 16.7 ns on ``rclk``
       ``reg_wdata``
east   ``reg_ack``, ``reg_rdata``                    Metal3     y 1,535 .. 1,588   output 16.7 ns on ``rclk``
top    ``VDD``, ``VSS``                              TopMetal2  straps             see Power
=====  ============================================  =========  =================  ================================

The places are those of the R5 layout, rounded to the micron. The floorplan
script derives them from the outline, and the released GDS is the reference.
Scan chain 19 runs on ``rclk`` and the others on ``vclk``.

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

=====================================================  ======  ======  =================  ================================
figure                                                 corner  limit   value              run
=====================================================  ======  ======  =================  ================================
insertion delay, ``vclk`` pin to any register or SRAM  slow    5.1 ns  3.124 ns           R5, flat timing
insertion delay, ``vclk`` pin to any register or SRAM  fast    5.1 ns  1.376 ns           R5, flat timing
skew between partition and top port registers          slow    0.8 ns  0.184 .. 0.242 ns  R5, flat timing
skew between partition and top port registers          fast    0.8 ns  0.074 .. 0.127 ns  R5, flat timing
mean clock latency of the top's registers              slow    \-      2.547 ns           R5, sign-off of ``vdec``
mean clock latency of the top's registers              fast    \-      1.102 ns           R5, sign-off of ``vdec``
mean latency inside the partition, from its clock pin  slow    2.0 ns  1.427 ns           R5, sign-off of ``vdec_channel``
mean latency inside the partition, from its clock pin  fast    \-      0.612 ns           R5, sign-off of ``vdec_channel``
=====================================================  ======  ======  =================  ================================

The clock reaches the port registers at both ends of the paths across the
partition pins as follows, in ns from the ``vclk`` pin (R5, flat timing). The
functional and shift modes give the same figures.

===========  ======  ==========================  ======================  =====
instance     corner  partition's port registers  top's port registers    skew
                     (mean)                      (mean)
===========  ======  ==========================  ======================  =====
``u_chan0``  slow    2.812 .. 2.864 (2.842)      2.652 .. 2.960 (2.804)  0.212
``u_chan1``  slow    2.718 .. 2.770 (2.748)      2.678 .. 2.960 (2.815)  0.242
``u_chan2``  slow    2.720 .. 2.772 (2.750)      2.662 .. 2.960 (2.821)  0.240
``u_chan3``  slow    2.776 .. 2.828 (2.806)      2.668 .. 2.960 (2.807)  0.184
``u_chan0``  fast    1.250 .. 1.275 (1.266)      1.148 .. 1.276 (1.215)  0.127
``u_chan1``  fast    1.202 .. 1.227 (1.218)      1.169 .. 1.276 (1.222)  0.074
``u_chan2``  fast    1.203 .. 1.228 (1.219)      1.153 .. 1.276 (1.220)  0.075
``u_chan3``  fast    1.232 .. 1.257 (1.248)      1.156 .. 1.276 (1.215)  0.101
===========  ======  ==========================  ======================  =====

Clock alignment
~~~~~~~~~~~~~~~

The chip's budgets are counted from the mean arrival of the clock at the
block's registers, not from the clock pin. The chip's tree must therefore
deliver the clock of the ADCs and of the packetizer about one mean latency
later than it delivers ``vclk`` to the block's pin. For example, at the slow
corner with the R5 latency of 2.547 ns, a packetizer clocked at the same
time as the block's ``vclk`` pin would lose about 2.5 ns of its 3.3 ns on
``out_data``, and ADCs clocked that way would change their data before the
block samples it.

Hold leaves little room either way, because the minimum delays are 0 ns. A
packetizer clocked early makes ``out_ready`` change too soon after the
block's edge, and one clocked late sees ``out_data`` change before its own
edge. The top's ``out_`` group has +0.237 ns of hold at the fast corner and
+0.769 ns of setup at the slow corner (R5, flat timing). The mean arrival at
the top's registers is 2.547 ns at the slow corner and 1.102 ns at the fast
corner (R5, sign-off of ``vdec``), and the chip's tree should be planned
against these two figures.

Note that two means are in use. Sign-off of the top times the partitions
through their timing views and takes the mean over the top's own registers,
and the flat run takes it over every register, most of which are in the
partitions. In R5 the top timed through the views, as sign-off times it,
and the flat run read the ADC group at most 0.037 ns apart and the scan
group at most 0.033 ns apart (R5, ``make model-timing``). Both pass, and the
ADC inputs kept at least +0.174 ns of hold at the fast corner and over
2.27 ns of setup in either.
The release does not say which mean the chip aligns to, so keep that
difference as margin on the ADC and scan ports.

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
``vdec_channel``   1.5%     0.073%    R5, sign-off of ``vdec_channel``
``vdec``           1.5%     0.108%    R5, sign-off of ``vdec``
=================  =======  ========  ==========================================

On the sustained workload sign-off puts the block at 139.3 mW and each
partition at 31.8 mW (R5, sign-off of each level).

Partition constraints and budgets
---------------------------------

One constraint set serves all four partition instances. The partition is
closed against one budget table, which gives the top's share of each
``vclk`` cycle on every partition port, counted from the mean clock arrival
at the partition's port registers. The table was moved once, after the flat
run of R2, and R5 closed both levels against it.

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
instance, counted as the budget counts it. In R5 every port fitted its share
in every context, and the least margin was 0.184 ns, on ``u_chan0``'s
``cfg_rdata`` (4.216 ns of 4.4). The worst flat slack was +0.401 ns of setup
at the slow corner and +0.075 ns of hold at the fast corner, both on paths
inside the partitions. The top's ``out_`` group kept +0.769 ns of setup and
+0.237 ns of hold (R5, flat timing). The run record of R3 gives the slack of
every instance and port group before and after the rebudget.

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
run of the same layouts. In R5 the views read the ``pix``, ``cfg``,
``bist`` and ``rst`` groups of every instance at most 0.050 ns better and
0.007 ns worse than the flat run did (R5, ``make model-timing``). The ``adc``
group reads 0.037 ns less setup through the views on every instance, and the
``scan`` group at most 0.033 ns more hold. On these two groups the two runs
also count the chip's budgets from different means, as Clock alignment
explains.

``make views`` builds no LEF abstract and no Liberty view of ``vdec`` itself
(R5). An abstract in the partition's style would block every layer over the
keep-out, so the chip's abstract needs its obstructions cut back there.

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

The block is fully scanned. It has 20 chains, four in each channel partition
and four of the top's own, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Chain 19 is clocked by ``rclk`` and the others by ``vclk``.
The SRAMs are not in the chains. They are tested by BIST.

=========  ===========  ========  ========================
chains     level        clock     flops in each chain
=========  ===========  ========  ========================
0 .. 3     ``u_chan0``  ``vclk``  939, 939, 939, 936
4 .. 7     ``u_chan1``  ``vclk``  939, 939, 939, 936
8 .. 11    ``u_chan2``  ``vclk``  939, 939, 939, 936
12 .. 15   ``u_chan3``  ``vclk``  939, 939, 939, 936
16 .. 18   top          ``vclk``  829, 829, 829
19         top          ``rclk``  96
=========  ===========  ========  ========================

The chains hold 17,595 flops in all (R5, scan shift check). The check shifts
1,195 cycles through every chain and passes.

In shift mode the tester drives ``scan_en`` and ``test_mode`` high and both
clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so
``vrst_n`` and ``rrst_n`` act directly, and opens the clock gates. In
functional mode the chip must hold ``scan_en`` and ``test_mode`` low. The
block's constraints cover functional and shift mode only, so capture at speed
is not timed.

Open items
----------

Both levels pass sign-off in R5. These items stay open, each with its figure.

+----------------------------------------------------------------+------------------------+----------------------+
| item                                                           | figure                 | run                  |
+================================================================+========================+======================+
| The top region stays far under the planned utilization,        | 33.9% placed, 62%      | R5                   |
| because its height is set by ``u_chan0``'s column over the     | planned                |                      |
| keep-out.                                                      |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The die is wider than the landscape rectangle of about 3:2     | 1.86:1, 1.35 to 1.65   | R5                   |
| that the specification asks for. Four partitions side by side  | asked                  |                      |
| within 7.0 mm2 allow nothing squarer than 1.78:1.              |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The partition is routed above the planned utilization, because | 64.8% routed, 60.1%    | R5                   |
| the RTL changes after freeze added cells inside the frozen     | placed, 62% planned    |                      |
| outline. Its placement is within the floorplan check's window. |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| Some mutants survive, although both draws pass. At the         | partition 26 of 30,    | R5, sign-off of each |
| partition these are 1, 19, 29 and 32, and at the top 0, 16 and | top 27 of 30           | level                |
| 30. Mutant 32 of the partition is equivalent, and the top's    |                        |                      |
| three could only be shown by a faulty SRAM or a fault inside   |                        |                      |
| the design.                                                    |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The weaknesses that probes found are listed in the design      | listed there           | \-                   |
| plan, section Known weaknesses.                                |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| ``make views`` builds no LEF abstract and no Liberty view of   | not built              | R5                   |
| ``vdec`` itself (see Hand-off views).                          |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
