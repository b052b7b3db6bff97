# Matelasse-MMU, functional mode

# Main clock
# CLK_PERIOD from the environment selects the speed grade (6.896 ns for 145 MHz, 6.25 ns for 160 MHz)
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 7.142
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Interconnect clock
set axi_period 10.0
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# Test controls
# Scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core ports
set core_inputs [get_ports -filter "direction == input" {if_* ls_*}]
set core_outputs [get_ports -filter "direction == output" {if_* ls_* fault_irq}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AXI port
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set axi_clock [at_mean_arrival axi_clk]
set_input_delay {*}$axi_clock -max 4.5 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 4.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan ports
# Chains 0 to 6 hold clk flops and chain 7 axi_clk flops. In this mode the chains only
# load their ports, so they get the core port shares of their own clock.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_clk_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_clk_outputs
set_input_delay {*}$axi_clock -max [expr {0.40 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max [expr {0.45 * $axi_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# Clock domain crossings
# clk and axi_clk are asynchronous, and every path between them ends in a synchronizer or
# in a FIFO word that is read only after its Gray pointer has passed one. Each direction is
# bounded to one clk period, the faster clock's, so that a pointer bit and the word it guards
# arrive within one capture cycle; hold between unrelated edges has no meaning. The bound is
# the 145 MHz period at the slower grades, for which the base was built, and the period itself
# at faster ones.
set crossing_bound [expr {min($clk_period, 6.896)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks axi_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]

# Reset inputs
# rst_n and axi_rst_n are asserted asynchronously and released through synchronizers in
# both domains. They get the same bound as a crossing and no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
