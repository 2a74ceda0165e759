E1: the equalizer's largest step, traced
========================================

Release 1.3 listed one failure that nobody had traced. With ``EQ_STEP`` = 3
(8 LSBs) in the identical-channel part of ``test=vreset``, set from reset,
seed 6 gave an unreadable half-B line tag in the first line after the reset
on every channel. Switched to 3 at the start of frame 1, seven of eight seeds
lost a half-A line tag in frame 1. E1 traced both to the specified loop and
fixed them by functional ECO 1 (design plan, section Functional ECO 1).

The probe
---------

The two probes are now one run of the ECO's bench (``test=eq_probe`` in the
top bench, with the step set from reset and switched at frame 1). On release
1.3's RTL they fail as before::

    BENCH FAIL: vreset cycle 76693: channel 0: line with tag 0 has no readable tag in half B (pixel 3700 is 8018)
    BENCH FAIL: vreset cycle 108052: channel 1 line 8: no line tag in half A (pixel 100 is 8091)

The first is seed 6 with the step set from reset. The second failed at seeds
1, 2, 4, 5, 6, 7 and 8 with the step switched, and seed 3 passed.

The cycle model against the RTL
-------------------------------

The design plan's reference model works line by line and has no loop, so we
wrote a cycle model of the equalizer and the sync separator from the
specification alone (``model/eq_cycle.py``; its writer did not read the
RTL of these units). It takes the clamped samples, ``ADAPT``, ``EQ_STEP``,
``RATE`` and the line lock's steady flag from a trace of ``u_chan0`` in the
probe run (``tests/trace/eq_trace.sv``), and compares every other traced
signal with the RTL cycle by cycle: equalized sample, training gates, the
separator's count and run, levels, sums, sync height, interval type and all
eight coefficients.

Over the whole run of seed 6, 108,594 cycles, the model and release 1.3's RTL
agree in every cycle, so the RTL does what the specification says. Both fail
in the same way, because the specified loop itself fails at 8 LSBs.

First failing cycle
-------------------

The reset ends at cycle 59,514. The first sync that trains comes at cycle
65,603 of the trace. Each tip sample moves all eight taps by one step, 64
LSBs of DC gain (1.6%) at 8 LSBs, and a coefficient sees its own move only
five cycles later. The DC gain that puts the tip at -224 is 4,542 (the input's
tip is -202). The gain passes it at cycle 65,611, the first failing cycle, and
four more moves follow before the error turns. It peaks at 4,856 (+6.9%) and
then swings between about 4,240 and 4,830 for as long as the tip trains,
with the equalized tip between -211 and -239. Training leaves it wherever the
swing stands at ``n`` = 63:

==========  ================  ===============  =====  ==================
sync        interval          DC gain after    error  sync height
==========  ================  ===============  =====  ==================
65,603      blanking          4,688            +3.2%  209
67,843      blanking          4,512            -0.7%  227
70,083      half A, line 1    4,312            -5.1%  226
72,323      half B, line 1    (no training)    -5.1%  213
==========  ================  ===============  =====  ==================

The tip mean for the sync height is taken over ``n`` = 16 .. 47, while the
tip trains from ``n`` = 32. Half A of the first line therefore measured 226
while the gain swung, and training then left the gain 5.1% low. Half B, with
the same coefficients, measured 213. Seam matching took the gain ``g = hA /
hB`` = 1.066 (``SEAM`` 17,460) with an offset of -6 from the overlap, which
pulls half B's dark end down, so the line tag of 30 read 24 (pixel 3,700 is
``8018``). The separator's own tag reads were sound (half A 8,990 and 8,991,
half B 17,983 and 17,984, against 4,800 and 14,400), so the fault is in the
gain, not in the tag read. With the step switched at frame 1 the same swing
left half A's own gain 5 to 7% off, and a line tag of 9 or 10 (luma 138 or
150) read 145, which is more than 4 codes from either.

The specification expects the gain to wander by up to 2% between lines at a
coarse step. That is one move; the swing is five. So this is the second of
the plan's three outcomes: both RTL and model follow the specification, and
the specified loop fails. The bench's tolerance of 4 codes (2.1% of luma at
tag 15) is not at fault.

Fix
---

Functional ECO 1 changes the specification's loop (design plan, section
Equalizer, in the ECO's copy, and the ``EQ_STEP`` row of the interface
specification). While the tip trains and the equalized sample lies within ``2
* s`` codes of -224, for a step of ``s`` LSBs, the error slicer gives a sign
only when no move is still in the loop, so each move sees the one before it.
Farther out, and on the porches, the loop moves on every training sample as
before, so acquisition is as fast as it was. In the RTL that is three
registers of move history and a 12-bit distance compare in ``cable_eq``
(``eco/eco1/design.patch``). The cycle model takes the rule as
``--near-wait``.

A first version held the moves on the porches too. It passed both probes at
every seed, but it changed how the taps that see the edges settle, and the
released ``test=workload`` and ``test=rate`` then read ``PHASE_INC`` 3 LSB
from ``0xFAE148`` at seeds 3 and 8 (against a band of 2), 5.6 intervals after
a tap had moved in frame 1. With the wait kept to the tip, all 96 runs of
the top bench and all 56 of the partition bench pass at seeds 1 to 8, as on
release 1.3.

On the same stimulus the fixed RTL gives:

==============================  ==================  ====================
figure                          release 1.3         ECO 1
==============================  ==================  ====================
DC gain after the first syncs   +3.2, -0.7, -5.1%   -1.0, -2.1, -0.3%
half A, half B sync height      226, 213            221, 223
seam gain of line 1             1.066               0.991
half A, half B tag sums         8,990, 17,983       9,410, 18,849
==============================  ==================  ====================

The swing is gone, and the gain after training lies within two moves of the
target (-2.1% after the second sync, which the next sync corrects). The
porches that follow the tip can still move the gain by a move or so, since
the taps that see the rising edge move together there.

The cycle model with ``--near-wait`` follows the fixed RTL in all 108,594
cycles. The released model departs from the fixed RTL at cycle 65,612 (DC gain
4,608 in the model, 4,544 in the RTL), the first move that the new rule
holds back. The released model against release 1.3's RTL and the ECO model
against the ECO's RTL each show no departure, and a damaged copy of a trace
fails the comparison (``model/eq_cycle_selftest.sh``).

The ECO's acceptance runs, at every step from reset and switched in
mid-frame, with their measured figures, are in run record R9.

What the trace did not cover
----------------------------

The cycle model leaves out the separator's level watchdog and search, and
stops with an error where a trace would reach them. Neither probe does. The
rate was 15 frame/s throughout. The model's writer had to choose some
details that the specification leaves open; the trace decided most of them,
and the rest are listed in the model's comments.
