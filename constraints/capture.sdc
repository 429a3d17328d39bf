# CLOCKS
# Test vectors are 40 ns long and a clock that pulses in a vector is high from 20 to 30 ns. Inputs
# change at 0 ns and outputs are strobed at 15 ns, so both fall 20 ns and 35 ns after the last edge.
create_clock -name core_clk -period 40.0 -waveform {20.0 30.0} [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 -waveform {20.0 30.0} [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# MODE
# Capture selects the D input of every flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# Capture takes the core reset straight from the pin, as shift does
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

# CORE_CLK PORTS
# The tester drives every input 20 ns after the last edge and strobes every output 5 ns before the
# next one. The settle vector in front of each capture pulse adds 40 ns that these budgets leave out.
set core_inputs [get_ports {spec_data* spec_valid spec_last core_rst_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {spec_ready scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# With test_mode high core_rst_n also reaches the fabric side's synchronizer of the core's reset
# state, which the tester clocks on the same time base in a fabric_clk capture
set_input_delay {*}$fabric_outside -max 20.0 -add_delay [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -min 0.0 -add_delay [get_ports core_rst_n]

# FABRIC_CLK PORTS
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_size* ahb_write ahb_ready ahb_wdata* fabric_rst_n scan_in[0]}]
set fabric_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* irq_frame irq_error scan_out[0]}]
set_input_delay {*}$fabric_outside -max 20.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 5.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# CLOCK CROSSINGS
# The two clocks come from the tester on one time base, so paths between them are timed as one
# period, although the settle vector gives them two.
# Only one clock pulses in a capture vector, and where both pulse (shift) every flop takes SCD, so no
# flop captures D at an edge of the other clock that launched it. Paths between the clocks have no
# hold check in this mode.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same holds from fabric_clk into the core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
