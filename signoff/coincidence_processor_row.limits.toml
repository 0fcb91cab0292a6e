# Coincidence processor top of the row floorplan: limits from the block's requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the top's own 18,000-cell estimate

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail, the partitions take the other half

[timing]
max_delay_ns = 8.0

# functional mode
[[timing.clock]]
name = "sclk*"
modes = ["func"]
period_ns = 9.999              # 100 MHz + 100 ppm
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 20.0               # cclk divided by two
uncertainty_ns = [0.05, 0.6]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west, sector links
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# east, triples and histogram drain
[[timing.port]]
name = "triple_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# north, AXI4-Lite on aclk and its phase on cclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "aclk_phase"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sustained workload, all four links at their peak of 25 M singles/s
[[goal]]
figure = "bench_singles_per_us"
min = 99.0
