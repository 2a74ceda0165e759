# Subsystem top settings

# floorplan
# The routed standard-cell area is held at 62% of the rows left to cells. Clock tree, hold and
# timing repair grew the cell area from the floorplan to routing by 11.6% at 10 taps and by
# 10.1% at 8 taps, so the floorplan is sized for that much less.
set routed_utilization 0.62
set routed_growth 0.101
set utilization [expr {$routed_utilization / (1.0 + $routed_growth)}]
set partition_cell vdec_channel
set partition_pattern {u_chan*}
set partition_orient {R0 R0 MY MY}
set keepout {0 0 400 400}
set die_margin 10.0
set core_x_margin 0.96
set core_y_margin 3.78
set north_band 15.12
set south_strip 30.0
# Channels between partitions may be up to 30 um wide. They carry only the clock wire to the top
# region and the grid, and at 20 um the die keeps about 97,000 um2 under the 7.0 mm2 cap (30 um
# would leave 38,000 um2, under three rows of partition height).
set channel 20.0
set chan0_lift 20.0
set fifo_channel 98.28
set fifo_column_gap 150.0
set macro_halo 7.56
set row_min_width 20.0
set clock_reset_span 40.0
set adc_pin_margin 15.0
set output_span 140.0
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# power
set supply_pin_layers TopMetal2
set rail_width 0.44
set strap_topmetal1 {width 3.2 pitch 75.6 offset 37.8}
set strap_topmetal2 {width 3.2 pitch 75.6 offset 18.9}

# place
set place_density 0.68
# scan inputs get their buffers at the pins (flow/place/port_buffers.tcl)
set port_buffer_ports {scan_in*}
set port_buffer_cell sg13g2_buf_4

# spare cells
# Clusters for metal-only changes, placed with the first global placement (design plan, section
# Spare cells). Every logic cell lies within spare_reach of a cluster's centre. The check allows
# spare_tolerance more for the cluster's own size and the free sites that it finds.
set spare_cells {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_mux2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 1
}
set spare_reach 100.0
set spare_tolerance 10.0
# the grid's cover is judged at samples this far apart along every row (um)
set spare_sample 10.0
set spare_rows 2
# Liberty's fanout limit
set spare_tie_fanout 8
set spare_clock vclk
# The pocket, the south strip and the channels hold only clock trunk, reset and port buffers, and
# their rows under the soft blockages take no spares.
set spare_outside_blockages 1
# A cluster this near a register of the register port carries its flop on rclk, so that a fix there
# needs no new crossing.
set spare_near_clock {rclk 100.0}
# Sites in front of each FIFO SRAM's address and control band take no cluster, so that the delay
# cells at those pins legalize next to them: master, pins, margin along the edge and depth (um).
set spare_keep_clear {RM_IHPSG13_1P_256x64_c2_bm_bist {A_ADDR* A_BIST_ADDR* A_CLK A_BIST_CLK *EN} 10.0 30.0}

# scan
set scan_chains {{vclk 16 17 18} {rclk 19}}
set sync_first_stage {*.stage1* */stage1*}

# clock tree
# trunk from the vclk pin along the south strip: buffers before the centre node, on each
# partition branch and up to the top region's tap
set trunk_cell sg13g2_buf_16
set trunk_leaf_cell sg13g2_buf_8
set trunk_strip_stages 3
set trunk_branch_stages 4
set trunk_top_stages 2
set tap_rise 4.0
set pocket_branch u_chan0
# about the partition's own insertion delay, 1.4 ns at the slow corner
set pocket_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
# The hub's registers that take cfg_ack and cfg_rdata back from the partitions get no delay cell
# in front of their clocks. On this tree they are among the latest sinks (3.46 ns with the cell,
# 0.4 ns after the partitions' port registers), and the hold cells that the later clock asked for
# took u_chan0's cfg_rdata over its budget in the flat run (R6).
# Hold is repaired on the global routes only. The placement estimates read u_chan0's buses too
# short, and hold cells placed on them at this stage stayed on its setup-critical read-data paths.
set hold_after_routes 1
# Paths that end at the FIFO SRAMs' input pins are the exception: their hold is repaired at this
# stage by delay cells at the pins. Left to the route ECO, their cells were legalized up to 170 um
# away on the far side of the macro, and the pins' slew rose to 1.76 ns.
set macro_hold_master RM_IHPSG13_1P_256x64_c2_bm_bist
# Two rows beyond the halo along each SRAM's pin edge stay empty through placement and take the
# delay cells here: master, pins, margin along the edge and depth from the macro (um).
set macro_hold_strip {RM_IHPSG13_1P_256x64_c2_bm_bist {A_*} 0.0 15.12}
set macro_hold_count 4
# the level's hold margin, and 0.05 ns for what routing and extraction took from these pins (up to
# 0.03 ns in the trial runs)
set macro_hold_target 0.25
set cts_cluster_size 8
set cts_buffer_distance 300.0
set cts_max_skew 0.4
# Larger buffers and inverters make a shallower tree than the single family that the tree builder
# keeps to by default, which came out about 0.4 ns later here.
set cts_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# Flat timing counts the port budgets from a mean clock arrival that takes in the partitions'
# registers, about 70 ps earlier at the fast corner than the top alone, so the top's hold repair
# keeps that much more in hand. A margin of 0.3 ns is more than the hold slack of two registers
# wired straight together, so it padded every scan hop and short register pair (R3, traced in R4).
set hold_margin 0.2

# route
# Metal2 and Metal3 are crowded by pin access, so their guides are kept well inside their tracks.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set clock_layers Metal4-Metal5
# Extraction at the slow corner reads long nets slower than the global routes, so repair on the
# routes keeps a fifth of the slew limit in hand.
set slew_margin 20
# Repair on the routes aims 0.3 ns past zero, for what the scaled estimates still miss on the
# millimetre buses to u_chan0 and u_chan1.
set setup_margin 0.3
# Hold repair may spend setup slack only down to this. Otherwise it padded short paths into the
# hub's read-data registers right at their inputs, which u_chan0's cfg_rdata paths share.
set hold_setup_margin 0.1
set antenna_margin 10
# The ECO on the routed database takes a hold cell off a failing setup path only where the hold
# slack through it, less its delay, stays above this on the extracted wires,
# and aims setup on the routed top 0.15 ns past zero, so that every partition port keeps that much
# of its budget in the flat run.
set eco_hold_margin 0.1
# A hold miss left on the extracted wires gets this delay cell where the endpoint's setup slack
# is at least the room given.
set eco_hold_cell sg13g2_dlygate4sd1_1
set eco_hold_setup_room 1.0
# a driver on a net over the slew limit that has no larger size gets this buffer beside it
set eco_slew_buffer sg13g2_buf_4
# New and resized cells take the place of the row fill this close, and touched nets route through
# fill taken out this far round their pins and old wires.
set eco_row_fill_clearance 5.0
# A new delay cell starts at its load pin, beyond the macro halo's 7.56 um where that is a macro.
set eco_new_cell_clearance 15.0
# and is refused where it was legalized farther from its load than this (um)
set eco_hold_max_distance 40.0
# hold cells that drive more wire than this stay (um)
set eco_hold_max_wire 150.0
set eco_fill_clearance 2.0
set eco_setup_target 0.15
set tie_buffer_cell sg13g2_buf_4
# Against extraction, the estimates on the routes left the top's millimetre buses up to 1 ns fast
# at the slow corner (R4), several times the corners' own 12% spread.
set estimate_capacitance {slow 1.35 fast 0.88}

# decaps in the free rows ahead of the router, which then keeps clear of their Metal1 (rule M1.b);
# they raise Activ and Metal1 where the fill cells would not. The narrow fill cells close the gaps
# that no decap fits.
set row_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill
# Design plan, section Metal fill. The top fills its region, the channels and the south strip on
# every layer, and TopMetal2 over the partitions, whose outlines count as drawn metal below it.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
# Pieces: least width, largest size and space, from the layout rules (Rev 0.4, section 5.18:
# MFil.a1 1.0, a2 5.0, b 0.42; sections 5.23 and 5.26: TMxFil.a 5.0, a1 10.0, b 3.0) with margin
# on the least width and space. Metal5 is nearly empty and takes wider pieces further apart, or it
# would reach about 60%.
set fill_tile {Metal {1.2 5.0 0.5} Metal5 {2.0 5.0 1.6} TopMetal {5.0 10.0 3.0}}
set fill_space {
  Metal2 {drawn 0.5 outline 0.6 signal 0.5 critical 1.5 fill 0.5}
  Metal3 {drawn 0.5 outline 0.6 signal 0.5 critical 1.5 fill 0.5}
  Metal5 {drawn 0.5 outline 0.6 signal 0.8 critical 1.5 fill 1.6}
  Metal {drawn 0.5 outline 0.6 signal 0.8 critical 1.5 fill 0.5}
  TopMetal {drawn 3.2 outline 3.2 signal 3.2 critical 3.2 fill 3.0}
}
set fill_edge {Metal 3.0 TopMetal 3.0}
set fill_beside 1.0
# the millimetre buses between the partitions, the hub and the FIFOs
set fill_long_net 500.0
set fill_halo 3.0

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the kit's extraction rules are nominal; the corners take 12% more and less capacitance
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}
