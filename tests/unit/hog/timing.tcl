# 842 ps core clock, 70 ps taken off for uncertainty and derate
foreach lib [glob lib/*.lib] {
  read_liberty $lib
}
read_verilog netlist_buffered.v
link_design trk_hog

create_clock -name core_clk -period 842 [get_ports clk]
set_clock_uncertainty 70 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 2 [all_outputs]

report_checks -path_delay max -fields {slew cap fanout net} -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_wns
report_tns
