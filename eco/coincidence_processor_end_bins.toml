# Release 1.3.1's ECO'd top, which make signoff builds and judges at commit
# 7b33662. Later tops are built from RTL, so this level is no longer built.
include = "signoff/coincidence_processor.limits.toml"
design = "designs/coincidence_processor_end_bins.json"

# the partition's views; an early run may point this at a snapshot by -D
[vars]
views = "build/sector/views"

[files]
synth = "build/end_bins/synth/coincidence_processor.v"
def = "build/end_bins/final/coincidence_processor.def"
gds = "build/end_bins/final/coincidence_processor.gds"

# the kit's own technology LEF, which the layout is built on
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/coincidence_processor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coincidence_processor_shift.sdc"]

# memories, the partitions' two among them
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# hardened partition, placed four times
[[macro]]
name = "sector"
lef = "$views/sector.lef"
gds = "$views/sector.gds"
lib = { slow = "$views/sector_func_slow.lib", typical = "$views/sector_func_typ.lib", fast = "$views/sector_func_fast.lib" }
# the partition's own run, whose drc and lvs judged this GDS
report = "build/signoff/sector/report.json"

# ports that the specification's budgets leave out
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# functional ports while shifting, at their functional budgets
[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["triple_*", "aclk_phase"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_sector*.rst_n"]
reason = "each partition releases rst_n through its own reset synchronizers, which its own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func"]
reason = "held at 0 in functional operation"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["shift"]
reason = "held at 1 while shifting"

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; test_mode only bypasses resets and opens clock gates"

[power]
workload = "test=workload"

# The kit's extra rules run on one core each and took 55 minutes at the
# partition and 79 at the top, which more than doubles a whole run, so they
# are run on their own (run r07); a release leaves them out as well.
[decks]
extra_rules = false

# Registers are 32 bits wide and word aligned, so the byte offset within a
# word is not decoded.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "word-aligned 32-bit registers; the byte offset bits are ignored"

# Release 1.3.1 is a metal-only change of release 1.3's routed top: the
# patch's gates and register are spare cells of that layout, rewired, so
# every cell keeps its place and size, the clock tree and the chains stay,
# and only Metal1 to Metal5 and their vias change. TopMetal1 and TopMetal2
# carry the grid, and they and their vias are held.
[frozen]
start = "build/coincidence_processor/final/coincidence_processor.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The patch uses 17 spares and touches 46 nets (r15: 57 rerouted); the router may move some
# neighbours aside, up to about as many again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
