# Flensburg-VDEC

Flensburg-VDEC is the four-channel HD-TVI 8-megapixel video decoder of the DVR
receiver chip, in IHP SG13G2 at 151.2 MHz. Each channel takes one 10-bit ADC
sample per cycle, locks to the line, equalizes the cable, resamples, separates
and demodulates to YCbCr 4:2:2, and joins the two time-compressed halves of
every line into one 3,840-pixel line. One channel partition, `vdec_channel`,
is hardened once and placed four times (`u_chan0` .. `u_chan3`) in the top
`vdec`, which holds the register hub, four output FIFOs with their interleaver
onto one 64-bit valid/ready stream, and the BIST controller for all 20 SRAMs.

![The routed top: four partition instances around the PLL keep-out, the top region along the north edge](doc/images/vdec_routed.png)

**Status: not signed off.** One `make signoff` from a clean checkout of commit 38d5897 (run R3)
rebuilds both levels, routes them clean, meets timing alone and flat, and
streams them to GDS. Its whole sign-off ends SIGNOFF OPEN at both levels, on
the items listed with their figures in `signoff/pending`.

## Targets and results

Figures name the run that made them; R3 figures come from commit 38d5897, and the runs are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| `vclk` setup, slow corner, 5% OCV | 6.6138 ns (151.2 MHz) | partition +0.146 ns, top +0.402 ns, flat +0.065 ns | R3 |
| hold, slow and fast corners | 0 | partition +0.081 ns, top +0.081 ns, flat +0.006 ns (fast) | R3 |
| partition ports within their budget, every context | budget table | all, least margin 0.20 ns | R3 flat timing |
| insertion delay, flat | 5.1 ns | 3.37 ns | R3 flat timing |
| partition-to-top port register skew | 0.8 ns | 0.53 .. 0.64 ns | R3 flat timing |
| partition insertion delay | 2.0 ns planned | 1.83 ns mean | R3 sign-off |
| die area, keep-out included | 7.0 mm2 | 6.90 mm2 (3,588.00 x 1,924.02 um) | R3 |
| utilization | 62% | partition 62.3% routed; top region 34.1% placed (open) | R3 |
| static IR drop | 1.5% each level | partition 0.098%, top 0.107% | R3 sign-off |
| router violations, antennas | 0 | 0 at both levels | R3 |
| DRC, LVS | clean | clean at both levels | R3 sign-off |
| throughput, `line_cycles` | at most 4,480 | 4,480 | bench test=workload |
| partition cells (planned 28,000) | 56,000 | 25,243 at `EQ_TAPS` = 8 | R3 synthesis |
| testbench | every run passes | 11 of 11 at both levels, 5 of 5 partition runs | R3 sign-off |
| coverage | 90% lines, 90% branches | 98.4%, 96.1% (partition run) | R3 sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | top 87% and 75%; partition 77% (open) and 85% | R3 sign-off |

The RTL is frozen at commit e89c2a8 with the outline above (the Flensburg-VDEC
design plan, section Sizing), which the partition's floorplan keeps fixed. The
partition port budgets were moved once from the flat run of R2 (the plan,
section Port budgets, and `runs/r3_rebudget.rst` with the slack of every
instance and port group before and after). R3's whole sign-off (excerpts in
`runs/`) leaves open the partition's mutant draw, 23 of 30 caught, whose
survivors are listed with their reasons, and the top's levels check, which
follows the partition. The top region stays far under 62% because its height
is set by `u_chan0`'s column over the PLL keep-out.

Flat timing before the rebudget (R2 layouts, first budget) and after it (R3),
worst slack in ns over the four instances at the slow (setup) and fast (hold)
corners, with the instance that sets it. Every instance and group is in
`runs/r3_rebudget.rst`.

| port group | setup before | setup after | hold before | hold after |
|---|---|---|---|---|
| internal | +0.278 (u_chan2) | +0.141 (u_chan0) | +0.074 (u_chan0) | +0.112 (u_chan0) |
| adc | +2.347 (u_chan0) | +2.176 (u_chan1) | +0.189 (u_chan0) | +0.185 (u_chan0) |
| pix | +3.086 (u_chan2) | +3.117 (u_chan0) | +0.486 (u_chan0) | +0.388 (u_chan3) |
| cfg | +0.461 (u_chan0) | +0.599 (u_chan0) | +0.465 (u_chan3) | +0.248 (u_chan3) |
| bist | +1.202 (u_chan0) | +1.346 (u_chan0) | +0.496 (u_chan0) | +0.213 (u_chan3) |
| rst | +1.095 (u_chan3) | +0.789 (u_chan0) | +0.770 (u_chan0) | +0.833 (u_chan2) |
| scan | +0.313 (u_chan1) | +0.750 (u_chan3) | +0.084 (u_chan0) | +0.216 (u_chan0) |

Before the rebudget the top took up to 4.14 ns of the 3.3 ns budget on
`u_chan0`'s `cfg` and `bist` buses; after it every port fits its budget in
every context.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and bench checks at both levels, the flow through
detailed routing with its route check, early sign-off on the placed designs,
the floorplan and scan check, equivalence of the last netlists with the RTL,
and the project's own four-state, scan shift and flat timing checks.

`make signoff` rebuilds both levels from RTL to GDS and runs the whole
sign-off of each level and the project's own checks. Other targets:
`make place`, `make route`, `make gds`, `make views`, `make synth`,
`make equiv`, `make fourstate`, `make scan-shift`, `make flat-timing`.

The project needs the installed `signoff` command, which is its sign-off, and
the IHP SG13G2 kit under `$PDK_ROOT`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures and
KLayout streams the GDS.

## Contents

| folder | what |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, test inputs and the own checks' harnesses |
| `constraints/` | SDC by level and mode, and the partition budget table |
| `flow/` | the layout flow, one Tcl script per stage, settings per level |
| `scripts/` | own checks, generators and the CI and sign-off scripts |
| `signoff/` | sign-off configurations, locked limits and the open-item list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | design plan, interface specification, design review, integration notes |
| `runs/` | the run table and records |
| `tools/` | everything that names the four tools |
