R1: first routed pass
=====================

R1 took both levels through clock tree, global and detailed routing, fill
and GDS (10 taps, commit 0439ee9). It ran twice on the partition, once with the
netlist of the earlier RTL and once after the register reset values were
corrected.

Global route first failed on the partition with GRT-0116. About 238 vertical
tracks were needed beside the bank stack against about 240 raw, and 365 nets
had to leave each bank channel through 197 tracks. At the top the FIFO column
gap was 389% full, and a first detailed route reached 43,000 violations before
it was stopped. The channels were widened:

=======================  =======  ========
setting                  before   after
=======================  =======  ========
partition stack channel  55.68    90.24 um
partition bank channel   56.7     98.28 um
top FIFO channel         56.7     98.28 um
top FIFO column gap      60       150 um
=======================  =======  ========

The partition became 876.96 x 1406.16 um and the die 3,618.24 x 1,863.54 um
(6.74 mm2). Both levels then routed with no overflow and zero violations.

================================  ================  ================
figure                            partition         top
================================  ================  ================
insertion delay, slow             1.49 .. 2.14 ns   0.99 .. 3.71 ns
setup WNS, slow (flow)            +0.08 ns          +0.19 ns
setup WNS, slow (sign-off)        +0.138 ns         not run
hold, fast (sign-off)             +0.063 ns         not run
slew over the SDC's 1.0 ns        12 pins           not run
antenna violations                0                 0 (536 diodes)
cell area                         520,724 um2       not read
================================  ================  ================

The second partition run, on the new netlist, missed setup by 0.22 ns on
``u_assembly.reading`` to the bank 3 address. Clock tree and repair grew the
partition's cell area by 11.6% over the floorplan's 466,743 um2. With the wider
partition the die cap leaves 1,477 um of partition height, and the plan's
sizing rule then gives ``EQ_TAPS`` = 8 (the Flensburg-VDEC design plan,
section Sizing).

Not run in R1: DRC, LVS, IR drop and a whole sign-off at either level. The
flat timing run on R1's routed databases gave -0.20 ns inside each partition,
-0.18 ns on ``scan_out`` port paths, hold at least +0.004 ns, insertion at
most 3.71 ns and partition-to-top port register skew of 0.36 to 0.48 ns.
