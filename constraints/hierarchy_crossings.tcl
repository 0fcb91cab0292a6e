# Crossings inside the partitions, for timing the top flat with them

# Seen flat, the partitions' own paths from cclk to their sclk (Gray read
# pointer, block and access requests, energy windows, the sclk side's reset
# request) cross clocks as well. They get the partition's own bound.
foreach sector {0 1 2 3} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks sclk$sector]
  # No hold relation exists between the two asynchronous clocks.
  set_false_path -hold -from [get_clocks cclk] -to [get_clocks sclk$sector]
}
