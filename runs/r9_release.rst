R9: functional ECO 1, release 1.4
==================================

R9 is the release run of 1.4. One clean checkout of commit 0cc5a92 ran
``SIGNOFF_RECORD=1 make signoff``. It rebuilt release 1.3 from RTL to GDS
with its hand-off views and signed off both levels, ran the project's own
checks on it, then applied functional ECO 1 to a copy, laid the change out on
release 1.3's routed and filled partition, built the changed partition's
views and the top GDS around them, signed off ``vdec_channel_eco1`` and
``vdec_eco1``, and ran the own checks on the ECO's tree, the ECO's bench on
both RTLs and the cycle model on the probe, in 6,151 s::

    vdec_channel: SIGNOFF PASS vdec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    vdec: SIGNOFF PASS vdec: 31 passed; not applicable: frozen, rebuilt, record
    fourstate: PASS
    scan-shift: PASS
    flat-timing: PASS
    fill-timing: PASS
    eco1-build: PASS
    vdec_channel_eco1: SIGNOFF PASS vdec_channel_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    vdec_eco1: SIGNOFF FAIL vdec_eco1 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, record
    eco1-checks: PASS
    eco1-top-unchanged: PASS
    eco1-bench: OPEN, listed in signoff/pending
    eq-trace: PASS

``vdec_eco1`` failed only its faults check. Its planted fault of the chip
views damages a copy of the top's timing model around the changed partition,
and make signoff signed the ECO off before ``eco1-checks`` had built those
models, so the fault's clean run found no model. Commit 168ad9a moves the
ECO's own checks ahead of its sign-off and changes nothing else. On R9's
build, with the models in place, ``--only faults`` passed (2 of 2), and the
whole sign-off of ``vdec_eco1`` was run again::

    SIGNOFF PASS vdec_eco1: 32 passed; not applicable: rebuilt, record

The top's figures equal release 1.3's: setup +0.265 ns, hold +0.124 ns, power
138.3 mW (138.2 in R8), static drop 0.107%, DRC and LVS clean with the
changed partition inside, the kit's density rules passed, and its ``[frozen]`` table finds
no cell added, removed or resized against release 1.3's netlist.
``make eco1-top-unchanged`` finds the top's DEF equal to release 1.3's.
Commit 168ad9a with the fixed order ran the CI script on a clean clone with
an empty HOME: 14 passed, 2 open (``check-floorplan-vdec`` and
``eco1-bench``, both in ``signoff/pending``), 0 failed, in 1,245 s.

The trace that led to the ECO is run record E1, and the partition's static
drop is explained in run record IR1.

Release 1.3 again
-----------------

The base configurations reproduce R8. Both levels give SIGNOFF PASS with the
same figures: partition setup +0.557 ns and hold +0.100 ns, top setup +0.265
ns and hold +0.124 ns, power 31.4 and 138.2 mW, static drop 0.278% and
0.107%. The four-state, scan shift, flat timing and fill timing checks pass
as in R8.

The ECO on the partition
------------------------

The layout stage found two registers with a new next state
(``u_eq.error_up``, ``u_eq.error_down``) and three new ones
(``u_eq.moved[0..2]``) by comparing the two syntheses. Of the new cones, 82
nets already existed in the layout and were read where they are, so 32 gates
were enough, with three scan flops and three delay cells on their new scan
links, 38 cells in all, in the place of 72 row fill cells and decaps. The
ten gates of the old cones that the change left without a load were removed.
No placed cell moved and none was resized. The new flops joined the chain of
``scan_in[3]``, which grew from 936 to 939 flops.

=========================  =========  ===========  =================
``[frozen]`` figure        R9         goal         estimate
=========================  =========  ===========  =================
cells added                38         at most 85   62 and hold cells
cells removed              10         at most 15   11
cells resized              0          at most 10   0 to a few
cells moved                0          0            0
nets routed again          94         at most 210  about 135
=========================  =========  ===========  =================

The estimate was made from the cone difference of an earlier version of the
patch (56 gates), before the distances were formed side by side, and it was
written after the layout stage's first trial runs. Sign-off counts the new
nets with the layout's nets that were routed again.

===============================  ====================  ====================
figure                           release 1.3 (R9)      ECO 1 (R9)
===============================  ====================  ====================
partition setup, slow            +0.557 ns             +0.557 ns
partition hold, fast             +0.100 ns             +0.096 ns
partition power                  31.42 mW              31.45 mW
partition static drop            0.278%                0.278%
flat setup, slow, hand-off SPEF  +0.220 ns             +0.220 ns
flat hold, fast                  +0.060 ns             +0.066 ns
least partition budget margin    0.076 ns (cfg_rdata)  0.076 ns (cfg_rdata)
flat with fill, worst variant    +0.220, +0.058 ns     +0.220, +0.058 ns
insertion delay, slow            3.355 ns              3.355 ns
port register skew, slow         0.201 .. 0.302 ns     0.201 .. 0.302 ns
scan chains of the partition     939, 939, 939, 936    939 each
===============================  ====================  ====================

A first layout of this version failed sign-off's DRC on ten filler spaces
(M3Fil.c once, M4Fil.c nine times), where new routes had left the reach of
the old wires round which the fill was taken out. The stage now takes out
the fill round the new wires as well before it fills again, and the DRC is
clean.

The ECO's bench
---------------

``make eco1-bench`` runs the ECO's added runs on its RTL and on release
1.3's. The worst figure of each run, ECO against release 1.3:

========================  =========================  ==========================
run                       ECO 1                      release 1.3
========================  =========================  ==========================
top ``eq_probe``          pass                       fails: tag 19 codes, seam
                                                     4.65%, height 10 codes
top ``eq_step`` 1 LSB     DC gain 0.55% (0.24)       the same
top ``eq_step`` 2 LSBs    DC gain 0.85% (0.49)       the same
top ``eq_step`` 4 LSBs    pass                       fails: DC gain 3.00%, seam
                                                     3.03%, height 7 codes
top ``eq_step`` 8 LSBs    pass                       fails: tag 17 codes, seam
                                                     4.30%, height 10 codes
top ``eq_sweep``          DC gain 2.15%, seam        fails: tag 6 codes, seam
                          2.62%, height 6 codes      7.04%, height 15 codes
partition 1 LSB           DC gain 0.31% (0.24)       the same
partition 2 LSBs          pass                       the same (pass)
partition 4 LSBs          pass                       fails: seam 2.83%, height
                                                     6.2 codes
partition 8 LSBs          pass                       fails: tag 8 codes, seam
                                                     5.24%, height 10.7 codes
partition ``eq_sweep``    pass                       fails: seam 3.15%, height
                                                     7.15 codes
========================  =========================  ==========================

Bounds: line tag 4 codes, DC gain one move (given in parentheses where it
is missed), seam gain 2.06%, sync height 4.62 codes. Every figure of every
run is in ``r9_eco1_bench.txt``.

At 4 and 8 LSBs every run passes on the ECO's RTL but the top's sweep, and
each fails on release 1.3's. At 1 and 2 LSBs the two RTLs give the same
figures, since the ECO leaves those steps as released. The misses stand in
``signoff/pending`` under ``eco1-bench``.

The cycle model follows each RTL in all 156,829 cycles of the probe at seed
6, the released model against release 1.3 and the ECO's against the ECO
(``make eq-trace``), and the released model departs from the ECO's RTL at
the first move that the new rule holds back.

What was not run or not met
---------------------------

* ``eco1-bench`` misses the bounds above at 1 and 2 LSBs (the loop as
  released) and in the first frame after a reset in the top's sweep at 8
  LSBs. Both are listed in ``signoff/pending`` and the design plan's section
  Known weaknesses.
* The whole of ``make signoff`` did not end with every verdict passing in one
  run: ``vdec_eco1`` needed its second sign-off on the same build, after the
  order of the steps was fixed.
* The ECO's estimate was written after its layout stage's first trial runs.
* The partition's sign-off reads clock skew 0.460 ns and port skew 0.367 ns
  on the ECO's layout, against 0.164 and 0.094 ns for release 1.3. The new
  flops hang on an early clock leaf (about 0.25 ns ahead of its neighbours);
  every timing check passes, and it was not traced further.
* The released runs of both benches pass on the ECO's RTL at seeds 1 to 8 in
  the simulator (96 and 56 runs), and at seed 1 in sign-off's bench. The
  ECO's own runs were run at seed 1 only in R9.
* The top's DEF is held to release 1.3's by a byte comparison, not by the
  sign-off command's ``[frozen]`` table, which refuses a start equal to the
  final layout.
* Sign-off's static drop of the partition reads 0.278% in both trees, the
  solver's reading at the decaps (run record IR1).
