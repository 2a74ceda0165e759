DV-4: FIFO SRAM supply from TopMetal2
=====================================

The top's four FIFO SRAMs now take their supply straight from the TopMetal2
straps. Each strap drops a via stack (Via4, TopVia1, TopVia2) onto every
upright Metal4 supply pin of its net that it crosses, and release 1.0's Metal5
straps over the SRAMs are gone, so the top's grid is on TopMetal1 and TopMetal2
only, as the specification asks (the derivative's design review, finding DV-4).
Metal5 and TopMetal1 appear over the SRAMs only as landing pads inside the
stacks. The power stage was run on a copy of release 1.0's top database
(``2_scan.odb``, R5) with the Makefile's settings for the top and the
partition's budget view, once with release 1.0's scripts and once with the new
ones. No later stage was run.

Why the stack failed before
---------------------------

The regular TopMetal2 straps put a VDD strap every 75.6 um with a VSS strap
half-way between. VDD! covers only the 38.8 um at an SRAM's pin edge and
VDDARRAY! the 73.3 um past a 6.6-um gap. On the two MX SRAMs (``u_fifo1``,
``u_fifo3``) the only VDD strap near VDD! lies in that gap and overlaps the
pins by 0.44 um, too little for a via::

    [WARNING PDN-0110] No via inserted between Metal4 and TopMetal2 at (938.3400, 1649.2400) - (941.1500, 1649.6800) on VDD

This happens 64 times for each MX SRAM, so 128 VDD! stripes got no via at all.
``check_power_grid`` still passes on such a grid, because the SRAM's four
full-height VDD! stripes join the short ones inside the macro. We also tried
TopMetal2 straps of its own in a macro grid for each SRAM. That does not work
here: an instance grid keeps the core grid off every layer it uses over the SRAM
and its halo, so those straps met no TopMetal1 strap and each SRAM was left as
a separate part of the grid.

The fix
-------

The regular TopMetal2 straps now cross the SRAMs, and a macro grid on the SRAMs
has only the connection from Metal4 to TopMetal2. The power script finds each
SRAM's VDD!, VDDARRAY! and VSS! strips from the pin shapes. Where no strap of
the right net crosses a strip whole, it adds one strap across the core, a
quarter of the way between two regular straps. On this floorplan that is one
VDD strap at y = 1676.43 um, which serves the VDD! strips of both MX SRAMs::

    power: TopMetal2 strap of VDD at 1676.43 um for VDD! of u_fifo1.u_sram.u_macro

The stacks take TopMetal1 over the SRAMs, so the TopMetal1 straps now stop at
the SRAM halos. The grid builder adds 8 short straps where rails lost their
straps, against 6 before: the new ones are two TopMetal1 pieces at x = 1863.08
and 2656.84 um and two TopMetal2 pieces at y = 1516.4 um, below the lower SRAM
row. The 128 PDN-0110 warnings are still printed for the strap that grazes
VDD!. They are harmless, because the added strap carries those stripes. Each
stack has 42 Via4 cuts, 6 TopVia1 cuts and one TopVia2 cut (a 2.81-um pin
leaves room for only one), about 3.3 ohm from the LEF's cut resistances.

After ``pdngen`` the power stage counts, for each SRAM and supply pin, the
Metal4 stripes that have a whole stack (Via4, TopVia1 and TopVia2 on one
centre). It stops the stage if any stripe has none.

=========================================  ============  ============
figure, four FIFO SRAMs                    release 1.0   this change
=========================================  ============  ============
Metal4 supply stripes                      800           800
stripes with a Via4 cut                    800           800
stripes with a stack to TopMetal2          0             800
Metal5 straps of the grid                  52            0
stacks onto the supply pins                0             960
=========================================  ============  ============

Per SRAM, VDD! has 68 stripes, VDDARRAY! 64 and VSS! 68. The R0 SRAMs get one
stack on every stripe (the four full-height VDD! stripes get two). On the MX
SRAMs every VSS! stripe gets two.

Checks
------

The stripe count was seen to fail on bad grids:

===========================================  ============================================
grid                                         result
===========================================  ============================================
new grid without the added strap             stage stops, ``128 Metal4 supply stripes
                                             of the FIFO SRAMs have no stack to
                                             TopMetal2``, 672 of 800 stacked
new grid without the SRAMs' macro grid       stage stops, 800 loose, 0 stacked
new grid, macro grid without its connection  ``pdngen`` stops, ``PDN-0233``
release 1.0's grid without its Metal4 to     no Via4 on any of the 800 stripes;
Metal5 connection                            ``check_power_grid`` fails (``PSM-0069``)
===========================================  ============================================

``check_power_grid -floorplanning`` passes for VDD and VSS on both grids
(``PSM-0040``). Without ``-floorplanning`` it fails on both, with the same
messages, for 36 cells that the earlier stages place at the north and east die
edges on short rail pieces. That has nothing to do with the SRAMs, and release
1.0's routed database passes the same check.

For DRC, the power stage's DEF was streamed to GDS in KLayout, with the kit's
SRAM layout in place of its LEF and the partition as its LEF abstract. The
kit's ``run_drc.py`` ran on the whole die, once on Metal4 to TopMetal2 with all
main rule tables and the extra rules (``--no_density``), and once on Metal1 to
TopMetal2 with the tables ``metal1``, ``via1``, ``metaln``, ``vian``,
``topvia1``, ``topmetal1``, ``topvia2`` and ``topmetal2``. The first run is
clean on both grids. The second run finds the same 235 ``M1.b`` markers on both
grids. All of them are at cells placed at the die edges, shown by their LEF
abstracts, and none is in the FIFO cluster. The first run was seen to fail: it
found ``TM2.b``, ``V4.c1`` and ``M5.c1`` once we added a TopMetal2 shape 1 um
from the added strap and a Via4 cut half off a VSS! stripe.

Not checked: density and antenna rules, the router's DRC and the kit's DRC on a
routed layout, static IR drop, and every stage after the power stage (placement
to sign-off). Signal wires on Metal5 over the SRAMs now meet the stacks' pads
in place of the old straps, and only a full rebuild will show how the router
handles them.

Verdict: at the power stage the hookup is connected and clean on the grid
layers, with no Metal5 straps. DV-4 is closed by this change once a full
rebuild and the top's sign-off confirm it. No deviation needs to be listed.
