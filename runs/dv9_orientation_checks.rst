DV9: turned banks in the floorplan and route checks
====================================================

The derivative turns the partition's four banks and stands them side by side
at the north edge as two pairs, each an R90 bank west of an MXR90 bank with
the 98.28-um channel between them. Release 1.0's floorplan check held the
banks to a stack of R0 over MX, and the route check refused every macro
outside R0, MX, MY and R180, so both checks had to learn the new arrangement.
The top keeps its FIFO SRAMs as R0 over MX, but the cluster moves east over
``u_chan1`` .. ``u_chan3``.

Pin sides
---------

We did not want to trust the orientation names, so one bank was placed in
every orientation in a scratch copy of the partition (OpenROAD, lower left
corner at 20, 20 um) and the iterm boxes of ``A_DOUT[0]`` and ``A_DOUT[63]``
were printed. A turned bank takes 118.78 x 784.48 um.

===========  ============  ====================  =====================
orientation  pins on the   ``A_DOUT[0]`` along   ``A_DOUT[63]`` along
                           the edge, um          the edge, um
===========  ============  ====================  =====================
R0           south edge    x 30.62               x 793.60
MX           north edge    x 30.62               x 793.60
R90          east edge     y 30.62               y 793.60
MXR90        west edge     y 30.62               y 793.60
R270         west edge     y 793.60              y 30.62
MYR90        east edge     y 793.60              y 30.62
===========  ============  ====================  =====================

So an R90 bank west of an MXR90 bank puts both pin edges on the channel with
bit 0 at the bottom of each. An R270 partner also faces the channel, but
with the bits reversed. The place-and-route tool reports the same boxes on
the turned copies below.

What the checks hold
--------------------

``scripts/check_floorplan.tcl`` sorts the partition's four banks by x and
takes them as two pairs. In each pair the west bank must be R90 and the east
bank MXR90, both with the same yMin and yMax. The gap between them must hold
a row past both halos (at least 2 x 7.56 + 20 um), every ``A_DOUT`` pin of
both banks must lie in the gap (within 1 um of the two facing edges), and
each bit must sit at the same height in both banks. The pin tests read the
iterm boxes, so a name that was right by accident would not pass a wrong
layout. Every bank top must be within 5% of the die height from the north
edge. At the top, the FIFO cluster must lie within the x span of ``u_chan1``
.. ``u_chan3``, which keeps it clear of ``u_chan0`` and its column, and the
R0-over-MX rule is unchanged.

``scripts/check_route.tcl`` still allows R0, MX, MY and R180 for every macro,
and R90 and MXR90 in addition for the banks (``bank_pattern`` of the level's
settings). Turned banks must come in pairs, each R90 bank with an MXR90 bank
east of it at the same height. R270 and MYR90 stay faults, and so does a
turned FIFO SRAM at the top.

Runs
----

Both checks ran from the repository as the Makefile's ``check-floorplan-*``
and ``check-route-*`` rules run them, the floorplan check in OpenROAD and the
route check in the place-and-route tool, each with two threads::

  LEVEL=vdec_channel DEF=<copy>/4_place.def PARTITION_LEF=<views>/vdec_channel.lef \
    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl
  SDC_SCAN_FREE=1 LEVEL=vdec_channel RESULTS=<copy> SDC=constraints/vdec_channel.func.sdc \
    PARTITION_LEF=<views>/vdec_channel.lef PARTITION_LIB=<views>/vdec_channel_slow.lib \
    <pnr> -no_init -no_splash -exit -threads 2 scripts/check_route.tcl

The inputs were copies outside the repository: the derivative's placed
partition (``4_place.def`` and ``.odb`` of the turned-bank floorplan, 771.84 x
1,663.20 um), release 1.0's placed and routed layouts of both levels, and
edited copies of these. The edits set each bank's orientation and location
through odb, at the derivative's own x positions (0.96, 218.02, 344.36 and
561.42 um) hung 15.12 um below the core's top. Note that OpenROAD's
``place_macro`` refused MXR90 at x 218.02 in the 876.96-um release 1.0
partition (MPL-0034): it compares a turned bank with the core at its unturned
size.

================================  ====================  ======================
input                             floorplan check       route check
================================  ====================  ======================
derivative, placed                pass                  macros pass (placed
                                                        only, see below)
derivative, ``u_bank1`` R270      FAIL                  macros FAIL
derivative, ``u_bank1`` R90       FAIL                  not run
release 1.0, banks turned         pass                  macros pass
release 1.0, ``u_bank1`` R270     FAIL                  macros FAIL
release 1.0, ``u_bank1`` R90      FAIL                  macros FAIL
release 1.0, unchanged            FAIL (R0 over MX)     all passed
top, release 1.0                  cluster rule pass     all passed
top, cluster 448.84 um east       cluster rule pass     not run
top, cluster 100 um west          cluster rule FAIL     not run
top, ``u_fifo0`` R90              not run               macros FAIL
================================  ====================  ======================

The floorplan check passed on the derivative as a whole, and failed on the
bad pairs with these lines::

  pass: four banks at the north edge as two pairs, R90 west of MXR90, channels 98.28 and 98.28 um, A_DOUT pins facing in one bit order
  floorplan check of vdec_channel: passed

  FAIL: four banks at the north edge as two pairs, R90 west of MXR90, channels 98.28 and 98.28 um, A_DOUT pins facing in one bit order, not so: u_bank0.u_macro R90 and u_bank1.u_macro R270, planned R90 and MXR90; u_bank0.u_macro R90 and u_bank1.u_macro R270, 64 of 64 A_DOUT bits at different heights
  floorplan check of vdec_channel: 1 FAILED

  FAIL: four banks at the north edge as two pairs, R90 west of MXR90, channels 98.28 and 98.28 um, A_DOUT pins facing in one bit order, not so: u_bank0.u_macro R90 and u_bank1.u_macro R90, planned R90 and MXR90; u_bank0.u_macro R90 and u_bank1.u_macro R90, 64 of 128 A_DOUT pins outside the channel
  floorplan check of vdec_channel: 1 FAILED

The east copy centres the cluster over ``u_chan1`` .. ``u_chan3``. At the
top, the two failures that release 1.0 already lists (utilization 33.9% and
aspect ratio 1.865) stay, and the cluster rule gave these lines for release
1.0, the east copy and the west copy::

  pass: FIFO cluster at x 934.08 .. 2653.04 um, within u_chan1 .. u_chan3 at 906.96 .. 3577.84 um, clear of u_chan0
  pass: FIFO cluster at x 1382.92 .. 3101.88 um, within u_chan1 .. u_chan3 at 906.96 .. 3577.84 um, clear of u_chan0
  FAIL: FIFO cluster at x 834.08 .. 2553.04 um, within u_chan1 .. u_chan3 at 906.96 .. 3577.84 um, clear of u_chan0

The route check's macro lines, for the turned copies, the R270 bank, the
pair of R90 banks and the turned FIFO SRAM::

  pass: macros: 4 placed, 0 illegal
  FAIL: macros: 4 placed, 2 illegal {u_bank1.u_macro (orientation R270)} {u_bank0.u_macro (R90 without an MXR90 bank east of it)}
  FAIL: macros: 4 placed, 2 illegal {u_bank0.u_macro (R90 without an MXR90 bank east of it)} {u_bank1.u_macro (R90 without an MXR90 bank east of it)}
  FAIL: macros: 8 placed, 3 illegal {u_fifo0.u_sram.u_macro (orientation R90)} {u_chan1 overlaps u_fifo0.u_sram.u_macro} {u_fifo0.u_sram.u_macro overlaps u_fifo1.u_sram.u_macro}

Unchecked
---------

No routed derivative exists yet, so the route check has not run in full on
turned banks. On release 1.0's routed partition with the banks turned, its
constraint, macro, supply, route and timing-end lines ran and passed, and
then extraction refused the layout (RCX-0577, 2,421 faults), because the old
wires run through the turned banks. The script stops there with exit 1, so
those runs count as failures, not passes, and the slack lines were never
reached. On the derivative's placed partition the route check also reports
28,702 unrouted nets and no router report, as it must before routing, and
the supply pins of ``scan_out_buffer_0`` and ``_1`` off their nets, which we
did not look into (release 1.0's routed partition has none). On release
1.0's routed layouts of both levels, left as they were, the new script passed
in full. The derivative top has not been built, so the cluster rule ran only
on release 1.0's top and on copies with the cluster moved.
