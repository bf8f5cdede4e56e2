proc fail {message} {
  puts "ERROR $message"
  exit 1
}

foreach name {CLOSING_LAYOUT CLOSING_LIBS CLOSING_SDC CLOSING_SPEF CLOSING_MODE CLOSING_CORNER CLOSING_CHECK CLOSING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout $::env(CLOSING_LAYOUT)
set spef $::env(CLOSING_SPEF)
foreach file [concat $layout $spef $::env(CLOSING_SDC) $::env(CLOSING_LIBS)] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}
set count 5
if {[info exists ::env(CLOSING_COUNT)]} {
  set count $::env(CLOSING_COUNT)
}

foreach lib $::env(CLOSING_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(CLOSING_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# the constraints propagate the clocks only once a tree is built
set ::clock_tree_built 1
read_sdc $::env(CLOSING_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set out [open $::env(CLOSING_OUT) w]
puts $out "MODE $::env(CLOSING_MODE)"
puts $out "CORNER $::env(CLOSING_CORNER)"
puts $out "CHECK $::env(CLOSING_CHECK)"
puts $out "LAYOUT $layout"
puts $out "SPEF $spef"

# a SPEF of another layout leaves most drivers without parasitics; the outputs of spare
# cells are left open and carry none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
  fail "unreadable parasitic annotation report"
}
set open_spares 0
if {[info exists ::env(CLOSING_SPARE_PREFIX)] && $::env(CLOSING_SPARE_PREFIX) ne ""} {
  foreach line [lrange $lines 1 end] {
    if {[string match $::env(CLOSING_SPARE_PREFIX)* [string trim $line]]} {
      incr open_spares
    }
  }
}
set nets [llength [get_nets *]]
puts $out "UNANNOTATED_DRIVERS $unannotated $nets"
puts $out "OPEN_SPARE_OUTPUTS $open_spares"
if {$unannotated - $open_spares > 0.01 * $nets} {
  fail "[expr {$unannotated - $open_spares}] of $nets drivers have no parasitics from $spef"
}

# outputs of the cells that a change took, whose paths are reported apart
set through {}
if {[info exists ::env(CLOSING_THROUGH_FILE)] && $::env(CLOSING_THROUGH_FILE) ne ""} {
  set file [open $::env(CLOSING_THROUGH_FILE)]
  set names [split [string trim [read $file]]]
  close $file
  set through [get_pins $names]
  if {[llength $names] == 0 || [llength $through] != [llength $names]} {
    fail "[llength $names] pins listed in $::env(CLOSING_THROUGH_FILE), [llength $through] found"
  }
  puts $out "THROUGH_PINS [llength $through]"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# the worst paths of a group, one to an endpoint
proc report_group {group min_max args} {
  set ends [find_timing_paths {*}$args -path_delay $min_max -group_path_count $::count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [clock_name [get_property $end startpoint_clock]] \
      [clock_name [get_property $end endpoint_clock]]]
  }
  set rows [lrange [lsort -real -index 0 -unique $rows] 0 [expr {$::count - 1}]]
  puts $::out "GROUP $group [llength $rows]"
  set rank 0
  foreach row $rows {
    incr rank
    lassign $row slack start end start_clock end_clock
    puts $::out [format "PATH %s %d %.2f %s %s %s %s" $group $rank $slack $start $end $start_clock $end_clock]
  }
}

# registers apart from the SRAM macros, which have their own group
set flops {}
set macros {}
foreach cell [all_registers -cells] {
  if {[string match fakeregfile* [get_property $cell ref_name]]} {
    lappend macros $cell
  } else {
    lappend flops $cell
  }
}
puts $out "REGISTERS [llength $flops] [llength $macros]"
if {[llength $flops] == 0 || [llength $macros] == 0} {
  fail "no flops or no SRAM macros among the registers"
}

if {$::env(CLOSING_CHECK) eq "setup"} {
  report_group reg2reg max -from $flops -to $flops
  report_group in2reg max -from [all_inputs] -to $flops
  report_group reg2out max -from $flops -to [all_outputs]
  # to or from a macro: the worst of both directions
  report_group sram_from max -from $macros
  report_group sram_to max -to $macros

  # the training loop starts at the order queue's head copy, runs through the
  # saturating step and closes into the same registers; it also writes the tables
  # and the held previous training
  set head [get_cells {u_order_queue.head_p_value* u_order_queue.head_c_value* u_order_queue.head_p_index*
    u_order_queue.head_c_index* u_order_queue.head_clean*}]
  set head_values [get_cells {u_order_queue.head_p_value* u_order_queue.head_c_value*}]
  set tables [get_cells {u_counter_tables.*u_macro}]
  set previous [get_cells {u_train.train_prev_*}]
  puts $out "LOOP_REGISTERS [llength $head] [llength $head_values] [llength $tables] [llength $previous]"
  if {[llength $head] == 0 || [llength $head_values] == 0 || [llength $tables] == 0 || [llength $previous] == 0} {
    fail "the training loop's registers are not all in the layout"
  }
  report_group loop_closure max -from $head -to $head_values
  report_group loop_tables max -from $head -to $tables
  report_group loop_previous max -from $head -to $previous
  report_group loop_all max -from $head

  # the counts, whose input cones the release 1.1 ECO replaced
  set counts [get_cells {u_regs.count*}]
  puts $out "COUNT_REGISTERS [llength $counts]"
  if {[llength $counts] == 0} {
    fail "the count registers are not in the layout"
  }
  report_group counts max -to $counts

  # the paths that a shorter core_clk period takes first, in func, where core_clk and hclk exist
  if {$::env(CLOSING_MODE) eq "func"} {
    report_group counts_core max -from [get_clocks core_clk] -to $counts
    report_group counts_hclk max -from [get_clocks hclk] -to $counts
    report_group head_copy max -to $head
    set gate_enables [get_pins -quiet {u_data_buffer.*u_write_gate.u_icg/ENA}]
    set read_rows [get_pins -quiet {u_data_buffer.*u_macro/raddr_in*}]
    set write_rows [get_pins -quiet {u_data_buffer.*u_macro/waddr_in*}]
    puts $out "BUFFER_PINS [llength $gate_enables] [llength $read_rows] [llength $write_rows]"
    if {[llength $gate_enables] == 0 || [llength $read_rows] == 0 || [llength $write_rows] == 0} {
      fail "the data buffer's gate enables or address pins are not in the layout"
    }
    report_group buffer_write_gates max -to $gate_enables
    report_group buffer_read_rows max -to $read_rows
    report_group buffer_write_rows max -to $write_rows
  }
  if {[llength $through]} {
    report_group patch max -through $through
  }
} elseif {$::env(CLOSING_CHECK) eq "hold"} {
  report_group hold min
  # the worst at register and macro pins alone, apart from the checks that the
  # timer infers on clock cells
  report_group hold_registers min -to [concat $flops $macros]
  if {[llength $through]} {
    report_group patch min -through $through
  }
} else {
  fail "CLOSING_CHECK must be setup or hold"
}
puts $out "END"
close $out
