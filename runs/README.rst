Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with 5% OCV unless noted; hold is the worse of the slow and fast
corners. Overflow is global-route edges over capacity, DRC the router's
violations after detailed routing. Area is the die area. The records beside
this table give the paths, the diagnosis and the fix.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

``signoff.csv`` holds the main figures of R12's whole sign-off at both
levels. The sign-off command wrote it (``make signoff`` with
``SIGNOFF_RECORD=1``).

Records
-------

* ``p0_p1_partition_width.rst``: the bank stack blocks vertical routing; the
  partition grows from 802 to 842.4 um (P0, P1).
* ``r1_first_route.rst``: the first routed pass at both levels, the wider
  channels it needed and the sizing that followed (R1).
* ``r2_closure_8_taps.rst``: closure at 8 taps, the outline at RTL freeze,
  the top's clock trunk and the first whole sign-off (R2).
* ``r3_rebudget.rst``: the single rebudget from the flat run, the partition
  and the top closed again, and the flat slack of each instance and port group
  before and after (R3).
* ``f1_floorplan_study.rst``: the aspect ratio item of the floorplan check,
  seen both ways, and the top arrangements tried for 3:2 or 62% at the top
  (F1a .. F1e). Slack there is taken on the global routes.
* ``r4_budget_flow.rst``: the top laid out against budget views of the
  partition, the runs that closed it down to one port, and the trace of the
  hold buffers of R3's discarded run (R4).
* ``r3_signoff_vdec_channel.txt`` and ``r3_signoff_vdec.txt``: excerpts of
  R3's whole sign-off, from one ``make signoff`` on a clean checkout.
* ``r2_signoff_vdec_channel.txt`` and ``r2_signoff_vdec.txt``: excerpts of the
  whole sign-off reports of R2, one line per check, written by
  ``scripts/report_excerpt.py``.
* ``r5_release.rst``: release 1.0, one ``make signoff`` and ``make views`` from
  a clean checkout, both levels SIGNOFF PASS (R5).
* ``r5_signoff_vdec_channel.txt`` and ``r5_signoff_vdec.txt``: excerpts of
  R5's whole sign-off, written by ``scripts/report_excerpt.py``.
* ``r5_flat_timing.txt``: R5's flat timing table, every instance and port
  group, the clock figures and the time the top takes on every partition port,
  as ``make flat-timing`` writes it.
* ``r5_views_timing.txt``: the top timed alone through the partition's timing
  views beside the flat run, by instance and port group, written by
  ``make model-timing`` on R5's build.
* ``dv4_top_supply.rst`` and ``dv9_orientation_checks.rst``: the top's FIFO
  SRAMs joined from TopMetal2, and the floorplan and route checks on turned
  banks, each seen failing on a bad input.
* ``r6_release.rst``: the derivative outline, one ``make signoff`` from a
  clean checkout, both levels SIGNOFF PASS, with R5 beside it (R6).
* ``r6_signoff_vdec_channel.txt``, ``r6_signoff_vdec.txt``,
  ``r6_flat_timing.txt`` and ``r6_views_timing.txt``: R6's sign-off excerpts,
  flat timing table and views-against-flat table, made as for R5.
* ``r7_release.rst``: release 1.2, release 1.1's layout with the chip's
  abstract and timing models of ``vdec`` and their checks, one ``make
  signoff`` from a clean checkout, both levels SIGNOFF PASS with every figure
  of R6 (R7). It also records the placement-stage IR map against sign-off's.
* ``r7_signoff_vdec_channel.txt`` and ``r7_signoff_vdec.txt``: R7's sign-off
  excerpts, made as for R5. R7's flat timing and views-against-flat tables
  equal R6's line by line, so the R6 files stand for both.
* ``r7_chip_views.txt`` and ``r7_ir.txt``: the output of ``make
  check-abstract`` and ``make check-models``, and of ``make ir-compare`` and
  ``make ir-chip-feed``, on R7's build.
* ``e1_eq_step_trace.rst``: the equalizer's largest step traced with a cycle
  model of the loop against the RTL, the cause in the specified loop, and the
  three versions of the fix (E1).
* ``e2_eq_taps_noise.rst`` and ``e2_eq_taps.txt``: the partition bench's
  equalizer runs at every even tap count from 4 to 16, clean and with noise
  (``make eq-taps``), the benches' DC gain bound read as 1.25 moves at 8
  taps, and what that scopes in the design plan (E2).
* ``ir1_partition_drop.rst``: the partition's static drop from 0.101% to
  0.278%, a reading of sign-off's solver at the decaps (IR1).
* ``r9_release.rst``: release 1.4, functional ECO 1 on release 1.3's
  partition, one ``make signoff`` from a clean checkout with release 1.3
  rebuilt beside it (R9). ``r9_signoff_*.txt`` are the sign-off excerpts of
  the four configurations, and ``r9_eco1_bench.txt``,
  ``r9_eco1_flat_timing.txt``, ``r9_eco1_fill_timing.txt`` and
  ``r9_eco1_chip_views.txt`` the ECO's own checks as R9 ran them.
* ``pw1_power_estimate.md`` and ``pw1_power_groups.txt``: release 1.5's
  power estimate before any RTL change, R9's partition power grouped by
  register and every holding group read against the gating rules (PW1).
* ``pw2_power_attempts.rst``: the partition's power at the workload for each
  attempt at the 25.1-mW goal, each laid out and measured by sign-off's power
  check (PW2a .. PW2g).
* ``r12_release.rst``: release 1.7, five faults of the channel and the
  register hub mended, each with a test that fails on release 1.6, laid out
  once by one ``make signoff`` from a clean checkout (R12).
  ``r12_signoff_*.txt``, ``r12_flat_timing.txt``, ``r12_fill_timing.txt``,
  ``r12_views_timing.txt``, ``r12_ir.txt``, ``r12_clock_tree.txt`` and
  ``r12_eq_bench.txt`` are its excerpts.
