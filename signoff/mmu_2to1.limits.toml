# Matelasse-MMU, the 2:1 derivative: the specification's limits for the flat block in a 2:1
# outline, closed at 145 MHz

kind = "block"
kit = "ihp-sg13g2"
cells = 31000                      # planned size; synthesis may reach 1.5 times this

[limits]
ir_drop_pct = 3.0                  # static drop on each supply rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # supplies on Metal5, TopMetal1 and TopMetal2

# Main clock: 145 MHz in function, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.896
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Interconnect clock: 100 MHz in function, 25 MHz in scan shift
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Core ports and fault interrupt, against the main clock
[[timing.port]]
name = ["if_*", "ls_*", "fault_irq"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

# AXI read manager port, against the interconnect clock
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Every SRAM placed: 8 x 256x32 and 2 x 256x48
[[goal]]
figure = "macro_area_um2"
min = 537600.0

# Two ports together take one lookup per cycle
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# A hit answers within 5 cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 5.0

# Outline: 2:1 at 53% starting utilization of the frozen netlist's 1,700,393 um2 of core,
# 243 rows: about 1,867.3 x 933.7 um
[[goal]]
figure = "die_area_um2"
min = 1740000.0
max = 1747000.0

[[goal]]
figure = "die_width_um"
min = 1860.0
max = 1870.0

[[goal]]
figure = "die_height_um"
min = 930.0
max = 940.0
