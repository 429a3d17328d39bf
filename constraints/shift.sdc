# CLOCKS
# Test vectors are 40 ns long and both clocks pulse in every shift vector, high from 20 to 30 ns.
# Inputs change at 0 ns and outputs are strobed at 15 ns, so both fall 20 ns and 35 ns after the last
# edge.
create_clock -name core_clk -period 40.0 -waveform {20.0 30.0} [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 -waveform {20.0 30.0} [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# MODE
# Shift mode selects the scan input of every flop and forces the clock gates open
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the core reset synchronizer, so the tester controls the reset directly
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports spec_ready]
set_load 0.020 [get_ports {ahb_readyout ahb_resp ahb_rdata* irq_frame irq_error scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# SCAN PORTS
# The tester changes scan_in 20 ns after an edge and strobes scan_out 5 ns before the next one. The
# chain ends sit anywhere in the core, and 20 ns and 35 ns leave room for the wire from the bottom edge.
set core_scan_in [get_ports [lmap chain {1 2 3 4 5 6 7} { string cat "scan_in\[$chain\]" }]]
set core_scan_out [get_ports [lmap chain {1 2 3 4 5 6 7} { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$fabric_outside -max 20.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max 5.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 20.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 5.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# FUNCTIONAL PORTS
# The tester holds these during shift. They keep the functional budgets so that every port stays timed.
set spec_inputs [get_ports {spec_data* spec_valid spec_last}]
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_size* ahb_write ahb_ready ahb_wdata* fabric_rst_n}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* irq_frame irq_error}]
set_input_delay {*}$core_outside -max 3.4 $spec_inputs
set_input_delay {*}$core_outside -min 0.0 $spec_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports spec_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports spec_ready]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# RESET
# core_rst_n stays asynchronous to both clocks, and with the synchronizer bypassed it reaches the core
# registers directly. It starts at the core_clk edge, and the maximum delay below bounds its wire to
# one shift period.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports core_rst_n] -to [get_clocks core_clk]
# The tester holds core_rst_n steady through shift, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# The clocks are asynchronous and every crossing is synchronized, so each crossing is bounded to one
# shift period
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Crossings into the core side are bounded the same way
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Asynchronous clocks have no hold relation in this direction either
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
