R6: the derivative outline, release 1.1
=======================================

R6 is the first whole run of the derivative: the 771.84 x 1,663.20 um
partition with turned banks in a 3,167.52 x 2,120.58 um top (design plan,
section Derivative outline). One clean checkout of commit 9551364 ran
``SIGNOFF_RECORD=1 make signoff``, which rebuilt both levels from RTL to GDS,
wrote the hand-off views, and ran the whole sign-off of each level and the
project's own checks in 3,009 s on the machine's 15 cores. On the same build,
``make views`` then had nothing left to build, and ``make model-timing``,
``make images``, ``make check-floorplan`` and ``make check-route`` were run.
Both levels end SIGNOFF PASS, and the four-state, scan shift and flat timing
checks pass::

    vdec_channel: SIGNOFF PASS vdec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    vdec: SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    fourstate: PASS
    scan-shift: PASS
    flat-timing: PASS

The run wrote ``signoff.csv``. The excerpts of both reports are
``r6_signoff_vdec_channel.txt`` and ``r6_signoff_vdec.txt``, the flat run's
whole table is ``r6_flat_timing.txt``, and ``r6_views_timing.txt`` is
``make model-timing`` on the same build.

Release 1.0 against the derivative
----------------------------------

Sign-off figures of both runs, each from the whole sign-off of its level.

=====================================  =====================  =====================
figure                                 R5 (release 1.0)       R6 (derivative)
=====================================  =====================  =====================
partition outline, um                  876.96 x 1,466.64      771.84 x 1,663.20
partition setup, hold                  +0.254, +0.075 ns      +0.557, +0.100 ns
partition wire length                  1.431 m                1.172 m
top die, um                            3,588.00 x 1,924.02    3,167.52 x 2,120.58
die area, aspect ratio                 6.90 mm2, 1.86         6.717 mm2, 1.494
top setup, hold                        +0.729, +0.128 ns      +0.397, +0.103 ns
partition utilization, placed          60.1%                  59.6%
partition utilization, routed          64.8%                  63.9%
top region utilization, placed         33.9%                  42.5%
static IR drop, partition and top      0.073%, 0.108%         0.101%, 0.106%
power, partition and top               31.8, 139.3 mW         31.4, 137.8 mW
cells placed, four partitions and top  141,660                138,299
top grid layers                        TopMetal1, TopMetal2,  TopMetal1, TopMetal2
                                       Metal5 straps over
                                       the FIFO SRAMs
DRC, LVS, router violations            clean, clean, 0        clean, clean, 0
=====================================  =====================  =====================

The synthesized netlists have R5's cell counts (25,830 and 7,226), and R6
has R5's the coverage (partition 98.5% and 96.1%, top 98.7% and 96.5%) and the
mutant draws with their survivors (partition 26 of 30 and 17 of 20, top 27 of
30 and 16 of 20).

Flat timing on the hand-off extraction, worst over the four instances, in ns:

=====================================  =================  =================
figure                                 R5                 R6
=====================================  =================  =================
setup, slow corner                     +0.401 (internal)  +0.110 (``scan``
                                                          group of ``u_chan3``
                                                          and the top)
hold, fast corner                      +0.075             +0.100
``adc`` group, setup and hold          +2.311, +0.183     +2.246, +0.172
``out_`` group, setup and hold         +0.769, +0.237     +0.552, +0.189
``reg_`` group, setup                  +17.805            +18.066
scan shift, setup and hold (fast)      +5.468, +0.121     +4.371, +0.103
least budget margin of any port        0.184              0.286
                                       (``u_chan0``       (``u_chan0``
                                       ``cfg_rdata``)     ``cfg_rdata``,
                                                          4.114 of 4.4)
insertion delay, limit 5.1             3.124              3.226
port register skew, limit 0.8          0.074 .. 0.242     0.115 .. 0.274
=====================================  =================  =================

Every port of every instance keeps within its budget, so the one partition
constraint set and its budget table stand unchanged.

The partition
-------------

The floorplan stage froze the outline at 57.2% (786,731 um2 of rows). The
power stage reached every strip of every bank (``strips reached VDD! 68/68,
VDDARRAY! 64/64, VSS! 68/68`` for each of the four). Placement put the 256
read registers 24.7 um at most from their ``A_DOUT`` pins (22.4 um median),
28.5 um at most after the clock tree and repair moved some, and reached 59.6%
of the rows. Global routing left one gcell edge over its adjusted capacity
(by one track, vertical, among the equalizer's nets at x 576, y 634 um), none
over or beside the banks, and read setup at +0.04 ns. Detailed routing ended
with no violation and no pin without an access point. The routed partition has
+0.500 ns of setup and +0.110 ns of hold at the route check, and sign-off reads
+0.557 and +0.100 ns.

The placement stage's own static map reads a worst drop of 4.93% on ``VDD``
and 3.78% on ``VSS``, where sign-off reads 0.101%. The stage's map takes the
timer's default activity, which gives 108 mW against the 31.4 mW of the
workload, and its worst point is the ADC input logic at x 709, y 106 um,
which lies between the ``VDD`` straps at x 643.5 and 748.2 um and reaches
them over Metal1 rails only. Scaled to the workload's power that point is
near 1.4%, inside the 1.5% budget of a level but with little room. The stage
does not stop on its map. The figure is listed in the design plan, section
Known weaknesses.

The top
-------

The top's power stage joined all 800 supply stripes of the four FIFO SRAMs to
TopMetal2 straps by via stacks, with no Metal5 strap. Global routing left 2,109
gcell edges over their adjusted capacity by 3,137 tracks, all within the free
tracks. Most of the markers lie in the 65-um band between the partitions'
north edges (y 1,693.2 um) and the lower FIFOs' halo, east of x 2,000 um,
where the ``cfg`` and ``bist`` buses pass under the cluster to ``u_chan2``
and ``u_chan3``. Global routing read setup at -0.35 ns, and detailed routing
ended with no violation. The route check gives +0.220 ns of setup and +0.100
ns of hold at the fast corner, and sign-off +0.397 and +0.103 ns.

The floorplan check passes every item but one at the top: the die is
1.494:1, within the 1.35 to 1.65 window, and the top region is at 42.5%
placed (235,262 um2 of cells over 554,000 um2 of rows) against 62%, which
stays in ``signoff/pending``.

What stays open
---------------

The top region's utilization (42.5% against 62%) and the partition's routed
utilization (63.9% against 62%) are misses, as in release 1.0. The
placement stage's static map at the ADC input logic is noted above. Nothing
in this run was skipped, and no check failed.

CI (``.ci/run``, which calls ``make ci``) ran twice with an empty ``HOME``,
on a clean clone of commit 9551364 and on one of commit 5cf0d2d, whose
design, constraint and flow files are those of 9551364. Both runs passed 10 steps with one open
(``check-floorplan-vdec``, listed in ``signoff/pending``) and none failed.
The first took 1,596 s, of which 1,174 s went to the two levels' function
checks, one after the other. The second, with those two side by side, took
1,108 s.
