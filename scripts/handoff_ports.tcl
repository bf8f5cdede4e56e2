set corner $::env(PORTS_CORNER)
set design $::env(PORTS_DESIGN)
set out [open $::env(PORTS_REPORT) w]
puts $out "CORNER $corner"
puts $out "DESIGN $design"

define_corners $corner
foreach lib $::env(PORTS_LIBS) {
  read_liberty -corner $corner $lib
}

# ports and arcs of the timing view as the timer read them
if {$design eq "view"} {
  set cell [lindex [get_lib_cells */pacarana_mp] 0]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        puts $out "VIEW_PORT [get_name [$members next]]"
      }
      $members finish
    } else {
      puts $out "VIEW_PORT [get_name $port]"
    }
  }
  $ports finish
  foreach arcs [$cell timing_arc_sets] {
    puts $out "VIEW_ARC [get_name [$arcs from]] [get_name [$arcs to]] [string map {{ } _} [$arcs role]]"
  }
  flush $out
  read_verilog $::env(PORTS_WRAPPER)
  link_design pacarana_mp_view
} else {
  read_db $::env(PORTS_ODB)
  read_spef $::env(PORTS_SPEF)
}

if {$design in {own delivered}} {
  # the project's own constraints as sign-off reads them, on the built tree, or a delivered file as it stands
  if {$design eq "own"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(PORTS_SDC)
  puts $out "HELPER [expr {[info commands at_mean_arrival] eq "" ? "absent" : "loaded"}]"
  foreach clock [all_clocks] {
    puts $out "CLOCK [get_name $clock] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]"
  }
} else {
  # functional constraints without the port drivers, as the views were written; port delays count
  # from the clock edge at the block's port, which is all that the view knows of the clock
  set sdc_in [open $::env(PORTS_SDC)]
  set sdc_file [file rootname $::env(PORTS_REPORT)].sdc
  set sdc_out [open $sdc_file w]
  foreach line [split [read $sdc_in] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# the worst path of each check and clock through each port, in ps: the timer's worst path of a
# path group alone would hide a port's setup against its clock behind a bound of the same group,
# such as the one from hresetn to hreadyout
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $out "PORT $name $direction"
  foreach min_max {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count $::env(PORTS_ENDS) -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count $::env(PORTS_ENDS) -endpoint_path_count 1]
    }
    set worst [dict create]
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set clock [$end target_clk]
      set kind [list [string map {{ } _} [$end check_role]] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
      if {![dict exists $worst $kind] || [$end slack] < [[dict get $worst $kind] slack]} {
        dict set worst $kind $end
      }
    }
    set found 0
    dict for {kind end} $worst {
      puts $out [format "PATH %s %s %.2f %s %s %.2f %s %.3f" $name $min_max [expr {[$end slack] * 1e12}] \
        {*}$kind [expr {[$end data_arrival_time] * 1e12}] [get_full_name [$end pin]] [expr {abs([$end crpr]) * 1e12}]]
      incr found
    }
    if {!$found} {
      puts $out "NO_PATH $name $min_max"
    }
  }
}
puts $out "END"
close $out
