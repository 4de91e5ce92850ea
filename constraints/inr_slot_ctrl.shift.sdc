set_cmd_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: every scan flop takes SI and every clock gate is open through its SE pin.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
# The controller is 20 um wide and 210 um tall, so an output on the north edge can be driven from a cell
# near the south edge. A slew limit at the pins makes repair put a buffer beside them, and the top then
# sees a sharp edge: without it the controller's views gave up to 520 ps at its record pins.
set_max_transition 200 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Nothing is captured from these in shift, but the SRAM pins and the port registers still toggle.
# Half the shift period keeps them timed without asking for any repair.
set functional_inputs [all_inputs -no_clocks]
foreach port [get_ports {scan_en scan_in*}] {
  set functional_inputs [delete_from_list $functional_inputs $port]
}
set functional_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
