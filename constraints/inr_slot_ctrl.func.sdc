set_cmd_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is 0 in functional operation, and the test program changes it only while the clocks are stopped.
set_case_analysis 0 [get_ports scan_en]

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

# PORT TIMING
# Every port is registered inside, so the top and the slice share the period half and half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 555 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 555 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
