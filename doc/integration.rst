Flensburg-VDEC integration notes
================================

The decoder ``vdec`` is delivered as one hard block for the DVR receiver
chip. It takes the four coax ADCs on its south edge, sends the decoded lines
of all four channels to the CSI-2 packetizer on its north edge and is
configured by the serial control block through a register port on its east
edge. Its south-west corner is left empty for the video PLL. Inside, the
channel partition ``vdec_channel`` is hardened once and placed four times
(``u_chan0`` .. ``u_chan3``), and the top holds the register hub, the output
FIFOs with their interleaver and the BIST controller.

Port behaviour and registers are specified in the Flensburg-VDEC interface
specification. The floorplan, clocking and budgets are derived in the
Flensburg-VDEC design plan.

Every figure below names the run that made it and the report it comes from.
The figures come from run R13, one clean ``make signoff`` of commit 94a7708,
which is release 1.8. A figure from an older run is kept only where R13 did
not measure it, and names that run. Release 1.4's ECO'd views are built from
release 1.4's commit 168ad9a.

Release 1.8 is release 1.7 with one fault of the RTL mended. In the sync
separator, a sync confirmed before the level search ended no longer sets the
levels or the clamp. For an integrator it keeps the outline, keep-out,
floorplan, every pin place (from the committed pin tables) and the timing view
formats of release 1.7. The one flop that the fix adds lengthens scan chain 3
of each partition (section Scan), and the power, clock, IR-drop, density and
timing figures are R13's.

Release 1.7 mended five faults of release 1.6's RTL, and release 1.8 keeps
the fixes:

* The chroma demodulator's loop and gain.
* The sync edges across the vertical sync, in the sync separator and the ADC
  input.
* The first pixel after a reset and spurious pulses, in the line lock and the
  resampler.
* The register hub, where ``vrst_n`` reaches the ``rclk`` side only through a
  reset synchronizer and a two-flop synchronizer on ``rclk`` (section Resets).
  Its two added ``rclk`` flops changed the length of scan chain 19 (section
  Scan).

The clock gates and the spare cells are those of release 1.5, which added ten
clock gates to the partition (section Clock gates) and spare cells to both
levels, whose spare flops lengthen the scan chains (sections Spare cells and
Scan).

In R13 neither level signs off. The partition's verdict is SIGNOFF OPEN with
28 checks passed, open on its power goal alone (29.57 mW against 25.1 mW). The
top's is SIGNOFF OPEN with 30 passed, open on its levels check alone, which
reads the partition's open verdict. Every other sign-off check of both levels
passed, the bench, coverage, mutant and gate-level checks included (section
Open items), and every open item is listed in ``tb/pending``. Of the project's
own checks, the abstract check, the check of the models, the four-state
simulation, scan shift, flat timing, fill timing and its self-test, the
partition's floorplan check, the floorplan self-test, ``make model-timing``
and its self-test, ``make ir-chip-feed``, ``make clock-tree``, and the reset
reach check and its self-test passed. The top's floorplan check is open on the
top region's utilization (45.6% placed), as in releases 1.4 to 1.7, and listed
in ``tb/pending``. The equalizer's runs (``make eq-bench``) are open with the
figures listed there (R13, section Open items).

Release 1.4 changed the equalizer's training at ``EQ_STEP`` settings of 4
and 8 LSBs (design plan, section Functional ECO 1), and releases 1.5 to 1.8
keep that function. Release 1.3 added the metal fill and release 1.2 the
chip's abstract and timing models of the whole block (section Chip
integration). Release 1.1 changed the partition's shape and the place of its
banks, so the outline and most pin places differ from release 1.0's.

Outline and keep-out
--------------------

The outline, the floorplan and every place in this section are those of R13's
layouts, which keep release 1.4's. The block is 3,167.52 x 2,120.58 um
(6.717 mm2 with the keep-out, R13, sign-off of ``vdec``), within the 7.0 mm2
that the die plan allows. Its aspect ratio is 1.494:1, within the landscape
window of 1.35 to 1.65 (R13, floorplan check of ``vdec``). The partition is
771.84 x 1,663.20 um (R13, sign-off of ``vdec_channel``). The four instances
stand in a row with 20-um channels between them. ``u_chan0`` stands above the
keep-out at y 420 um, and ``u_chan1`` .. ``u_chan3`` sit 30 um above the
south edge. ``u_chan0`` and ``u_chan1`` are placed as drawn, ``u_chan2`` and
``u_chan3`` mirrored about the vertical axis (R13, floorplan log of ``vdec``).

===========  ===========  =======================  =====================
instance     orientation  x, um                    y, um
===========  ===========  =======================  =====================
``u_chan0``  R0           10.00 .. 781.84          420.00 .. 2,083.20
``u_chan1``  R0           801.84 .. 1,573.68       30.00 .. 1,693.20
``u_chan2``  MY           1,593.68 .. 2,365.52     30.00 .. 1,693.20
``u_chan3``  MY           2,385.52 .. 3,157.36     30.00 .. 1,693.20
===========  ===========  =======================  =====================

The PLL keep-out is the square from (0, 0) to (400, 400) um in the block's
own coordinates. The block puts no cells, no routing on any layer and no
power straps there. The floorplan check found it free of cells, rows, pins
and straps and closed to routing on every layer, and the abstract check
confirms it on the merged GDS (R13, both). The chip places the video PLL and
its guard ring in it, and keeps its own wires and straps out of it too,
except those of the PLL.

Partition
~~~~~~~~~

The partition's four SRAM banks are turned and stand side by side at its
north end as two facing pairs. In each pair an R90 bank stands west of an
MXR90 bank, so both pin edges face the 98.28-um channel between them with the
same bit order. Pair 0 is ``u_bank0`` and ``u_bank1``, pair 1 is ``u_bank2``
and ``u_bank3``. The two pairs stand 7.56 um apart, and a corridor of
90.24 um (bank halo included) along the east side of the stack carries the
nets between the north pins and the logic in the south. The banks obstruct
Metal1 to Metal4, so no vertical wire crosses the stack. Places are in the
partition's own coordinates (R13, floorplan log of ``vdec_channel``).

===========  ===========  =====  ===================  ====================
bank         orientation  pair   x, um                y, um
===========  ===========  =====  ===================  ====================
``u_bank0``  R90          0      0.96 .. 119.74       859.82 .. 1,644.30
``u_bank1``  MXR90        0      218.02 .. 336.80     859.82 .. 1,644.30
``u_bank2``  R90          1      344.36 .. 463.14     859.82 .. 1,644.30
``u_bank3``  MXR90        1      561.42 .. 680.20     859.82 .. 1,644.30
===========  ===========  =====  ===================  ====================

Each read register stands in the row at the height of its own ``A_DOUT`` pin,
just past the halo. The longest distance from pin to register is 24.7 um
after placement, with a median of 22.4 um (R13, placement log of
``vdec_channel``), and 35.3 um once the clock tree and repair have moved some
(R13, finish log), against 38.1 um in release 1.7 (R12), 35.7 um in release
1.5 (R10) and 28.5 um in release 1.4 (R9, finish log of each).

All partition pins are on the east half of its edges (x 385.92 um and up).
The south edge takes the clock, the reset and the ADC bus. The 122 north pins
stand only over pair 1's channel and over the corridor, never over a bank or
its halo, because the north band has rows for their port buffers only there.
The partition's pins stand where they stood in releases 1.1 to 1.4. Their
places come from the partition's pin table, which the floorplan stage reads,
and R13's layout and LEF equal that table pin by pin. The places below are
rounded to the micron. In the mirrored ``u_chan2`` and ``u_chan3`` they are
counted from the instance's east edge.

=====  ===========================================  =========  ========================
edge   pins                                         layer      place, um
=====  ===========================================  =========  ========================
south  ``vclk``                                     Metal4     x 446
south  ``rst_n``                                    Metal4     x 542
south  ``adc_data``                                 Metal4     x 586 .. 637
north  87 of the ``pix_``, ``cfg_``, ``bist_``,     Metal4     x 471 .. 553, over
       scan and test pins                                      pair 1's channel
north  the other 35                                 Metal4     x 688 .. 769, over the
                                                               corridor
top    ``VDD``, ``VSS``                             TopMetal1  11 straps each, see
                                                               Power
=====  ===========================================  =========  ========================

Top region and FIFO cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own logic sits mainly in the top region above ``u_chan1`` .. ``u_chan3``
(from y 1,693.20 um to the north edge) and in the strip above ``u_chan0``.
The region's height is held at 420 um by ``u_chan0``'s column and the FIFO
cluster, where the top's cells alone would need 361.3 um (R13, floorplan log
of ``vdec``). The four FIFO SRAMs form a 2x2 cluster under the north edge, R0
over MX, with their pins facing a shared 98.28-um channel. The cluster is
centred over ``u_chan1`` .. ``u_chan3``, not on the die, because centred on
the die it would reach over ``u_chan0``'s column. The output stream pins
stand over the cluster (R13, floorplan log and floorplan check of ``vdec``).

===========  ===========  =======================  =======================
FIFO         orientation  x, um                    y, um
===========  ===========  =======================  =======================
``u_fifo0``  R0           1,119.84 .. 1,904.32     1,982.90 .. 2,101.68
``u_fifo1``  MX           1,119.84 .. 1,904.32     1,765.84 .. 1,884.62
``u_fifo2``  R0           2,054.32 .. 2,838.80     1,982.90 .. 2,101.68
``u_fifo3``  MX           2,054.32 .. 2,838.80     1,765.84 .. 1,884.62
===========  ===========  =======================  =======================

Hold at the FIFO SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM's slow model asks 0.9 to 1.2 ns of hold on its data inputs and up to
0.85 ns on its BIST address, so the paths into the FIFO SRAMs need delay cells
wherever their registers stand. Placement keeps two rows in front of each FIFO
SRAM's pin edge free of logic. At the clock-tree stage these rows are opened,
and the paths that end at the four SRAMs' input pins are hold-repaired alone,
to 0.25 ns, so the delay cells stand in the rows next to their pins. Spare
clusters keep out of the bands in front of the address and control pins, and
the route ECO refuses a delay cell placed more than 40 um from its load
(design plan, section Pin contract).

In R13 the repair found 404 of the four SRAMs' 1,128 input pins under 0.25 ns
and gave them 675 delay cells, the farthest 56.9 um from its load, and the
route ECO added none (R13, clock-tree and route ECO logs of ``vdec``). The
floorplan check found the four bands free of fixed cells (R13). With the fill
counted on every net, the SRAMs' input pins keep this worst hold slack and
slew in functional mode (R13, ``make fill-timing``). Shift mode reads more
hold and no higher slew.

===========  ==============  =========  ==============  =========
FIFO         hold, slow      slew,      hold, fast      slew,
                             slow                       fast
===========  ==============  =========  ==============  =========
``u_fifo0``  +0.486 ns       0.326 ns   +0.202 ns       0.121 ns
``u_fifo1``  +0.596 ns       0.297 ns   +0.248 ns       0.104 ns
``u_fifo2``  +0.570 ns       0.338 ns   +0.231 ns       0.139 ns
``u_fifo3``  +0.576 ns       0.260 ns   +0.227 ns       0.096 ns
limit        0 ns            0.595 ns   0 ns            0.38 ns
===========  ==============  =========  ==============  =========

The slew limits are the SRAM Liberty's. ``make fill-timing`` fails on a
negative hold slack or a slew over the limit at any SRAM input pin.

Pins
----

Every port except the clocks and resets is registered inside the block. A
budget is the time that the chip takes outside the block, counted from the
mean arrival of the clock at the block's registers (see Clock alignment
below). Minimum delays are 0 ns on every port. The budgets assume
inputs driven by ``sg13g2_buf_4`` or stronger and outputs loaded with at most
20 fF.

=====  ============================================  =========  =================  ================================
edge   pins                                          layer      place, um          budget outside the block
=====  ============================================  =========  =================  ================================
south  ``vclk``, ``vrst_n``, beside the keep-out     Metal4     x 438 .. 439       clock and reset
south  ``adc0_data`` .. ``adc3_data``, each under    Metal4     x 596 .. 647,      input 2.4 ns on ``vclk``
       its own channel                                          1,388 .. 1,439,
                                                                1,728 .. 1,779,
                                                                2,520 .. 2,571
north  ``out_data``, ``out_chan``, ``out_sol``,      Metal4     x 1,920 .. 1,998   output 3.3 ns on ``vclk``
       ``out_eol``, ``out_sof``, ``out_valid``
north  ``out_ready``                                 Metal4     x 1,930            input 3.3 ns on ``vclk``
north  ``scan_en``, ``test_mode``, ``scan_in``,      Metal4     x 401 .. 1,899     40% of the period, in both
       ``scan_out``, west of the output stream                                     modes (16 ns in shift)
east   ``rclk``, ``rrst_n``                          Metal3     y 1,698 .. 1,717   clock and reset
east   ``reg_req``, ``reg_write``, ``reg_addr``,     Metal3     y 1,699 .. 1,769   input 16.7 ns on ``rclk``
       ``reg_wdata``
east   ``reg_ack``, ``reg_rdata``                    Metal3     y 1,712 .. 1,756   output 16.7 ns on ``rclk``
top    ``VDD``, ``VSS``                              TopMetal2  straps             see Power
=====  ============================================  =========  =================  ================================

The pins stand where they stood in releases 1.1 to 1.4. Each level keeps its
pin places in a committed pin table, written once from release 1.4's layouts,
and the floorplan stage places every signal pin from it without running the
pin placer (design plan, section Pin contract). The places above are the
table's, rounded to the micron. R13's routed layout and the abstract
``vdec.lef`` equal the table pin by pin, in layer and rectangle (R13, abstract
check). A chip floorplan made against any of releases 1.1 to 1.4 therefore
fits release 1.8 as it is. One made against release 1.5 must take the pins
listed below back to these places.

Note that the output stream pins moved east with the FIFO cluster in release
1.1 and are not centred on the die. Scan chain 19 runs on ``rclk`` and the
others on ``vclk``.

Pins that move against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 let the pin placer place the pins afresh on its new netlists,
each within its edge, its layer and its group's range. Releases 1.6 to 1.8
put them back, so against release 1.5's routed layouts (R10) 213 of the top's
240 signal pins move, by up to 77.8 um (bit 3 of every ADC bus). Every pin keeps
its name, edge, layer and size and moves only along its edge. The moves below
were found by setting each signal pin's rectangle in R10's routed DEF beside
its row in the pin table.

=========================================  =====  ========  ============================
pins                                       edge   moved     move along the edge, um
=========================================  =====  ========  ============================
``vclk``, ``vrst_n``                       south  0 of 2    \-
``adc0_data[0..9]``, ``adc1_data[0..9]``   south  20 of 20  61.4 .. 77.8, to the west
``adc2_data[0..9]``, ``adc3_data[0..9]``   south  20 of 20  61.4 .. 77.8, to the east
``out_data[0..63]``                        north  62 of 64  1.0 .. 36.5
``out_chan[0..1]``                         north  2 of 2    3.8 and 7.7
``out_valid``, ``out_ready``               north  2 of 2    6.7 each
``out_sol``, ``out_eol``, ``out_sof``      north  0 of 3    \-
``scan_in[0..19]``                         north  12 of 20  7.7 .. 27.8 (``scan_in[0..11]``)
``scan_out[0..19]``                        north  10 of 20  3.8 (``scan_out[0..7]``, ``[10]``,
                                                            ``[11]``)
``scan_en``, ``test_mode``                 north  2 of 2    1.9 and 1.0
``rclk``, ``rrst_n``                       east   2 of 2    35.3 and 42.8
``reg_req``, ``reg_write``                 east   2 of 2    48.7 and 10.1
``reg_addr[0..15]``                        east   16 of 16  1.7 .. 16.0
``reg_wdata[0..31]``                       east   31 of 32  0.8 .. 64.7
``reg_ack``                                east   1 of 1    38.6
``reg_rdata[0..31]``                       east   31 of 32  0.8 .. 43.7
=========================================  =====  ========  ============================

The partition's pins lie inside the block, but the four placements and the
top's routing are built on them, so they go back to release 1.4's places too.
Of its 134 signal pins 105 move, by up to 194.9 um on the north edge, where
nine of them change between pair 1's channel and the corridor
(``pix_data[0..2]``, ``[12]``, ``[14]``, ``[15]``, ``cfg_rdata[3]``, ``[4]``
and ``cfg_wdata[7]``):

=========================================  =====  ========  ============================
pins                                       edge   moved     move along the edge, um
=========================================  =====  ========  ============================
``vclk``, ``rst_n``                        south  2 of 2    28.8 and 39.4
``adc_data[0..9]``                         south  10 of 10  61.4 .. 77.8
``pix_data[0..15]``                        north  16 of 16  1.0 .. 194.9
``pix_valid``, ``pix_sol``, ``pix_sof``,   north  4 of 4    21.1 .. 63.4
``pix_eol``
``cfg_rdata[0..31]``                       north  31 of 32  1.0 .. 147.8
``cfg_wdata[0..31]``                       north  6 of 32   5.8 .. 183.4
``cfg_addr[0..7]``                         north  8 of 8    1.9 .. 13.4
``cfg_valid``, ``cfg_write``, ``cfg_ack``  north  3 of 3    14.4 .. 47.0
``bist_addr[0..7]``, ``bist_fail[0..3]``   north  12 of 12  1.9 .. 25.0
``bist_ready``, ``bist_valid``,            north  3 of 5    2.9 .. 18.2
``bist_write``, ``bist_mode``,
``bist_data``
``scan_in[0..3]``, ``scan_out[0..3]``      north  8 of 8    3.8 .. 27.8
``scan_en``, ``test_mode``                 north  2 of 2    2.9 each
=========================================  =====  ========  ============================

Clocks
------

``vclk`` (151.2 MHz) comes from the video PLL and enters on the south edge
beside the keep-out. One trunk along the 30-um strip under ``u_chan1`` ..
``u_chan3`` drives the four partition clock pins and, up a channel, the top
region. ``rclk`` (27 MHz) comes from the serial control block and enters on
the east edge at the register port. The two clocks are asynchronous, the
block crosses between them only inside the register hub, and every register
is clocked on the rising edge. In shift mode both clocks run at 25 MHz from
the tester.

=====================================================  ======  =======  =================  =================================
figure                                                 corner  limit    value              run
=====================================================  ======  =======  =================  =================================
insertion delay, ``vclk`` pin to any register or SRAM  slow    5.1 ns   3.123 ns           R13, flat timing
insertion delay, ``vclk`` pin to any register or SRAM  fast    5.1 ns   1.424 ns           R13, flat timing
skew between partition and top port registers          slow    0.8 ns   0.271 .. 0.378 ns  R13, flat timing
skew between partition and top port registers          fast    0.8 ns   0.171 .. 0.224 ns  R13, flat timing
mean clock latency of the top's registers              slow    \-       2.748 ns           R13, sign-off of ``vdec``
mean clock latency of the top's registers              fast    \-       1.196 ns           R13, sign-off of ``vdec``
mean latency inside the partition, from its clock pin  slow    2.0 ns   1.466 ns           R13, sign-off of ``vdec_channel``
mean latency inside the partition, from its clock pin  fast    \-       0.608 ns           R13, sign-off of ``vdec_channel``
port registers from their mean, partition              slow    0.5 ns   0.063 ns           R13, sign-off of ``vdec_channel``
port registers from their mean, top, ``vclk``          slow    0.5 ns   0.162 ns           R13, sign-off of ``vdec``
port registers from their mean, top, ``rclk``          slow    1.11 ns  0.228 ns           R13, sign-off of ``vdec``
=====================================================  ======  =======  =================  =================================

The partition's tree is 0.269 ns shorter than release 1.4's (1.735 ns in R9,
sign-off of ``vdec_channel_eco1``) and 0.006 ns longer than release 1.5's
(1.460 ns in R10). The flat skew at the slow corner was 0.201 .. 0.302 ns in
R9, 0.403 .. 0.484 ns in R10 and 0.528 .. 0.651 ns in R12, and is now as above,
within the 0.8-ns limit.
The clock reaches the port registers at both ends of the paths across the
partition pins as follows, in ns from the ``vclk`` pin (R13, flat timing). The
functional and shift modes give the same figures.

===========  ======  ==========================  ======================  =====
instance     corner  partition's port registers  top's port registers    skew
                     (mean)                      (mean)
===========  ======  ==========================  ======================  =====
``u_chan0``  slow    2.806 .. 2.846 (2.831)      2.876 .. 3.077 (3.000)  0.271
``u_chan1``  slow    2.715 .. 2.755 (2.740)      2.947 .. 3.093 (3.029)  0.378
``u_chan2``  slow    2.717 .. 2.757 (2.742)      2.947 .. 3.088 (3.046)  0.371
``u_chan3``  slow    2.770 .. 2.810 (2.795)      2.947 .. 3.090 (3.017)  0.321
``u_chan0``  fast    1.205 .. 1.230 (1.217)      1.248 .. 1.376 (1.314)  0.171
``u_chan1``  fast    1.161 .. 1.186 (1.173)      1.292 .. 1.385 (1.334)  0.224
``u_chan2``  fast    1.162 .. 1.188 (1.174)      1.292 .. 1.383 (1.346)  0.221
``u_chan3``  fast    1.189 .. 1.214 (1.201)      1.282 .. 1.384 (1.324)  0.195
===========  ======  ==========================  ======================  =====

``make clock-tree`` counts the buffers and inverters on each routed level's
clock nets, leaves (those that drive a register's or a gate's clock pin) apart
from the upper tree, and the clock gates. Release 1.4's figures come from the
same count on R9's layouts (the ECO'd partition and release 1.3's top).

=========  ===================================  ===================================  ===================================
level      release 1.4 (R9 layouts)             release 1.5 (R10)                    release 1.8 (R13)
=========  ===================================  ===================================  ===================================
partition  731 (532 leaf, 199 upper), 57 gates  762 (561 leaf, 201 upper), 67 gates  775 (584 leaf, 191 upper), 67 gates
top        648 (420 leaf, 228 upper), 66 gates  686 (444 leaf, 242 upper), 66 gates  723 (452 leaf, 271 upper), 66 gates
=========  ===================================  ===================================  ===================================

Release 1.5's trees grew over release 1.4's. The partition's also serves the
ten new gates, each with a tree of its own below it, and 50 spare flops, and
the top's serves 45 spare flops. Release 1.8's partition tree has 13 cells
more than release 1.5's, and the top's upper tree 29 more. The cause was not
traced. The worst clock slew at the typical corner is 62.9 ps in the partition
and 59.4 ps at the top, against sign-off's 150 ps (R13, sign-off of each
level).

Clock gates
~~~~~~~~~~~

Release 1.5 added ten clock gates to the partition, so each instance has 67,
and none to the top, which keeps its 66 (R13, flat timing). Release 1.8 keeps
them. They gate 393 flops that hold in most cycles of the workload, each with
a load condition that the RTL already has (design plan, section Clock
gating):

============================================  ================================================  =============
gates                                         enable                                            flops
============================================  ================================================  =============
``u_assembly.u_bank_q_gate0`` .. ``3``        the bank's read issued two cycles before, or      4 x 64
                                              BIST mode
``u_assembly.u_stage5_gate`` .. ``7``         the stage before holds a valid pixel              32, 32, 16
``u_assembly.u_overlap_gate``                 ``overlap_take``                                  11
``u_sync.u_search_gate``                      ``level_lost | searching``                        34
``u_lock.u_lock_gate``                        ``sync_missing | edge_valid``                     12
============================================  ================================================  =============

Every enable comes from registers inside the partition, none through a port,
and the top's registers that capture the partitions' outputs stay on the
free-running clock. The flat run times each gate's enable against its own
gate's clock in every instance. All 334 gates of the block are timed, and the
least slack of a new gate is +1.672 ns (``u_overlap_gate``, every instance),
and of any gate +0.862 ns (the top's ``u_hub.u_chan_rdata_gate``) at the slow
corner (R13, ``make flat-timing``, ``gate_enables.txt``). Scan shift opens
every gate through its test enable, and no port changes its behaviour in any
cycle. The released testbench passed on the RTL and on both levels' netlists,
every run (R13, sign-off of each level).

Clock alignment
~~~~~~~~~~~~~~~

The specification counts the port budgets from the mean arrival of the clock
at the block's registers, not from the clock pin. The chip's tree must
therefore deliver the clock of the ADCs and of the packetizer about one mean
latency later than it delivers ``vclk`` to the block's pin. For example, at
the slow corner with the mean of 2.616 ns (R13, flat timing), a packetizer
clocked at the same time as the block's ``vclk`` pin would lose about 2.6 ns
of its 3.3 ns on ``out_data``, and ADCs clocked that way would change their
data before the block samples it.

The timing models of ``vdec`` (section Chip integration) settle how far off
that alignment may be. Their arcs count from the ``vclk`` and ``rclk`` pins,
so the chip's own timing run sees the block's registers where they are, and
the chip needs no mean figure of its own. The check of the models clocks the
ADCs, the packetizer and the register master with the register nearest the
mean (slow corner 2.437 .. 2.795 ns early to late, fast corner 1.044 ..
1.210 ns, after the block's ``vclk`` pin, R13) and gives them these slacks:

========================  ===========  ===========  ===========  ===========
port group                setup, slow  hold, slow   setup, fast  hold, fast
========================  ===========  ===========  ===========  ===========
ADC inputs                +2.057       +0.623       +3.204       +0.180
output stream             +0.779       +0.458       +2.224       +0.154
register port             +17.686      +0.358       +18.664      +0.095
scan pins                 +0.788       +0.463       +2.573       +0.146
========================  ===========  ===========  ===========  ===========

(R13, ``make chip-views``, ``chip_timing.txt``, functional mode, the
models' slack.) Every group meets its budget at both corners. The scan pins
keep +0.788 ns on ``scan_out[17]``, which the top's own chain 17 drives. The
flat layout under the same chip constraints reads +0.797 ns on that pin, and
sign-off's flat run, which credits the clock path that the port register
shares with its reference register, reads +0.876 ns on the group. In
shift mode the scan pins keep about 20 ns (section Scan ports).

A chip tree that clocks these devices earlier or later than the reference
trades setup for hold on each group. Hold leaves the least room, because the
minimum delays are 0 ns. At the fast corner the register port keeps
0.095 ns, the scan pins 0.146 ns, the output stream 0.154 ns and the ADC
inputs 0.180 ns. The chip should plan its tree against the means of 2.616 ns
at the slow corner and 1.127 ns at the fast corner (R13, flat timing) and then
close on the models.

Resets
------

``vrst_n`` resets everything on ``vclk`` and ``rrst_n`` the register port on
``rclk``. Both are asserted low and asynchronously. Each is released inside
the block through a two-flop synchronizer on its own clock, so its clock must
run for two cycles before the release takes effect. The partitions get the
synchronized video reset from the top.

The two resets are independent and may be released in either order. The chip
may also pulse either one alone at any time. The interface specification,
section Resets, states what happens to a register access or a line in flight.
A register access made while ``vrst_n`` is asserted is held without an
acknowledge until the video side leaves reset. The register port sees
``vrst_n`` on ``rclk``, through a synchronizer, so an acknowledge may still
rise on the first two ``rclk`` edges after ``vrst_n`` falls (three, when
``vrst_n`` falls within an edge's setup window), with the outcome from before
the reset. After ``vrst_n`` every channel and every FIFO output is
disabled (``ENABLE`` and ``OUT_ENABLE`` are 0), so software enables them
again. In shift mode the tester holds both resets released, because
``test_mode`` bypasses the synchronizers.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to
``VSS`` inside the block. Neither level has Metal5 straps. The table gives
the grids of the R13 layouts, which are those of releases 1.4 to 1.7, and
the supply pin shapes are those that the static IR check of each level's
sign-off counted in R13.

=========  ==========================================  ===========================================
level      grid layers                                 supply pins
=========  ==========================================  ===========================================
top        Metal1 rails, TopMetal1 and TopMetal2       TopMetal2 straps (32 ``VDD`` and 30 ``VSS``
           straps, 3.2 um wide at a pitch of 75.6 um,  pin shapes), which the chip connects to
           and via stacks from TopMetal2 down to the
           FIFO SRAMs
partition  Metal1 rails and 22 TopMetal1 straps,       11 ``VDD`` and 11 ``VSS`` TopMetal1 straps,
           3.2 um wide, four over each bank and a      joined from the top's TopMetal2
           pair in each pair channel and in the
           corridor
=========  ==========================================  ===========================================

The turned banks carry their Metal4 supply strips east-west. By the SRAM's
LEF, ``VDD!`` covers only the 38.8 um next to the pin edge and ``VDDARRAY!``
the 73.3 um beyond a gap, so straps at one pitch would miss the strips of
some banks. Each bank therefore gets four TopMetal1 straps of its own, which
the power script places from the bank's pin shapes. A ``VDD`` strap lies over
the ``VDD!`` span, a ``VSS`` strap over the gap, a ``VDD`` strap over the
``VDDARRAY!`` span and a ``VSS`` strap near the back edge, 19.4, 42.1, 82.1
and 100.4 um from the pin edge. Each pair channel and the corridor get one
``VDD`` and one ``VSS`` strap as well, and every strap runs the height of the
core (R13 layout). The straps
reach the strips by via stacks from Metal4. The power stage found every strip
of every bank joined to a strap of its net, 68 ``VDD!``, 64 ``VDDARRAY!`` and
68 ``VSS!`` strips a bank (R13, power stage log of ``vdec_channel``).

The top's TopMetal2 straps cross the partition's TopMetal1 straps and join
them by one TopVia2 at each crossing, 484 on each of ``u_chan1`` ..
``u_chan3`` and 506 on ``u_chan0`` (R13 layout). The top's own TopMetal1
straps stay outside the partitions, whose abstract obstructs Metal1 to
TopMetal1. The FIFO SRAMs take their supply from TopMetal2 too. Each TopMetal2
strap drops a via stack (Via4, TopVia1 and TopVia2) onto every Metal4 supply
stripe of its net that it crosses. Two more ``VDD`` straps, at y 1,997.73 and
2,073.33 um, serve the ``VDD!`` and ``VDDARRAY!`` strips of the upper SRAMs,
which the regular pitch misses. All 800 supply stripes of the four SRAMs have
a stack (R13, power stage log of ``vdec``), 960 stacks in all (R13 layout).

Signals use Metal1 to Metal5 at both levels. No strap enters the PLL
keep-out.

The specification allows 3% of static IR drop on each rail. The partition is
fed through the top's grid, so the two drops add, and the limit is shared out
as 1.5% in the partition and 1.5% in the top, counted from the top's TopMetal2
straps. The chip's own drop up to those straps is outside this figure.

=================  =======  ========  ==========================================
level              limit    drop      run
=================  =======  ========  ==========================================
``vdec_channel``   1.5%     0.157%    R13, sign-off of ``vdec_channel``
``vdec``           1.5%     0.128%    R13, sign-off of ``vdec``
=================  =======  ========  ==========================================

Both figures are on ``VDD``, and ``VSS`` reads less (0.076% and 0.099%). The
partition read 0.278% in releases 1.3 and 1.4, which the design plan, section
Known weaknesses, traces to the solver's reading of decap supply pins that
overlap by 5 nm, not to the grid. Release 1.8's layout reads 0.157%, with its
worst node at a clock buffer (``clkbuf_leaf_0_u_assembly__0021_``) at x 484,
y 914 um. Whether its decaps still overlap was not traced. The top's worst
``VDD`` node lies at a clock buffer in the top region above ``u_chan1``, at
x 1,099, y 1,875 um (R13, sign-off of each level).

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs at the typical corner with the activity of the
sustained workload (``test=workload``) and leaves glitch power out. The top's
check counts each partition instance at the partition's own figure. Release
1.4's figures are those of its hand-off configurations in R9.

======================================  ================  =================  =================  =================
figure                                  release 1.4 (R9)  release 1.5 (R10)  release 1.7 (R12)  release 1.8 (R13)
======================================  ================  =================  =================  =================
partition                               31.4 mW           29.19 mW           30.13 mW           29.57 mW
partition, clock power                  8.31 mW           7.71 mW            8.56 mW            8.07 mW
partition, sequential cells             19.29 mW          17.60 mW           17.63 mW           17.62 mW
partition, combinational cells          3.72 mW           3.74 mW            3.80 mW            3.74 mW
top's own (``vdec`` less four           12.5 mW           13.4 mW            13.3 mW            13.1 mW
partitions)
top's own clock power                   4.43 mW           5.09 mW            4.91 mW            4.70 mW
``vdec`` in all                         138.3 mW          130.2 mW           133.8 mW           131.3 mW
======================================  ================  =================  =================  =================

(Sign-off of ``vdec_channel_eco1`` and ``vdec_eco1`` in R9, of
``vdec_channel`` and ``vdec`` in R10, R12 and R13.) Against release 1.4 the
partition draws 1.8 mW less (-6%) and the block 7.0 mW less (-5%). Against
release 1.5 the partition draws 0.38 mW more, 0.36 mW of it clock power, and
the block 1.1 mW more. The cause of the partition's rise was not traced.

The partition's goal is 25.1 mW, 20% under release 1.4, and R13's 29.57 mW
misses it by 4.5 mW. After three attempts (run record PW2) the miss is
listed in ``tb/pending`` with its best figure and cause. The gating rules
gave ten gates and about 3.2 mW, as estimated before the RTL change (run
record PW1). Half the flops that mostly hold (747 of 1,485) hold because the
workload's data holds and have no load condition in the RTL, so the rules give
them no gate. The spare cells take about 0.74 mW of the partition's figure
(run record PW2). The top's own power rose by 0.6 mW over release 1.4's,
0.3 mW of it clock power, with its 45 spare flops on the tree. For the chip's
supply plan the block draws 131.3 mW, or 109.45 mA on each rail at 1.2 V (R13,
``make ir-chip-feed``).

Partition constraints and budgets
---------------------------------

One constraint set serves all four partition instances. The partition is
closed against one budget table, which gives the top's share of each
``vclk`` cycle on every partition port, counted from the mean clock arrival
at the partition's port registers. The table was moved once, after the flat
run of R2, and R6 to R13 closed both levels against it unchanged. The table
below is the one in R13's hand-off views, which equals those of releases 1.4
to 1.7.

=======  ==================================================  ====  ===========  ===============
group    ports                                               dir   top's share  partition's
                                                                                share
=======  ==================================================  ====  ===========  ===============
adc      ``adc_data``                                        in    3.2 ns       3.41 ns
rst      ``rst_n``                                           in    2.5 ns       4.11 ns
cfg      ``cfg_valid``, ``cfg_write``, ``cfg_addr``,         in    4.2 ns       2.41 ns
         ``cfg_wdata``
cfg      ``cfg_ack``, ``cfg_rdata``                          out   4.4 ns       2.21 ns
pix      ``pix_valid``, ``pix_data``, ``pix_sol``,           out   3.3 ns       3.31 ns
         ``pix_eol``, ``pix_sof``
bist     ``bist_mode``, ``bist_valid``, ``bist_write``,      in    4.2 ns       2.41 ns
         ``bist_addr``, ``bist_data``
bist     ``bist_fail``, ``bist_ready``                       out   3.3 ns       3.31 ns
scan     ``scan_in``, ``scan_out``                           both  2.65 ns      3.97 ns
=======  ==================================================  ====  ===========  ===============

The partition's share is the period (6.6138 ns) less the top's, before the
0.2 ns of setup uncertainty. The ADC's 3.2 ns are the chip's 2.4 ns plus
0.8 ns of top route.

The flat run confirms the single set in every context. It times the top and
all four partition netlists together with their extracted parasitics, and it
measures the time that the top takes on every partition port of every
instance, counted as the budget counts it. In R13 every port fitted its share
in every context, and the least margin was 0.121 ns, on ``u_chan3``'s
``pix_data`` (3.179 ns of 3.3), against 0.220 ns in R12, 0.125 ns in R10 and
0.076 ns in R9. The worst flat slack was +0.463 ns of setup at the slow corner
and +0.122 ns of hold at the fast corner, both on the partitions' internal
paths. The top's internal paths kept +0.466 ns of setup and +0.145 ns of hold.
The ``scan`` groups kept at least +0.876 ns of setup and +0.148 ns of hold,
both on the top's group. The top's ``out_`` group kept +0.778 ns of setup and
+0.191 ns of hold (R13, flat timing). The worst flat slack was +0.416 ns of
setup and +0.096 ns of hold in R12, +0.072 ns and +0.049 ns in R10, and
+0.220 ns and +0.066 ns in R9. The run record of R3 gives the slack
of every instance and port group before and after the rebudget.

Hand-off views
--------------

The hand-off views of release 1.8 are those that ``make views`` writes
under ``build/views/``, one folder for each level, from the routed and filled
layouts of both levels. The top's GDS view becomes the top's GDS once it is
seen to hold the partition four times and the SRAMs (R13, ``vdec_channel``
4 times and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 4 times). ``make views`` then
runs the abstract check and ``make chip-views``, which writes the five timing
models of ``vdec`` from the flat netlists and extractions and checks them in a
chip context. A view that cannot be built, and a check that fails, stops the
make. The top's sign-off and the project's own checks read the partition only
through these files, so the hand-off is exactly what they judged.

=============  ==================  ====================================================
view           level               file under ``build/views/``
=============  ==================  ====================================================
GDS            partition           ``vdec_channel/vdec_channel.gds``
GDS            top                 ``vdec/vdec.gds``, a copy of ``build/vdec/final.gds``,
                                   with the partition placed four times and the SRAMs
                                   merged
LEF            top                 ``vdec/vdec.lef``, the chip's abstract
LEF            partition           ``vdec_channel/vdec_channel.lef``
Liberty        top                 ``vdec/vdec_func_slow.lib``, ``vdec_func_typ.lib``,
                                   ``vdec_func_fast.lib``, ``vdec_shift_slow.lib``,
                                   ``vdec_shift_fast.lib``, one cell ``vdec`` each
SDC            top                 ``vdec/vdec_func_slow.sdc`` and so on beside each
                                   model: the constraints it was written from, without
                                   driving cells, not for the chip
Liberty        partition           ``vdec_channel/vdec_channel_slow.lib``, ``_typ.lib``,
                                   ``_fast.lib``
netlist        partition, top      ``vdec_channel/vdec_channel.v``, ``vdec/vdec.v``
SPEF           partition, top      ``vdec_channel/vdec_channel_slow.spef`` and so on,
                                   ``vdec/vdec_slow.spef`` and so on, for ``slow``,
                                   ``typ`` and ``fast``
SDC            partition, top      ``vdec_channel/vdec_channel.func.sdc``,
                                   ``vdec_channel/vdec_channel.shift.sdc``,
                                   ``vdec/vdec.func.sdc``, ``vdec/vdec.shift.sdc``
budget table   partition           ``vdec_channel/vdec_channel.budget.csv``
=============  ==================  ====================================================

The GDS of the top holds the partition's layout as a cell of its own, placed
four times, and the chip's merge needs nothing else. Sign-off's LVS of the
top takes the partition as a black box, and accepts it only because the
partition's own sign-off passed LVS on the same GDS (R13). The LEF abstract
gives the partition's size (771.84 x 1,663.2 um), its 134 signal pins on
Metal4, obstructions over the whole outline on Metal1 to TopMetal1, and
``VDD`` and ``VSS`` as 11 TopMetal1 straps each, which is how the top joins
them from TopMetal2 (R13, partition LEF). The top's layout was made with this
abstract, and sign-off of ``vdec`` found no difference between it and the
partition's views (R13, macros check).

The netlists are the routed ones, with the scan chains, the clock tree, the
spare cells and the decap cells in the free rows, and without fill cells. The
SPEF files come from OpenROAD's extraction of the routed DEF with the kit's
rules, as sign-off's do, except that they count the metal fill as grounded
metal, which sign-off's extraction leaves out (section Metal fill). These
rules hold one nominal model, so the capacitance is taken 1.12 times at the
slow corner and 0.88 times at the fast corner, and the resistance is left as
it is. A timing run with these files therefore repeats sign-off's parasitics
with the fill added. The logic spares' 2,450 open outputs (500 in each
partition and 450 at the top) drive no net, and the flat run lists 2,451
drivers without parasitics, none of them with a load, against one in R9 (R13
and R9, flat timing). The SDC files are the committed constraints as sign-off
reads them on the routed design, one for each mode, with every port budget
bound to the register pin at the mean clock arrival. The reasons for the
exceptions are given as comments in the committed constraint files under
``constraints/``. The budget table lists the top's and the partition's share
of each partition port. The view rules check every row of it against the
functional SDC and stop on a difference.

Each Liberty view is written in a session of its own, from the routed
partition with its extracted parasitics at that corner. ``make model-timing``
times the top alone through these views and sets the result beside the flat
run of the same layouts. The port budgets count from the register nearest
the mean clock arrival. The view run sees only the top's own registers and
finds that register among them, so the flat run now counts from the same
register, and both runs time every group from one clock edge. In R13 the
views read every group of every instance, ``adc`` and ``scan`` included, at
most 0.005 ns better and 0.004 ns worse than the flat run did, in both modes
and at both corners, against the check's 0.030 ns (R13, ``make
model-timing``). The flat layout's own reference register, found among all
registers, clocks 0.154 to 0.165 ns earlier at the slow corner. In R10 the
flat run still counted from its own reference, and the 0.26 to 0.30 ns by
which the views read the ``adc`` and ``scan`` groups differently came from
that, not from errors in the views.

Chip integration
----------------

The chip takes ``vdec`` as one hard block, through its abstract
``vdec/vdec.lef``, its GDS ``vdec/vdec.gds`` and the five timing models, all
under ``build/views/``. Its floorplan and timing then need nothing of the
block's inside.

Placing the block
~~~~~~~~~~~~~~~~~

The abstract is the macro ``vdec`` of class BLOCK, 3,167.52 x 2,120.58 um
with its origin at the south-west corner. It has 240 signal pins, 155 on
Metal4 on the south and north edges and 85 on Metal3 on the east edge, with
the names, directions and shapes of the routed top (R13, abstract check). The
block may be placed as drawn or mirrored about either axis (``N``, ``FN``,
``FS`` and ``S``), and the abstract says so (``SYMMETRY X Y``). Its width is
6,599 tracks of 0.48 um and its height 5,049 of 0.42 um, so a copy whose
origin lies on the chip's track grid keeps every pin on that grid, mirrored
or not. The block must not be turned by 90 degrees, since its tracks'
pitches and preferred directions differ between the axes. A mirrored copy
moves the keep-out and every pin edge with it, so the drawn orientation,
with the ADCs to the south and the packetizer to the north, is the expected
one.

Every layer that the block uses, Metal1 to TopMetal2 and the cuts between
them, is obstructed over the outline outside the pins. The chip may
therefore route over the block on no layer, except in two kinds of opening.
The first is the keep-out, the 400 x 400 um square at the south-west corner.
The second is the strip between each end of a ``VDD`` or ``VSS`` strap and
the block's edge on TopMetal2 (see below). Neither holds a shape of the
block, as the abstract check confirms on the merged GDS (R13).

PLL and keep-out
~~~~~~~~~~~~~~~~

The keep-out is part of the block's outline and area, but the block draws
nothing in it on any layer and its abstract obstructs nothing there (R13,
abstract check). The chip places the video PLL with its guard ring in that
square and may route to it on every layer, Metal1 to TopMetal2. The PLL's
output reaches the block's ``vclk`` pin, which with ``vrst_n`` stands on the
south edge at x 438 .. 439 um, just east of the keep-out, so the clock
route is about 40 um long. The block's supply straps do not enter the
keep-out, and the chip feeds the PLL from its own grid.

The abstract gives the block's footprint, the outline without the keep-out,
on the overlap layer, so a PLL placed in the keep-out does not overlap the
block for the chip's checks. Its SIZE still covers the whole rectangle. The
chip's shapes in the keep-out must keep each layer's spacing to the block's
nearest shapes, which lie this far outside its edge (R13, abstract check on
the merged GDS):

==================================  ==========
layer                               nearest
==================================  ==========
Metal1                              0.32 um
Metal2                              3.00 um
Metal3                              3.00 um
Metal4                              3.00 um
Metal5                              3.00 um
Via1, Via2                          3.55 um
Via3, Via4                          3.55 um
TopVia1                             4.03 um
TopMetal1                           3.20 um
TopVia2                             4.63 um
TopMetal2                           2.00 um
==================================  ==========

Supply
~~~~~~

``VDD`` and ``VSS`` are pins whose shapes are the top's TopMetal2 straps, 32
of ``VDD`` and 30 of ``VSS``, each 3.2 um wide, running east to west at a
pitch of 75.6 um for each net, with four more and two short ones where the
FIFO SRAMs and the keep-out need them (R13, abstract). Of the 62, 59 end 0.96
um short of the east edge, and three short ones end inside the block, at x
400, 456.16 and 796.36 um. Those above the keep-out start 0.96 um from the
west edge, and those beside it start at x 402 um (one at 755.36 um). The
abstract leaves the strip between each end of a strap and the edge that it
faces open on TopMetal2, so the chip's grid joins a strap by running TopMetal2
of the same net and width along it from the block's edge onto the pin, from
the east, from the west or through the keep-out. The chip's TopMetal2 may not
cross the block elsewhere, and nothing lies above TopMetal2.

Sign-off feeds the straps along their whole length, which the chip cannot.
Fed only at the strap ends, the top drops 0.624% on ``VDD`` and 0.613% on
``VSS`` at the workload's 131.3 mW, against sign-off's 0.128%, with 109.45 mA
on each rail and at most 4.9 mA at one strap end (R13, ``make
ir-chip-feed``). With the partition's own 0.157% (R13, sign-off of
``vdec_channel``) the block then takes about 0.78% of the specification's 3%
a rail, and the chip's grid up to the strap ends may drop about 2.2%.

Metal fill
~~~~~~~~~~

The block is fill-complete. Both levels carry metal fill on every layer
that they use, as filler shapes (datatype 22) in each level's top cell: the
partition on Metal1 to TopMetal1, the top on Metal1 to TopMetal2, TopMetal2
over the partitions included. Both carry Activ filler where no cell lies,
and decap cells fill the free rows. The chip's fill must not enter the
outline, except in the keep-out and, on TopMetal2, in the open strap-end
strips, which the abstract leaves open. Sign-off judged the density of the
assembled block, as the chip receives it, on every global figure and every
800-um window, and it passed (R13, sign-off of ``vdec``, density deck):

==========  ==============  ===========
layer       rule, global    ``vdec``
==========  ==============  ===========
Activ       35 .. 55%       38.96%
GatPoly     15% or more     21.30%
Metal1      35 .. 60%       41.76%
Metal2      35 .. 60%       37.97%
Metal3      35 .. 60%       39.52%
Metal4      35 .. 60%       41.23%
Metal5      35 .. 60%       37.91%
TopMetal1   25 .. 70%       38.30%
TopMetal2   25 .. 70%       46.92%
==========  ==============  ===========

No fill of the block lies within 3 um of the keep-out, of a strap-end strip
or of the outline, on any layer, Activ included. The abstract check stops on
fill inside that halo (R13, abstract check on the merged GDS). The chip's
fill treats the block's obstructions as drawn metal, as for any hard block,
and keeps the filler-to-metal spacing from them (MFil.c 0.42 um, TM1Fil.c
and TM2Fil.c 3 um). It may fill the keep-out, the strips and its own area
outside the block up to that spacing. The halo then keeps the chip's fill
and wires and the PLL's guard ring far enough from the block's fill (MFil.b
0.42 um, TM1Fil.b and TM2Fil.b 3 um, AFil.b 0.42 um, AFil.c 1.1 um), which
the chip's DRC could not otherwise see under the obstruction. A chip density window
that crosses the block's edge counts the block at the figures above.

The fill is counted in the hand-off SPEF and in the five timing models as
grounded metal. Sign-off's own extraction leaves it out, so the project
times each level and the block flat on four extractions, without fill, with
fill on every net, and with clock and data nets filled apart, and every
timing target holds on all four (design plan, section Metal fill). The
worst case of the four is what the block keeps (R13, ``make fill-timing``):

========================  ===========  ===========================
figure                    no fill      worst of the four
========================  ===========  ===========================
flat setup, slow          +0.496 ns    +0.463 ns (fill on all nets)
flat hold, fast           +0.102 ns    +0.102 ns (no fill)
partition setup, slow     +0.496 ns    +0.463 ns (fill on all nets)
partition hold, fast      +0.102 ns    +0.091 ns (fill on clocks)
========================  ===========  ===========================

The SPEF files carry no net of the fill: each fill shape's capacitance is
folded into the ground capacitance of the nets beside it.

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell ``vdec``, written from the routed top with the
four partitions flat, the same netlists and extraction as the flat timing
run, and the top's own constraints without their driving cells. Each was
written in a session with only its own corner loaded.

===================  ======  ======  ==========================================
model                mode    corner  use
===================  ======  ======  ==========================================
``vdec_func_slow``   func    slow    setup and hold of the functional mode
``vdec_func_typ``    func    typ     typical figures, not checked against flat
``vdec_func_fast``   func    fast    hold, and setup at the fast corner
``vdec_shift_slow``  shift   slow    scan shift at 25 MHz
``vdec_shift_fast``  shift   fast    scan shift at 25 MHz
===================  ======  ======  ==========================================

An input has a setup and a hold arc to its clock pin, an output a
clock-to-output arc from its clock pin, and ``vclk`` and ``rclk`` carry the
block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. With a sharp rising edge at the pin that is 2.28 to
3.04 ns on ``vclk`` at the slow corner and 0.97 to 1.34 ns at the fast
corner, and 1.52 to 1.88 ns and 0.63 to 0.83 ns on ``rclk`` (R13, models).

The setup and hold arcs hold the specification's 5% on-chip variation
already. The clock-to-output arcs hold none, so the chip's cell-delay
derate must apply to them. A cell-delay derate leaves check arcs alone, so
the chip derates the block with the same ``set_timing_derate -cell_delay``
as its other cells, and with no ``-cell_check`` derate on ``vdec``. The
chip's constraints name its own clocks and drivers. The models were checked
with ``sg13g2_buf_4`` driving every input and 20 fF on every output, as the
budgets assume.

The check of the models times a chip netlist that holds only ``vdec`` with the
specification's port delays, and the flat layout under the same constraints,
and compares every data pin's setup and hold slack at the slow, typical and
fast corners in both modes. In R13 every pin of every model lay within 18.8 ps
of the flat layout (``scan_in[17]`` at the slow corner), and the check allows
30 ps (R13, ``make chip-views``). The design plan, section Chip views, derives
that tolerance. The check compares the model with the flat layout only, and
does not judge the sign of the slack (see Clock alignment). Note that the
sign-off flat run reads some groups up to 0.230 ns better than a chip will
(the ``reg_`` group's hold at the slow corner, and 0.079 ns on the ``scan``
group's setup and on ``out_`` hold at the slow corner, R13). It
credits the clock path that a port register shares with its reference
register, and the chip's devices share none.

Scan ports
~~~~~~~~~~

The 20 chains run from ``scan_in[n]`` to ``scan_out[n]`` (section Scan),
chains 0 to 18 on ``vclk`` and chain 19 on ``rclk``. In shift mode the
tester drives ``scan_en`` and ``test_mode`` high and both clocks at 25 MHz,
and the specification gives the tester 40% of the 40-ns period on every pin
(16 ns). The chip times shift with ``vdec_shift_slow`` and
``vdec_shift_fast``, whose arcs hold the same case analysis. In the check of
the models the scan pins keep +20.569 ns of setup at the slow corner and
+0.146 ns of hold at the fast corner, the other pins at least +21.349 ns and
+0.095 ns (R13, ``make chip-views``, shift mode). In functional mode the
scan pins are held to the same 40% of the ``vclk`` period, which they meet
with +0.788 ns at the slow corner in a chip context (section Clock
alignment), and the chip holds ``scan_en`` and ``test_mode`` low.

Each of the top's own chains (16 to 19) starts behind an input buffer placed
in the row at its ``scan_in`` pin, as each partition chain starts behind one
at the partition's pin (R13, placement log of ``vdec``).
Without it, repair had buffered ``scan_in[17]`` beside its first flop, 640 um
from the pin, and that pin's model read 41 ps off the flat layout in a trial
(design plan, section Pin contract).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~


* The paths between ``rclk`` and ``vclk`` inside the block. They cross only
  in the register hub's synchronizers, and sign-off of ``vdec`` times them.
* The reset bound. The block needs ``vrst_n`` and ``rrst_n`` to reach their
  synchronizers within one ``vclk`` period, counted without clock latency.
  The models' reset arcs count from the clock pin, so they read more slack
  than the block has, by up to the insertion delay of the reset's clock
  (``vrst_n`` +7.556 ns against the flat run's +6.053 ns at the slow corner,
  R13, ``make chip-views``). Both resets assert asynchronously, so the
  chip should not read the models' reset slack. Counted from the block's
  pin, the flat run leaves +6.053 ns at the slow corner and +6.398 ns at the
  fast corner, and that is what the chip's reset wiring up to the pin may
  take.
* ``scan_en`` and ``test_mode``, which each mode holds constant. In ``func``
  the chip holds both low, and in ``shift`` the tester drives both high with
  the resets released. The models have no arc on them. The layout gives both
  pins two ``vclk`` periods (13.2 ns) to settle, so they may change only that
  long before the next clock edge, with the clocks stopped or at the shift
  rate.
* Capture at speed, which the block's constraints do not cover.


Spare cells
-----------

Both levels carry spare cells for metal-only changes after tape-out (design
plan, section Spare cells). They stand in clusters spread over each level's
standard-cell rows, so that every logic cell has a cluster within 100 um.
Each cluster holds the same 15 cells:

====================  =====  =========================================================
cell                  count  use
====================  =====  =========================================================
``sg13g2_nand2_1``    2      logic
``sg13g2_nor2_1``     2      logic
``sg13g2_inv_1``      2      logic
``sg13g2_buf_2``      1      logic
``sg13g2_mux2_1``     1      logic
``sg13g2_a21oi_1``    1      logic
``sg13g2_o21ai_1``    1      logic
``sg13g2_sdfrbpq_1``  1      scan flop with asynchronous reset
``sg13g2_tielo``      3      ties the logic inputs and the flop's data low, eight pins
                             at most each
``sg13g2_tiehi``      1      ties the flop's reset high
====================  =====  =========================================================

The count is derived from the rows. The rows of each level are joined into
rectangles, and each rectangle is cut into the fewest equal cells whose
diagonal is at most 200 um, with a cluster at each centre. The partition's
rows form one block south of the banks (a grid of 5 x 7) and the two bank
channels and the corridor (a column of five each), which gives 50 clusters.
The top's rows form the bands under and between the FIFO SRAMs, the regions
beside them, the gap between the FIFO columns and the strip over ``u_chan0``.
Since release 1.6 the boxes kept free in front of the FIFO SRAMs' address and
control pins cut the band between the SRAMs into more pieces, so the top's
rows give 57 grid points, against 47 in release 1.5, of which 45 remain once
those that others cover are dropped. The pocket, the south strip and the
channels hold only the clock trunk, reset and port buffers and take none (R13,
placement log of each level).

=========  ========  ===========  =========================  ==========================
level      clusters  spare cells  cells without the spares   farthest logic cell from
                                                             a cluster
=========  ========  ===========  =========================  ==========================
partition  50        750 (2.6%)   28,781                     98.5 um
top        45        675 (6.6%)   10,180                     96.6 um
=========  ========  ===========  =========================  ==========================

(R13, floorplan check of each level, at placement.) The check holds every
logic cell within 100 um of a cluster, with 10 um for the cluster's own size.
At the top it leaves out the 104 cells of its blocked zones (the pocket, the
south strip and the channels). Its self-test takes one cluster (``SPARE_32``)
out of the placed partition and sees the check fail, with 295 cells beyond
reach (R13, ``make check-floorplan-selftest``). Sign-off's size check counts the
synthesized netlist, which holds no spares (25,698 cells in the partition and
6,951 at the top, buffers and ties aside, R13, sign-off of each level).

Every spare is named by its cluster, its cell and its number, from
``SPARE_00`` upwards at each level, for example ``SPARE_07_nand2_1``,
``SPARE_07_sdfrbpq_0`` and ``SPARE_07_tielo_2``. A partition's spares are
named through its instance at the top, as ``u_chan2/SPARE_07_nand2_1``.
The tie nets are ``SPARE_nn_low_0`` .. ``2`` and ``SPARE_nn_high_0``, and the
flop's output net is ``SPARE_nn_sdfrbpq_0_q``. Every input of a cluster is
tied through a tie cell of its own cluster, so a change cuts one connection,
and every logic output is open. The clusters are placed after the first
global placement on the free sites nearest their grid points and are ``FIRM``
from then on (``FIXED`` in the DEF), so placement and repair work round them.
The logic spares, their tie cells and the tie nets are ``dont_touch``, so
repair neither sizes nor removes them.

The spare flop is not ``dont_touch``, because the tree builder refuses such a
register. It hangs on the clock tree with its data tied low and its reset
tied high, and the scan stitch takes it into the chain nearest to it, so its
link is timed, hold-repaired and shifted like any other. At the top, the flop
of each cluster within 100 um of a register of the register port moves to
``rclk`` and into chain 19, ahead of its nearest register there, so that a
fix in the register port's logic needs no new crossing.

=========  ======  ===========  ======================================================
level      clock   spare flops  chains
=========  ======  ===========  ======================================================
partition  vclk    50           12, 7, 12 and 19 in the instance's chains 0 .. 3
top        vclk    41           21, 7 and 13 in chains 16 .. 18
top        rclk    4            chain 19, from ``SPARE_20``, ``25``, ``30`` and ``31``,
                                9.7 to 70.7 um from a register of the port
=========  ======  ===========  ======================================================

The clocks come from the floorplan check of each level and the placement log
of ``vdec``, and the counts by chain were taken from the routed netlist of
each level (R13). The number of the top's spare flops on ``rclk`` follows the
legalized places of the register port's registers, and was 4 to 7 in trial
builds (design plan, section Known weaknesses). R13 moved four. The floorplan
check therefore holds each spare flop to the rule, not to a count, and found
the four on ``rclk`` in the clusters within 100 um of the port's 98 registers
and the others on ``vclk`` (R13).

A metal-only change that uses a logic spare cuts its inputs from the tie net
and joins them to the new logic, and connects its output. One that uses a
spare flop moves only its data and reset from the tie nets and connects its
output to the new loads. Its clock, scan data and scan enable stay as they
are, and its output remains the next link of its chain, so the block stays
full scan and the chain lengths do not change. Such a change keeps every
base layer, the abstract, the outline and the pins, and changes the metal and
via layers of the level's GDS, its netlist and SPEF and the timing views
written from them.

Output stream
-------------

The packetizer sees one 64-bit valid/ready stream on which the four channels
interleave word by word, each word tagged by ``out_chan``, and every line is
exactly 960 words. With all four channels live the stream is busy about 86%
of the cycles, so the packetizer may hold ``out_ready`` low only within the
rule of the interface specification, section Output stream. For example, from
empty FIFOs it may stall for up to about 1,170 cycles (7.7 us) without loss,
and after a stall of 1,000 cycles it must keep ``out_ready`` high for about
7,000 cycles before another stall of that length. Words lost to a longer
stall are replaced by fill words, so the framing holds, and
``STATUS.OVERFLOW`` and ``LOST_WORDS`` tell software of the loss.

Software
--------

The register port is a four-phase request/acknowledge handshake on ``rclk``
with 16-bit word addresses and 32-bit data. Reading ``ID`` (``0x0000``)
returns ``0x56444543``. After reset, channel ``c`` is started by writing its
``CTRL`` at ``0x1000 + 0x100 c`` and then its bit in the global ``CTRL``. For
example, at 15 frame/s with adaptation on, all four channels start with
writes of ``0x5`` to ``0x1000``, ``0x1100``, ``0x1200`` and ``0x1300`` and a
write of ``0xF`` to ``0x0001``. At 12.5 frame/s the channel value is ``0x7``.

Memory test
~~~~~~~~~~~

All 20 SRAMs are tested by the block's own BIST with March C-, one group of
four at a time, under software control. The four banks of channel ``c`` form
group ``c``, and the four FIFOs form group 4. A group is tested only while its
video path is idle, otherwise the start is refused. To test the banks of
channel ``c``:

1. Clear ``ENABLE`` in the channel's ``CTRL`` (for example, write ``0x4``).
2. Read the channel's ``STATUS`` until ``BIST_READY`` (bit 3) is set. The line
   being read out is finished first, which takes up to about two line
   intervals.
3. Write ``0x100 + c`` (``START`` with ``GROUP`` = ``c``) to ``BIST_CTRL``
   at ``0x0010``.
4. Read ``BIST_STATUS`` at ``0x0011`` until ``DONE`` (bit 1) is set. If
   ``REFUSED`` (bit 2) is set instead, the group was not idle. Each set bit of
   ``FAIL`` (bits 7:4) marks a failing SRAM of the group.
5. Set ``ENABLE`` again. The first line after the test is dropped.

For the FIFOs, clear every ``OUT_ENABLE`` bit in the global ``CTRL``, wait
until ``STATUS`` shows all four FIFOs empty (bits 11:8) and the packetizer
has taken the last word, and write ``0x104``. A test runs 10 operations on
each of the 256 words, so it takes at least 2,560 ``vclk`` cycles (about
17 us).

Scan
----

The block is fully scanned. It has 20 chains, four in each channel partition
and four of the top's own, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Chain 19 is clocked by ``rclk`` and the others by ``vclk``.
The SRAMs are not in the chains. They are tested by BIST.

=========  ===========  ========  ========================
chains     level        clock     flops in each chain
=========  ===========  ========  ========================
0 .. 3     ``u_chan0``  ``vclk``  954, 954, 954, 953
4 .. 7     ``u_chan1``  ``vclk``  954, 954, 954, 953
8 .. 11    ``u_chan2``  ``vclk``  954, 954, 954, 953
12 .. 15   ``u_chan3``  ``vclk``  954, 954, 954, 953
16 .. 18   top          ``vclk``  845, 844, 840
19         top          ``rclk``  102
=========  ===========  ========  ========================

The chains hold 17,891 flops in all, 245 of them spare flops (R13, scan shift
check). Each partition's chains hold 3,815 flops, 50 of them spares, the top's
``vclk`` chains 2,529 with 41 spares, and chain 19 holds 98 ``rclk`` registers
and 4 spares (section Spare cells). The stitch balances the chains by place,
so a chain's length follows its spares only in sum. The check shifts 1,210
cycles through every chain and passes (R13).

In shift mode the tester drives ``scan_en`` and ``test_mode`` high and both
clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so
``vrst_n`` and ``rrst_n`` act directly, and opens the clock gates. In
functional mode the chip must hold ``scan_en`` and ``test_mode`` low. The
block's constraints cover functional and shift mode only, so capture at speed
is not timed.

Open items
----------

Neither level signs off in R13. The partition is open on its power goal alone
and the top on the partition's verdict. The die's aspect ratio, which release
1.0 missed, is within the specification's window (1.494:1, R13). These items
stay open, each with its figure.

+----------------------------------------------------------------+------------------------+----------------------+
| item                                                           | figure                 | run                  |
+================================================================+========================+======================+
| The partition misses its power goal at the workload after      | 29.57 mW against       | R13, sign-off of     |
| three attempts (run record PW2), because half the flops that   | 25.1 mW                | ``vdec_channel``     |
| mostly hold have no load condition to gate on. Its sign-off is |                        |                      |
| open on it, and so is the top's, which reads the partition's   |                        |                      |
| verdict. It is listed in ``tb/pending``.                       |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The top region stays far under the planned utilization,        | 45.6% placed, 62%      | R13, floorplan check |
| because its height is set by ``u_chan0``'s column over the     | planned                | of ``vdec``          |
| keep-out and by the FIFO cluster, not by the top's cells. The  |                        |                      |
| floorplan check fails on it, and it is listed in               |                        |                      |
| ``tb/pending``.                                                |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The partition is routed above the planned utilization. Its     | 65.7% routed, 61.4%    | R13, sign-off of     |
| outline is held to the partition's area goal, and the cells    | placed, 62% planned    | ``vdec_channel``,    |
| at the planned floorplan utilization would need a height of    |                        | floorplan log and    |
| about seven more rows (R13). The routed figure is              |                        | floorplan check      |
| sign-off's 517,256 um2 of cells, spares included, over the     |                        |                      |
| floorplan's 786,731 um2 of rows. The placed figure is within   |                        |                      |
| the floorplan check's window.                                  |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| Sign-off's coverage and mutant checks pass at both levels, and | coverage: partition    | R13, sign-off of     |
| some mutants survive. At the partition they are                | 98.6% of lines and     | ``vdec_channel`` and |
| ``u_assembly.tag7`` and ``u_sync.run`` never reset. At the top | 96.2% of branches, top | ``vdec``             |
| they are bit 1 of a BIST collar's sticky fail inverted, a      | 98.7% and 96.6%.       |                      |
| collar's BIST write enable inverted, one bank's BIST clock     | Mutants: partition 28  |                      |
| inverted, a channel's ``vsync`` never reset, and an output     | of 30 and 20 of 20 in  |                      |
| FIFO's line start that ignores its BIST hold. None of them     | control, top 28 of 30  |                      |
| reaches a port in functional mode (design plan, section Known  | and 17 of 20           |                      |
| weaknesses).                                                   |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The timing models' reset arcs read more slack than the block   | vrst_n +7.556 ns in    | R13, make chip-views |
| has, by up to the insertion delay of the reset's clock, since  | the model, +6.053 ns   |                      |
| the block's bound ignores clock latency. The chip takes the    | flat (slow)            |                      |
| flat run's reset slack instead (section Chip integration).     |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| A model's pin slack differs from the flat layout's by up to    | 18.8 ps on             | R13, make chip-views |
| the figure given. The check allows 30 ps. In R9 the largest,   | scan_in[17]            |                      |
| 22.2 ps on the same pin, came from its 0.121-pF net, which the |                        |                      |
| model gives the chip's driver as one lumped load. Whether      |                        |                      |
| R13's has the same cause was not traced.                       |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| Sign-off's static IR figure of the top feeds its straps along  | 0.624% VDD, 0.613% VSS | R13, make ir-chip-   |
| their whole length, which the chip cannot. Fed only at the     | against 0.128%         | feed                 |
| strap ends the top drops more.                                 |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The equalizer's runs at every ``EQ_STEP`` miss some of their   | DC gain up to 0.70% (1 | R13, make eq-bench;  |
| bounds. At 1 and 2 LSBs, which ECO 1 left as released, the DC  | LSB) and 1.10% (2      | E2, make eq-taps;    |
| gain after a reset or a change of step departs by more than    | LSBs) against 0.24%    | runs outside the     |
| the benches' bound. Nothing bounds that swing, which noise on  | and 0.49%. Sweep       | benches              |
| the input widens, and at 2 LSBs it can carry the seam gain     | 2.15%, 2.62% and 6     |                      |
| past 2.06%, on the first line after a vertical blanking too,   | codes against 1.95%,   |                      |
| where half A's grid is not bounded either (design plan,        | 2.06% and 4.62 codes.  |                      |
| section Equalizer). In the top bench's reset sweep at 8 LSBs   | Swing 9.6 and 7.0      |                      |
| the first frame after a reset misses the DC gain, seam gain    | moves with 8 taps and  |                      |
| and sync height bounds, while its line tags stay within 3      | 2 codes of noise. With |                      |
| codes against 4. The benches' DC gain bound is ten steps, 1.25 | that noise at 8 LSBs,  |                      |
| moves at the delivered 8 taps. The equalizer is accepted at 8  | seam 2.80% and sync    |                      |
| taps on a clean input only. With 2 codes of noise the          | height 6.05 codes      |                      |
| partition bench's runs at 8 LSBs miss the seam gain and sync   |                        |                      |
| height bounds, while the line tags hold. The misses of the     |                        |                      |
| benches are listed in ``tb/pending``.                          |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
| The weaknesses that probes found are listed in the design      | listed there           | \-                   |
| plan, section Known weaknesses.                                |                        |                      |
+----------------------------------------------------------------+------------------------+----------------------+
