F1: aspect ratio check and other top arrangements
=================================================

The frozen die is 3,588.00 x 1,924.02 um, which is 1.86:1, while the
specification fixes a landscape rectangle of about 3:2. The floorplan check
did not look at the ratio, and ``signoff/pending`` listed only the top
region's utilization (34.1% against 62%). We added an item to
``scripts/check_floorplan.tcl`` that holds the top's die to 1.35 .. 1.65,
within 10% of 1.5, which admits the first planned outline of 3,320 x 2,100 um
(1.58). The miss now stands in the ``check-floorplan-vdec`` row beside the
utilization figure.

The check was run on the placed top of the present build
(``pnr/vdec/4_place.def``, the frozen outline) and on stand-in DEFs made from
it with only the ``DIEAREA`` line changed. It fails the frozen die and passes
a 3:2 die, and the edges of the tolerance fall where they should::

    frozen 3,588 x 1,924.02   FAIL: die aspect ratio 1.865, landscape 3:2 within 10% (1.35 .. 1.65)
                              floorplan check of vdec: 2 FAILED   (utilization and aspect ratio)
    stand-in 3,240 x 2,160    pass: die aspect ratio 1.500, landscape 3:2 within 10% (1.35 .. 1.65)
    stand-in 3,564 x 2,160    pass: die aspect ratio 1.650
    stand-in 3,587 x 2,160    FAIL: die aspect ratio 1.661
    stand-in 2,916 x 2,160    pass: die aspect ratio 1.350
    stand-in 2,894 x 2,160    FAIL: die aspect ratio 1.340
    stand-in 2,160 x 3,240    FAIL: die aspect ratio 0.667

The 3:2 stand-in still fails utilization and the north pin items, because its
pins no longer lie on the moved north edge. That is expected of a stand-in
that changes the outline alone.

We then looked for arrangements that reach 3:2 or 62% at the top. The
derivation is in the design plan, section Floorplan, Aspect ratio and top
utilization. In short, four unturned partitions of 876.96 um side by side
leave no die within 7.0 mm2 squarer than 1.78:1, two in one column make a
portrait die, and a 2 x 2 cluster of FIFOs east of the keep-out takes
7.54 mm2. That left ``u_chan0`` 30 um east of the keep-out with the four FIFO
SRAMs in one row along the north edge. We ran it at the planned utilization
and with 45, 60 and 75 um more rows, and the frozen outline for comparison.
Each run used ``flow/floorplan/study/floorplan.tcl`` with ``ARRANGEMENT`` naming
a file beside it in place of the floorplan stage, then the flow's own stages
from scan to detailed routing in a results folder of its own, on four threads,
with the routed partition abstract and the top's synthesized netlist of the
present build. ``flow/floorplan/study/wires.tcl`` then measured the longest
routed path from the hub to each partition's own ``cfg`` pins. ``make
study-NAME`` repeats one run (for example ``make study-east_row_60`` for F1d,
which gave the same die, utilization and wire lengths again).

The frozen outline came out as in R3 (34.4% placed against 34.1%, no
overflow, no router violation). The one-row arrangement congests where the
read buses of the four FIFOs meet at the interleaver in the middle of the row,
and its longest FIFO-to-interleaver paths cross about 1,200 um. At the planned
height it routes clean after 322 s of detailed routing, but global routing
leaves 54 gcell edges over their tracks and setup misses by 0.70 ns. F1c::

    [WARNING GRT-9016] 5277 gcell edges exceed the adjusted capacity by 11896 tracks, and 10 have
    more wires than free tracks; the tightest area is near (2016.0, 1598.4) um.

    Startpoint: u_fifo3.word_valid$_DFF_PN0_
    Endpoint: u_interleaver.out_eol$_DFF_PN0_
       0.35    3.30 ^ u_fifo3.word_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.57    9.05 v u_interleaver._0756_/Y (sg13g2_nand2_1)
       8.81   data required time
      -9.30   data arrival time
      -0.49   slack (VIOLATED)

F1d, 60 um taller, has no edge over its tracks and +0.22 ns of setup slack on
the global routes, but its top is down to 49.1%.

=====  ====================  ===================  =====  =========  ===========  ========  =========  ========  ==========  ========
run    arrangement           die, um              area   ratio      utilization  overflow  setup WNS  hold WNS  violations  cfg wire
=====  ====================  ===================  =====  =========  ===========  ========  =========  ========  ==========  ========
F1a    frozen outline        3,588.00 x 1,924.02  6.90   1.86       34.4%        0         +0.40 ns   +0.20 ns  0           2,691 um
F1b    one row, as planned   4,008.00 x 1,716.12  6.88   2.34       64.5%        54        -0.70 ns   +0.15 ns  0           2,331 um
F1c    one row, +45 um       4,008.00 x 1,727.46  6.92   2.32       56.1%        10        -0.49 ns   +0.20 ns  0           1,945 um
F1d    one row, +60 um       4,008.00 x 1,742.58  6.98   2.30       49.1%        0         +0.22 ns   +0.20 ns  0           1,456 um
F1e    one row, +75 um       4,008.00 x 1,757.70  7.04   2.28       43.0%        0         +0.48 ns   +0.19 ns  0           1,998 um
=====  ====================  ===================  =====  =========  ===========  ========  =========  ========  ==========  ========

Area is in mm2. Utilization is the check's placed figure, overflow counts the
gcell edges with more wires than free tracks after global routing, and the
slacks are taken on the global routes at the slow (setup) and fast (hold)
corners. The wire is the longest one, which is ``u_chan0``'s in every run.
The shared address and write data bus, counted whole along its buffers,
reached 3,763 um in F1a and 3,660 to 4,916 um in the one-row runs.

No arrangement meets more of the specification's targets than the frozen
outline. The one-row arrangement gains utilization only by losing setup, or at
49.1% with setup met, and it moves the die from 1.86:1 to about 2.3:1. We kept
the frozen outline, and both misses stay listed with their best figures.

Not run: timing on extracted parasitics, flat timing, the power grid's IR drop
and the whole sign-off of any study layout. The 2 x 2 partition arrangements
and the 2 x 2 FIFO cluster east of the keep-out were ruled out by their figures
alone. The reset synchronizers of the one-row runs sat in the pocket over the
keep-out and were not tuned. A partition with a new outline, which a 3:2 die
would need, was not studied. The check's items that describe the frozen
arrangement (``u_chan0`` at x 10 over the keep-out, the 2 x 2 FIFO cluster)
fail on the one-row layouts, as they should, and the pin, keep-out, scan and
layer items pass there.
