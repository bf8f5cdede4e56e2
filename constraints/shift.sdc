# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: both clock muxes pass scan_clk to every flop
set_case_analysis 1 [get_ports test_mode]
# shift mode: the scan flops take their scan inputs and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file macros have only a typical view, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set clock_ports [get_ports {core_clk hclk scan_clk}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# test controller and every other port
set outside [at_mean_arrival scan_clk]
set data_inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
