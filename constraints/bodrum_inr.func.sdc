set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# test_mode is 0 in functional operation. It only holds the synchronized resets inactive for scan.
set_case_analysis 0 [get_ports test_mode]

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

# INGRESS
set_input_delay {*}$core -max 500 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# SLOT REQUESTS
set_input_delay {*}$core -max 555 [get_ports {req_data* req_valid}]
set_input_delay {*}$core -min 0 [get_ports {req_data* req_valid}]
set_output_delay {*}$core -max 555 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# EGRESS
set_output_delay {*}$core -max 610 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max 610 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# EVENTS
set_output_delay {*}$core -max 555 [get_ports {evt_data* evt_valid}]
set_output_delay {*}$core -min 0 [get_ports {evt_data* evt_valid}]
set_input_delay {*}$core -max 555 [get_ports evt_ready]
set_input_delay {*}$core -min 0 [get_ports evt_ready]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN
# These carry nothing in functional operation. scan_en stays free so that the shift paths get hold repair,
# and 250 ps leaves a partition the half period that it budgets at its own scan pins.
# scan_en crosses the whole row to slice 3, whose view asks for about 330 ps of setup at its pin, so the
# tester drives it with 50 ps.
set_input_delay {*}$core -max 50 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$core -max 250 [delete_from_list $core_scan_inputs [get_ports scan_in[39]]]
set_input_delay {*}$core -min 0 [delete_from_list $core_scan_inputs [get_ports scan_in[39]]]
set_output_delay {*}$core -max 250 [delete_from_list $core_scan_outputs [get_ports scan_out[39]]]
set_output_delay {*}$core -min 0 [delete_from_list $core_scan_outputs [get_ports scan_out[39]]]
# Chain 39 holds the APB flops, so its ports are timed against pclk.
set_input_delay {*}$apb -max 4000 [get_ports scan_in[39]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[39]]
set_output_delay {*}$apb -max 4000 [get_ports scan_out[39]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[39]]

# RESETS
# The input delays only name each reset's domain.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n is asserted asynchronously and only reaches the core's reset synchronizer. One clk period bounds its release.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# presetn only reaches the APB reset synchronizer. One pclk period bounds its release.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# APB requests and acknowledges cross through two-flop synchronizers while the words that they qualify are held.
# One clk period, the shorter of the two, keeps the skew between a word and its request well under a synchronizer's latency.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same from pclk into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
