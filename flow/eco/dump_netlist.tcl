source flow/eco/eco.tcl

read_physical
read_verilog $::env(NETLIST)
link_design $::env(TOP)
dump_netlist $::env(DUMP)
