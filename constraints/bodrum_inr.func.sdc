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
# The test method is slow scan: shift and capture both run on the shift clocks of the shift mode, and the
# test program changes scan_en only while the clocks are stopped. In functional operation scan_en is 0.
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 no flop captures its SI pin, so the scan data ports carry nothing in this mode and
# have their budgets in the shift mode. Their setup here is false. The equivalence proofs hold scan_en
# at 0 and find every register equal to the RTL, which does not read scan_in. Hold stays timed.
set core_scan_inputs [delete_from_list [get_ports scan_in[*]] [get_ports scan_in[39]]]
set core_scan_outputs [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[39]]]
set_input_delay {*}$core 0 $core_scan_inputs
set_output_delay {*}$core 0 $core_scan_outputs
set_false_path -setup -from $core_scan_inputs
# Nothing samples scan_out while scan_en is 0.
set_false_path -setup -to $core_scan_outputs
# Chain 39 holds the APB flops and shifts on pclk.
set_input_delay {*}$apb 0 [get_ports scan_in[39]]
set_output_delay {*}$apb 0 [get_ports scan_out[39]]
# The same reason as for the chains on clk.
set_false_path -setup -from [get_ports scan_in[39]]
# The same reason as for the chains on clk.
set_false_path -setup -to [get_ports scan_out[39]]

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
