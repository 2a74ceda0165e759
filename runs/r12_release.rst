R12: five faults mended, release 1.7
====================================

R12 is the release run of 1.7. One clean checkout of commit 44d7cd7 ran
``SIGNOFF_RECORD=1 make signoff`` (build in its own folder), beside a CI dry
run and a diagnostic run on the same machine, which stretched it to 2 h 48 min. Every verdict came from this one pass. ``vdec_channel`` is SIGNOFF
OPEN with 24 checks passed, open on ``bench``, ``coverage``, ``mutants``,
``gatesim`` and ``goals`` (power 30.13 mW against 25.1 mW); ``vdec`` is
SIGNOFF OPEN with 26 passed, open on the same four and ``levels``, which
follows the partition. Each open item is a row of ``signoff/pending``. The
project's own checks passed, with ``check-floorplan-vdec/utilization`` and
the listed equalizer figures open. Excerpts: ``r12_signoff_vdec.txt``,
``r12_signoff_vdec_channel.txt``, ``r12_flat_timing.txt``,
``r12_fill_timing.txt``, ``r12_views_timing.txt``, ``r12_ir.txt``,
``r12_clock_tree.txt``, ``r12_eq_bench.txt``.

Faults mended
-------------

Five faults of release 1.6's RTL were found by runs of its partition and top
(the partition also at ``EQ_TAPS`` 16), each with its cause in the RTL. Each
new test lives in an extra bench of its level, since the two main benches are
held to their released text, and each was run on release 1.6's RTL and on
44d7cd7's, in Verilator and in the simulator, with the same verdicts.

============================  ==========================================  ==========================  ==========================
fault                         test                                        release 1.6                 44d7cd7
============================  ==========================================  ==========================  ==========================
carrier loop alternating      ``vdec_channel_chroma_tb``                  worst phase error 45.88     1.17 degrees, pass
quarter turns                 ``test=chroma_band``: start errors 1.2      degrees, 120 errors
                              degrees either side of +/-45 and
                              +/-135 degrees, both rates
chroma gain swinging 2.6%     ``test=chroma_gain``: 75% magenta,          worst departure 2.87%;      0.70%; mean 1.0016 /
line to line                  +/-200 ppm and 3 ppm, both rates            mean 1.0136 / 1.0164        1.0047, pass
                                                                          at 3 ppm, fail
``PHASE_INC`` moved at every  ``vdec_channel_lock_tb``                    -1,756, -837, -2,258,       0 LSB in every case;
vertical sync by half B's     ``test=halfb_level``: half B -5, -12, -15   -752, +4,014 LSB; half B    half B within 0.002
offset or gain                codes, gain 1.05 and 0.80                   up to 0.044 pixel off       pixel
``LINES`` one drop too many   ``test=reset_index``: resets ending at      3 for n = 192 .. 218,       2 in all 43 cases
after a reset                 n = 185 .. 232 in half-B and blanking       2 otherwise
                              intervals
the same after a spurious     ``test=spurious_a``: a sync-like pulse      3 against 2                 2 and 2
pulse read as half A          with an A tag in half B
``vrst_n`` changing the       ``make check-reset-reach`` on the top's     reg_ack data, the read      none; four synchronizer
``rclk`` side between edges   synthesized netlist                         data and crossing gates'    first stages, as
                                                                          enables reached             expected
============================  ==========================================  ==========================  ==========================

Carrier loop
  The fine region (``S_sin`` not negative, ``|S_sin| >= |S_cos|``) and the
  quarter turn met at 45 degrees with no margin, and a quarter turn moves the
  measured angle by about a degree more or less than 90 (the burst's ADC
  codes, the double-frequency residue and the table's rounding), so an error
  just past one boundary was turned to just past the other and back. The
  fine region now reaches ``|S_cos| <= 1.125 S_sin`` (48.4 degrees). A turned
  error would have to be misread by more than twice the margin to be turned
  back. The boundary at 135 degrees needs no margin of its own, since both
  decisions there land near +/-45 degrees. On release 1.6 the sweep failed
  20 cases at each rate, at 44.6 .. 45.0, -44.0, -44.2, 135.8, 136.0 and
  -135.0 .. -135.4 degrees (the bench's start error is the mean first-burst
  angle over eight start phases, so its bands sit about a degree from the
  46.0 .. 46.2 degrees that a single start phase shows).

Chroma gain
  The update ``(8192 - S_sin) / 8`` took out each reference burst's whole
  error, and a 64-pixel window holds 8.16 subcarrier cycles, so up to 1.9% of
  double-frequency products stayed in each sum. Each burst pixel now adds the
  products of the pixel two places on and the sums are halved, which puts a
  null at twice the subcarrier (gain 0.03) and keeps every loop constant.
  About 0.7% remains from the burst's ADC rounding, and it moves slowly from
  burst to burst at some offsets, so once two bursts in a row lie within 3.6
  degrees an error under 1.6% moves the gain by a quarter of itself.

Sync edges across the vertical sync
  A broad pulse is not a qualified sync, so through the vertical sync
  intervals the clamp and the slicer's tip kept the last half B's values.
  The broad pulses' edges and the first horizontal sync's after them were
  placed from a porch away from 0 and divided by another interval's tip.
  Both parts were needed: with the clamp alone the bench still read -1,756
  LSB at -12 codes, with the divisor alone -1,003. The edge area is now
  divided by the pulse's own tip mean (n = 16 .. 47), which a broad pulse has
  too, and an on-time vertical sync interval takes its clamp from n = 1,800
  .. 1,823, after the pulse, applied from n = 1,824. A first version that
  took the slicer's tip level from broad pulses gave the same figures but
  changed a level that the equalizer's cycle model follows, and ``make
  eq-trace`` failed on it.

Pixel 0 away from the grid
  After ``rst_n`` rose the accumulator ran free from index 0 until the first
  half-A restart, passed 0 again away from that grid, and the resampler
  flagged pixel 0 from the index alone, so a false start of half A reached
  line assembly. Pixel 0 is now marked only once a restart has set the grid.
  The same happened after a spurious pulse read as half A, which restarted
  the accumulator: an edge that the lock rejects as more than eight samples
  off the period no longer restarts it.

Register hub
  ``vrst_n`` went straight from its pin into the reset of the ``rclk`` side's
  crossing control, whose outputs feed ``reg_ack``'s data and the enable of
  the read data's clock gate, both reset by ``rrst_n`` alone. It now reaches
  that side through a reset synchronizer on ``rclk`` (which catches a pulse
  of any width, also while ``rclk`` stands) and a ``sync_2ff``, whose level
  withdraws the request and holds back acknowledges and new requests on
  ``rclk`` edges. The notice reaches the ``rclk`` side two to three edges
  after ``vrst_n`` falls, while the video side leaves a short reset sooner
  and would see the old request again and carry it out before the ``rclk``
  side issues it anew, so after its reset the video side now takes a request
  only once it has seen the request level low, and its request synchronizer
  resets to a raised request. Sign-off's crossing check passed on both RTLs:
  it ends at the reset synchronizer's flops and does not judge reset
  crossings. ``scripts/check_reset_reach.py`` follows an asynchronous reset
  assertion through registers that it clears and the logic behind them to
  any register of the other clock that it does not reset. On release 1.6 it
  reached ``reg_ack``'s data and the enables of ``u_rdata_gate`` and
  ``u_cross_gate`` through ``u_cross_reset``; on 44d7cd7 nothing but four
  synchronizer first stages. ``rrst_n`` into ``vclk`` reaches
  ``u_hub.video_seq`` on both, which takes ``cross_seq``, feeds only the
  status synchronizer and is compared only with a request issued after the
  reset, so the target allows it by name. ``vdec_reset_tb`` sweeps
  ``vrst_n`` in 2.9-ns steps over five ``rclk`` periods before an
  acknowledge, with pulses of 1.7, 9.3 and 151.9 ns, and stops ``rclk``
  around a reset. Zero-delay simulation can't show a metastable capture, so
  it passes on release 1.6 as well, and it is not the fault's test. It
  failed with ``vrst_n`` cut off the ``rclk`` side ("no acknowledge"), and
  both its runs failed with the request arming taken out while the request
  synchronizer resets raised.

The held run ``test=vreset``
----------------------------

The top bench is held to its released text. Its run ``test=vreset`` sweeps
``vrst_n`` from 0 to 40 ``vclk`` cycles after a request and fails a read
acknowledged after ``vrst_n`` fell unless it returns the reset value, and a
write so acknowledged unless it takes effect after the reset. That encodes the
register port's rule of release 1.6, which it met only through the asynchronous
path that was the fault. With ``vrst_n`` seen through a synchronizer, an
acknowledge already in the status synchronizer still rises on the first two
``rclk`` edges after the assertion, with the outcome from before the reset.
Any port free of that path has such a window, because the decision at the
acknowledge's edge can only use flops sampled at an earlier edge. Sweep points
24 to 32 (``vrst_n`` 11 to 64 ns before the acknowledge) fail, 10 errors::

    fail run/test=vreset: BENCH FAIL: vreset cycle 53604: sweep 24: read acknowledged after vrst_n returned 00000003, expected the reset value 1

The interface specification, section Resets, states the new rule. The run is
listed at both levels (the partition's bench check runs the top bench), and
so are the three checks that sign-off runs only when every run passes:
coverage, mutants and the gate-level runs (whose other 22 items passed at
each level), and ``bench-seeds/vreset`` (every seed). ``make
function-without-vreset`` runs coverage, mutants and the gate-level runs on a
copy of each configuration whose bench list leaves that one run out, as a
diagnostic beside sign-off:

==========================  ==========================  ==========================
diagnostic, no test=vreset  partition                   top
==========================  ==========================  ==========================
coverage, lines / branches  98.6 / 96.1%                98.7 / 96.5%
mutants, all / control      28 of 30 / 20 of 20         27 of 30 / 16 of 20
==========================  ==========================  ==========================

These are the CI dry run's, on commit 2c9ac0b (below). The bars are 26 of 30
and 14 of 20. The top's survivors are a ``bist_fail`` bit, bit 12 of the
burst sine's magnitude (used only when the sum is negative), a bank's BIST
clock pin, ``vsync`` never reset, ``bist_hold`` at a line start, the BIST
write enable and the equalizer's near-blank bound. They are listed here and
have no better test yet.

In R12's own ``make signoff`` (commit 44d7cd7, before the better chroma
checks below) the same diagnostic passed with the gate-level runs as well:
partition coverage 98.6 / 96.1%, 22 of 22 gate-level runs, mutants 26 of 30
and 20 of 20; top coverage 98.7 / 96.5%, 22 of 22 gate-level runs, mutants
27 of 30 and 16 of 20.

Two partition survivors of the first diagnostic run, in the new gain logic
(``gain_settled`` stuck at 0) and in the chroma low-pass (bit 5 of the Cr sum),
got better tests in commit 795510f, after R12's commit: alternate half-A
bursts 0.5% strong and weak with the settled gain steps held to 0.75%, and a
ramp on which Cb equals Cr whose means must agree within 0.03 code. With
them the partition's draw reads 28 of 30 and 20 of 20 (the two survivors left,
``u_assembly.tag7`` and ``u_sync.run`` never reset, can't be seen at the
ports, since both load their reset value at the first clock edge inside any
reset that the synchronized ``rst_n`` gives).

Flow
----

Floorplan window
  The mended demodulator adds about 400 cells, and the partition's cells fill
  57.7% of the free rows at the floorplan against the planned 56.3%. The
  frozen outline's window, one point until now, is 1.5 points. Placement
  reads 61.3%, within the floorplan check's 62%.

Slew at the top
  Two trial layouts of the new RTL broke the 1.0-ns slew limit at the top:
  ``u_hub._1100_/B`` 1.08 ns and ``u_bist.ready_q[2]`` 1.026 ns, each on a net
  that placement's repair had given a delay cell as its driver
  (``rebuffer385``, ``sg13g2_dlygate4sd3_1``). The route ECO sizes a breaking
  driver up, and a delay cell has no larger size. It now puts a ``buf_4``
  beside such a driver for the whole net. In the second trial it added
  ``eco_slew8899`` after ``rebuffer385`` and left 0 violations, and R12's
  electrical checks pass at both levels.

Equalizer runs
  With the edges after a vertical sync placed right, the predicted training
  runs in the blanking intervals that follow it (release 1.6's misplaced edges
  had stopped it there: in the partition's 2-LSB run the gate's cycles went
  from 48,870 to 68,733), and at 1 and 2 LSBs, where the loop moves on every
  training sample, the DC gain wanders further. Against release 1.6:

  ===================================  ============  ============  =======
  figure (``make eq-bench``)           release 1.6   R12           bound
  ===================================  ============  ============  =======
  top, 1 LSB, reset / switch           0.28 / 0.55%  0.35 / 0.70%  0.24%
  top, 2 LSBs, reset / switch          0.85 / 0.51%  1.04 / 1.10%  0.49%
  partition, 1 LSB, reset / switch     0.31 / 0.22%  0.25 / 0.48%  0.24%
  partition, 2 LSBs, reset / switch    0.24 / 0.04%  1.03 / 1.00%  0.49%
  ===================================  ============  ============  =======

  All stay within the swing of about five moves that the plan derives, and
  the 4- and 8-LSB runs and the sweep are unchanged. The rows of
  ``signoff/pending`` give the new figures, three of them new.

Against release 1.6
-------------------

=======================================  =====================  =====================
figure                                   release 1.6 (R11)      release 1.7 (R12)
=======================================  =====================  =====================
partition cells after synthesis          25,730                 26,157
partition placed utilization             60.8%                  61.3%
partition power at the workload          29.42 mW (goal 25.1)   30.13 mW (goal 25.1)
  clock network                          7.95 mW                8.56 mW
vdec power                               130.75 mW              133.79 mW
partition setup / hold                   +0.597 / +0.105 ns     +0.543 / +0.102 ns
top setup / hold                         +0.462 / +0.134 ns     +0.269 / +0.096 ns
flat setup / hold, hand-off extraction   +0.435 / +0.120 ns     +0.416 / +0.096 ns
least port budget margin                 0.145 ns (pix_data)    0.220 ns (adc_data)
partition clock latency / skew           1.598 / 0.159 ns       1.600 / 0.152 ns
top clock latency / skew                 2.853 / 0.226 ns       3.115 / 0.361 ns
top port skew (sign-off)                 0.063 ns               0.215 ns
flat insertion delay, slow               3.200 ns               3.515 ns
flat port register skew, slow            0.283 .. 0.366 ns      0.528 .. 0.651 ns
partition / top clock tree cells         767 / 676              789 / 726
static drop, partition / top             0.112 / 0.154%         0.169 / 0.102%
top drop fed at the strap ends           0.621%                 0.636%
chip models, largest difference          25.2 ps                22.4 ps
line cycles (throughput)                 4,480                  4,480
DRC, LVS, density                        clean, clean, pass     clean, clean, pass
=======================================  =====================  =====================

The partition's power rose 0.71 mW, 0.61 mW of it in the clock network, with
the demodulator's wider burst sums and its new flags. The top's clock grew by
0.26 ns and its skew with it. Part of it was traced after the run: the
floorplan stage packs every load of ``vrst_n``'s input buffer into the pocket
beside the clock entry, and that now includes the hub's new reset
synchronizer on ``rclk`` (placed at x 415 um, the hub at the east end), so the
``rclk`` tree crosses the die. The chip models read the ``rclk`` insertion at
1.80 to 2.10 ns (0.40 to 0.44 ns in R11) and the register port's hold at the
fast corner at +0.029 ns. Every check passes, and the plan lists it under
Known weaknesses with the fix (pack only the ``vclk`` loads). Why the
``vclk`` tree grew was not traced.

Continuous integration
----------------------

The CI script ran on a clean clone of commit 2c9ac0b (R12's commit with the
seed runs keyed, the better chroma tests and the diagnostic target run side by
side) with an empty HOME, beside R12: 15 passed, 3 open
(``check-floorplan-vdec``, ``eq-bench``, ``bench-seeds``), 0 failed, in
49 minutes. An earlier dry run of commit 8812b78 failed only on
``bench-seeds``, whose result was not yet keyed.

Not run
-------

The gate-level runs of the diagnostic ran in R12's ``make signoff`` only, not
in CI. ``vdec_reset_tb`` can't show a metastable capture, so it passes on
release 1.6 as well and is not the hub fault's test; ``make
check-reset-reach`` is. The chroma bench's band run was not repeated in the
simulator after commit 795510f (Verilator only).
