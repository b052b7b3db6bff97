# Matelasse-MMU, scan shift mode

# Clocks
# The tester shifts both domains at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# Test controls
# Shift selects the scan data of every flop, opens every clock gate and hands the
# asynchronous resets to the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set clk_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Scan ports
# Chains 0 to 6 hold clk flops and chain 7 axi_clk flops
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_clock -max 16.0 $scan_clk_inputs
set_input_delay {*}$clk_clock -min 0.0 $scan_clk_inputs
set_output_delay {*}$clk_clock -max 16.0 $scan_clk_outputs
set_output_delay {*}$clk_clock -min 0.0 $scan_clk_outputs
set_input_delay {*}$axi_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# Held or ignored by the tester while shifting, and kept timed so that no endpoint is
# left unconstrained
set core_inputs [get_ports -filter "direction == input" {if_* ls_*}]
set core_outputs [get_ports -filter "direction == output" {if_* ls_* fault_irq}]
set_input_delay {*}$clk_clock -max 16.0 $core_inputs
set_input_delay {*}$clk_clock -min 0.0 $core_inputs
set_output_delay {*}$clk_clock -max 16.0 $core_outputs
set_output_delay {*}$clk_clock -min 0.0 $core_outputs
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$axi_clock -max 16.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 16.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Clock domain crossings
# No chain mixes clocks, so only the functional crossings join the two clocks here. They
# keep the functional bound of one clk period at 145 MHz and no hold check, because the
# two tester clocks are not timed against each other.
set_max_delay -ignore_clock_latency 6.896 -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_max_delay -ignore_clock_latency 6.896 -from [get_clocks axi_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]

# Reset inputs
# In test mode rst_n and axi_rst_n reach every clear pin directly. They stay asynchronous
# to the shift clocks, with the functional bound and no hold check.
set_max_delay -ignore_clock_latency 6.896 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
