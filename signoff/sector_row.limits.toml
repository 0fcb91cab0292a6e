# Sector partition of the row floorplan: limits from the block's requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the 15,000-cell estimate

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail, the top takes the other half

[timing]
max_delay_ns = 8.0             # Gray pointers and other crossings, under one sclk period

# functional mode
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 9.999              # 100 MHz + 100 ppm
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
