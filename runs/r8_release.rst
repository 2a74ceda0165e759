R8: metal fill, release 1.3
===========================

R8 is the release run of 1.3. One clean checkout of commit 489c709 ran
``SIGNOFF_RECORD=1 make signoff``, which rebuilt both levels from RTL to GDS
with the fill stage, wrote every hand-off view, ran both checks of the chip
views, and then the whole sign-off of each level and the project's own
checks, in 2,463 s on the machine's 15 cores. On the same build ``make
images``, ``make eco-fill-cap``, ``make model-timing``, ``make ir-chip-feed``
and ``make fill-timing-selftest`` were run::

    vdec_channel: SIGNOFF PASS vdec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    vdec: SIGNOFF PASS vdec: 31 passed; not applicable: frozen, rebuilt, record
    fourstate: PASS
    scan-shift: PASS
    flat-timing: PASS
    fill-timing: PASS

The excerpts are ``r8_signoff_vdec_channel.txt``, ``r8_signoff_vdec.txt``,
``r8_density.txt``, ``r8_fill_timing.txt`` (with ``make eco-fill-cap``),
``r8_chip_views.txt``, ``r8_flat_timing.txt``, ``r8_views_timing.txt`` and
``r8_ir.txt``.

Runs before R8
--------------

FL1 and FL2 were trial builds of the fill stage, not recorded in full. FL1
found that sign-off's extraction gives the same total capacitance with and
without the top's 87,768 fill shapes, and that sign-off's DRC fails pinched
fill pieces (MxFil.a1, MxFil.b), which led to the fitted pieces with the
width and space checks of the tiler. FL3 was a clean ``make signoff`` of
f9cd294, 2,429 s. Every check passed but the top's DRC, with eight MxFil.a1
markers: the ECO had taken single rectangles of a fill piece out round the
nets it routed again, and left slivers of the piece under the least width.
Commit 489c709 takes out whole pieces and fills their place again. The
partition's ECO touched no net, so its layout is the same in FL3 and R8
(equal DEF).

R8 against R7
-------------

=====================================  =====================  ======================
figure                                 R7                     R8
=====================================  =====================  ======================
partition setup, hold (sign-off)       +0.557, +0.100 ns      +0.557, +0.100 ns
top setup, hold (sign-off)             +0.397, +0.103 ns      +0.265, +0.124 ns
flat setup, hold, hand-off SPEF        +0.110, +0.100 ns      +0.220, +0.060 ns
flat setup, hold, without fill         +0.110, +0.100 ns      +0.265, +0.063 ns
flat, worst of the four fill variants  --                     +0.220, +0.056 ns
static IR drop, partition and top      0.101%, 0.106%         0.278%, 0.107%
top fed at the strap ends              0.663%                 0.661%
power, partition and top               31.4, 137.8 mW         31.4, 138.2 mW
Activ, assembled                       32.7%                  38.97%
GatPoly                                20.5%                  21.58%
Metal1                                 28.2%                  41.80%
Metal2                                 15.5%                  38.64%
Metal3                                 17.3%                  40.16%
Metal4                                 17.9%                  42.04%
Metal5                                 4.3%                   38.02%
TopMetal1                              8.2%                   38.34%
TopMetal2                              8.7%                   46.92%
whole run                              3,940 s                2,463 s
=====================================  =====================  ======================

R7's densities are those of the runset on release 1.2's GDS. The top's
setup fell by 0.132 ns. The top's ECO now runs two rounds on the filled
database and sizes drivers for slew in place of the slew repair, and its
worst path is a partition output into the top. The partition's static drop
rose from 0.101% to 0.278% at the same power, still under the 1.5% of each
level. The cause was not traced in this run. The partition's layout differs
from R7's in its decap cells and its fill, and the grid is unchanged. R8's
whole run was shorter than R7's, which we take as the machine's load, since
the top's DRC took about the same time (1,157 s against 1,554 s).

The fill
--------

The ECO's own extraction counts the fill (``make eco-fill-cap``): the
partition reads 172.06 pF of wire capacitance without its fill and 183.56 pF
with it (+6.7%, median net +5.0%), the top 227.58 and 230.36 pF (+1.2%). The
abstract check reports no fill nearer than 3.00 um to the keep-out, the 124
strap-end strips or the edge on any layer. The fill timing table and its
self-test (a missing clock net, a DEF without fill and a result without hold
slack each fail it) passed. The clock nets that the fill kept off (789 in the
partition, 719 at the top) and those of ``make fill-timing`` had the same
counts. Their names were not compared.

What stays open
---------------

The top region's utilization (42.5% placed, R6) and the partition's routed
utilization stay as in release 1.2, and ``check-floorplan-vdec`` fails on the
first as listed in ``signoff/pending``. The partition's IR drop rise is
unexplained. The worst 800-um window of each layer is not reported by the
runset. Nothing in this run was skipped.

CI (``.ci/run``) ran with an empty ``HOME`` on a clean clone of 04fac86,
which adds only ``make eco-fill-cap`` to 489c709, and passed 10 steps with
one open (``check-floorplan-vdec``) and none failed, in 648 s.
