# Matelasse-MMU, the derivative with one 256x64 SRAM per TLB way: the specification's limits for
# the flat block in the 4:1 outline, closed at 145 MHz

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

# Every SRAM placed: 4 x 256x64 and 2 x 256x48, and none of the base's 256x32
[[goal]]
figure = "macro_area_um2"
min = 514400.0
max = 514450.0

# Two ports together take one lookup per cycle
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# A hit answers within 5 cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 5.0

# Outline: 4:1 at 53% starting utilization of the derivative's netlist, about 1,657,000 um2 of
# core: 169 rows, about 2,615.5 x 653.9 um (168 rows, 2,600.6 x 650.2 um, if the netlist shrinks)
[[goal]]
figure = "die_area_um2"
min = 1685000.0
max = 1720000.0

[[goal]]
figure = "die_width_um"
min = 2595.0
max = 2625.0

[[goal]]
figure = "die_height_um"
min = 648.0
max = 658.0
