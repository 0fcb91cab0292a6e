# Sector partition: sizes and settings by stage

# floorplan
set utilization 0.52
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
# Metal5 straps every 20 rows, the VSS strap 9 rows above the VDD strap
set strap_pitch 75.6
set strap_rows_apart 9
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_pitch 20.0

# routing
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# placement
set placement_density 0.55

# scan chains: port bit and clock of each
set scan_chains {{0 sclk} {1 cclk} {2 cclk} {3 cclk} {4 cclk}}
set chain_limit 1000
set synchronizer_first_stages {*stage1*}
