# Flensburg-VDEC

Flensburg-VDEC is the four-channel HD-TVI 8-megapixel video decoder of the DVR
receiver chip, in IHP SG13G2 at 151.2 MHz. Each channel takes one 10-bit ADC
sample per cycle, locks to the line, equalizes the cable, resamples, separates
and demodulates to YCbCr 4:2:2, and joins the two time-compressed halves of
every line into one 3,840-pixel line. One channel partition, `vdec_channel`,
is hardened once and placed four times (`u_chan0` .. `u_chan3`) in the top
`vdec`, which holds the register hub, four output FIFOs with their interleaver
onto one 64-bit valid/ready stream, and the BIST controller for all 20 SRAMs.

![The routed top of run R13 (release 1.8): u_chan0 above the PLL keep-out at the west end, u_chan1 .. u_chan3 along the south edge, the FIFO cluster in the top region over u_chan1 .. u_chan3](doc/images/vdec_routed.png)

**Status: release 1.8; every sign-off check of both levels passes but the
partition's power goal, which leaves both open.**
Release 1.8 is commit 94a7708. It mends the sync separator, which could take
its levels after the level search from a dip in the video confirmed before
the search ended, so that lock came back later than the specified 18 line
intervals (test `vdec_channel_lock_tb`, `test=watchdog_dip`, which fails on
release 1.7). The top bench's reset sweep now follows the register port's
reset rule of the interface specification, section Resets, so sign-off
judges the bench, coverage, mutants and gate-level checks at both levels
again, and all meet their bars. Pins, outlines, floorplan, constraints and
flow are release 1.7's. One `make signoff` from a clean checkout (run R13,
`runs/r13_release.rst`) gave every verdict in one pass: `vdec_channel`
SIGNOFF OPEN with 28 checks passed, open on its power goal (29.57 mW against
25.1 mW); `vdec` SIGNOFF OPEN with 30 passed, open on `levels`, which reads
the partition's verdict. Both are listed in `tb/pending`. The project's own
checks pass, with the top region's utilization and the equalizer runs'
listed figures open.

## Targets and results

Rows that name R13 come from run R13 (release 1.8, commit 94a7708), which
laid both levels out afresh; rows that name R12, R11 or R10 come from releases
1.7, 1.6 and 1.5, whose layouts R13 replaced, and give figures that R13 did
not measure again; rows that name an older run give a figure that
no later run measured again, from a layout that release 1.5 replaced. The runs
and their records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| `vclk` setup, slow corner, 5% OCV | 6.6138 ns (151.2 MHz) | partition +0.497 ns, top +0.512 ns, flat +0.463 ns on the hand-off extraction, which counts the fill; with fill counted at worst +0.463, +0.466, +0.463 ns | R13, `make fill-timing` |
| `rclk` setup, 27 MHz, register port at 16.7 ns | 37.037 ns | flat `reg_` group +17.681 ns | R13 flat timing |
| hold, slow and fast corners | 0 | partition +0.102 ns, top +0.144 ns, flat +0.122 ns (fast, hand-off extraction); with fill counted at worst +0.091, +0.144, +0.102 ns; FIFO SRAM input pins +0.202 ns fast, slew at most 0.338 of 0.595 ns | R13, `make fill-timing` |
| scan shift at 25 MHz, setup and hold | 0 | flat +5.653 ns setup, +0.129 ns hold (fast) | R13 flat timing |
| ADC inputs, 2.4 ns input delay | met | flat `adc` group +2.056 ns setup, +0.179 ns hold | R13 flat timing |
| output stream and `out_ready`, 3.3 ns | met | flat `out_` group +0.778 ns setup, +0.191 ns hold | R13 flat timing |
| partition ports within their budget, every context | budget table | all, least margin 0.121 ns on the hand-off extraction (`pix_data`) | R13 flat timing |
| insertion delay, flat | 5.1 ns | 3.123 ns | R13 flat timing |
| partition-to-top port register skew | 0.8 ns | 0.271 .. 0.378 ns slow, 0.171 .. 0.224 ns fast | R13 flat timing |
| partition power at the workload | goal 25.1 mW, 20% under release 1.4 | 29.57 mW (open, after three attempts, run record PW2; 30.13 mW in release 1.7) | R13 sign-off |
| clock gates | enables from registers inside the partition, none through a port (BR-1) | 10 new in release 1.5, 67 a partition, 66 at the top; every enable timed, worst +0.862 ns | R13 flat timing |
| spare cells | a cluster within about 100 um of every logic cell | partition 50 clusters, within 98.5 um; top 45, within 96.6 um, 4 flops on `rclk` | R13 floorplan check |
| die area, keep-out included | 7.0 mm2 (goal 6.9034 mm2) | 6.717 mm2 (3,167.52 x 2,120.58 um) | R7 |
| partition area | goal 1.2862 mm2 | 1.2837 mm2 (771.84 x 1,663.20 um) | R7 |
| landscape die of about 3:2 | 1.35 .. 1.65 | 1.494 | R7 floorplan check |
| PLL keep-out, 400 x 400 um at the south-west corner | no cells, routes or straps | clean | R7 floorplan check |
| channels between partitions | 30 um | 20 um | R7 |
| utilization | 62% | partition 61.4% placed with its spares; top region 45.6% placed (open); partition 63.9% routed in R7 | R13 floorplan check, R7 |
| layers | signals Metal1 .. Metal5; grid Metal5 and TopMetal1 (partition), TopMetal1 and TopMetal2 (top) | signals up to Metal5; grid TopMetal1 (partition), TopMetal1 and TopMetal2 (top) | R7 sign-off |
| static IR drop | 3% a rail, 1.5% at each level | partition 0.157%, top 0.128%; top 0.624% when fed only at the strap ends that a chip reaches | R13 sign-off, `make ir-chip-feed` |
| router violations, antennas | 0 | 0 at both levels | R13 sign-off |
| DRC, LVS | clean | clean at both levels, fill included | R13 sign-off |
| throughput, `line_cycles` | at most 4,480 | 4,480 | R13, `test=workload` |
| equalizer adaptation loop | at most 8 cycles | 8, held by an RTL assertion in every run | R10 bench |
| equalizer at every `EQ_STEP` (ECO 1) | line tag 4 codes, DC gain one move, seam gain 2.06% | 4 and 8 LSBs met but the first frame after a reset in the top's sweep (seam 2.62%), against the benches' DC gain bound of ten steps, 1.25 moves at 8 taps (at one move the top's switch and the partition's sweep at 8 LSBs miss too); 1 and 2 LSBs as released, the DC gain's swing bounded by nothing and widened by noise, with 8 taps about 7.4 and 5.7 moves clean and 9.6 and 7.0 moves with 2 codes of noise, so that at 2 LSBs the seam gain can pass 2.06%, on the first line after a vertical blanking too; the benches' own cables give 3.6 and 2.8 moves, 0.70% and 1.10%; accepted at 8 taps on a clean input only: with 2 codes of noise at 8 LSBs the seam gain reads 2.80% and the sync height 6.05 codes, and 14 and 16 taps miss the line tags at the reset step (open) | R13, `make eq-bench`; E2, `make eq-taps`; runs outside the benches at release 1.8 (design plan, section Equalizer) |
| cells | partition about 28,000, top about 16,000, about 130,000 in all | after synthesis partition 26,154, top 7,233; placed without spares partition 28,781, top 10,180, with 750 and 675 spare cells beside them | R13 |
| testbench | every run passes | every run at both levels: the 12 main-bench runs on the RTL and on the synthesized and final netlists, and the extra benches' runs (partition bench 7, gating 2, chroma 2, lock 4, top reset 2) on the RTL; the main bench at seeds 1 .. 8 | R13 sign-off; seeds in the CI dry run of b245ab8 |
| coverage | 90% lines, 90% branches | partition 98.6%, 96.2%; top 98.7%, 96.6% | R13 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 (93.3%) and 20 of 20; top 28 of 30 (93.3%) and 17 of 20 (85.0%); each survivor traced in the design plan, section Known weaknesses | R13 sign-off |
| chip abstract of `vdec` | pins, obstructions and keep-out as the routed layout | 242 pins equal, 240 signal pins as the pin table, keep-out and strap ends open, footprint without the keep-out | R13, `make check-abstract` |
| density, assembled block | kit's rules, global and every 800-um window | pass in R13, with the density rules in the deck; R10 read Activ 38.96%, Metal1 .. Metal5 37.39 .. 41.70%, TopMetal1 38.05%, TopMetal2 46.92% | R13 sign-off, R10 |
| timing models of `vdec` | each pin as the flat layout, slow and fast corners | every data pin within 18.8 ps (`scan_in[17]`), setup and hold, at three corners in `func` and two in `shift`, check at 30 ps | R13, `make check-models` |

Release 1.0 (R5) met the same targets but two. Its die is 1.86:1, and its
top joins the FIFO SRAMs to the grid with Metal5 straps, which puts power on
a layer that the specification gives to the top's signals. Release 1.0's
README gave the layers as required, which was wrong: the Metal5 straps are a
deviation of release 1.0. The derivative has none, as its top reaches those
SRAMs from TopMetal2 by via stacks. In R5 the top region was at 33.9% placed
and the partition at 64.8% routed.

## What is closed and what is open

Closed in release 1.8 (run record R13): the sync separator no longer takes
its levels or its clamp from a sync that the slicer confirmed before the
level search ended, so lock comes back within the specified 18 line intervals
after two spurious pulses one period apart (`vdec_channel_lock_tb`,
`test=watchdog_dip`); and the top bench's reset sweep follows the register
port's reset rule, so sign-off's bench, coverage, mutant and gate-level
checks judge both levels again and pass. Open from it: the survivors of
sign-off's mutant draw, which reach no port in functional mode (design plan,
section Known weaknesses), and the case at 12.5 frame/s, which the lock
bench does not run.

Closed in release 1.7 (run record R12): the carrier loop no longer turns by
quarter cycles back and forth after a start error just past 45 degrees, and
the chroma gain holds within 1% under lock at +/-200 ppm
(`vdec_channel_chroma_tb`); `PHASE_INC` no longer moves at the vertical sync
when half B has its own offset or gain, and `LINES` no longer counts a false
start of half A after a reset or a spurious pulse (`vdec_channel_lock_tb`);
`vrst_n` reaches the register port's crossing control only through a
synchronizer on `rclk` (`make check-reset-reach`, which stands in for the
reset crossings that sign-off's crossing check does not judge); and an open
item in `tb/pending` now waives only the result it names (`make
pending-selftest`). Open from it: the top bench's reset sweep, which release
1.8 closed; the partition's power, 0.71 mW higher with the mended logic; and
the equalizer's 1- and 2-LSB figures, which moved with the sync edges placed
right after the vertical sync.

Closed in release 1.5 (the Flensburg-VDEC design review, section Next base
revision, rows BR-1 .. BR-4, and run records PW1, PW2 and R10): functional
ECO 1 in the sources, with the ECO's bench runs as the project's own
equalizer runs (`make eq-bench`, `make eq-trace`) and the locked benches
equal to release 1.4's; the power estimate, committed before the RTL change;
ten clock gates by the plan's rules, none on an enable through a port, each
enable's slack reported in the flat run; spare cells in both levels with
their reach, contents and clocks held by the floorplan check and its
self-test, their flops in the scan chains; and the whole design laid out
afresh and signed off in one pass. Open from it: the partition's power goal
(29.19 mW against 25.1 mW), which leaves both levels' sign-off open, listed
in `tb/pending` with its cause; and the pin places, which moved within
their ranges instead of staying release 1.4's.

Release 1.5 against release 1.4, power and clock (R9's ECO'd tree against
R10; `runs/r10_release.rst` has the whole table):

| figure | release 1.4 (R9) | release 1.5 (R10) |
|---|---|---|
| partition power at the workload | 31.45 mW | 29.19 mW |
| partition clock network / flops | 8.31 / 19.29 mW | 7.71 / 17.60 mW |
| top's own power (`vdec` less four partitions) | 12.50 mW | 13.38 mW |
| `vdec` power | 138.29 mW | 130.15 mW |
| clock gates, partition / top | 57 / 66 | 67 / 66 |
| clock tree cells, partition | 731 (532 leaf) | 762 (561 leaf) |
| clock tree cells, top | 648 (420 leaf) | 686 (444 leaf) |
| partition insertion delay / skew / port skew | 1.735 / 0.460 / 0.367 ns | 1.460 / 0.138 / 0.076 ns |
| top insertion delay / skew / port skew | 3.003 / 0.248 / 0.109 ns | 2.858 / 0.210 / 0.062 ns |
| flat insertion delay, slow | 3.355 ns | 3.189 ns |
| flat port register skew, slow / fast | 0.201 .. 0.302 / 0.086 .. 0.174 ns | 0.403 .. 0.484 / 0.196 .. 0.236 ns |
| clock slew at typical, partition / top | 65.3 / 66.3 ps | 68.3 / 64.8 ps |
| spare cells, partition / top | none | 750 in 50 clusters / 675 in 45 |

The top's own power rose by 0.88 mW with its 45 spare flops on the tree and a
tree of 38 more cells. The partition's tree came out 0.27 ns shorter, which
widened the flat port register skew within its 0.8-ns limit.

Closed in release 1.4 (the Flensburg-VDEC design review, section Functional
ECO 1, and run records E1, IR1 and R9): the equalizer's largest step, traced
with a cycle model of the loop written from the specification and fixed by an
ECO on the released database, with its own sign-off configurations, bench
runs with measured figures on both RTLs, and a check that its bench patch
only adds lines; and the partition's rise of static drop from 0.101% to
0.278%, a reading of sign-off's solver at the decaps. Open from it: the ECO's
acceptance misses named above, listed in `tb/pending` one figure a
row under `eq-bench/`, and the top's placement and base layers held by a comparison
of its DEF with release 1.3's rather than by the sign-off command's
`[frozen]` table, which refuses a start equal to the final layout.

Closed in release 1.3 (the Flensburg-VDEC design review, section Metal fill,
and run record R8): the block handed over fill-complete and density-clean,
the fill's halo at the keep-out, the strap-end strips and the edge held by
the abstract check, and the timing judged with the fill counted.

Closed in release 1.2 (the Flensburg-VDEC design review, sections Chip views
and Findings on release 1.1, and run record R7): the chip's abstract of
`vdec`, with its keep-out, strap ends and footprint, held to the routed layout
by its own check; five timing models of `vdec`, every pin held to the flat
layout under the same chip constraints; the top's static drop as the chip can
feed it (0.663%); the placement-stage IR map explained by a run of its own;
and the releases named by commit. Release 1.2's views leave out the block's
reset bound, which the models cannot carry, and the integration notes give the
chip that figure instead.

Closed in release 1.1, each with its run or check (the Flensburg-VDEC design
review, section Derivative outline, and the run records): the aspect ratio,
with the partition's banks turned as two facing pairs; the read registers at
their own pins' height; each bank's strips reached by straps of its own; the
floorplan and route checks taught the turned orientations; the FIFO cluster
centred over `u_chan1` .. `u_chan3`; and the top's grid on TopMetal1 and
TopMetal2 only. What release 1.0 closed stays closed: the one partition
constraint set holds all four contexts, and the top's layout holds every
partition port to its budget by construction (budget views, run R4); line
assembly's rule for a half A after a half A (`test=early_a`); the sync
separator's recovery from corrupted levels (`test=resync`); the chroma loop's
acquisition time, with every main run passing at seeds 1 to 8; a bank pin
monitor and a guard-cycle monitor at the SRAM pins in the partition bench; an
ECO stage on the routed database; and the hand-off views with the integration
notes.

Open, listed in `tb/pending` with its figures: the top region is at
42.5% placed against 62%, because its height is set by `u_chan0`'s column
over the PLL keep-out, not by the top's cells. The best figure of each
outline tried was 33.9% with release 1.0's frozen outline (R5, 1.86:1),
49.1% with `u_chan0` east of the keep-out (F1d, 2.30:1) and 42.5% with the
derivative (R6, 1.494:1); R10 reads 43.7% placed, with the top's spare
cells. Also not met: the partition is at 63.9% routed against 62% (R7; 59.6%
placed then, 60.8% placed with its spare cells in R10, within the floorplan
check's window). The partition's power goal is open as said above. The
weaknesses that probes, reviews and the runs found are listed in the design
plan, section Known weaknesses.

## Flat timing, release 1.0 and 1.1

Worst slack in ns over the four instances, setup at the slow corner and hold
at the fast corner, with the instance that sets it, for release 1.0 (R5) and
the derivative (R6). R7 (release 1.2) gives R6's table line by line. Every instance and group is in `runs/r5_flat_timing.txt`
and `runs/r6_flat_timing.txt`, and the rebudget that set the table is in
`runs/r3_rebudget.rst`.

| port group | setup R5 | setup R6 | hold R5 | hold R6 |
|---|---|---|---|---|
| internal | +0.401 (each) | +0.556 (each) | +0.075 (each) | +0.100 (each) |
| adc | +2.311 (u_chan2) | +2.246 (u_chan0) | +0.183 (u_chan3) | +0.172 (u_chan3) |
| pix | +2.020 (u_chan0) | +2.504 (u_chan3) | +0.560 (u_chan0) | +0.537 (u_chan3) |
| cfg | +0.898 (u_chan0) | +1.171 (u_chan0) | +0.323 (u_chan3) | +0.324 (u_chan3) |
| bist | +1.443 (u_chan0) | +1.931 (u_chan0) | +0.342 (u_chan3) | +0.354 (u_chan1) |
| rst | +1.591 (u_chan3) | +1.880 (u_chan3) | +0.751 (u_chan0) | +0.531 (u_chan0) |
| scan | +0.532 (u_chan2) | +0.110 (u_chan3) | +0.121 (u_chan0) | +0.116 (u_chan0) |

Every port fits its budget in every context in both runs, so the partition
constraint set and its budget table stand as they are. The tightest port is
`u_chan0`'s `cfg_rdata` in both, with 0.184 ns to spare in R5 and 0.286 ns in
R6. The `scan` group of `u_chan3`, which now sets the flat setup figure, holds
the paths through the partition's scan ports in the functional mode.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
main bench at seeds 1 to 8, the flow through detailed routing with its route
check, early sign-off on the placed designs, the floorplan and scan check,
equivalence of the last netlists with the RTL, and the project's own
four-state, scan shift and flat timing checks, and the floorplan check's
self-test on the spare reach.

A project check that fails is open, not failed, only when it ran to its
closing count and every result that failed is listed in `tb/pending`
under the check's target and the result's key, for example
`check-floorplan-vdec/utilization` or
`eq-bench/vdec_tb_eq_sweep/sweep_seam_gain`. The floorplan check and
`make eq-bench` print one line for each result under its key, and
`scripts/pending_verdict.py` gives the verdict for both CI and `make
signoff`. Any other failure of the same check, a crash, a time-out or a row
whose result did not fail fails.
`make pending-selftest`, which both run, feeds that verdict stored logs of
both checks with an unlisted failure, a crash and a cut log.

Sign-off's crossing check follows clock crossings but does not judge where a
reset's asynchronous assertion reaches registers of the other clock that it
does not reset. `make check-reset-reach` stands in for that on the top's
synthesized netlist, for `vrst_n` into `rclk` registers and `rrst_n` into
`vclk` registers, and `make check-reset-reach-selftest` sees it fail on a
small netlist whose acknowledge follows crossing control that `vrst_n` clears
at once. CI and `make signoff` run both.

`make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
views and runs the whole sign-off of each level and the project's own checks:
four-state, scan shift, flat timing with every gate enable's slack, fill
timing, the floorplan of both levels with its self-test, the top through the
partition's views (`make model-timing`), the top's drop as a chip feeds it
(`make ir-chip-feed`), the clock tree cells (`make clock-tree`), the
equalizer runs and the open-item self-test.
`make views` builds the hand-off views into `build/views/` (see the
Flensburg-VDEC integration notes), the chip's abstract and timing models of
`vdec` among them, and runs the checks of those two: `make check-abstract`
holds the abstract to the routed layout, and `make check-models` times the
models in a chip context beside the flat layout. `make check-abstract-selftest`
and `make check-models-selftest` show each check failing on damaged inputs,
and sign-off of `vdec` repeats one of each as a planted fault. Outside CI,
`make ir-compare` and `make ir-chip-feed` run the static IR analyses of the
design plan (sections Known weaknesses and Chip views) on a built sign-off.
`make eq-bench` runs the equalizer's runs of both benches at every `EQ_STEP`
and judges each figure against its bound (`build/eq/bench/table.txt`), and
`make eq-trace` holds the cycle model to the equalizer's trace in the probe
run. CI runs both. Outside CI, `make eq-taps` runs a copy of the partition
bench's equalizer runs at every even tap count from 4 to 16, clean and with
noise, and tables their figures without judging them
(`build/eq/taps/table.txt`, run record E2). Functional ECO 1's own targets (`make eco1-src`,
`eco1-layout`, `eco1-views`, `eco1-checks`, `eco1-bench` and
`eco1-additive-selftest`) are in release 1.4's commit. `make
ir-decaps` solves the partition's drop with and without its decaps, and
`scripts/power_groups.py` groups a sign-off power run's flops by register,
clock and activity (run record PW1). Other
targets: `make place`, `make route`, `make gds`, `make synth`, `make
equiv`, `make fourstate`, `make scan-shift`, `make flat-timing`, `make
model-timing`, `make bench-seeds`.

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit under `$PDK_ROOT`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures and
extracts the hand-off parasitics, and KLayout streams the GDS.

## Releases

Each release is named by its commit. A fresh clone of the main branch holds
no tags, so check a release out by its commit (`git checkout 94a7708`), and set
a local tag on it if that is handy.

| release | commit | run | what it is |
|---|---|---|---|
| 1.8 | 94a7708 | R13 | release 1.7 with the sync separator's stale sync after the level search mended, with its test, and the top bench's reset sweep from the lock; open on the partition's power goal |
| 1.7 | 44d7cd7 | R12 | release 1.6 with five faults of the channel and the register hub mended, each with its test; open on the partition's power goal and the held run `test=vreset` with the checks that need it |
| 1.6 | 7d91fd9 | R11 | release 1.5 at release 1.4's pin places from committed pin tables, FIFO SRAM hold fixed at the clock-tree stage; open on the partition's power goal |
| 1.5 | 56c3d01 | R10 | the next base revision from RTL: ECO 1 in the sources, ten clock gates, spare cells in both levels; open on the partition's power goal |
| 1.4 | 168ad9a | R9 | functional ECO 1 on release 1.3's partition: the equalizer's moves at 4 and 8 LSBs wait near the target; hand-off views are the ECO'd ones |
| 1.3 | 489c709 | R8 | release 1.2 with metal and Activ fill at both levels, decaps in the free rows, and timing with the fill counted |
| 1.2 | 8387397 | R7 | release 1.1's layout with the chip's abstract and timing models of `vdec` and their checks |
| 1.1 | 9551364 | R6 | the derivative outline: partition 771.84 x 1,663.20 um with turned banks, die 3,167.52 x 2,120.58 um |
| 1.0 | 0891e2b | R5 | partition 876.96 x 1,466.64 um with upright banks, die 3,588.00 x 1,924.02 um |

The commits that follow a release's commit add its run's records and bring
the documents to its figures, and change no design, constraint or flow file.
After release 1.7 they also add two checks to the chroma bench, key the seed
runs' results and run the diagnostic function checks of both levels side by
side, none of which the layout uses. After release 1.8 they also correct
statements of the documents (the equalizer's figures by tap count and with
noise, the moves of the benches' DC gain bound, the register port's window
after a video reset, the frozen outline's window and the partition's power)
and one comment in the equalizer's RTL, from which synthesis writes the same
netlist as release 1.8's, and add the equalizer's runs at other tap counts
and with noise (`make eq-taps`, run record E2), which the layout does not
use.
Every release stays buildable from its commit: after `git checkout 0891e2b`,
for example, `make signoff` rebuilds release 1.0 from RTL to GDS with its own
flow, and `make views` writes its hand-off views. Its README, records and
integration notes are those of that commit. The hand-off views of each
release are listed in its integration notes, section Hand-off views.

## Contents

| folder | what |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbenches and the open-item list (`tb/pending`), Python reference model, test inputs and the own checks' harnesses |
| `constraints/` | SDC by level and mode, and the partition budget table |
| `flow/` | the layout flow, one Tcl script per stage, settings per level, view scripts |
| `scripts/` | own checks, generators and the CI and sign-off scripts |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | design plan, interface specification, design review, integration notes |
| `runs/` | the run table and records |
| `tools/` | everything that names the four tools |
