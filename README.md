# Flensburg-VDEC

Flensburg-VDEC is the four-channel HD-TVI 8-megapixel video decoder of the DVR
receiver chip, in IHP SG13G2 at 151.2 MHz. Each channel takes one 10-bit ADC
sample per cycle, locks to the line, equalizes the cable, resamples, separates
and demodulates to YCbCr 4:2:2, and joins the two time-compressed halves of
every line into one 3,840-pixel line. One channel partition, `vdec_channel`,
is hardened once and placed four times (`u_chan0` .. `u_chan3`) in the top
`vdec`, which holds the register hub, four output FIFOs with their interleaver
onto one 64-bit valid/ready stream, and the BIST controller for all 20 SRAMs.

![The routed top of release run R5: u_chan0 above the PLL keep-out at the west end, u_chan1 .. u_chan3 along the south edge, the top region along the north edge](doc/images/vdec_routed.png)

**Status: signed off at both levels.** Release 1.0 is commit 0891e2b (tag `v1.0`). One `make
signoff` and one `make views` from a clean checkout of that commit (run R5)
rebuilt both levels from RTL to GDS and wrote the hand-off views. Its whole sign-off ends SIGNOFF PASS at `vdec_channel` and at `vdec`, and the project's own four-state, scan shift and flat timing checks pass. Two floorplan targets of the specification stay open, listed below and in `signoff/pending`.

## Targets and results

Every figure comes from run R5 at commit 0891e2b unless the row names
another run. The runs and their records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| `vclk` setup, slow corner, 5% OCV | 6.6138 ns (151.2 MHz) | partition +0.254 ns, top +0.729 ns, flat +0.401 ns | R5 |
| `rclk` setup, 27 MHz, register port at 16.7 ns | 37.037 ns | flat `reg_` group +17.805 ns | R5 flat timing |
| hold, slow and fast corners | 0 | partition +0.075 ns, top +0.128 ns, flat +0.075 ns (fast) | R5 |
| scan shift at 25 MHz, setup and hold | 0 | flat +5.468 ns setup, +0.121 ns hold (fast) | R5 flat timing |
| ADC inputs, 2.4 ns input delay | met | flat `adc` group +2.311 ns setup, +0.183 ns hold | R5 flat timing |
| output stream and `out_ready`, 3.3 ns | met | flat `out_` group +0.769 ns setup, +0.237 ns hold | R5 flat timing |
| partition ports within their budget, every context | budget table | all, least margin 0.184 ns (`u_chan0` `cfg_rdata`, 4.216 of 4.4 ns) | R5 flat timing |
| insertion delay, flat | 5.1 ns | 3.124 ns | R5 flat timing |
| partition-to-top port register skew | 0.8 ns | 0.074 .. 0.242 ns | R5 flat timing |
| die area, keep-out included | 7.0 mm2 (frozen outline 6.9034 mm2) | 6.90 mm2 (3,588.00 x 1,924.02 um) | R5 |
| landscape die of about 3:2 | 1.35 .. 1.65 | 1.86 (open) | R5 floorplan check |
| PLL keep-out, 400 x 400 um at the south-west corner | no cells, routes or straps | clean | R5 floorplan check |
| channels between partitions | 30 um | 20 um | R5 |
| utilization | 62% | partition 60.1% placed, 64.8% routed; top region 33.9% placed (open) | R5 |
| layers | signals Metal1 .. Metal5; grid Metal5 and TopMetal1 (partition), TopMetal1 and TopMetal2 (top) | as required | R5 sign-off |
| static IR drop | 3% a rail, 1.5% at each level | partition 0.073%, top 0.108% | R5 sign-off |
| router violations, antennas | 0 | 0 at both levels | R5 |
| DRC, LVS | clean | clean at both levels | R5 sign-off |
| throughput, `line_cycles` | at most 4,480 | 4,480 | R5, `test=workload` |
| equalizer adaptation loop | at most 8 cycles | 8, held by an RTL assertion in every run | R5 bench |
| cells | partition about 28,000, top about 16,000, about 130,000 in all | partition 25,830, top 7,226, 110,546 in all after synthesis (141,660 placed with scan, tree and repair) | R5 |
| testbench | every run passes | 12 of 12 main-bench runs at both levels, 7 of 7 partition runs, seeds 1 .. 8 in CI | R5 |
| coverage | 90% lines, 90% branches | partition 98.5%, 96.1%; top 98.7%, 96.5% | R5 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 85%, top 90% and 80% | R5 sign-off |

## What is closed and what is open

Closed in this release, each with its test or run (the Flensburg-VDEC design
review and the run records): the one partition constraint set closes all
four contexts, and the top's layout holds every partition port to its budget
by construction (budget views, run R4); line assembly's rule for a half A
after a half A (`test=early_a`); the sync separator's recovery from corrupted
levels (`test=resync`); the chroma loop's acquisition time, with every main
run passing at seeds 1 to 8; a bank pin monitor and a guard-cycle monitor at
the SRAM pins in the partition bench; an ECO stage on the routed database;
and the hand-off views with the integration notes.

Open, listed in `signoff/pending` with their figures: the top's floorplan
misses two targets. The top region is at 33.9% placed against 62%, because
its height is set by `u_chan0`'s column over the PLL keep-out, and the die is
1.86:1 against about 3:2, because four partitions of 876.96 um side by side
under the 7.0 mm2 cap allow nothing squarer than 1.78:1 (runs F1a .. F1e).
Also not met: the partition is at 64.8% routed against 62%, because the RTL
changes after freeze added cells inside the frozen outline (60.1% placed,
within the floorplan check's window). The weaknesses that probes found are
listed in the design plan, section Known weaknesses.

## Flat timing before and after the rebudget

Worst slack in ns over the four instances, setup at the slow corner and hold
at the fast corner, with the instance that sets it. "Before" is R2's layouts
with the first budget, "after" is the release run R5. Every instance and
group is in `runs/r5_flat_timing.txt` and `runs/r3_rebudget.rst`.

| port group | setup before | setup after | hold before | hold after |
|---|---|---|---|---|
| internal | +0.278 (u_chan2) | +0.401 (each) | +0.074 (u_chan0) | +0.075 (each) |
| adc | +2.347 (u_chan0) | +2.311 (u_chan2) | +0.189 (u_chan0) | +0.183 (u_chan3) |
| pix | +3.086 (u_chan2) | +2.020 (u_chan0) | +0.486 (u_chan0) | +0.560 (u_chan0) |
| cfg | +0.461 (u_chan0) | +0.898 (u_chan0) | +0.465 (u_chan3) | +0.323 (u_chan3) |
| bist | +1.202 (u_chan0) | +1.443 (u_chan0) | +0.496 (u_chan0) | +0.342 (u_chan3) |
| rst | +1.095 (u_chan3) | +1.591 (u_chan3) | +0.770 (u_chan0) | +0.751 (u_chan0) |
| scan | +0.313 (u_chan1) | +0.532 (u_chan2) | +0.084 (u_chan0) | +0.121 (u_chan0) |

Before the rebudget the top took up to 4.14 ns of the first 3.3 ns budget on
`u_chan0`'s `cfg` and `bist` buses. With the rebudgeted table, and with the
top laid out against budget views of the partition, every port fits its
budget in every context in R5, the tightest being `u_chan0`'s `cfg_rdata`
with 0.184 ns to spare.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
main bench at seeds 1 to 8, the flow through detailed routing with its route
check, early sign-off on the placed designs, the floorplan and scan check,
equivalence of the last netlists with the RTL, and the project's own
four-state, scan shift and flat timing checks.

`make signoff` rebuilds both levels from RTL to GDS, writes the hand-off
views and runs the whole sign-off of each level and the project's own checks.
`make views` builds the hand-off views into `build/views/` (see the
Flensburg-VDEC integration notes). Other targets: `make place`, `make route`,
`make gds`, `make synth`, `make equiv`, `make fourstate`, `make scan-shift`,
`make flat-timing`, `make model-timing`, `make bench-seeds`.

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit under `$PDK_ROOT`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures and
extracts the hand-off parasitics, and KLayout streams the GDS.

## Release 1.0

Tag `v1.0` marks commit 0891e2b, from which run R5 was made. The commits
after it add the run's records and update the documents with its figures;
they change no design, constraint or flow file. The hand-off views are listed
in the integration notes, section Views, and `make views` on the tagged
commit rebuilds them.

## Contents

| folder | what |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbenches, Python reference model, test inputs and the own checks' harnesses |
| `constraints/` | SDC by level and mode, and the partition budget table |
| `flow/` | the layout flow, one Tcl script per stage, settings per level, view scripts |
| `scripts/` | own checks, generators and the CI and sign-off scripts |
| `signoff/` | sign-off configurations, locked limits and the open-item list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | design plan, interface specification, design review, integration notes |
| `runs/` | the run table and records |
| `tools/` | everything that names the four tools |
