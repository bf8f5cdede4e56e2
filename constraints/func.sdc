# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: the clock muxes pass core_clk and hclk, and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# functional mode: the scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# functional mode: the test controller holds scan_clk low
set_case_analysis 0 [get_ports scan_clk]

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
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# west: mesh stop and cache slice
set requests [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max 500 $requests
set_input_delay {*}$core_outside -min 0 $requests
set lookups [get_ports {lkp_slice_valid lkp_slice_result[*] lkp_sf_valid lkp_sf_result[*]}]
set_input_delay {*}$core_outside -max 625 $lookups
set_input_delay {*}$core_outside -min 0 $lookups
set west_outputs [get_ports {req_credit rsp_data_valid rsp_data_last rsp_data_txn[*] rsp_data_requester[*] rsp_data[*] rsp_nodata_valid rsp_nodata_txn[*] rsp_nodata_requester[*]}]
set_output_delay {*}$core_outside -max 560 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# east: memory controller
set commands [get_ports {mc_cmd_valid mc_cmd[*]}]
set_output_delay {*}$core_outside -max 600 $commands
set_output_delay {*}$core_outside -min 0 $commands
set east_inputs [get_ports {mc_cmd_credit mc_ret_valid mc_ret_tag[*] mc_ret_beat mc_ret_cancelled mc_ret_data[*]}]
set_input_delay {*}$core_outside -max 560 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs

# north: AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_outside -max 2250 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb_outside -max 2250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside 0 [get_ports hresetn]

# core_rst_n is asynchronous and enters only the first stage of its two-flop synchronizer, so its wire is bounded to one core_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]

# hresetn is asynchronous and enters only the first stage of its two-flop synchronizer and the gate that holds hreadyout high in reset.
# No master reads hreadyout before it addresses the slave, two hclk cycles after the release at the earliest, so both paths are bounded to one hclk period.
# The path to hreadyout has a bound of its own, so that the delivered constraints, whose output delays count from the clock's reference arrival, take that arrival back from it alone
set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports hreadyout]
set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn]

# core_clk and hclk crossings
# the bridge's request enters a two-flop synchronizer, and the address and write data it qualifies are held until the synchronized request is seen, so these paths are bounded to one core_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# the bridge's acknowledge and armed flags enter two-flop synchronizers, and the read data they qualify is held until the synchronized acknowledge is seen, so these paths are bounded to one core_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# hclk is asynchronous to core_clk, so no hold relation exists from hclk flops to core_clk flops
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_clk is asynchronous to hclk, so no hold relation exists from core_clk flops to hclk flops
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# scan ports
set_input_delay {*}$core_outside 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside 0 [get_ports scan_out[*]]
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]} {
    # scan_en holds every scan flop on its data input in this mode, as the equivalence check with scan_en at 0 proves, so scan_in only needs a bound
    set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in[*]]

    # scan_out shows the last flop of a chain, which the test controller reads in shift mode alone, so it only needs a bound here
    set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out[*]]
}
