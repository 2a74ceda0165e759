R2: closure at 8 taps and the first whole sign-off
==================================================

R2 rebuilt both levels from synthesis with ``EQ_TAPS`` = 8 (RTL commit e89c2a8)
and took them through the whole sign-off. Three faults from R1 were worked:

* Partition setup missed by 0.22 ns on ``u_assembly.reading`` to the bank 3
  address, and 12 pins were over the 1.0 ns slew limit (worst 1.148 ns).
  Setup repair on the global routes now aims at +0.05 ns, which the routed and
  extracted design keeps: setup +0.088 ns, no slew miss (worst 0.805 ns).
* The floorplan had planned 62% at the floorplan, so the routed partition sat
  at about 70%. The rows are now planned for the routed cell area, 62%
  divided by the growth through tree and repair (10.1% at 8 taps): 56.1% at
  the floorplan, 59.4% placed and 61.8% routed. With 30-um channels between
  the partitions the die came to 7.003 mm2, over the cap, so the channels are
  20 um and the die is 3,588.00 x 1,924.02 um (6.90 mm2).
* The top had no trunk of its own. ``flow/cts/trunk.tcl`` now builds the
  architecture's trunk: an entry buffer at the ``vclk`` pin, three buffers
  along the south strip to a centre node, a branch of four buffers to each
  partition clock pin and one buffer up the middle channel to a tap from which
  the tree builder grows the top region's tree. Sign-off then failed port skew
  on ``u_vrst.stage2`` (1.67 ns against 0.5 ns), and the reset synchronizers now
  take their clock through three delay cells that stand in for the
  partition's own tree.

The top's GDS stream also placed the mirrored ``u_chan2`` and ``u_chan3`` 876.96
um off, because the partition's LEF was found by a relative path; the top's
LVS item ``gds/cells`` showed it, and the stream now takes absolute paths.

Results (sign-off timing with extracted parasitics, 5% OCV):

==============================  ==================  ==================
figure                          partition           top
==============================  ==================  ==================
setup WNS, slow                 +0.088 ns           +0.449 ns
hold, slow / typical / fast     +0.199 / +0.130 /   +0.367 / +0.222 /
                                +0.073 ns           +0.136 ns
clock latency (mean), skew      1.50 ns, 0.255 ns   --, 0.215 ns
port register skew              0.169 ns            0.058 ns
global-route overflow           3 edges, 11 tracks  0
router violations, antennas     0, 0                0, 0
static IR drop                  0.077%              passed
==============================  ==================  ==================

The flat run (``make flat-timing CHECK_STAGE=final``) passes: worst setup
+0.278 ns and hold +0.074 ns over all four instances, insertion delay 3.24 ns
at the slow corner, partition-to-top port register skew 0.28, 0.45, 0.45 and
0.30 ns for ``u_chan0`` .. ``u_chan3``. The tightest boundary group is
``u_chan0``'s cfg bus at +0.473 ns, the context that detours around the PLL
corner.

The partition's whole sign-off is SIGNOFF OPEN: 27 checks pass, among them
DRC, LVS, antenna, IR drop, power (30.9 mW on the workload), gate-level
simulation, equivalence, coverage (98.3% lines, 95.1% branches) and every
timing check; mutants (16 of 30 caught) and record stay open. The top's
first whole run failed on bench, coverage and gate-level simulation of run
test=vreset, because that run was changed in the testbench while the sign-off
was going. A second whole run of the top, from a clean clone of commit d90264d
with the same layouts, is SIGNOFF OPEN: 28 checks pass, among them DRC (no
marker), LVS, IR drop (0.105%), power (136 mW on the workload), gate-level
simulation, crossings and every timing check; open are mutants (20 of 30 with
that commit's bench), levels (the partition's run is OPEN) and record. The
rebudget from the flat run is not done yet.
