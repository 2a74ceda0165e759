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

Every figure below names the run that made it and the report it comes from.
The figures come from run R9 (a clean build of commit 0cc5a92; release 1.4 is 168ad9a), a build
that laid out release 1.3 from RTL and then functional ECO 1 on release 1.3's
partition database. The hand-off views are those of the ECO'd partition, with
release 1.3's top layout around them. The partition's sign-off figures are
therefore those of ``vdec_channel_eco1``, and the project's own checks cited
below (flat timing, fill timing, scan shift, the abstract check and the check
of the models) are those run on the ECO's tree. A figure that both trees give
alike is cited once. For an integrator the ECO changes no pin, no outline and
no format of the timing views, only the equalizer's training at ``EQ_STEP``
settings of 4 and 8 LSBs, where a coefficient move now waits near the
training level until the one before it shows (design plan, section
Functional ECO 1). The ECO's make targets and configurations named below
(``eco1-...``, ``vdec_channel_eco1``, ``vdec_eco1``) are those of release
1.4's commit. The sources after it hold the change in the RTL itself, and
``make eq-bench`` and ``make eq-trace`` run the equalizer's checks there.

In R9 ``vdec_channel``, ``vdec`` and ``vdec_channel_eco1`` passed sign-off,
and so did the project's own layout and timing checks of both trees. The
first sign-off of ``vdec_eco1`` failed only its faults check, because one of
its fault cases reads the ECO's timing models, which ``make signoff`` writes
after that sign-off (commit 168ad9a, release 1.4, puts the checks first). The whole sign-off of ``vdec_eco1`` was run again on
R9's build once the models were there, and it passed. The figures cited from
the sign-off of ``vdec_eco1`` are those of that second run. The ECO's own bench
runs still miss some of their bounds in four runs (section Open items).

Release 1.3 added the metal fill and release 1.2 the chip's abstract and
timing models of the whole block (section Chip integration). Release 1.1
changed the partition's shape and the place of its banks, so the outline and
most pin places differ from release 1.0's.

Outline and keep-out
--------------------

The outline, the floorplan and every place in this section are those of
release 1.3's layout as R9 built it, since the ECO keeps the top's layout and
the partition's outline and pins. The block is 3,167.52 x 2,120.58 um
(6.717 mm2 with the keep-out, R9, sign-off of ``vdec_eco1``), within the
7.0 mm2 that the die plan allows. Its aspect ratio is 1.494:1, within the
landscape window of 1.35 to 1.65 (R9, from the same die size). The partition
is 771.84 x 1,663.20 um (R9, sign-off of ``vdec_channel_eco1``). The four
instances stand in a row with 20-um channels between them. ``u_chan0`` stands
above the keep-out at y 420 um, and ``u_chan1`` .. ``u_chan3`` sit 30 um
above the south edge. ``u_chan0`` and ``u_chan1`` are placed as drawn,
``u_chan2`` and ``u_chan3`` mirrored about the vertical axis (R9 layout).

===========  ===========  =======================  =====================
instance     orientation  x, um                    y, um
===========  ===========  =======================  =====================
``u_chan0``  R0           10.00 .. 781.84          420.00 .. 2,083.20
``u_chan1``  R0           801.84 .. 1,573.68       30.00 .. 1,693.20
``u_chan2``  MY           1,593.68 .. 2,365.52     30.00 .. 1,693.20
``u_chan3``  MY           2,385.52 .. 3,157.36     30.00 .. 1,693.20
===========  ===========  =======================  =====================

The PLL keep-out is the square from (0, 0) to (400, 400) um in the block's
own coordinates. The block puts no cells, no routing on any layer and no
power straps there, which the floorplan check confirmed in R7 and the
abstract check confirms on R9's merged GDS. The chip places the video PLL
and its guard ring in it, and keeps its own wires and straps out of it too,
except those of the PLL.

Partition
~~~~~~~~~

The partition's four SRAM banks are turned and stand side by side at its
north end as two facing pairs. In each pair an R90 bank stands west of an
MXR90 bank, so both pin edges face the 98.28-um channel between them with the
same bit order. Pair 0 is ``u_bank0`` and ``u_bank1``, pair 1 is ``u_bank2``
and ``u_bank3``. The two pairs stand 7.56 um apart, and a corridor of
90.24 um (bank halo included) along the east side of the stack carries the
nets between the north pins and the logic in the south. The banks obstruct
Metal1 to Metal4, so no vertical wire crosses the stack. Places are in the
partition's own coordinates (R9, the ECO'd layout, whose macros stand where
release 1.3 placed them).

===========  ===========  =====  ===================  ====================
bank         orientation  pair   x, um                y, um
===========  ===========  =====  ===================  ====================
``u_bank0``  R90          0      0.96 .. 119.74       859.82 .. 1,644.30
``u_bank1``  MXR90        0      218.02 .. 336.80     859.82 .. 1,644.30
``u_bank2``  R90          1      344.36 .. 463.14     859.82 .. 1,644.30
``u_bank3``  MXR90        1      561.42 .. 680.20     859.82 .. 1,644.30
===========  ===========  =====  ===================  ====================

Each read register stands in the row at the height of its own ``A_DOUT`` pin,
just past the halo. The longest distance from pin to register is 24.7 um
after placement, with a median of 22.4 um (R9, placement log of release
1.3's partition), and 28.5 um once the clock tree and repair have moved some
(R9, finish log). The ECO moved no cell of release 1.3 (R9, sign-off of
``vdec_channel_eco1``, 0 cells moved).

All partition pins are on the east half of its edges (x 385.92 um and up).
The south edge takes the clock, the reset and the ADC bus. The 122 north pins
stand only over pair 1's channel and over the corridor, never over a bank or
its halo, because the north band has rows for their port buffers only there.
The places below are those of the partition's LEF in R9, rounded to the
micron. The ECO'd LEF equals release 1.3's in pins, outline and obstructions
(R9, ``make eco1-views``). In the mirrored ``u_chan2`` and ``u_chan3`` the
places are counted from the instance's east edge.

=====  ===========================================  =========  ========================
edge   pins                                         layer      place, um
=====  ===========================================  =========  ========================
south  ``vclk``                                     Metal4     x 446
south  ``rst_n``                                    Metal4     x 542
south  ``adc_data``                                 Metal4     x 586 .. 637
north  87 of the ``pix_``, ``cfg_``, ``bist_``,     Metal4     x 471 .. 553, over
       scan and test pins                                      pair 1's channel
north  the other 35                                 Metal4     x 688 .. 769, over the
                                                               corridor
top    ``VDD``, ``VSS``                             TopMetal1  11 straps each, see
                                                               Power
=====  ===========================================  =========  ========================

Top region and FIFO cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own logic sits mainly in the top region above ``u_chan1`` .. ``u_chan3``
(from y 1,693.20 um to the north edge) and in the strip above ``u_chan0``.
The region's height is held at 420 um by ``u_chan0``'s column and the FIFO
cluster, where the top's cells alone would need 361.2 um (R9, floorplan log).
The four FIFO SRAMs form a 2x2 cluster under the north edge, R0 over MX, with
their pins facing a shared 98.28-um channel. The cluster is centred over
``u_chan1`` .. ``u_chan3``, not on the die, because centred on the die it
would reach over ``u_chan0``'s column. The output stream pins stand over the
cluster (R9 layout).

===========  ===========  =======================  =======================
FIFO         orientation  x, um                    y, um
===========  ===========  =======================  =======================
``u_fifo0``  R0           1,119.84 .. 1,904.32     1,982.90 .. 2,101.68
``u_fifo1``  MX           1,119.84 .. 1,904.32     1,765.84 .. 1,884.62
``u_fifo2``  R0           2,054.32 .. 2,838.80     1,982.90 .. 2,101.68
``u_fifo3``  MX           2,054.32 .. 2,838.80     1,765.84 .. 1,884.62
===========  ===========  =======================  =======================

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
south  ``adc0_data`` .. ``adc3_data``, each under    Metal4     x 596 .. 647,      input 2.4 ns on ``vclk``
       its own channel                                          1,388 .. 1,439,
                                                                1,728 .. 1,779,
                                                                2,520 .. 2,571
north  ``out_data``, ``out_chan``, ``out_sol``,      Metal4     x 1,920 .. 1,998   output 3.3 ns on ``vclk``
       ``out_eol``, ``out_sof``, ``out_valid``
north  ``out_ready``                                 Metal4     x 1,930            input 3.3 ns on ``vclk``
north  ``scan_en``, ``test_mode``, ``scan_in``,      Metal4     x 401 .. 1,899     40% of the period, in both
       ``scan_out``, west of the output stream                                     modes (16 ns in shift)
east   ``rclk``, ``rrst_n``                          Metal3     y 1,698 .. 1,717   clock and reset
east   ``reg_req``, ``reg_write``, ``reg_addr``,     Metal3     y 1,699 .. 1,769   input 16.7 ns on ``rclk``
       ``reg_wdata``
east   ``reg_ack``, ``reg_rdata``                    Metal3     y 1,712 .. 1,756   output 16.7 ns on ``rclk``
top    ``VDD``, ``VSS``                              TopMetal2  straps             see Power
=====  ============================================  =========  =================  ================================

The places are those of the R9 layout and of the abstract ``vdec.lef``,
rounded to the micron. The floorplan script derives them from the outline,
and the released GDS is the reference.
Note that the output stream pins moved east with the FIFO cluster and are not
centred on the die. Scan chain 19 runs on ``rclk`` and the others on
``vclk``.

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
insertion delay, ``vclk`` pin to any register or SRAM  slow    5.1 ns  3.355 ns           R9, flat timing
insertion delay, ``vclk`` pin to any register or SRAM  fast    5.1 ns  1.498 ns           R9, flat timing
skew between partition and top port registers          slow    0.8 ns  0.201 .. 0.302 ns  R9, flat timing
skew between partition and top port registers          fast    0.8 ns  0.086 .. 0.174 ns  R9, flat timing
mean clock latency of the top's registers              slow    \-      3.003 ns           R9, sign-off of ``vdec_eco1``
mean clock latency of the top's registers              fast    \-      1.313 ns           R9, sign-off of ``vdec_eco1``
mean latency inside the partition, from its clock pin  slow    2.0 ns  1.735 ns           R9, sign-off of ``vdec_channel_eco1``
mean latency inside the partition, from its clock pin  fast    \-      0.746 ns           R9, sign-off of ``vdec_channel_eco1``
=====================================================  ======  ======  =================  ================================

The clock reaches the port registers at both ends of the paths across the
partition pins as follows, in ns from the ``vclk`` pin (R9, flat timing). The
functional and shift modes give the same figures.

===========  ======  ==========================  ======================  =====
instance     corner  partition's port registers  top's port registers    skew
                     (mean)                      (mean)
===========  ======  ==========================  ======================  =====
``u_chan0``  slow    3.087 .. 3.163 (3.123)      3.143 .. 3.288 (3.207)  0.201
``u_chan1``  slow    3.007 .. 3.083 (3.043)      3.143 .. 3.309 (3.216)  0.302
``u_chan2``  slow    3.009 .. 3.085 (3.045)      3.143 .. 3.271 (3.219)  0.263
``u_chan3``  slow    3.063 .. 3.139 (3.099)      3.143 .. 3.263 (3.209)  0.201
``u_chan0``  fast    1.356 .. 1.376 (1.362)      1.376 .. 1.451 (1.406)  0.096
``u_chan1``  fast    1.316 .. 1.336 (1.322)      1.383 .. 1.490 (1.415)  0.174
``u_chan2``  fast    1.317 .. 1.337 (1.323)      1.383 .. 1.446 (1.418)  0.130
``u_chan3``  fast    1.344 .. 1.364 (1.350)      1.383 .. 1.430 (1.409)  0.086
===========  ======  ==========================  ======================  =====

Clock alignment
~~~~~~~~~~~~~~~

The specification counts the port budgets from the mean arrival of the clock
at the block's registers, not from the clock pin. The chip's tree must
therefore deliver the clock of the ADCs and of the packetizer about one mean
latency later than it delivers ``vclk`` to the block's pin. For example, at
the slow corner with the mean of 2.873 ns (R9, flat timing), a packetizer
clocked at the same time as the block's ``vclk`` pin would lose about 2.9 ns
of its 3.3 ns on ``out_data``, and ADCs clocked that way would change their
data before the block samples it.

The timing models of ``vdec`` (section Chip integration) settle how far off
that alignment may be. Their arcs count from the ``vclk`` and ``rclk`` pins,
so the chip's own timing run sees the block's registers where they are, and
the chip needs no mean figure of its own. The check of the models clocks the
ADCs, the packetizer and the register master with the register nearest the
mean (slow corner 2.675 .. 3.071 ns early to late, fast corner 1.155 ..
1.365 ns, after the block's ``vclk`` pin, R9) and gives them these slacks:

========================  ===========  ===========  ===========  ===========
port group                setup, slow  hold, slow   setup, fast  hold, fast
========================  ===========  ===========  ===========  ===========
ADC inputs                +2.166       +0.638       +3.244       +0.180
output stream             +0.887       +0.481       +2.189       +0.128
register port             +17.987      +0.619       +18.826      +0.203
scan pins                 +0.225       +0.394       +2.375       +0.079
========================  ===========  ===========  ===========  ===========

(R9, ``make eco1-chip-views``, functional mode.) A chip tree that clocks
these devices earlier or later than the reference trades setup for hold on
each group. Hold leaves the least room, because the minimum delays are 0 ns.
At the fast corner the scan pins keep 0.079 ns, the output stream 0.128 ns
and the ADC inputs 0.180 ns. The chip should plan its tree against the means
of 2.873 ns at the slow corner and 1.260 ns at the fast corner and then close
on the models.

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
``VSS`` inside the block. Neither level has Metal5 straps. The table gives
the grids of the R9 layouts, which the ECO left as release 1.3 laid them, and
the supply pin shapes are those that the static IR check of each level's
sign-off counted in R9.

=========  ==========================================  ===========================================
level      grid layers                                 supply pins
=========  ==========================================  ===========================================
top        Metal1 rails, TopMetal1 and TopMetal2       TopMetal2 straps (32 ``VDD`` and 30 ``VSS``
           straps, 3.2 um wide at a pitch of 75.6 um,  pin shapes), which the chip connects to
           and via stacks from TopMetal2 down to the
           FIFO SRAMs
partition  Metal1 rails and 22 TopMetal1 straps,       11 ``VDD`` and 11 ``VSS`` TopMetal1 straps,
           3.2 um wide, four over each bank and a      joined from the top's TopMetal2
           pair in each pair channel and in the
           corridor
=========  ==========================================  ===========================================

The turned banks carry their Metal4 supply strips east-west. By the SRAM's
LEF, ``VDD!`` covers only the 38.8 um next to the pin edge and ``VDDARRAY!``
the 73.3 um beyond a gap, so straps at one pitch would miss the strips of
some banks. Each bank therefore gets four TopMetal1 straps of its own, which
the power script places from the bank's pin shapes. A ``VDD`` strap lies over
the ``VDD!`` span, a ``VSS`` strap over the gap, a ``VDD`` strap over the
``VDDARRAY!`` span and a ``VSS`` strap near the back edge, 19.4, 42.1, 82.1
and 100.4 um from the pin edge. Each pair channel and the corridor get one
``VDD`` and one ``VSS`` strap as well, and every strap runs the height of the
core (R9 layout). The straps reach the strips by via stacks from Metal4. The
power stage found every strip of every bank joined to a strap of its net,
68 ``VDD!``, 64 ``VDDARRAY!`` and 68 ``VSS!`` strips a bank (R9, power stage
log of release 1.3's partition).

The top's TopMetal2 straps cross the partition's TopMetal1 straps and join
them by one TopVia2 at each crossing, 484 on each of ``u_chan1`` ..
``u_chan3`` and 506 on ``u_chan0`` (R9 layout). The top's own TopMetal1
straps stay outside the partitions, whose abstract obstructs Metal1 to
TopMetal1. The FIFO SRAMs take their supply from TopMetal2 too. Each TopMetal2
strap drops a via stack (Via4, TopVia1 and TopVia2) onto every Metal4 supply
stripe of its net that it crosses. Two more ``VDD`` straps, at y 1,997.73 and
2,073.33 um, serve the ``VDD!`` and ``VDDARRAY!`` strips of the upper SRAMs,
which the regular pitch misses. All 800 supply stripes of the four SRAMs have
a stack (R9, power stage log), 960 stacks in all (R9 layout).

Signals use Metal1 to Metal5 at both levels. No strap enters the PLL
keep-out.

The specification allows 3% of static IR drop on each rail. The partition is
fed through the top's grid, so the two drops add, and the limit is shared out
as 1.5% in the partition and 1.5% in the top, counted from the top's TopMetal2
straps. The chip's own drop up to those straps is outside this figure.

=================  =======  ========  ==========================================
level              limit    drop      run
=================  =======  ========  ==========================================
``vdec_channel``   1.5%     0.278%    R9, sign-off of ``vdec_channel_eco1``
``vdec``           1.5%     0.107%    R9, sign-off of ``vdec_eco1``
=================  =======  ========  ==========================================

The partition has read 0.278% since release 1.3, against 0.101% before. The
design plan, section Known weaknesses, traces the rise to the solver's
reading of decap supply pins that overlap by 5 nm, not to the grid. On the
sustained workload sign-off puts the block at 138.3 mW and each partition at
31.4 mW (R9, sign-off of ``vdec_eco1`` and of ``vdec_channel_eco1``).

Partition constraints and budgets
---------------------------------

One constraint set serves all four partition instances. The partition is
closed against one budget table, which gives the top's share of each
``vclk`` cycle on every partition port, counted from the mean clock arrival
at the partition's port registers. The table was moved once, after the flat
run of R2, and R6 to R9 closed both levels against it unchanged. The table
below is the one in R9's hand-off views, where the ECO'd partition's table
equals release 1.3's.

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
instance, counted as the budget counts it. In R9 every port fitted its share
in every context, and the least margin was 0.076 ns, on ``u_chan0``'s
``cfg_rdata`` (4.324 ns of 4.4). The worst flat slack was +0.220 ns of setup
at the slow corner, on a path inside the top, and +0.066 ns of hold at the
fast corner, on the top's ``scan`` group. Inside the partitions the least
was +0.308 ns of setup, on the ``scan`` group of ``u_chan1``, which the top's
``scan`` group shares, and +0.095 ns of hold. The top's ``out_`` group kept
+0.886 ns of setup and +0.166 ns of hold (R9, flat timing). The run record
of R3 gives the slack of every instance and port group before and after the
rebudget.

Hand-off views
--------------

The hand-off views of release 1.4 are those of the ECO's tree, under
``build/eco1/views/``, one folder for each level. In release 1.4's commit
``make eco1-layout eco1-views`` lays the ECO onto release 1.3's routed partition
(``build/eco1/vdec_channel/``) and writes the partition's views from it into
``build/eco1/views/vdec_channel/``. It then streams release 1.3's top layout
with the ECO'd partition inside into ``build/eco1/vdec/final.gds``, which
becomes the top's GDS view once it is seen to hold the partition four times
and the SRAMs. The top's abstract, netlist, extraction and constraints are
release 1.3's, linked from ``build/views/vdec/``, because the top's layout is
unchanged. ``make eco1-checks`` writes the five timing models of ``vdec``
from the ECO's flat netlists and extractions. Release 1.3's own views stay
under ``build/views/``, as ``make views`` builds them. A view that cannot be
built stops the make. The top's sign-off and the project's own checks read
the partition only through these files, so the hand-off is exactly what
they judged.

=============  ==================  ====================================================
view           level               file under ``build/eco1/views/``
=============  ==================  ====================================================
GDS            partition           ``vdec_channel/vdec_channel.gds``
GDS            top                 ``vdec/vdec.gds``, a copy of
                                   ``build/eco1/vdec/final.gds``, with the partition
                                   placed four times and the SRAMs merged
LEF            top                 ``vdec/vdec.lef``, the chip's abstract, linked from
                                   release 1.3's views
LEF            partition           ``vdec_channel/vdec_channel.lef``
Liberty        top                 ``vdec/vdec_func_slow.lib``, ``vdec_func_typ.lib``,
                                   ``vdec_func_fast.lib``, ``vdec_shift_slow.lib``,
                                   ``vdec_shift_fast.lib``, one cell ``vdec`` each
SDC            top                 ``vdec/vdec_func_slow.sdc`` and so on beside each
                                   model: the constraints it was written from, without
                                   driving cells, not for the chip
Liberty        partition           ``vdec_channel/vdec_channel_slow.lib``, ``_typ.lib``,
                                   ``_fast.lib``
netlist        partition, top      ``vdec_channel/vdec_channel.v``, ``vdec/vdec.v``
                                   (the top's linked from release 1.3's views)
SPEF           partition, top      ``vdec_channel/vdec_channel_slow.spef`` and so on,
                                   ``vdec/vdec_slow.spef`` and so on (linked), for
                                   ``slow``, ``typ`` and ``fast``
SDC            partition, top      ``vdec_channel/vdec_channel.func.sdc``,
                                   ``vdec_channel/vdec_channel.shift.sdc``,
                                   ``vdec/vdec.func.sdc``, ``vdec/vdec.shift.sdc``
                                   (the top's linked)
budget table   partition           ``vdec_channel/vdec_channel.budget.csv``
=============  ==================  ====================================================

The GDS of the top holds the partition's layout as a cell of its own, placed
four times, and the chip's merge needs nothing else. Sign-off's LVS of the
top takes the partition as a black box, and accepts it only because the
partition's own sign-off passed LVS on the same GDS. The LEF abstract gives
the partition's size (771.84 x 1,663.2 um), its 134 signal pins on Metal4,
obstructions over the whole outline on Metal1 to TopMetal1, and ``VDD`` and
``VSS`` as 11 TopMetal1 straps each, which is how the top joins them from
TopMetal2 (R9, partition LEF). The top's layout places release 1.3's
abstract, so ``make eco1-views`` stops unless the ECO'd abstract equals it in
pins, outline and obstructions, and in R9 it did.

The netlists are the routed ones, with the scan chains, the clock tree and
the decap cells in the free rows, and without fill cells. The SPEF files
come from OpenROAD's extraction of the routed DEF with the kit's rules, as
sign-off's do, except that they count the metal fill as grounded metal,
which sign-off's extraction leaves out (section Metal fill). These rules hold one nominal model, so the capacitance is taken 1.12
times at the slow corner and 0.88 times at the fast corner, and the
resistance is left as it is. A timing run with these files therefore repeats
sign-off's parasitics with the fill added. The SDC files are the
committed constraints as sign-off reads them on the routed design, one for
each mode, with every port budget bound to the register pin at the mean clock
arrival. The reasons for the exceptions are given as comments in the
committed constraint files under ``constraints/``. The budget table lists the
top's and the partition's share of each partition port. The view rules check
every row of it against the functional SDC and stop on a difference.

Each Liberty view is written in a session of its own, from the routed
partition with its extracted parasitics at that corner. ``make model-timing``
times the top alone through these views and sets the result beside the flat
run of the same layouts. It was not run in R9, and its last figures are those
of R7, on release 1.2's layout without fill. There the views read the
``pix``, ``cfg``, ``bist`` and ``rst`` groups of every instance at most
0.004 ns better and 0.006 ns worse than the flat run did (R7, ``make
model-timing``). The ``adc`` group reads 0.099 ns less setup and up to
0.080 ns more hold through the views on every instance. The ``scan`` group
reads up to 0.081 ns more hold, and its setup reads 0.106 ns less on
``u_chan0`` and about 0.08 ns more on the other three. On these two groups
the two runs also count the chip's budgets from different means, as Clock
alignment explains.

``make eco1-checks`` also runs the checks of the chip views on the ECO's
tree, the abstract against the routed top and the merged GDS and the models
in a chip context, and fails if either fails (section Chip integration).
``make views`` does the same for release 1.3.

Chip integration
----------------

The chip takes ``vdec`` as one hard block, through its abstract
``vdec/vdec.lef``, its GDS ``vdec/vdec.gds`` and the five timing models, all
under ``build/eco1/views/``. Its floorplan and timing then need nothing of
the block's inside.

Placing the block
~~~~~~~~~~~~~~~~~

The abstract is the macro ``vdec`` of class BLOCK, 3,167.52 x 2,120.58 um
with its origin at the south-west corner. It has 240 signal pins, 155 on
Metal4 on the south and north edges and 85 on Metal3 on the east edge, with
the names, directions and shapes of the routed top (R9, abstract check). The
block may be placed as drawn or mirrored about either axis (``N``, ``FN``,
``FS`` and ``S``), and the abstract says so (``SYMMETRY X Y``). Its width is
6,599 tracks of 0.48 um and its height 5,049 of 0.42 um, so a copy whose
origin lies on the chip's track grid keeps every pin on that grid, mirrored
or not. The block must not be turned by 90 degrees, since its tracks'
pitches and preferred directions differ between the axes. A mirrored copy
moves the keep-out and every pin edge with it, so the drawn orientation,
with the ADCs to the south and the packetizer to the north, is the expected
one.

Every layer that the block uses, Metal1 to TopMetal2 and the cuts between
them, is obstructed over the outline outside the pins. The chip may
therefore route over the block on no layer, except in two kinds of opening.
The first is the keep-out, the 400 x 400 um square at the south-west corner.
The second is the strip between each end of a ``VDD`` or ``VSS`` strap and
the block's edge on TopMetal2 (see below). Neither holds a shape of the
block, as the abstract check confirms on the merged GDS.

PLL and keep-out
~~~~~~~~~~~~~~~~

The keep-out is part of the block's outline and area, but the block draws
nothing in it on any layer and its abstract obstructs nothing there (R9,
abstract check). The chip places the video PLL with its guard ring in that
square and may route to it on every layer, Metal1 to TopMetal2. The PLL's
output reaches the block's ``vclk`` pin, which with ``vrst_n`` stands on the
south edge at x 438 .. 439 um, just east of the keep-out, so the clock
route is about 40 um long. The block's supply straps do not enter the
keep-out, and the chip feeds the PLL from its own grid.

The abstract gives the block's footprint, the outline without the keep-out,
on the overlap layer, so a PLL placed in the keep-out does not overlap the
block for the chip's checks. Its SIZE still covers the whole rectangle. The
chip's shapes in the keep-out must keep each layer's spacing to the block's
nearest shapes, which lie this far outside its edge (R9, abstract check on
the merged GDS with the ECO'd partition):

==================================  ==========
layer                               nearest
==================================  ==========
Metal1                              0.32 um
Metal2                              1.66 um
Metal3                              1.61 um
Metal4                              1.68 um
Metal5                              1.64 um
Via1, Via2                          1.67 um
Via3, Via4                          1.69 um
TopVia1                             4.03 um
TopMetal1                           3.20 um
TopVia2                             4.63 um
TopMetal2                           2.00 um
==================================  ==========

Supply
~~~~~~

``VDD`` and ``VSS`` are pins whose shapes are the top's TopMetal2 straps,
32 of ``VDD`` and 30 of ``VSS``, each 3.2 um wide, running east to west at a
pitch of 75.6 um for each net, with four more and two short ones where the
FIFO SRAMs and the keep-out need them (R9, abstract). Of the 62, 59 end
0.96 um short of the east edge, and three short ones end inside the block, at
x 400, 456.16 and 796.36 um. Those above the keep-out start 0.96 um from the
west edge, and those beside it start at x 402 um (one at 755.36 um). The abstract leaves the
strip between each end of a strap and the edge that it faces open on
TopMetal2, so the chip's grid joins a strap by running TopMetal2 of the same
net and width along it from the block's edge onto the pin, from the east,
from the west or through the keep-out. The chip's TopMetal2 may not cross
the block elsewhere, and nothing lies above TopMetal2.

Sign-off feeds the straps along their whole length, which the chip cannot.
Fed only at the strap ends, the top drops 0.661% on ``VDD`` and 0.650% on
``VSS`` at the workload's 138.2 mW, against sign-off's 0.107%, with 115.1 mA
on each rail and at most 5.2 mA at one strap end (R8, ``make ir-chip-feed``,
on release 1.3's top, which release 1.4 keeps; R9 did not run it). With the
partition's own 0.278% (R9, sign-off of ``vdec_channel_eco1``) the block then
takes about 0.94% of the specification's 3% a rail, and the chip's grid up to
the strap ends may drop about 2.1%.

Metal fill
~~~~~~~~~~

The block is fill-complete. Both levels carry metal fill on every layer
that they use, as filler shapes (datatype 22) in each level's top cell: the
partition on Metal1 to TopMetal1, the top on Metal1 to TopMetal2, TopMetal2
over the partitions included. Both carry Activ filler where no cell lies,
and decap cells fill the free rows. The chip's fill must not enter the
outline, except in the keep-out and, on TopMetal2, in the open strap-end
strips, which the abstract leaves open. Sign-off judged the density of the
assembled block, as the chip receives it, on every global figure and every
800-um window (R9, sign-off of ``vdec_eco1``):

==========  ==============  ===========
layer       rule, global    ``vdec``
==========  ==============  ===========
Activ       35 .. 55%       38.97%
GatPoly     15% or more     21.57%
Metal1      35 .. 60%       41.80%
Metal2      35 .. 60%       38.63%
Metal3      35 .. 60%       40.14%
Metal4      35 .. 60%       42.04%
Metal5      35 .. 60%       38.02%
TopMetal1   25 .. 70%       38.34%
TopMetal2   25 .. 70%       46.92%
==========  ==============  ===========

No fill of the block lies within 3 um of the keep-out, of a strap-end strip
or of the outline, on any layer, Activ included. The abstract check stops on
fill inside that halo (R9, abstract check on the merged GDS). The chip's
fill treats the block's obstructions as drawn metal, as for any hard block,
and keeps the filler-to-metal spacing from them (MFil.c 0.42 um, TM1Fil.c
and TM2Fil.c 3 um). It may fill the keep-out, the strips and its own area
outside the block up to that spacing. The halo then keeps the chip's fill
and wires and the PLL's guard ring far enough from the block's fill (MFil.b
0.42 um, TM1Fil.b and TM2Fil.b 3 um, AFil.b 0.42 um, AFil.c 1.1 um), which
the chip's DRC could not otherwise see under the obstruction. A chip density window
that crosses the block's edge counts the block at the figures above.

The fill is counted in the hand-off SPEF and in the five timing models as
grounded metal. Sign-off's own extraction leaves it out, so the project
times each level and the block flat on four extractions, without fill, with
fill on every net, and with clock and data nets filled apart, and every
timing target holds on all four (design plan, section Metal fill). The
worst case of the four is what the block keeps (R9, ``make
eco1-fill-timing``):

========================  ===========  ===========================
figure                    no fill      worst of the four
========================  ===========  ===========================
flat setup, slow          +0.265 ns    +0.220 ns (fill on all nets)
flat hold, fast           +0.058 ns    +0.058 ns (no fill)
partition setup, slow     +0.556 ns    +0.512 ns (fill on all nets)
partition hold, fast      +0.083 ns    +0.074 ns (fill on clocks)
========================  ===========  ===========================

The SPEF files carry no net of the fill: each fill shape's capacitance is
folded into the ground capacitance of the nets beside it.

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell ``vdec``, written from the routed top with the
four partitions flat, the same netlists and extraction as the flat timing
run, and the top's own constraints without their driving cells. Each was
written in a session with only its own corner loaded.

===================  ======  ======  ==========================================
model                mode    corner  use
===================  ======  ======  ==========================================
``vdec_func_slow``   func    slow    setup and hold of the functional mode
``vdec_func_typ``    func    typ     typical figures, not checked against flat
``vdec_func_fast``   func    fast    hold, and setup at the fast corner
``vdec_shift_slow``  shift   slow    scan shift at 25 MHz
``vdec_shift_fast``  shift   fast    scan shift at 25 MHz
===================  ======  ======  ==========================================

An input has a setup and a hold arc to its clock pin, an output a
clock-to-output arc from its clock pin, and ``vclk`` and ``rclk`` carry the
block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. With a sharp rising edge at the pin that is 2.34 to
3.14 ns on ``vclk`` at the slow corner and 1.03 to 1.41 ns at the fast
corner, and 0.43 to 0.47 ns and 0.19 to 0.21 ns on ``rclk`` (R9, models).

The setup and hold arcs hold the specification's 5% on-chip variation
already. The clock-to-output arcs hold none, so the chip's cell-delay
derate must apply to them. A cell-delay derate leaves check arcs alone, so
the chip derates the block with the same ``set_timing_derate -cell_delay``
as its other cells, and with no ``-cell_check`` derate on ``vdec``. The
chip's constraints name its own clocks and drivers. The models were checked
with ``sg13g2_buf_4`` driving every input and 20 fF on every output, as the
budgets assume.

The check of the models times a chip netlist that holds only ``vdec`` with
the specification's port delays, and the flat layout under the same
constraints, and compares every data pin's setup and hold slack at the slow,
typical and fast corners in both modes. In R9 every pin of every model lay
within 22.2 ps of the flat layout (``scan_in[17]``, whose 0.121-pF net the
model gives the chip's driver as one lumped load), and the check allows 30 ps
(R9, ``make eco1-chip-views``). The design plan, section Chip views, derives
that tolerance. Note that the sign-off flat run reads the output groups up to
0.108 ns better than a chip will (the ``scan`` group's setup at the fast
corner, and 0.079 ns on ``out_`` hold at the slow corner). It credits the
clock path that a port register shares with its reference register, and the
chip's devices share none.

Scan ports
~~~~~~~~~~

The 20 chains run from ``scan_in[n]`` to ``scan_out[n]`` (section Scan),
chains 0 to 18 on ``vclk`` and chain 19 on ``rclk``. In shift mode the
tester drives ``scan_en`` and ``test_mode`` high and both clocks at 25 MHz,
and the specification gives the tester 40% of the 40-ns period on every pin
(16 ns). The chip times shift with ``vdec_shift_slow`` and
``vdec_shift_fast``, whose arcs hold the same case analysis. In the check of
the models the scan pins keep +20.257 ns of setup at the slow corner and
+0.079 ns of hold at the fast corner, the other pins at least +21.573 ns and
+0.128 ns (R9, ``make eco1-chip-views``, shift mode). In functional mode the
scan pins are held to the same 40% of the ``vclk`` period, and the chip holds
``scan_en`` and ``test_mode`` low.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~


* The paths between ``rclk`` and ``vclk`` inside the block. They cross only
  in the register hub's synchronizers, and sign-off of ``vdec`` times them.
* The reset bound. The block needs ``vrst_n`` and ``rrst_n`` to reach their
  synchronizers within one ``vclk`` period, counted without clock latency.
  The models' reset arcs count from the clock pin, so they read more slack
  than the block has, by up to the insertion delay of the reset's clock
  (``rrst_n`` +2.731 ns against the flat run's +2.243 ns at the slow corner,
  R9, ``make eco1-chip-views``). Both resets assert asynchronously, so the
  chip should not read the models' reset slack. Counted from the block's
  pin, the flat run leaves +2.243 ns at the slow corner and +4.633 ns at the
  fast corner, and that is what the chip's reset wiring up to the pin may
  take.
* ``scan_en`` and ``test_mode``, which each mode holds constant. In ``func``
  the chip holds both low, and in ``shift`` the tester drives both high with
  the resets released. The models have no arc on them. The layout gives both
  pins two ``vclk`` periods (13.2 ns) to settle, so they may change only that
  long before the next clock edge, with the clocks stopped or at the shift
  rate.
* Capture at speed, which the block's constraints do not cover.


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
0 .. 3     ``u_chan0``  ``vclk``  939, 939, 939, 939
4 .. 7     ``u_chan1``  ``vclk``  939, 939, 939, 939
8 .. 11    ``u_chan2``  ``vclk``  939, 939, 939, 939
12 .. 15   ``u_chan3``  ``vclk``  939, 939, 939, 939
16 .. 18   top          ``vclk``  829, 829, 829
19         top          ``rclk``  96
=========  ===========  ========  ========================

The chains hold 17,607 flops in all (R9, scan shift check). The ECO's three
new flops in each partition went into its fourth chain, which held 936 in
release 1.3. The check shifts 1,195 cycles through every chain and passes.

In shift mode the tester drives ``scan_en`` and ``test_mode`` high and both
clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so
``vrst_n`` and ``rrst_n`` act directly, and opens the clock gates. In
functional mode the chip must hold ``scan_en`` and ``test_mode`` low. The
block's constraints cover functional and shift mode only, so capture at speed
is not timed.

Open items
----------

Every configuration passes sign-off in R9, ``vdec_eco1`` on its second run.
The die's aspect ratio, which release 1.0 missed, is within the
specification's window (1.494:1, R9). The floorplan check, ``make
model-timing`` and ``make ir-chip-feed`` were not run in R9, so their
figures below are those of the runs named. These items stay open, each with
its figure.

+----------------------------------------------------------------+------------------------+----------------------+
| item                                                           | figure                 | run                  |
+================================================================+========================+======================+
| The top region stays far under the planned utilization,        | 42.5% placed, 62%      | R7, floorplan check  |
| because its height is set by ``u_chan0``'s column over the     | planned                |                      |
| keep-out and by the FIFO cluster, not by the top's cells.      |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The partition is routed above the planned utilization. Its     | 64.0% routed, 59.6%    | R9, sign-off of      |
| outline is held to the partition's area goal, and the cells    | placed, 62% planned    | ``vdec_channel_eco1``|
| at the planned floorplan utilization would need a height of    |                        | and floorplan log,   |
| 1,682.10 um (R9, floorplan log). The routed figure is the      |                        | R7, floorplan check  |
| sign-off's 503,521 um2 of cells over the floorplan's           |                        | (placed)             |
| 786,731 um2 of rows. Placement was within the floorplan        |                        |                      |
| check's window in R7, and the ECO added 38 cells and moved     |                        |                      |
| none.                                                          |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| Some mutants survive, although every draw passes. In the main  | partition 26 of 30 and | R9, sign-off of      |
| draw these are 1, 19, 29 and 32 at the partition and 0, 16 and | 17 of 20, top 27 of 30 | ``vdec_channel_eco1``|
| 30 at the top, and in the control draw 98, 105 and 110 at the  | and 16 of 20           | and ``vdec_eco1``    |
| partition and 94, 98, 104 and 110 at the top (the top's 110 is |                        |                      |
| release 1.3's 109). Mutant 32 of the partition is equivalent,  |                        |                      |
| and the top's three of the main draw could only be shown by a  |                        |                      |
| faulty SRAM or a fault inside the design.                      |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The timing models' reset arcs read more slack than the block   | rrst_n +2.731 ns in    | R9, make eco1-chip-  |
| has, by up to the insertion delay of the reset's clock, since  | the model, +2.243 ns   | views                |
| the block's bound ignores clock latency. The chip takes the    | flat (slow)            |                      |
| flat run's reset slack instead (section Chip integration).     |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| A chip driver on a long input net of the block sees the net as | 22.2 ps on scan_in[17] | R9, make eco1-chip-  |
| one lumped capacitance in the models, which moves the pin's    | (0.121 pF)             | views                |
| slack by up to the figure given. The check allows 30 ps.       |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| Sign-off's static IR figure of the top feeds its straps along  | 0.661% VDD, 0.650% VSS | R8, make ir-chip-    |
| their whole length, which the chip cannot. Fed only at the     | against 0.107%         | feed (not run in R9) |
| strap ends the top drops more.                                 |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The ECO's own bench runs miss four of their bounds. At 1 and 2 | DC gain up to 0.55%    | R9, make eco1-bench  |
| LSBs, which the ECO leaves as released, the DC gain after a    | and 0.85% against      | (make eq-bench after |
| reset or a change of step departs by more than one move, as in | 0.24% and 0.49%. Sweep | release 1.4)         |
| release 1.3. In the top bench's reset sweep at 8 LSBs the      | 2.15%, 2.62% and 6     |                      |
| first frame after a reset misses the DC gain, seam gain and    | codes against 1.95%,   |                      |
| sync height bounds, while its line tags stay within 3 codes    | 2.06% and 4.62 codes   |                      |
| against 4 (design plan, section Functional ECO 1).             |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The weaknesses that probes found are listed in the design      | listed there           | \-                   |
| plan, section Known weaknesses.                                |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
