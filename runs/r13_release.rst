R13: sync separator mended, top bench from the lock, release 1.8
=================================================================

R13 is the release run of 1.8. One clean checkout of commit 94a7708 ran
``SIGNOFF_RECORD=1 make signoff`` (build in its own folder) in 2 h 13 min,
beside sign-off's function checks of both levels run in the working tree and
one diagnostic mutant run. Every verdict came from this one pass.
``vdec_channel`` is SIGNOFF OPEN with 28 checks passed, open on ``goals``
alone (power 29.57 mW against 25.1 mW). ``vdec`` is SIGNOFF OPEN with 30
passed, open on ``levels``, which reads the partition's open verdict. Each
open item is a row of ``tb/pending``. The project's own checks passed, with
``check-floorplan-vdec/utilization`` and the listed equalizer figures open,
and ``make check-abstract check-models`` passed after the run. Excerpts:
``r13_signoff_vdec.txt``, ``r13_signoff_vdec_channel.txt``,
``r13_flat_timing.txt``, ``r13_fill_timing.txt``, ``r13_views_timing.txt``,
``r13_ir.txt``, ``r13_clock_tree.txt``, ``r13_eq_bench.txt``.

Two things changed against release 1.7: one RTL fault of the sync separator,
and the top bench's reset sweep, which the lock now gives with the register
port's reset rule. No constraint or flow file changed, and the layout is a
new run of the release 1.7 flow, so no ECO script or metal patch belongs to it.

Stale sync after the level search
---------------------------------

After two pulses one line period apart, with the real sync between them
lost, the second pulse sets the levels and the clamp to video. The watchdog
runs out 16,384 samples later and searches one line period for the tip. A dip
in the video that the slicer confirmed in the last samples of the search,
still with the levels that the search replaces, reached its level window
(``count`` 88) after the search had ended. Since ``qualified = horizontal &&
(on_time || fresh)`` and ``fresh`` rises at the end of the search, that dip
was taken as the fresh sync. Its levels were anything, no sync counted as
horizontal after them, and ``LOCKED`` came back only after a second watchdog.

A probe in a scratch copy of the lock bench showed it for pulses at ``n`` =
875 from a half A:

.. code-block:: text

   PROBE 265291 level_update n=972 step=8 fresh=0 tip_mean=-224 blank_mean=294 on_time=1
   PROBE 281675 level_lost n=1676 step=4
   PROBE 283915 search_done n=1676 step=5 found=1 min=-487
   PROBE 283949 level_update n=1710 step=5 fresh=1 tip_mean=-63 blank_mean=-63 on_time=0
   PROBE 300333 level_lost n=174 step=2

``sync_sep`` now sets a flag when the search ends and clears it at the next
confirmed sync. A sync confirmed while the flag is set qualifies for neither
the levels nor the clamp (``clamp_last`` takes the same qualification),
whether it came on time or fresh. It costs one flop.

The test is ``+test=watchdog_dip`` of the lock bench: frames of three
vertical sync intervals, two blanking intervals and three lines at 15
frame/s, ``CTRL`` = 0x5, bare sync-tip pulses at ``n`` of one interval and
the next, whose own sync is missing. ``LOCKED`` must be set 18 line
intervals after the second pulse's end and stay set for three frames, in
which no line is dropped and every half A comes out whole.

=====================================  ==============================  ==============================
case                                   release 1.7                     94a7708
=====================================  ==============================  ==============================
``n`` = 875 from a half A              ``LOCKED`` clear at 18          back 13.84 intervals after
                                       intervals, 2 lines dropped      the second pulse, 0 dropped
``n`` = 1,100 from a half A            the same                        back 13.62, 0 dropped
``n`` = 993 from a half B              back 13.62, 0 dropped           back 13.62, 0 dropped
sweep ``n`` = 600 .. 1,900 by 10,      8 of 262 cases fail (650, 660,  all pass, back 13.39 to 14.51
from half A and half B                 870, 880, 1,090, 1,100, 1,310,  intervals after the second
                                       1,320 from half A)              pulse's end
=====================================  ==============================  ==============================

The run fails with 6 errors on release 1.7 and passes on 94a7708 in the
simulator. The sweep was run with the bench's ``+at=`` argument and is not a
sign-off run. The lock bench's other three runs pass. Not run: the 12.5
frame/s case, which the bench, built for 2,240-sample intervals, does not
have.

Function checks judged again
----------------------------

The locked top bench's reset sweep counts ``rclk`` rising edges from the
assertion of ``vrst_n``: an acknowledge on edge 1 or 2 must carry the outcome
from before the reset, every other one the outcome after it. The lock also
holds a pending list in ``tb/``, and sign-off takes one list only, so the
project's open items moved there from ``signoff/pending``. With the held run
passing, sign-off judged the bench, coverage, mutants and gate-level checks
of both levels for the first time since release 1.6, and every bar is met:

============  ======================================  ======================================
check         ``vdec_channel``                        ``vdec``
============  ======================================  ======================================
bench         the 12 main runs, through the top, and  the 12 main runs and the design,
              the design, clock and reset items       clock and reset items (16 of 16)
              (15 of 15)
coverage      lines 98.6%, branches 96.2%             lines 98.7%, branches 96.6%
mutants       28 of 30 (93.3%), 20 of 20 in control   28 of 30 (93.3%), 17 of 20 (85.0%)
gatesim       the 12 runs on the synthesized and the  the same, 24 of 24
              final netlist, 24 of 24
============  ======================================  ======================================

The extra benches (partition 15 runs, top 2) count for coverage and mutants,
which need every run to pass with no mutant on, so they passed as well.

Each survivor was traced through the RTL. At the partition, the lost resets
of ``u_assembly.tag7`` and ``u_sync.run`` load their reset value at the first
clock edge inside any reset (design plan, section Known weaknesses, and the
design review, LF-2). At the top, bit 1 of a BIST collar's sticky fail
inverted, the collar's BIST write enable inverted and one bank's BIST clock
inverted reach no port with sound SRAMs, and the lost reset of a channel's
``vsync`` is loaded with 0 on the two edges at least that the reset
synchronizer leaves inside a video reset. Capture cycles in test mode during a
BIST session, and a video reset in test mode with the clocks stopped, reach
those four, as a scratch bench showed with each mutant put in by hand, but
the interface specification defines neither, so no project test expects an
outcome there. The FIFO line start that ignores the BIST hold reaches no port
in any mode: the hold resets the write side and the record queue ahead of it,
and a FIFO session starts only with ``OUT_ENABLE`` clear and the queue empty.
The design plan, section Known weaknesses, lists them.

The main bench's twelve runs take 43 s and 42 s of sign-off's simulation, over
its 40-s guide, which only slows gatesim and mutants.

Figures against release 1.7
---------------------------

======================================  ===================  ===================
figure                                  R12 (release 1.7)    R13 (release 1.8)
======================================  ===================  ===================
partition setup / hold, sign-off        +0.543 / +0.102 ns   +0.497 / +0.102 ns
top setup / hold, sign-off              +0.269 / +0.096 ns   +0.512 / +0.144 ns
flat setup / hold, hand-off extraction  +0.416 / +0.096 ns   +0.463 / +0.122 ns
least port budget margin                0.220 ns (adc_data)  0.121 ns (pix_data)
flat insertion delay, slow              3.515 ns             3.123 ns
flat port register skew, slow           0.528 .. 0.651 ns    0.271 .. 0.378 ns
partition power at the workload         30.13 mW             29.57 mW
``vdec`` power                          133.79 mW            131.34 mW
static drop, partition / top            0.169% / 0.102%      0.157% / 0.128%
top fed at the strap ends               0.636%               0.624%
clock tree cells, partition / top       789 / 726            775 / 723
cells after synthesis, partition        26,157               26,154
top region utilization, placed          45.4%                45.6%
chip models, largest pin difference     22.4 ps              18.8 ps (scan_in[17])
======================================  ===================  ===================

The partition's placement and tree came out slightly differently with the
three-cell change, which moved its power and setup within their usual spread
between runs, and the top's clock tree balanced 0.39 ns shorter. That was not
traced. The ``rclk`` tree still reaches from the hub to the pocket, where the
floorplan packs the hub's reset synchronizer (design plan, section Known
weaknesses): the chip models read an ``rclk`` insertion of 1.52 to 1.88 ns at
the slow corner (1.80 to 2.10 ns in R12), and the register port's hold at the
fast corner is +0.095 ns in the models (+0.029 ns in R12).

Not run or not checked here: the equalizer's swing behind other cables than
the benches' own, whose figures in the design plan come from runs outside the
project's benches; and the 12.5 frame/s case of the stale sync.

A CI dry run of commit b245ab8 (this release with the document corrections
that follow it) in a fresh clone with an empty ``HOME`` took 39 min: 15
checks passed, 2 open (the top's floorplan utilization and the listed
equalizer figures), none failed. Its function step judged coverage and
mutants of both levels as sign-off does, with the same figures, and the main
bench passed at seeds 1 to 8, ``test=vreset`` included.
