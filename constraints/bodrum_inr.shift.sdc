set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Scan shift holds the synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is open through its SE pin.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SCAN PORTS
# Chains 0 to 38 shift on clk and chain 39, which holds the APB flops, on pclk.
set core_scan_inputs [delete_from_list [get_ports scan_in[*]] [get_ports scan_in[39]]]
set core_scan_outputs [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[39]]]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 [get_ports scan_in[39]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[39]]
set_output_delay {*}$apb -max 4000 [get_ports scan_out[39]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[39]]

# FUNCTIONAL PORTS
# Nothing is captured from these in shift, but the port registers still toggle.
# Half the shift period keeps them timed without asking for any repair.
set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid req_data* req_valid m_axis_tready evt_ready}]
set core_outputs [get_ports {s_axis_tready req_ready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid evt_data* evt_valid}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# RESETS
# The input delays only name each reset's domain.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n is asserted asynchronously and only reaches the core's reset synchronizer. One shift period bounds its release.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# presetn only reaches the APB reset synchronizer. One shift period bounds its release.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# The two shift clocks come from separate ports with no defined phase, so the functional crossings keep a bound
# of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk into clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same from pclk into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
