# Coincidence processor top of the row floorplan: sizes and settings by stage

# the module that this level builds
set level coincidence_processor

# floorplan
set utilization 0.52
set core_margin {10.08 11.34}
set site CoreSite
# The partitions stand at steps of 14 TopMetal1 strap pitches, an even
# number, with 37.8 um channels, so that every copy's straps and pins fall
# on the top's.
set row_step 1058.4
set channel 37.8
# A row of cells under the partitions holds the link ports' buffers beside
# their pins.
set link_row 37.8
# The band above the partitions carries about 1,144 wires at its busiest
# cut on Metal3 and Metal5, which give 4.76 tracks per um together. At half
# the tracks that is 128 rows.
set band_height 483.84

# macros
set partition_cell sector
set bank_cell RM_IHPSG13_1P_1024x64*
set halo 10.0
set pin_halo 20.0
set partition_halo 5.0
# partition pins that carry no data along the band
set spine_excluded_pins {cclk sclk rst_n scan_* test_mode sector_id*}
# guide for the control registers at the north-west, west of the banks
set control_clock aclk
set control_height 151.2

# pins
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set east_ports {triple_* drain_*}
set north_ports {axi_* aclk_phase cclk rst_n}
set west_ports {scan_* test_mode}
set middle_ports {cclk rst_n aclk_phase}
# the clock and reset pins' span at the banks' west end
set clock_pin_span 40.0

# power grid, rails and straps as in the partition
set rail_width 0.44
set strap_width 2.2
set macro_strap_pitch 20.0

# routing
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
set placement_density 0.55

# Spare cells: a group holds a fix of release 1.1's size (16 cells) with a
# choice of gates, and the groups of each clock follow its registers
set spare_group {sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
  sg13g2_mux2_1 2 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 1}
# one scan flop with reset in every third group
set spare_flop_every 3
set spare_groups {aclk 6 cclk 34}
set spare_clock_roots {aclk {pin u_clock_reset_control.u_aclk_gate.u_cell/GCLK} cclk {port cclk}}

# scan chains of the top's own flops: port bit and clock of each
set scan_chains {
  {20 aclk} {21 cclk} {22 cclk} {23 cclk} {24 cclk} {25 cclk}
  {26 cclk} {27 cclk} {28 cclk} {29 cclk} {30 cclk} {31 cclk}
}
set chain_limit 1000
set synchronizer_first_stages {*stage1*}

# cells that no repair may add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# clock tree, as in the partition
set clock_cluster_size 8
# The tree is balanced against the partitions' own insertion, some 1.5 ns
# behind their clock pins. At 0.15 ns it took 1,775 to 1,849 buffers and up
# to 2,277 hold delays when that insertion rose by 0.2 ns; 0.3 ns of the
# domain's 0.7 ns keeps it near 1,550 buffers.
set clock_max_skew 0.3
set clock_port_buffer sg13g2_buf_16
# aclk's gate sits at the root of cclk
set root_gated_clocks aclk
# SRAM clock pins within this of their registers' mean arrival, by at
# most so many buffers each
set sram_cells RM_IHPSG13_*
set sram_clock_buffer sg13g2_buf_2
set sram_clock_window 0.08
set sram_clock_buffers 4

# Repair. Sign-off reads the slow corner with 12% more wire capacitance
# than the extraction rules give, which cost a window unit path 0.33 ns,
# so setup is repaired with margins of that size.
set setup_margin 0.3
# The SRAMs' hold checks want about 0.1 ns in hand at both corners.
set hold_margin 0.1
# Percent of the slew and capacitance limits kept in hand, for the same
# spread of wire capacitance at sign-off.
set limit_margin 15
# The top's input ports are driven only once the chip routes to them, so
# each gets a diode.
set input_port_diodes 1
# A diode protects only the gate beside it, so one placed farther away
# stops the stage.
set diode_reach 20.0

# global route
set route_setup_margin 0.3
set antenna_cell sg13g2_antennanp
# the library's max_fanout, which a diode must not push a net over
set fanout_limit 8
# Percent below the kit's antenna limit, at global and detailed route. The
# rule's ratios read off the layout came up to 3% above the router's own at
# the partitions' pins, so 15% here keeps them under 90% of the limit.
set antenna_margin 15

# Detailed route. Its repairs extract as sign-off reads each corner, setup
# on the slow corner's capacitance and hold on the fast one's, so only an
# ordinary margin is kept.
set routed_setup_margin 0.05
set routed_hold_margin 0.03
# cclk inputs held to flat timing's earlier reference (route_detail.tcl)
set port_hold_allowance {0.1 {drain_ready rst_n}}

# Finish. The extraction rules are nominal, and the corners are read with
# the spread of the kit's other rule sets on wire capacitance, as sign-off
# does.
set capacitance_scale {slow 1.12 fast 0.88}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Empty rows in the three channels, added after fill (add_channel_rows):
# sign-off's placement check stopped with a range error on the partition
# row, 422 row positions with no row (run r17).
set empty_channel_rows 1
