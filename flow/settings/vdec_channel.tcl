# Channel partition settings

# floorplan
# The routed standard-cell area is held at 62% of the rows left to cells. Clock tree, hold and
# timing repair grew the cell area from the floorplan to routing by 11.6% at 10 taps and by
# 10.1% at 8 taps, so the floorplan is sized for that much less.
set routed_utilization 0.62
set routed_growth 0.101
set utilization [expr {$routed_utilization / (1.0 + $routed_growth)}]
# corridor beside the turned bank stack, bank halo included
set corridor 90.24
# outline at RTL freeze of the turned-bank outline, in um; the cells alone would ask for 1,682.10,
# over the partition's area goal
set frozen_height 1663.20
set core_x_margin 0.96
set core_y_margin 3.78
set north_band 15.12
set bank_pattern {u_bank?.u_macro}
set bank_channel 98.28
set pair_gap 7.56
set macro_halo 7.56
set row_min_width 20.0
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set signal_layers Metal2-Metal5

# power
set supply_pin_layers TopMetal1
set rail_width 0.44
set strap_topmetal1 {width 3.2}
# TopMetal1 straps in the rows beside the banks, about this far apart
set strap_spacing 37.8
set strap_clearance 5.0

# place
set place_density 0.68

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
# The corridor's soft blockage keeps global placement out, but repair buffers the long nets in it,
# so the grid covers it too.
set spare_outside_blockages 0

# scan
set scan_chains {{vclk 0 1 2 3}}
set sync_first_stage {*.stage1* */stage1*}

# clock tree
set cts_cluster_size 8
set cts_buffer_distance 300.0
set cts_max_skew 0.25
# Larger buffers and inverters make a shallower tree than the single family that the tree builder
# keeps to by default, which came out about 0.4 ns later here.
set cts_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# Clock power (design plan, section Next base revision): the leaves aim at a 123-ps slew at the
# registers instead of the libraries' 92 ps. Sign-off allows 150 ps at the typical corner, and the
# slower edge needs fewer and smaller leaf buffers: 0.86 mW less at the workload on the gated RTL
# (29.31 -> 28.45 mW, clock slew 57 -> 67 ps at typical, setup +0.577 -> +0.548 ns).
set cts_load_ratio 0.8
# Hold at the fast corner read up to 0.1 ns worse in sign-off than on the global routes, on the
# cfg inputs that the rebudget leaves with short wires to their registers.
set hold_margin 0.15

# route
# Metal2 and Metal3 are crowded by pin access, so their guides are kept well inside their tracks.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set clock_layers Metal4-Metal5
# Extraction at the slow corner reads long nets slower than the global routes, so repair on the
# routes keeps a fifth of the slew limit in hand.
set slew_margin 20
# Sign-off's extraction has read setup up to 30 ps worse than the flow's own, so repair on the
# routes aims a little past zero.
set setup_margin 0.05
# Against extraction, the estimates on the routes read the long nets from the register file to the
# north pins at 0.65 to 0.8 of their capacitance (cfg_rdata[12], 0.2 ns of slack on the routes and
# -0.19 ns extracted, R4), as they did on the top's buses.
set estimate_capacitance {slow 1.35 fast 0.88}
set antenna_margin 10
# The ECO on the routed database takes a hold cell off a failing setup path only where the hold
# slack through it, less its delay, stays above this on the extracted wires,
# and works only on paths that miss setup.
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
# New delay cells start at their load pins, and one legalized farther from its load is refused (um).
set eco_new_cell_clearance 15.0
set eco_hold_max_distance 40.0
# hold cells that drive more wire than this stay (um)
set eco_hold_max_wire 150.0
set eco_fill_clearance 2.0
set eco_setup_target 0.0

# decaps in the free rows ahead of the router, which then keeps clear of their Metal1 (rule M1.b);
# they raise Activ and Metal1 where the fill cells would not. The narrow fill cells close the gaps
# that no decap fits.
set row_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill
# Design plan, section Metal fill. TopMetal2 belongs to the top. Fill stays 0.5 um inside the
# outline on Metal1 to Metal5 and 3 um on TopMetal1, clear of the top's shapes at the edge.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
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
set fill_edge {Metal 0.5 TopMetal 3.0}
set fill_beside 1.0
set fill_long_net 0
# In u_chan1 to u_chan3 the top's strap-end strips at y 404.4 and 412.4 um cross the partition; its
# fill leaves that band open on every layer, 3 um halo included (design plan, section Metal fill).
# The chip abstract's check holds the placed fill to it.
set fill_exclude {{0 371.4 771.84 388.6}}

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the kit's extraction rules are nominal; the corners take 12% more and less capacitance
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}
