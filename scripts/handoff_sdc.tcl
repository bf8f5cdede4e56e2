set corner $::env(SDC_CORNER)
define_corners $corner
foreach lib $::env(SDC_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# the project's constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
set source_file $::env(SDC_SOURCE)
read_sdc $source_file

proc fail {message} {
  puts stderr "Error: $message"
  exit 1
}

# early and late arrival of the clock's rising edge at a register clock pin; report_arrival
# also counts data that reaches the pin through a clock gate's enable, the pin's properties do not
proc reference_arrival {clock pin} {
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    fail "[get_full_name $pin] is clocked by [join $clocks {, }], not by $clock alone"
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc port_names {objects} {
  lmap object [uplevel #0 [list subst $objects]] {get_full_name $object}
}

set delay_pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)((?:\s+-\w+)*)\s+(-?[0-9.]+)((?:\s+-\w+)*)\s+(\S.*)$}
set bound_pattern {^(\s*)(set_max_delay|set_min_delay)\s+(-?[0-9.]+)(\s(?:.*\s)?-ignore_clock_latency\s(?:.*\s)?-to\s+)(\S.*)$}
set reference_pattern {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}

set sdc_in [open $source_file]
set lines [split [read $sdc_in] \n]
close $sdc_in

# outputs that count from each reference
set output_reference {}
foreach line $lines {
  if {[regexp $delay_pattern $line -> indent command name flags_before value flags_after objects] && $command eq "set_output_delay"} {
    foreach port [port_names $objects] {
      dict set output_reference $port $name
    }
  }
}

# a bound without clock latency given -from alone must not reach an output whose delay counts from a
# reference: its delivered form could not take the reference back from that path alone
set bounded_outputs {}
foreach line $lines {
  if {[regexp $bound_pattern $line -> indent command value middle objects]} {
    lappend bounded_outputs {*}[port_names $objects]
  }
}
foreach line $lines {
  if {![regexp {^\s*(set_max_delay|set_min_delay)\s.*-ignore_clock_latency} $line] || [regexp {\s-to\s} $line]} {
    continue
  }
  if {![regexp {\s-from\s+(\[(?:[^][]|\[[^][]*\])*\])} $line -> from]} {
    continue
  }
  set referenced [lmap port [dict keys $output_reference] {expr {$port in $bounded_outputs ? [continue] : $port}}]
  if {![llength $referenced]} {
    continue
  }
  set path_delay [expr {[string match set_max_delay* [string trimleft $line]] ? "max" : "min"}]
  foreach end [find_timing_paths -from [uplevel #0 [list subst $from]] -to [get_ports $referenced] -path_delay $path_delay \
                 -group_path_count 1000 -endpoint_path_count 1] {
    if {![$end is_unconstrained]} {
      fail "a bound given -from alone reaches [get_full_name [$end pin]], whose delay counts from a reference; give that path a bound with -to: $line"
    }
  }
}

set mode [file rootname [file tail $source_file]]
set written [list "# pacarana_mp $mode constraints at the $corner corner, for the routed layout delivered with them"]
set tree_block ""
set references {}
foreach line $lines {
  # the tree's condition always holds where these constraints are used
  if {$tree_block ne "" || [regexp {^\s*if\s*\{\[info exists ::clock_tree_built\]} $line]} {
    append tree_block $line \n
    if {![info complete $tree_block]} {
      continue
    }
    if {![regexp {^\s*if\s*\{[^\n]*\}\s*\{\n(.*)\n\s*\}\s*\n$} $tree_block -> body]} {
      fail "unexpected tree condition in $source_file: $tree_block"
    }
    foreach inner [split $body \n] {
      lappend written [string trimleft $inner]
    }
    set tree_block ""
    continue
  }

  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
    if {$sourced ne "/opt/signoff/sdc.tcl"} {
      fail "$source_file sources $sourced, which is not delivered"
    }
    continue
  }

  # each reference register's arrivals at this corner
  if {[regexp $reference_pattern $line -> name clock]} {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {[lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock || $at < 0} {
      fail "at_mean_arrival $clock gave no reference register ($words)"
    }
    set pin [lindex $words [expr {$at + 1}]]
    lassign [reference_arrival $clock $pin] early late
    dict set references $name $clock
    lappend written "# $clock budgets count from [get_full_name $pin], the register nearest its mean arrival"
    lappend written [format "set %s_early %.3f" $name $early]
    lappend written [format "set %s_late %.3f" $name $late]
    continue
  }

  # a late input counts from the reference's late arrival and an early one from its early arrival;
  # an output's setup counts from the early arrival and its hold from the late one
  if {[regexp $delay_pattern $line -> indent command name flags_before value flags_after objects]} {
    if {![dict exists $references $name]} {
      fail "$name is used before at_mean_arrival sets it: $line"
    }
    set flags [concat $flags_before $flags_after]
    set sides [lmap side {max min} {expr {"-$side" in $flags ? $side : [continue]}}]
    if {![llength $sides]} {
      set sides {max min}
    }
    set others [lmap flag $flags {expr {$flag in {-max -min} ? [continue] : $flag}}]
    foreach side $sides {
      if {$command eq "set_input_delay"} {
        set offset [expr {$side eq "max" ? "+ \$${name}_late" : "+ \$${name}_early"}]
      } else {
        set offset [expr {$side eq "max" ? "- \$${name}_early" : "- \$${name}_late"}]
      }
      set words [list $command -clock [dict get $references $name] -$side {*}$others "\[expr {$value $offset}\]" $objects]
      lappend written $indent[join $words]
    }
    continue
  }

  # a bound without clock latency to outputs leaves out the reference of their delay, which a
  # plain offset would keep, so the bound takes that offset back
  if {[regexp $bound_pattern $line -> indent command value middle objects]} {
    set names [lsort -unique [lmap port [port_names $objects] {
      expr {[dict exists $output_reference $port] ? [dict get $output_reference $port] : "-"}
    }]]
    if {$names ne "-"} {
      if {[llength $names] != 1 || "-" in $names} {
        fail "the ports of a bound count from different references: $line"
      }
      set arrival [expr {$command eq "set_max_delay" ? "early" : "late"}]
      set line "$indent$command \[expr {$value - \$${names}_$arrival}\]$middle$objects"
    }
  }

  lappend written $line
}
if {$tree_block ne ""} {
  fail "unterminated tree condition in $source_file"
}

set text [join $written \n]
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff} {
  if {[string first $word $text] >= 0} {
    fail "the delivered constraints would still name $word"
  }
}
foreach {-> name} [regexp -all -inline {\{\*\}\$(\w+)} $text] {
  if {[dict exists $references $name]} {
    fail "a line that uses \$$name is in a form that can't be written out"
  }
}
if {![dict size $references]} {
  fail "$source_file takes no clock reference from at_mean_arrival"
}
set sdc_out [open $::env(SDC_OUTPUT) w]
puts -nonewline $sdc_out $text
close $sdc_out
