R5: release 1.0
===============

One clean checkout of commit 0891e2b ran ``SIGNOFF_RECORD=1 make signoff``
and then ``make views``. The first rebuilt both levels from RTL to GDS, wrote
the hand-off views, ran the whole sign-off of each level and the project's
own checks, all in 2,207 s on the machine's 15 cores. ``make views`` then had
nothing left to build. Both levels end SIGNOFF PASS, and the four-state, scan
shift and flat timing checks pass::

    vdec_channel: SIGNOFF PASS vdec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    vdec: SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    fourstate: PASS
    scan-shift: PASS
    flat-timing: PASS

The run wrote ``signoff.csv``, and the excerpts of both reports are
``r5_signoff_vdec_channel.txt`` and ``r5_signoff_vdec.txt``. The flat run's
whole table is ``r5_flat_timing.txt``, and ``r5_views_timing.txt`` is
``make model-timing`` on the same build, the top timed alone through the
partition's Liberty beside the flat run.

=====================================  ===================  ===================
figure                                 ``vdec_channel``     ``vdec``
=====================================  ===================  ===================
setup slack, slow corner, 5% OCV       +0.254 ns            +0.729 ns
hold slack, slow and fast corners      +0.075 ns            +0.128 ns
cells after synthesis                  25,830               7,226
die, um                                876.96 x 1,466.64    3,588.00 x 1,924.02
static IR drop                         0.073%               0.108%
power (the top with its partitions)    31.8 mW              139.3 mW
line and branch coverage               98.5%, 96.1%         98.7%, 96.5%
mutants caught, all draw               26 of 30             27 of 30
mutants caught, control draw           17 of 20             16 of 20
DRC, LVS, router violations            clean, clean, 0      clean, clean, 0
=====================================  ===================  ===================

Flat timing on the hand-off extraction, worst over the four instances, in ns:

=====================================  ==========  ====================
figure                                 value       where
=====================================  ==========  ====================
setup, slow corner                     +0.401      partition internal
hold, fast corner                      +0.075      partition internal
top ``out_`` group, setup and hold     +0.769,     ``out_ready`` to the
                                       +0.237      interleaver
least budget margin of any port        0.184       ``u_chan0``
                                                   ``cfg_rdata``,
                                                   4.216 of 4.4
insertion delay                        3.124       limit 5.1
partition-to-top port register skew    0.074 ..    limit 0.8
                                       0.242
=====================================  ==========  ====================

Survivors of the mutant draws: at the partition 1 (a low bit of the chroma
low-pass sum), 19 (the ``eol`` bit of ``tag7``), 29 (``u_sync.run``) and 32
(equivalent), at the top 0, 16 and 30, which only a faulty SRAM or a fault
inside the design could show (the design plan, section Known weaknesses).

What stays open is the top's floorplan: the top region is at 33.9% placed
against 62%, and the die is 1.86:1 against about 3:2 (``signoff/pending``).
The partition's routed cell area is 511,000 um2, 64.8% of its rows, over the
62% that the rows were planned for, because the RTL changes after freeze
added cells inside the frozen outline. It is 60.1% placed, within the
floorplan check's window. The partition's global routing left one gcell edge
with more wires than free tracks, which detailed routing resolved without a
violation.

CI (``.ci/run``, which calls ``make ci``) ran on another clean clone of the
same commit, beside this run and with an empty ``HOME``: 10 steps passed, one
was open (``check-floorplan-vdec``, listed in ``signoff/pending``) and none
failed, in 1,209 s.
