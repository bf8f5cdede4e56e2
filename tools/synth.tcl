set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, standard cells ahead of the macros
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# the layout swaps every flop for SDFH, so only DFFHQN sizes with a scan twin may be used; the
# last two patterns are the cells that the layout platform bars
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# design
read_rtl -top pacarana_mp -parameter TRACKER_ENTRIES=$::env(TRACKER_ENTRIES) {*}$::env(SYNTH_SOURCES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design

# every clock gate stays, the always-enabled ones too
set gates [get_cells *u_icg]
if {![llength $gates]} {
    error "no clock gate found"
}
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
write_netlist $out_dir/pacarana_mp.v

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.txt

# cells by threshold voltage
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        *_ASAP7_75t_R { set flavor RVT }
        *_ASAP7_75t_L { set flavor LVT }
        *_ASAP7_75t_SL { set flavor SLVT }
        fakeregfile_* { set flavor macro }
        default { set flavor other }
    }
    dict incr counts $flavor
    if {![dict exists $areas $flavor]} {
        dict set areas $flavor 0.0
    }
    dict set areas $flavor [expr {[dict get $areas $flavor] + [get_property $cell area]}]
}
set report [open $out_dir/threshold.txt w]
puts $report [format "%-6s %8s %12s" flavor cells area_um2]
dict for {flavor count} $counts {
    puts $report [format "%-6s %8d %12.1f" $flavor $count [dict get $areas $flavor]]
}
close $report
