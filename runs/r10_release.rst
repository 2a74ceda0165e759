R10: the next base revision, release 1.5
========================================

R10 is the release run of 1.5. One clean checkout of commit 56c3d01 ran
``SIGNOFF_RECORD=1 make signoff`` with an empty build folder. It laid both
levels out from the RTL, with functional ECO 1 in the sources, ten new clock
gates in the partition and spare cells in both levels, at release 1.4's
outlines, pins, keep-out and floorplan; wrote the hand-off views and the
chip's abstract and timing models; signed off both levels and ran the
project's own checks, in 3,473 s::

    vdec_channel: SIGNOFF OPEN vdec_channel (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    vdec: SIGNOFF OPEN vdec (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, record
    fourstate: PASS
    scan-shift: PASS
    flat-timing: PASS
    fill-timing: PASS
    check-floorplan-vdec_channel: PASS
    check-floorplan-vdec: OPEN, listed in signoff/pending (build/signoff-check-floorplan-vdec.log)
    check-floorplan-selftest: PASS
    model-timing: PASS
    ir-chip-feed: PASS
    clock-tree: PASS
    eq-bench: OPEN, listed in signoff/pending (build/signoff-eq-bench.log)
    eq-trace: PASS

Every verdict came from this one pass. Neither level is signed off: the
partition's only open item is its power goal (``goals:power_mw``, 29.19 mW
against 25.1 mW, listed in ``signoff/pending`` after the three attempts of
run record PW2), and the top's only open item is ``levels``, which stays open
while the partition's run is open. Every other check of both levels passed,
DRC, LVS, the top's density and its planted faults among them. The two own
checks that stay open are listed as before: the top region's utilization
(``check-floorplan-vdec``) and the equalizer runs' bounds at 1 and 2 LSBs and
in the first frame after a reset (``eq-bench``). ``make model-timing`` and
``make ir-chip-feed``, which R9 did not rerun, ran here. The excerpts are
``r10_signoff_vdec_channel.txt`` and ``r10_signoff_vdec.txt``; the own checks'
outputs are ``r10_flat_timing.txt`` (with every gate enable's slack),
``r10_fill_timing.txt``, ``r10_chip_views.txt``, ``r10_views_timing.txt``,
``r10_ir.txt``, ``r10_clock_spares.txt`` and ``r10_eq_bench.txt``.
``runs/signoff.csv`` holds R10's figures, which the sign-off command wrote.

Against release 1.4
-------------------

Release 1.4's figures are R9's: the ECO'd partition (``vdec_channel_eco1``)
and the top around it (``vdec_eco1``); flat figures from R9's own checks on
the ECO's tree.

=======================================  =====================  =====================
figure                                   release 1.4 (R9)       release 1.5 (R10)
=======================================  =====================  =====================
partition power at the workload          31.45 mW               29.19 mW (goal 25.1)
  clock network / flops                  8.31 / 19.29 mW        7.71 / 17.60 mW
top's own power (vdec less 4 partitions) 12.50 mW               13.38 mW
vdec power                               138.29 mW              130.15 mW
partition setup / hold                   +0.557 / +0.096 ns     +0.542 / +0.115 ns
top setup / hold                         +0.265 / +0.124 ns     +0.145 / +0.121 ns
flat setup / hold, hand-off extraction   +0.220 / +0.066 ns     +0.072 / +0.049 ns
flat, fill counted                       +0.220 / +0.058 ns     +0.072 / +0.038 ns
least port budget margin, fill counted   0.076 ns (cfg_rdata)   0.125 ns (cfg_rdata)
partition clock latency / skew           1.735 / 0.460 ns       1.460 / 0.138 ns
partition port skew (sign-off)           0.367 ns               0.076 ns
top clock latency / skew                 3.003 / 0.248 ns       2.858 / 0.210 ns
top port skew (sign-off)                 0.109 ns               0.062 ns
clock slew at typical, partition / top   65.3 / 66.3 ps         68.3 / 64.8 ps
flat insertion delay, slow               3.355 ns               3.189 ns
flat port register skew, slow            0.201 .. 0.302 ns      0.403 .. 0.484 ns
flat port register skew, fast            0.086 .. 0.174 ns      0.196 .. 0.236 ns
partition clock tree cells               731 (532 leaf)         762 (561 leaf)
top clock tree cells                     648 (420 leaf)         686 (444 leaf)
clock gates, partition / top             57 / 66                67 / 66
static drop, partition / top             0.278 / 0.107%         0.108 / 0.099%
top drop fed at the strap ends           0.661% (R8)            0.616%
partition cell area                      503,521 um2            515,066 um2
partition cells after synthesis          25,688                 25,730
coverage, partition lines / branches     98.5 / 96.1%           98.6 / 96.1%
coverage, top lines / branches           98.7 / 96.5%           98.7 / 96.5%
mutants, partition all / control        86.7 / 85%             90 / 100%
mutants, top all / control               90 / 80%               93.3 / 85%
line cycles (throughput)                 4,480                  4,480
DRC, LVS, density                        clean, clean, pass     clean, clean, pass
=======================================  =====================  =====================

The partition's power went down by 2.26 mW against R9 and by 3.29 mW against
the same RTL laid out afresh without the new gates (PW2a, 32.48 mW): the ten
gates took 3.17 mW, the slower leaf edges 0.86 mW, and the spare cells added
0.74 mW. The top's own power rose by 0.88 mW: its 45 spare flops on the tree
with their leaves (about 0.4 mW) and a tree with 38 more cells (clock
network power 5.09 against 4.43 mW).

The partition's tree is 0.27 ns shorter than release 1.4's, which is within
the spread of layouts of this netlist (1.34 to 1.63 ns in the PW2 runs), and
its port registers therefore clock further ahead of the top's: the flat port
register skew rose to 0.40 to 0.48 ns at the slow corner, inside the 0.8-ns
limit. Partition skew fell from 0.460 to 0.138 ns, since release 1.4's ECO
flops no longer hang on an early leaf. The top's setup fell from +0.265 to
+0.145 ns and the flat figure from +0.220 to +0.072 ns, on the scan ports of
``u_chan3`` in the functional mode and the top's own paths; every group and
port budget passes.

The top's static drop fell to 0.099%, and the partition's to 0.108% from
release 1.4's 0.278%, which run record IR1 had traced to the solver's reading
of overlapping decap pins; whether this layout's decaps still overlap was not
traced.

Clock gates and spare cells
---------------------------

The flat run times every gate's enable against its own gate's clock: 67
gates in each partition instance, worst +1.308 ns (``u_overlap_gate``), and
66 at the top, worst +0.964 ns (``u_hub.u_chan_rdata_gate``, release 1.4's),
none untimed (``r10_flat_timing.txt``).

The partition carries 50 clusters, 750 spare cells beside 28,264 placed cells
without them (2.7%), every logic cell within 97.3 um of one; the top 45
clusters, 675 spare cells beside 10,105 (6.7%), every logic cell within
99.2 um of one, 5 of its spare flops on ``rclk`` and 40 on ``vclk``. The
partition's chains hold 952, 952, 952 and 950 flops (939 each in release
1.4, with the 50 spare flops), and the top's 844, 844, 839 and 101. Scan
shift passes through every chain of the routed layout.

Pins
----

Release 1.5 does not keep release 1.4's pin places. The floorplan stage ran
the pin placer on the new netlists within each group's edge, layer and range,
as every release before did, and the places follow the netlist: against
release 1.4's abstract, 213 of the top's 240 signal pins moved (ADC buses by
up to 77.8 um, the register port by up to 64.7 um, the output stream by up to
36.5 um, the scan pins by up to 27.8 um; ``vclk`` and ``vrst_n`` stayed), and
105 of the partition's 134. Edges, layers, ranges and names are unchanged,
and the abstract check holds R10's abstract to R10's layout.

After R10, the floorplan stage was made to place every signal pin at its
release 1.4 place, from lists written out of R9's routed DEFs, in a working
tree that was not committed. Both levels then had release 1.4's pins line for
line. The partition closed as before (sign-off timing +0.597 / +0.105 ns,
29.42 mW), but the top did not within the session: the top's hold at the FIFO
3 SRAM's BIST address pins came out at +0.002 ns in sign-off, and the route
ECO's two delay cells there were placed 134 to 168 um from the pins, on the
far side of the macro, which broke the pins' slew limit (1.64 ns against
0.595 at the slow corner). Three fixes were tried on that build: placing the
delay cell at the row fill nearest its load pin (slew 1.05 ns and a hold
miss of 0.007 ns on a third pin), a buffer in place of the delay cell
(slew 1.07 ns against 1.0 on the hold cell before it) and placing the cell at
the row fill nearest its driver (slew 1.64 ns, legalization moved it
174 um). None was kept, and the pin places stay open for the next revision.

Continuous integration
----------------------

The CI script ran on a clean clone of commit f98c00c (release 1.5 with its
records and documents) with an empty HOME: 12 passed, 2 open
(``check-floorplan-vdec`` and ``eq-bench``, both in ``signoff/pending``),
0 failed, in 1,012 s.
