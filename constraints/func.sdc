# GRADE
# The core clock's period is the speed grade's one parameter: 8.474 ns at 118 MHz, 7.692 ns at 130 MHz.
# It comes from the environment, which the build and each sign-off configuration set; without it the
# SDC stops.
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "func.sdc: CORE_PERIOD_NS is not set (8.474 for 118 MHz, 7.692 for 130 MHz)"
}
set core_period $::env(CORE_PERIOD_NS)

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# MODE
# Functional mode holds the scan flops on their D input and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the core reset through its synchronizer, never straight from the pin
set_case_analysis 0 [get_ports test_mode]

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

# SPECTRA STREAM
set spec_inputs [get_ports {spec_data* spec_valid spec_last}]
set_input_delay {*}$core_outside -max 3.4 $spec_inputs
set_input_delay {*}$core_outside -min 0.0 $spec_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports spec_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports spec_ready]

# AHB-LITE AND INTERRUPTS
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_size* ahb_write ahb_ready ahb_wdata* fabric_rst_n}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* irq_frame irq_error}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# SCAN PORTS
# Chain 0 runs on fabric_clk and chains 1 to 7 on core_clk. The ports are quiet in this mode and take
# the budgets of their clock's functional ports.
set core_scan_in [get_ports [lmap chain {1 2 3 4 5 6 7} { string cat "scan_in\[$chain\]" }]]
set core_scan_out [get_ports [lmap chain {1 2 3 4 5 6 7} { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 3.4 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.4 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# RESET
# core_rst_n is asynchronous and reaches only the first stage of the core reset synchronizer. It starts
# at the core_clk edge, and the maximum delay below bounds its wire to one core_clk period.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_clocks core_clk]
# The synchronizer absorbs any arrival of core_rst_n, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# The clocks are asynchronous and every crossing is synchronized, so each crossing is bounded to one
# period of its capturing clock
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Crossings into the core side are bounded to one core_clk period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Asynchronous clocks have no hold relation in this direction either
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
