# Register-to-register timing of the synthesized trk_scale
foreach lib [glob $::env(OUT)/lib/*.lib] {
    read_liberty $lib
}
read_verilog $::env(OUT)/trk_scale_netlist.v
link_design trk_scale

# 842 ps clock, 70 ps taken for uncertainty and derate
create_clock -name core_clk -period 842 [get_ports clk]
set_clock_uncertainty 70 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]

report_checks -path_delay max -group_path_count 3 -format full
report_worst_slack -max
report_tns
exit
