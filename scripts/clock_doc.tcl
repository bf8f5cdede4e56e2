proc fail {message} {
  puts "ERROR $message"
  exit 1
}

foreach name {CLOCK_DOC_LAYOUT CLOCK_DOC_LIBS CLOCK_DOC_SDC CLOCK_DOC_SPEF CLOCK_DOC_CORNER CLOCK_DOC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout $::env(CLOCK_DOC_LAYOUT)
set spef $::env(CLOCK_DOC_SPEF)
foreach file [concat $layout $spef $::env(CLOCK_DOC_SDC) $::env(CLOCK_DOC_LIBS)] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

foreach lib $::env(CLOCK_DOC_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(CLOCK_DOC_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# the constraints propagate the clocks only once a tree is built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_DOC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set out [open $::env(CLOCK_DOC_OUT) w]
puts $out "CORNER $::env(CLOCK_DOC_CORNER)"
puts $out "LAYOUT $layout"
puts $out "SPEF $spef"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

# the database escapes brackets in flattened names, and the timer does not
proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc arrival {pin min_max} {
  set value [get_property [get_pins $pin] arrival_${min_max}_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# an enable tied to a constant has no slack
proc slack {pin min_max} {
  set value [get_property $pin slack_$min_max]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return inf
  }
  return [format %.2f $value]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

# sinks: flop and SRAM read clock pins on core_clk; the walk below adds the SRAM write
# clock pins, which launch nothing, so the timer does not list them as register clock pins
array set sink {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[regexp {^(SDF|DFF)} $master] || [string match fakeregfile* $master]} {
    set sink([get_full_name $pin]) 1
  }
}
if {[array size sink] == 0} {
  fail "no flop or SRAM clock pin on core_clk"
}

# the clock network from the port: every pin it reaches, the pin that drives it,
# and the gate above it; a cell is passed only where the timer sees a clock at its output
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no core_clk port"
}
array set driver {}
array set gate_of {}
array set inputs_of {}
array set output_of {}
array set parent_of {}
set trunk {}
set gates {}
set other_loads {}
array set visited {}
set queue [list [list [$port getNet] core_clk ""]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net from gate
  if {[info exists visited([$net getName])]} {
    continue
  }
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [pin_name $iterm]
    set inst [$iterm getInst]
    set name [join [lrange [split $pin /] 0 end-1] /]
    set master [[$inst getMaster] getName]
    set iterm_of($pin) $iterm
    set master_of($name) $master
    set driver($pin) $from
    set gate_of($pin) $gate
    if {[info exists sink($pin)] || [[$inst getMaster] isBlock]} {
      set sink($pin) 1
      continue
    }
    set clock_outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [get_property [get_pins [pin_name $output]] clocks]] > 0} {
        lappend clock_outputs $output
      }
    }
    if {[llength $clock_outputs] != 1} {
      lappend other_loads $pin
      continue
    }
    set output [lindex $clock_outputs 0]
    lappend inputs_of($name) $pin
    if {[info exists output_of($name)]} {
      continue
    }
    set output_of($name) [pin_name $output]
    set iterm_of($output_of($name)) $output
    set below $gate
    if {[string match ICG* $master]} {
      # an entry-level gate sits below a regional gate, and no gate below it
      if {$gate ne "" && [info exists parent_of($gate)]} {
        fail "$name sits below the gate $gate, itself below $parent_of($gate)"
      }
      if {$gate ne ""} {
        set parent_of($name) $gate
      }
      lappend gates $name
      set below $name
    } elseif {$gate eq ""} {
      lappend trunk $name
    }
    lappend queue [list [$output getNet] [pin_name $output] $below]
  }
}
if {[llength $gates] == 0} {
  fail "no clock gate below the core_clk port"
}

# every clock pin reached, with its late and early arrival as the checks derate them,
# then without the derates, as the tree gives them
set network [array names driver]
foreach name [array names output_of] {
  lappend network $output_of($name)
}
array set late {}
array set early {}
array set nominal {}
foreach pin $network {
  set late($pin) [arrival $pin max]
  set early($pin) [arrival $pin min]
}
array set setup_slack {}
array set hold_slack {}
foreach name $gates {
  set setup_slack($name) [slack [get_pins $name/ENA] max]
  set hold_slack($name) [slack [get_pins $name/ENA] min]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach pin $network {
  set nominal($pin) [arrival $pin max]
}

proc value {table pin} {
  upvar #0 $table values
  if {![info exists values($pin)] || $values($pin) eq ""} {
    fail "no core_clk arrival at $pin"
  }
  return [format %.2f $values($pin)]
}

# insertion and skew over the sinks
set reached 0
set outside {}
foreach pin [array names sink] {
  if {![info exists driver($pin)]} {
    lappend outside $pin
    continue
  }
  incr reached
  foreach {table key} {late latest early earliest nominal nominal_latest late earliest_late} {
    set arrival [value $table $pin]
    if {![info exists extreme($key)] || ($key in {latest nominal_latest} && $arrival > [lindex $extreme($key) 0])
        || ($key in {earliest earliest_late} && $arrival < [lindex $extreme($key) 0])} {
      set extreme($key) [list $arrival $pin]
    }
  }
}
puts $out "SINKS [array size sink] $reached"
foreach pin $outside {
  puts $out "SINK_OUTSIDE $pin"
}
foreach pin $other_loads {
  puts $out "OTHER_LOAD $pin $gate_of($pin)"
}
foreach key {latest earliest_late earliest nominal_latest} {
  puts $out [concat [string toupper $key] $extreme($key)]
}

# routed wire of a net: length by layer, and the shortest route from its driver to
# each pin, as a graph of the wire's points with the vias as joins of no length
proc node {x y layer} {
  return "$x,$y,$layer"
}

proc join_nodes {a b length} {
  lappend ::edges($a) [list $b $length]
  lappend ::edges($b) [list $a $length]
}

proc routed_wire {net} {
  array unset ::edges
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set segments {}
  array set length {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set other [expr {$layer eq $bottom ? $top : $bottom}]
      if {$last ne ""} {
        join_nodes [node {*}$last $layer] [node {*}$last $other] 0
      }
      set layer $other
    }
  }

  # a branch may leave a segment between its ends, so segments are cut at every point on them
  set points {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    lappend points [list $layer $x0 $y0] [list $layer $x1 $y1]
  }
  set points [lsort -unique $points]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set along [list [list $x0 $y0] [list $x1 $y1]]
    foreach point $points {
      lassign $point point_layer x y
      if {$point_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x0 == $x1 || $y0 == $y1)} {
        lappend along [list $x $y]
      }
    }
    set along [lsort -unique $along]
    for {set k 1} {$k < [llength $along]} {incr k} {
      lassign [lindex $along [expr {$k - 1}]] xa ya
      lassign [lindex $along $k] xb yb
      join_nodes [node $xa $ya $layer] [node $xb $yb $layer] [expr {abs($xb - $xa) + abs($yb - $ya)}]
    }
    if {![info exists length($layer)]} {
      set length($layer) 0
    }
    set length($layer) [expr {$length($layer) + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [array get length]
}

# wire points on a pin's layers inside its outline
proc pin_nodes {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set box [$iterm getBBox]
  set found {}
  foreach layer [lsort -unique $layers] {
    foreach key [array names ::edges "*,*,$layer"] {
      lassign [split $key ,] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend found $key
      }
    }
  }
  return $found
}

proc bterm_nodes {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach key [array names ::edges "*,*,$layer"] {
        lassign [split $key ,] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend found $key
        }
      }
    }
  }
  return $found
}

# shortest route over the graph, from any of the start nodes
proc route_lengths {starts} {
  array set distance {}
  foreach start $starts {
    set distance($start) 0
  }
  set open $starts
  while {[llength $open] > 0} {
    set best [lindex $open 0]
    foreach key $open {
      if {$distance($key) < $distance($best)} {
        set best $key
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    foreach edge $::edges($best) {
      lassign $edge next length
      set through [expr {$distance($best) + $length}]
      if {![info exists distance($next)] || $through < $distance($next)} {
        if {![info exists distance($next)]} {
          lappend open $next
        }
        set distance($next) $through
      }
    }
  }
  return [array get distance]
}

# route length from a net's driver to one of its input pins
proc route_from_driver {from iterm} {
  routed_wire [$iterm getNet]
  if {![info exists ::distances($from)]} {
    if {$from eq "core_clk"} {
      set starts [bterm_nodes [[ord::get_db_block] findBTerm core_clk]]
    } else {
      set starts [pin_nodes $::iterm_of($from)]
    }
    if {[llength $starts] == 0} {
      fail "no route leaves $from"
    }
    set ::distances($from) [route_lengths $starts]
  }
  array set distance $::distances($from)
  set best ""
  foreach key [pin_nodes $iterm] {
    if {[info exists distance($key)] && ($best eq "" || $distance($key) < $best)} {
      set best $distance($key)
    }
  }
  if {$best eq ""} {
    fail "no route reaches [pin_name $iterm] from $from"
  }
  return [um $best]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# wiring rule, routed length by layer and in all of a net
proc net_record {net} {
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  array set length [routed_wire $net]
  set layers {}
  set total 0
  foreach layer [lsort [array names length]] {
    lappend layers "$layer:[um $length($layer)]"
    set total [expr {$total + $length($layer)}]
  }
  if {$total == 0} {
    fail "[$net getName] has no routed wire"
  }
  return [list $rule [join $layers ,] [um $total]]
}

# the clock multiplexer is the trunk cell that scan_clk reaches too
set scan_port [$block findBTerm scan_clk]
set scan_nets {}
if {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL"} {
  set scan_nets [list [[$scan_port getNet] getName]]
  foreach iterm [[$scan_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_nets [[$output getNet] getName]
        }
      }
    }
  }
}

proc trunk_role {inst} {
  set input_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend input_nets [[$iterm getNet] getName]
    }
  }
  foreach net $input_nets {
    if {[lsearch -exact $::scan_nets $net] >= 0} {
      return mux
    }
  }
  set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $port_net} {
      return port_buffer
    }
  }
  return trunk
}

# the trunk, cell by cell from the port to the gates
foreach name $trunk {
  set input_pin [lindex $inputs_of($name) 0]
  set inst [$iterm_of($input_pin) getInst]
  set output $iterm_of($output_of($name))
  set from $driver($input_pin)
  set wire [route_from_driver $from $iterm_of($input_pin)]
  lassign [center $inst] x y
  puts $out [concat TRUNK $name [trunk_role $inst] [[$inst getMaster] getName] $x $y $from [[$output getNet] getName] \
    [net_record [$output getNet]] $wire [value late $input_pin] [value late $output_of($name)] \
    [value nominal $input_pin] [value nominal $output_of($name)]]
}
if {[llength $trunk] == 0} {
  fail "no trunk between the core_clk port and the gates"
}

# the trunk's wiring rules against the layers' own width and spacing
array set rules {}
foreach name $trunk {
  set rule [[$iterm_of($output_of($name)) getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    set rules([$rule getName]) $rule
  }
}
foreach rule_name [lsort [array names rules]] {
  foreach layer_rule [$rules($rule_name) getLayerRules] {
    set layer [$layer_rule getLayer]
    set values {}
    foreach value [list [$layer_rule getWidth] [$layer_rule getSpacing] [$layer getWidth] [$layer getSpacing]] {
      lappend values [format %.3f [expr {$value / $dbu}]]
    }
    puts $out "RULE $rule_name [$layer getName] [join $values]"
  }
}

# the gates: place, trunk arrival, the route from the tap, enable slacks and sources
array set sinks_below {}
foreach pin [array names sink] {
  if {[info exists gate_of($pin)] && $gate_of($pin) ne ""} {
    lappend sinks_below($gate_of($pin)) $pin
  }
}
foreach name $gates {
  set clock_pin $name/CLK
  set inst [$iterm_of($clock_pin) getInst]
  set enable [get_pins $name/ENA]
  set from $driver($clock_pin)
  set wire [route_from_driver $from $iterm_of($clock_pin)]
  lassign [center $inst] x y
  puts $out [concat GATE $name [[$inst getMaster] getName] $x $y $from $wire [value late $clock_pin] [value early $clock_pin] \
    [value nominal $clock_pin] $setup_slack($name) $hold_slack($name)]
  if {[info exists parent_of($name)]} {
    puts $out "GATE_PARENT $name $parent_of($name)"
  }
  foreach source [get_fanin -to $enable -startpoints_only -flat] {
    set source_name [get_full_name $source]
    if {$source_name eq "$name/ENA"} {
      continue
    }
    set above "-"
    if {[info exists gate_of($source_name)] && $gate_of($source_name) ne ""} {
      set above $gate_of($source_name)
    }
    puts $out "GATE_SOURCE $name $source_name $above"
  }
  if {![info exists sinks_below($name)]} {
    continue
  }
  set latest ""
  foreach pin $sinks_below($name) {
    if {$latest eq "" || $late($pin) > $late($latest)} {
      set latest $pin
    }
  }
  puts $out "GATE_LATEST $name $latest [value late $latest] [value nominal $latest]"
  array unset count
  foreach pin $sinks_below($name) {
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    if {[string match fakeregfile* $master_of($inst_name)]} {
      set region "[join [lrange [split $inst_name .] 0 end-1] .]/[lindex [split $pin /] end]"
      set kind sram
    } else {
      set region [lindex [split $inst_name .] 0]
      set kind flop
    }
    incr count($kind,$region)
  }
  foreach key [lsort [array names count]] {
    lassign [split $key ,] kind region
    puts $out "GATE_SINKS $name $kind $region $count($key)"
  }
}

# a clock path as the tree gives it, pin by pin from the port
proc trace {label pin} {
  set path {}
  while {1} {
    set from $::driver($pin)
    if {$from eq "core_clk"} {
      lappend path [list $pin port]
      break
    }
    set name [join [lrange [split $from /] 0 end-1] /]
    lappend path [list $pin $from]
    set latest_input ""
    foreach input $::inputs_of($name) {
      if {$latest_input eq "" || $::nominal($input) > $::nominal($latest_input)} {
        set latest_input $input
      }
    }
    set pin $latest_input
  }
  foreach step [lreverse $path] {
    lassign $step load from
    if {$from ne "port"} {
      set name [join [lrange [split $from /] 0 end-1] /]
      if {[regexp {^INV} $::master_of($name)]} {
        fail "$name inverts the clock, which the stage table does not follow"
      }
      puts $::out "PATH_OUTPUT $label $from $name $::master_of($name) [value late $from] [value nominal $from]"
    }
    puts $::out "PATH_INPUT $label $load [value late $load] [value nominal $load]"
  }
}

# the chain of padding buffers right after each gate
proc padding {gate} {
  set count 0
  set net [$::iterm_of($::output_of($gate)) getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_padding* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $count
    }
    incr count
    set net [[$next findITerm Y] getNet]
  }
}

foreach name $gates {
  puts $out "GATE_PADDING $name [padding $name]"
}

# the latest sink, and the latest of the gates without padding, which sets the padding target
trace latest [lindex $extreme(nominal_latest) 1]
set unpadded ""
foreach name $gates {
  if {[padding $name] > 0 || ![info exists sinks_below($name)]} {
    continue
  }
  foreach pin $sinks_below($name) {
    if {$unpadded eq "" || $nominal($pin) > $nominal($unpadded)} {
      set unpadded $pin
    }
  }
}
if {$unpadded ne ""} {
  trace unpadded $unpadded
}

# parasitics must cover every clock net
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unreadable parasitic annotation report"
}
puts $out "UNANNOTATED_DRIVERS $unannotated"
array set clock_driver {}
foreach pin [array names driver] {
  set clock_driver($driver($pin)) 1
}
foreach line [split $annotation \n] {
  if {[info exists clock_driver([string trim $line])]} {
    fail "clock driver [string trim $line] has no parasitics from $spef"
  }
}
puts $out "END"
close $out
