# Sector partition: sizes and settings by stage

# floorplan
set utilization 0.52
# The outline is sized from the cells of the frozen RTL's synthesis (commit
# d21e22c), not from the netlist at hand, so that a repair after the freeze
# keeps it: release 1.4's repaired RTL has 490,539 um2 and fills the same
# core to 52.4%.
set frozen_cell_area 484067
# Core width over height. Four partitions stacked with three channels must
# match the height of a die of about 1.3:1 whose top region also holds the
# histogram banks, which the top's floorplan script checks.
set aspect 3.4
set core_margin {7.68 7.56}
set site CoreSite

# macros
set halo 10.0
set pin_halo 20.0
set table_cell RM_IHPSG13_1P_512x64*
set fifo_cell RM_IHPSG13_2P_256x32*

# pins
set west_ports {sclk link_*}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# power grid
set rail_width 0.44
set strap_width 2.2
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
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
set spare_groups {sclk 8 cclk 22}
set spare_clock_roots {sclk {port sclk} cclk {port cclk}}

# scan chains: port bit and clock of each
set scan_chains {{0 sclk} {1 cclk} {2 cclk} {3 cclk} {4 cclk}}
set chain_limit 1000
set synchronizer_first_stages {*stage1*}

# cells that no repair may add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# Clock tree. The tree builder picks its own buffers and inverters, which
# gave cclk 0.4 ns less latency than a list of buffers alone. Each clock
# port without a tree gets a buffer of its own.
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_port_buffer sg13g2_buf_16
set root_gated_clocks {}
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
# The partition's input ports are driven by the top's cells in the block's
# layout, so they get no diodes of their own.
set input_port_diodes 0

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

# Finish. The extraction rules are nominal, and the corners are read with
# the spread of the kit's other rule sets on wire capacitance, as sign-off
# does.
set capacitance_scale {slow 1.12 fast 0.88}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# abstract view: the strip along the pin edges that is left open
set abstract_pin_strip 2.0
