R4: the top laid out against budget views of the partition
===========================================================

Until R3 the top was placed, repaired and routed against the partition's
timing model, which gives the partition's real delays. Wherever the partition
beats its budget, the top could take more than its share of a port, and only
the flat run showed it (one R3 top took 5.13 ns of 4.4 on ``u_chan0``'s
``cfg_ack``). R4 lays the top out against a budget view instead, so that the
top's own repair holds every partition port to the budget table. Sign-off of
the top still reads the real views. All runs started from the partition views
and routed partition of the RTL rebuild at R3's commit, copied unchanged, and
each top run took 25 to 40 s from floorplan to finish, the flat run about 40 s
and sign-off's timing group about 50 s.

The budget view
---------------

``flow/abstract/budget.tcl`` loads the routed partition at one corner, with
its extraction and its own constraints less the driving cells, and measures
the mean clock arrival at the registers on the ``pix``, ``cfg`` and ``bist``
paths, as the flat run picks them. At the slow corner that is 1.973 ns late
and 1.706 ns early from the partition's clock pin, at the fast corner 0.836
and 0.712 ns. It then copies the partition's model and shifts every delay and
constraint table of each budgeted port as a whole, so that at zero slew and at
the load of the partition's own constraints each arc gives the top exactly
this:

=============  ==================  ============================================================
port           arc                 value, from the partition's clock pin
=============  ==================  ============================================================
input          setup               period - 0.2 - (late mean + budget - wire to the first cell)
input          hold                early mean - 0.05, so that no change reaches the pin before
                                   the early mean
output         clock to output,    (late mean + period - 0.2 - budget + wire from the last
               late                cell) / 1.05
output         clock to output,    (late mean + 0.05) / 0.95, where the partition's own hold
               early               check puts its earliest change
=============  ==================  ============================================================

The layout derates every cell arc by 5%, so the output arcs are written with
the derate taken out. The tables keep the model's dependence on clock slew and
load, which charges a heavier top load to the top. The scan ports keep the
model's own arcs. In functional mode they only stand in for shift, and a chain
end that runs straight to a top scan port got 40% of the cycle at both levels,
which failed by 1.35 ns in R4-a. ``cfg_wdata[3]`` .. ``[31]`` have no load in
the partition netlist and no arc in either view.

The top's slack against the budget view agreed with the flat run's count to
within 0.05 ns (R4-b: -0.49 ns alone, 0.44 ns over in the flat run, on
``u_chan0``'s ``cfg_rdata``). The view is more pessimistic because the top
times the capture clock early and the flat count takes the late mean.

Runs
----

With the budget view the top sees 0.5 to 0.7 ns less on ``u_chan0``'s
``cfg`` return than before, and four things kept it from closing:

* Hold repair spent the setup margin. It padded short paths from ``u_chan2``
  and ``u_chan3`` into the hub's read-data registers right at their D pins,
  or after the first gate of the read mux, and ``u_chan0``'s long paths share
  both (a ``dlygate4sd3_1`` of 0.94 ns at the slow corner in R4-b). Hold
  repair now may spend setup slack only down to 0.1 ns.
* The clock tree stage padded hold on the placement estimates, which read
  ``u_chan0``'s buses far too short, and those cells stayed on its
  setup-critical paths. The top now repairs hold on the global routes only.
* The hub's registers that take ``cfg_ack`` and ``cfg_rdata`` hung about
  0.65 ns ahead of the partitions' port registers, and the budget counts that
  lead against the top. A ``dlygate4sd1_1`` in front of their clock pins
  returns 0.21 ns. A ``dlygate4sd2_1`` (R4-i) lost 0.25 ns instead, since
  the later clock needs more hold padding on the near channels' paths.
* The estimates on the global routes read these buses up to 1.0 ns faster
  than extraction at the slow corner (R4-g: +0.29 ns on the routes, -0.36 ns
  after extraction). Scaling the layer capacitance in the estimates by the
  corner spread alone (1.12) did not help (R4-f). With 1.35 at the slow corner
  and 0.88 at the fast one, routes and extraction differ by under 0.1 ns
  (R4-h). Scaling the placement estimates as well (R4-j) gained nothing.

Sign-off's timing group on R4-m (``signoff run signoff/vdec.toml --only
timing``) then failed on slew, where the base layout passes::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 7 pins over; worst
          u_hub.u_cross_reset.stage1$_DFF_PN0_/D 1.218 ns (at most 1),
          u_hub.rdata_hold[28]$_DFF_P_/RESET_B 1.211 ns (at most 1)

The net is a tied-high one, which a ``buf_1`` behind a tie cell carried 0.6 mm
from the hub's read-data registers to the crossing's reset synchronizer.
Constant nets carry no slew in the layout's timer, so repair never saw it, and
an arrival on the reset pins (R4-n, reverted) changed nothing. The top's
global route stage now makes every buffer behind a tie cell a ``buf_4`` (14 in
R4-o).

R4-o is kept. From its finish report, against the budget view::

    worst slack max 0.03
    worst slack min -0.09
    Startpoint: adc3_data[0] (input port) ... Endpoint: u_chan3   -0.09 slack (VIOLATED)

======  ================================================  =============  ===========  ===========
run     change                                            top setup      top hold     flat misses
======  ================================================  =============  ===========  ===========
base    R3 flow, partition views                          +0.33          +0.10        0
R4-a    budget views, scan ports included                 -1.35          -0.07        not run
R4-b    budget views                                      -0.49          +0.07        2
R4-c    output hold arc at the partition's own check      -0.15          +0.08        not run
R4-d    R4-c, hold repair keeps the setup margin          -0.21          -0.05        not run
R4-e    R4-c, later clock at the hub's read-data          -0.09          +0.06        not run
        registers
R4-g    R4-d and R4-e together                            -0.36          -0.04        not run
R4-h    R4-g, estimates on the routes scaled              -0.20          -0.06        1
R4-k    R4-h, hold margin 0.1                             -0.76          -0.09        not run
R4-l    R4-h, hold repaired on the routes only            +0.01          -0.09        0
R4-m    R4-l, hold may spend setup down to 0.1            +0.04          -0.10        0
R4-o    R4-m, strong buffers behind tie cells (kept)      +0.03          -0.09        0
======  ================================================  =============  ===========  ===========

Top slack is the finish stage's, on extracted wires, against the view that
the run laid out with (R4-f, R4-i, R4-j and R4-n are in the run table). Every
run routed with no router violation, and results moved by up to 0.5 ns between
runs that differed in one setting, so single figures are not trends.

The hold miss of R4-o is on the ADC inputs of ``u_chan3`` and ``u_chan0``.
The top's own constraints count the ADC input delay from the mean arrival at
the top's registers, which hang ahead of the partitions' registers that take
the samples, while the budget view wants no change before the partitions' own
mean. The ADC port buffers stand in the south strip, where no hold cell may be
placed. The flat run counts both from one mean and has +0.19 ns of hold there.

Against the partition's real views, as sign-off reads them, R4-o passes the
routed-layout check (``make check-route-vdec``) and sign-off's timing group::

    pass: slack: setup 0.530 ns at slow
    pass: slack: hold 0.300 ns at slow
    pass: slack: hold 0.130 ns at fast

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=6.6138 setup_slack_ns=0.57216 hold_slack_ns=0.12288

The base layout gave +0.402 ns and +0.081 ns there.

Flat results
------------

The flat run (``make flat-timing CHECK_STAGE=final``) passes on the base and
R4-o layouts. The base run used the flow's own extraction at both levels.
R4-o used sign-off's extraction of the top, which its timing group had just
written, and the flow's of the partition. Worst slack in ns, setup at the slow
corner and hold at the fast corner, functional mode:

========  ========  ============  ===========  ===========  ==========
instance  group     setup before  setup after  hold before  hold after
========  ========  ============  ===========  ===========  ==========
u_chan0   cfg       +0.581        +0.573       +0.859       +0.752
u_chan0   pix       +3.110        +3.419       +0.411       +0.568
u_chan1   pix       +3.998        +2.267       +0.420       +0.564
u_chan3   cfg       +2.226        +1.718       +0.244       +0.283
u_chan3   bist      +2.924        +2.502       +0.212       +0.287
any       internal  +0.106        +0.106       +0.104       +0.104
top       internal  +0.425        +0.751       +0.145       +0.123
top       ``out_``  +0.062        +0.773       +0.002       +0.075
any       all       +0.062        +0.106       +0.002       +0.075
========  ========  ============  ===========  ===========  ==========

The time that the top takes on each port, worst instance, in ns:

============  ======  ======  ======  ===========  =========
port          budget  base    R4-o    R4-o worst   margin
============  ======  ======  ======  ===========  =========
cfg_rdata     4.40    4.209   4.338   u_chan0      +0.062
cfg_ack       4.40    3.850   3.702   u_chan0      +0.698
cfg_addr      4.20    3.842   3.361   u_chan0      +0.839
bist_addr     4.20    3.882   3.351   u_chan0      +0.849
pix_data      3.30    1.855   3.144   u_chan3      +0.156
adc_data      3.20    2.626   2.641   u_chan1      +0.559
rst_n         2.50    1.919   1.502   u_chan1      +0.998
bist_fail     3.30    1.980   2.633   u_chan0      +0.667
============  ======  ======  ======  ===========  =========

The top now uses more of the ``pix`` budget, which was 1.4 ns spare before,
because the view no longer shows it the partition's own spare. The ``out_``
group went from +0.062 ns setup and +0.002 ns hold to +0.773 and +0.075 ns
without a change at the ``out_ready`` capture path. Insertion delay is
3.38 ns of 5.1 and the port register skew at most 0.38 ns of 0.8, against
0.65 ns in the base run, because the top's port registers now hang later
(mean 3.11 against 2.77 ns at the slow corner).

Hold buffers of the discarded R3 run
------------------------------------

We repeated that run's stages from the base placement with R3's flow and a
hold margin of 0.3 ns. The clock tree stage inserted 2,142 hold buffers and
stopped at the tool's buffer limit, as it also does at 0.2 ns (2,142 in the
base run). The global route stage inserted 1,341, 1,223 of them in one repair
that found 1,831 endpoints under the margin. Its worst hold slack before that
repair was +0.040 ns, so not one endpoint missed hold: every buffer was
padding towards the margin.

The padded endpoints are registers wired straight to one another on the same
leaf of the tree, where the skew is a few picoseconds and the hold slack is
clock-to-output plus a short wire, about 0.1 to 0.25 ns at the fast corner.
938 of the buffers' loads are scan inputs (``SCD``) of the chains' hops,
which the layout times in functional mode because ``scan_en`` is left free,
and 369 are D pins. By module the loads lie in ``u_hub`` (481) and the four
FIFOs (300 to 388 each). On the global routes the slowest nets were two of
``u_fifo3``'s, driven by an ``inv_1`` and a ``nand2_1`` (1.35 and 1.65 ns of
slew), and five hold buffers (``dlygate4sd1_1`` and ``buf_1``) driving their
own loads at 1.1 to 1.6 ns. We did not extract this run, so the 2.7 ns of R3
was not reproduced. A hold margin above the natural slack of a register pair
must not be used at the top, and 0.2 ns stays.

What failed or went unchecked
-----------------------------

* Against the budget view the top misses hold by 0.09 ns on the ADC inputs,
  as above. The flat run, the routed-layout check and sign-off's timing group
  pass there.
* ``u_chan0``'s ``cfg_rdata`` keeps only 0.062 ns of its 4.4 ns. Its path
  runs from the west end of the die to the hub at the east end through weak
  cells (``a22oi_1``, ``nand2_1``).
* Of sign-off only the timing group was run, on R4-m and R4-o. ``early-vdec``,
  the four-state and scan shift checks, the GDS and the rest of sign-off were
  not run. The partition was not rebuilt, and no typical-corner budget view is
  written, since the layout times slow and fast only.

Closure after the RTL changes
-----------------------------

Two RTL changes came after this point (the sync separator's recovery and the
rule for a half A after a half A).
The recovery added about 50 flops, three rows' worth of cells, and the old
floorplan rule, which allowed two rows of difference from the frozen outline,
stopped the partition's floorplan. The outline is now kept while the cells
fill its rows within a point of the planned utilization (56.9% against
56.3%).

The partition then missed setup on its own register-file outputs (R4-p)::

    fail output_setup/func/slow_1p08V_125C: -0.19318 ns (at least 0),
         u_regs.cfg_rdata[12]$_DFF_PN0_/Q to cfg_rdata[12]; 6 of 62 endpoints miss

The register stands 530 um from its north pin. The estimates on the routes gave
its three nets 48, 148 and 145 fF, and extraction 76, 204 and 184 fF, so the
repair on the routes saw +0.21 ns. The partition now scales the estimates'
wire capacitance as the top does (1.35 at the slow corner, 0.88 at the fast
one), and its timing group passes with +0.254 ns of setup and +0.075 ns of
hold (R4-q).

The top laid out on that partition passed sign-off's timing on slack but
broke the slew limit on four pins (1.148 ns at most), and the flat run found
``u_chan0``'s ``cfg_rdata`` over its budget (R4-r)::

    FLAT TIMING FAIL: 1 misses
      the top takes 4.624 ns on u_chan0 cfg_rdata, over its budget of 4.40 ns

Three hold cells (``hold4817``, ``hold4818`` and ``hold4906``, 0.63 ns at the
fast corner) sat at the D pin of ``u_hub.chan_rdata[18]``, which all four
returns share, and the hold slack through them was 1.01 ns after extraction.
Before the global route stage's hold repair, the worst hold slack there read
-0.47 ns and 2,828 endpoints lay under the 0.2 ns margin, so the repair put in
2,250 cells, its limit, and 467 more after the antenna diodes. On the routes
the estimates put the top region's clock leaves 0.34 ns later behind a
partition's clock pin than extraction does (2.35 against 2.01 ns from
``u_chan2``'s pin to that register at the slow corner), and most of that
padding is not needed on the routed top. The slow pins were nets of 0.18 pF
driven by delay cells that the hold repair had sized.

The flow now has an ECO stage on the routed database (``flow/route/eco.tcl``,
stage ``7_eco``). On the extracted wires of both corners it takes hold cells
off every path under a setup target, in path order, as long as the hold slack
through each, less the delay already taken off that path, stays 0.1 ns above
zero. It then repairs slew and capacitance, legalizes, and routes again every
net whose cells changed. With a target of zero it took the three cells off
(R4-s), and ``cfg_rdata`` came to 4.366 ns with ``pix_data`` at 0.034 ns of
margin. With the target at 0.15 ns at the top (R4-t) it took 14 cells off, and
the least margin of any port in the flat run rose to 0.194 ns. The partition
runs the stage with a target of zero, and it has found nothing to do there.

With the hand-off views (R4-u) the partition's timing views and the budget
views are timed on sign-off's extraction, and the ECO took 7 cells off:

=================================  ==========  ==========  ==========  ==========
figure                             R4-r        R4-s        R4-t        R4-u
=================================  ==========  ==========  ==========  ==========
top setup, sign-off timing         +0.356      +0.457      +0.457      +0.729
top hold, sign-off timing          +0.033      +0.033      +0.033      +0.128
top slew                           4 over      pass        pass        pass
flat setup, all paths              --          --          +0.376      +0.401
flat hold, all paths               --          --          +0.035      +0.075
least port margin, flat            -0.224      +0.034      +0.194      +0.184
worst port                         cfg_rdata   cfg_rdata   pix_data    cfg_rdata
=================================  ==========  ==========  ==========  ==========

Slack is in ns; the flat runs of R4-r to R4-t used the flow's own extraction
at both levels, and R4-u the hand-off extraction, which is sign-off's. The
cause, a clock tree estimate on the routes that runs late in the top region,
is not mended; the ECO stage removes its effect on the paths that need the
time. The whole sign-off of these layouts was not run here.
