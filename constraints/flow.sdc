source $::env(FUNC_SDC_FILE)

# both modes at once: the layout repairs functional and shift paths in one pass
# the muxes, scan flops and clock gates may take either mode here, so shift paths get hold repair; sign-off holds each mode by case analysis
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}
# the clock muxes pass scan_clk or the functional clocks, never both, so no path runs between them
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk hclk}]

# test controller: scan_in and scan_out keep the bound of the functional constraints, which is tighter;
# every other output gets the shift-mode budget as well, since shift counts from scan_clk's mean arrival
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 [get_ports scan_en]
set test_outputs [delete_from_list [all_outputs] [get_ports scan_out[*]]]
set_output_delay {*}$test_outside -max 3000 -add_delay $test_outputs
set_output_delay {*}$test_outside -min 0 -add_delay $test_outputs
