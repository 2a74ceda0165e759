IR1: the partition's static drop from R7 to R8
==============================================

Sign-off read the partition's static IR drop as 0.101% in R7 and 0.278% in
R8 at the same power (31.4 mW). Both are far under the 1.5% a level, but the
rise was not traced when release 1.3 went out. IR1 traced it. It is a reading
of sign-off's solver at the decap cells, and the layout's drop is unchanged.

Runs
----

Sign-off's power and IR checks alone (``signoff run --only power,ir``) on R7's
partition, rebuilt from commit 8387397, and on release 1.3's, rebuilt by
make, gave:

=================================  =======================  =======================
figure                             R7 (8387397)             release 1.3 (489c709)
=================================  =======================  =======================
power                              31.396 mW                31.415 mW
VDD drop, worst cell pin           0.101%, 1.21 mV          0.278%, 3.33 mV
VSS drop, worst cell pin           0.094%                   0.094%
VDD resistors in the solve         158,591                  286,156
=================================  =======================  =======================

The worst VDD pin is ``clkbuf_3_0_0_vclk`` at (482.0, 1126.0) in both. The
extra 19.7 uW is the decaps' leakage. The added resistors are all Metal1 to
Metal1.

Solved the same way on release 1.3's stage databases, the drop jumps at
``7_route``, where the decaps go into the free rows before detailed routing.
Fill and the ECO stage change nothing:

=======================================  ========  ========
database                                 VDD       VSS
=======================================  ========  ========
R7 ``7_route`` and final                 0.101%    0.093%
1.3 ``7_route`` (decaps, no fill)        0.278%    0.094%
1.3 ``7_fill``, ``7_eco``, final         0.278%    0.094%
1.3 final, every fill shape taken out    0.278%    0.094%
1.3 final, every decap taken out         0.101%    0.093%
=======================================  ========  ========

``make ir-decaps`` gives the last two rows from the final DEF and sign-off's
workload (``scripts/ir_decaps.tcl``)::

    with_decaps        31.415 mW  VDD 0.2777% 3.332 mV at clkbuf_3_0_0_vclk (481.9880, 1125.9990)
    without_decaps     31.396 mW  VDD 0.1009% 1.211 mV at clkbuf_3_0_0_vclk (481.9880, 1125.9990)

It stops on a workload line without a number (tried once with a damaged copy
of the workload).

Cause
-----

The solver merges every cell's Metal1 supply pins into the rails and cuts the
merged shape into slices. On the VDD rail at y 1,126.44 um, the pin finger of
``u_assembly.tag9[3]`` in the row below and that of the decap
``ROWFILL_297_1069`` (``sg13g2_decap_8``, mirrored) in the row above overlap
by 5 nm in x, at x 514.265 .. 514.270 um. The solver sends the rail's current
through that 5-nm slice, which reads as about 38 ohm, although the rail is a
continuous 0.44-um strip there. The whole rise is one step of 2.47 mV at that
point, carrying 63.8 uA. In R7 the row above held ``sg13g2_fill_8``, whose pin
is the rail rectangle alone, so no sliver formed. A few other dead-end VDD
rails rise by 0.5 to 1.4 mV the same way.

The layout is sound. The grid's special wires and pins are equal in R7 and
1.3, every decap has VDD and VSS on its own supply, no fill shape touches the
grid (least space 0.50 um on Metal1 to Metal5), and the 11 TopMetal1 straps of
each net carry 26.16 mA in both. Decap metal only adds to a rail, so the
partition's drop stays at R7's 0.101% (the same solver without the decaps).
The router's own solver, which does not merge cell pins into the rails, reads
0.148% on R7 and on release 1.3 alike (``make ir-compare``).

No fix was made: moving decaps to suit the solver would not change the drop.
The reading is listed in the design plan, section Known weaknesses.

Not checked: the top (0.106% in R7, 0.107% in R8) was not traced for the same
effect, the current density of the rails was not checked, and no resistance
was extracted from the GDS, so the 0.101% rests on the solver without the
decaps and on the geometry above.
