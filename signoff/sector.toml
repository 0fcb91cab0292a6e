include = "signoff/sector.limits.toml"
design = "designs/sector.json"

# Release 1.3 adds spare cells: cell area and workload power at most 2%
# above release 1.2's (run r13: 603,491 um2 and 16.264 mW)
[[goal]]
figure = "cell_area_um2"
max = 615600

[[goal]]
figure = "power_mw"
max = 16.6

# Release 1.2's outline, unchanged: derived at 52% starting utilization from its
# synthesis (484,067 um2 of cells, 342,636 um2 of SRAMs): a die of
# 2339.04 x 699.30 um, against release 1.1's 1,662,756 um2
[[goal]]
figure = "die_area_um2"
max = 1636000

[files]
synth = "build/sector/synth/sector.v"
def = "build/sector/final/sector.def"
gds = "build/sector/final/sector.gds"

# the kit's own technology LEF, which the layout is built on
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/sector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sector_shift.sdc"]

# memories; the histogram bank is simulated with the rest of the top
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# port budgets towards the top, which registers its side of every cclk port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["link_data*", "link_valid", "link_up"]
input_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = ["core_time*", "sector_id*", "next_due_*", "opposite_due_*", "previous_due_*", "partner_time*", "partner_valid", "cfg_request", "cfg_write", "cfg_address*", "cfg_wdata*"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["due_data*", "due_valid", "*_prompt_count*", "*_prompt_entry*", "opposite_pair_*", "partner_count*", "cfg_done", "cfg_error", "cfg_rdata*", "running"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# clock-domain crossings, sclk to cclk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*"]
reason = "FIFO write pointer, Gray coded, into the read side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_front_end.arrival_gray*"]
reason = "arrival count, Gray coded, into the arrival stamps' two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["link_up"]
to = ["u_reset_sequence.u_link_up_sync.stage1"]
reason = "link state, taken onto cclk by the reset sequence; the front end registers it on sclk as well"

[[crossing]]
scheme = "synchroniser"
from = ["u_sclk_reset.stage2"]
reason = "the sclk side's reset, reported to the reset sequence as its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_table.access_acknowledge*"]
reason = "acknowledge of a crystal command or counter read"

[[crossing]]
scheme = "qualified"
from = ["u_table.access_result*"]
reason = "crystal word or sclk-side counter, held until the register bus has taken the acknowledge"

# cclk to sclk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray*"]
reason = "FIFO read pointer, Gray coded, into the write side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sequence.running*"]
reason = "block request of the reset sequence; the front end writes only while it is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.access_request*"]
reason = "request of a crystal command or counter read"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_operation*", "u_registers.access_counter*", "u_registers.crystal_address*", "u_registers.crystal_data*"]
reason = "command, address and data of a crystal access, held while the request is high"

[[crossing]]
scheme = "static"
from = ["u_registers.energy_*"]
reason = "energy windows, configuration that the sclk side reads without a synchronizer, so software writes them only while the sector is disabled"

# resets and static inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_reset_sequence.sclk_reset_request*"]
modes = ["func"]
reason = "block reset and the sclk side's reset request, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "static"
from = ["sector_id"]
reason = "tied at the top, one value for each placed copy"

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

# The peers' due singles arrive in the full single format and the partner
# query as a whole time. The window compares only their time, in differences short enough to be exact while
# entries expire, so the coordinates, class, sector and upper tick bits of
# these ports are not read.
[[allow]]
what = "unread_input"
names = ["next_due_data*", "opposite_due_data*", "previous_due_data*", "partner_time*"]
reason = "the peers' due singles and the partner query carry whole words; only the low bits of their time are compared"

# the partition's own bench, aimed at the window unit
[[extra_bench]]
top = "sector_tb"
files = ["tb/sector_tb_pkg.sv", "tb/sector_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=deep +seed=1", "+test=deep +seed=2", "+test=restart +seed=1"]
