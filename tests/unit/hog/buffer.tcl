# Quick placement, fanout buffering and setup repair, so that sta sees
# buffered control nets rather than one gate driving thousands of pins
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob lib/*.lib] {
  read_liberty $lib
}
read_verilog netlist.v
link_design trk_hog

create_clock -name core_clk -period 842 [get_ports clk]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF*}

initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -skip_initial_place

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_uncertainty 70 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
write_verilog netlist_buffered.v
report_checks -path_delay max -fields {slew cap fanout net} -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_wns
report_tns
