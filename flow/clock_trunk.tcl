set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5

source $::env(LAYOUT_DIR)/port_buffers.tcl

# the trunk's gates are the regional and SRAM gates, found by name; any other gate is an
# entry-level gate below a regional gate, fed by this script further down
set gates {}
set entry_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set on_trunk 0
  foreach pattern $::env(CLOCK_TRUNK_GATES) {
    if {[string match $pattern [$inst getName]]} {
      set on_trunk 1
    }
  }
  if {$on_trunk} {
    lappend gates $inst
  } else {
    lappend entry_gates $inst
  }
}

# the trunk's gates hang on one net, driven by the core clock mux
set root_net [[[lindex $gates 0] findITerm CLK] getNet]
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    utl::error FLW 950 "[$gate getName] is not clocked from [$root_net getName]"
  }
}
set mux ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
if {$mux eq "" || [llength [$root_net getITerms]] != [llength $gates] + 1} {
  utl::error FLW 951 "[$root_net getName] must join the clock mux and the gates alone"
}

# the mux and the gates are cells of the trunk, and take its flavor; the gates
# are sized up too, since each drives a leaf tree of its own
set mux_master [$db findMaster [regsub {_(R|L|SL)$} [[$mux getMaster] getName] _$::env(CLOCK_TRUNK_FLAVOR)]]
if {$mux_master ne "NULL"} {
  $mux swapMaster $mux_master
}
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
foreach gate $gates {
  $gate swapMaster $gate_master
}
if {[llength $entry_gates]} {
  set entry_master [$db findMaster $::env(CLOCK_ENTRY_GATE_CELL)]
  foreach gate $entry_gates {
    $gate swapMaster $entry_master
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one buffer of the trunk, centred on x y, driving the given input pins
proc trunk_buffer {name master x y input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# taps in four columns and two rows over the core, the columns in two halves with a
# branch buffer each; each gate takes the nearest tap. On a block taller than wide
# (CLOCK_TRUNK_AXIS = y) the taps stand in two columns and four rows, and the halves
# are the south and the north one, so that the trunk runs along the middle
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set center_x [expr {[$core xMin] + $width / 2}]
set center_y [expr {[$core yMin] + $height / 2}]
set along_y [expr {[info exists ::env(CLOCK_TRUNK_AXIS)] && $::env(CLOCK_TRUNK_AXIS) eq "y"}]
set columns [expr {$along_y ? 2 : 4}]
set rows [expr {$along_y ? 4 : 2}]
array set tap_gates {}
foreach gate $gates {
  lassign [center $gate] x y
  set best ""
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tap_x [expr {[$core xMin] + (2 * $column + 1) * $width / (2 * $columns)}]
      set tap_y [expr {[$core yMin] + (2 * $row + 1) * $height / (2 * $rows)}]
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest [list $column $row]
      }
    }
  }
  lappend tap_gates($nearest) $gate
}

# a tap stands at the centre of its gates, moved out of any group of macros, whose
# pin channels are the most crowded parts of the core; macros closer than the reach form a
# group, by default a pin channel and a micron. Where every macro group lies within a
# channel's width of the next (CLOCK_MACRO_GROUP_REACH on the derivative for a turned slot),
# one group would span the core, and only macros back to back are grouped
set reach_um [expr {[info exists ::env(CLOCK_MACRO_GROUP_REACH)] ? $::env(CLOCK_MACRO_GROUP_REACH) : $::env(PIN_CHANNEL_WIDTH) + 1}]
set reach [expr {round($reach_um * $dbu)}]
set ::macro_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set others {}
  foreach other $::macro_groups {
    lassign $other x0 y0 x1 y1
    lassign $group g0 h0 g1 h1
    if {$x0 <= $g1 + $reach && $g0 <= $x1 + $reach && $y0 <= $h1 + $reach && $h0 <= $y1 + $reach} {
      set group [list [expr {min($x0, $g0)}] [expr {min($y0, $h0)}] [expr {max($x1, $g1)}] [expr {max($y1, $h1)}]]
    } else {
      lappend others $other
    }
  }
  set ::macro_groups [concat $others [list $group]]
}

# a point inside a group of macros moves to the nearest side of the group
proc clear_of_macros {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set clearance [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach group $::macro_groups {
    lassign $group x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set best ""
    foreach side [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y] \
                    [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]]] {
      lassign $side side_x side_y
      set inside [expr {$side_x > [$core xMin] && $side_x < [$core xMax] && $side_y > [$core yMin] && $side_y < [$core yMax]}]
      set distance [expr {abs($side_x - $x) + abs($side_y - $y)}]
      if {$inside && ($best eq "" || $distance < $best)} {
        set best $distance
        lassign $side new_x new_y
      }
    }
    set x $new_x
    set y $new_y
  }
  return [list $x $y]
}

# groups of at most the given count of pins by their cells' places: a few rounds of k-means,
# started from pins evenly spaced in x; returns x, y and the pins of each group
proc place_groups {pins size} {
  set points {}
  foreach iterm $pins {
    lappend points [list {*}[center [$iterm getInst]] $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set count [expr {int(ceil(double([llength $points]) / $size))}]
  set means {}
  for {set k 0} {$k < $count} {incr k} {
    lappend means [lrange [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 10} {incr round} {
    array unset members
    foreach point $points {
      lassign $point x y
      set best ""
      for {set k 0} {$k < [llength $means]} {incr k} {
        lassign [lindex $means $k] mean_x mean_y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $k
        }
      }
      lappend members($nearest) $point
    }
    set means {}
    set groups {}
    foreach k [lsort -integer [array names members]] {
      set sum_x 0.0
      set sum_y 0.0
      set loads {}
      foreach point $members($k) {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        lappend loads [lindex $point 2]
      }
      set mean [list [expr {$sum_x / [llength $members($k)]}] [expr {$sum_y / [llength $members($k)]}]]
      lappend means $mean
      lappend groups [list {*}$mean $loads]
    }
  }
  return $groups
}

proc tap_location {gates} {
  set x 0.0
  set y 0.0
  foreach gate $gates {
    lassign [center $gate] gate_x gate_y
    set x [expr {$x + $gate_x / [llength $gates]}]
    set y [expr {$y + $gate_y / [llength $gates]}]
  }
  return [clear_of_macros $x $y]
}

set root_master [$db findMaster $::env(CLOCK_TRUNK_ROOT_CELL)]
set branch_master [$db findMaster $::env(CLOCK_TRUNK_BRANCH_CELL)]
set tap_master [$db findMaster $::env(CLOCK_TRUNK_TAP_CELL)]

# root beside the mux, one branch buffer for each half, one buffer for each tap
set gate_pins {}
foreach gate $gates {
  lappend gate_pins [$gate findITerm CLK]
}
lassign [center $mux] mux_x mux_y
set root [trunk_buffer clock_trunk_root $root_master $mux_x $mux_y $root_net $gate_pins]
set spine [[$root findITerm Y] getNet]
set trunk [list $root]
foreach half [expr {$along_y ? {south north} : {west east}}] side {0 1} {
  if {$along_y} {
    lassign [clear_of_macros $center_x [expr {[$core yMin] + (2 * $side + 1) * $height / 4}]] branch_x branch_y
    set half_columns [list 0 $columns]
    set half_rows [list [expr {2 * $side}] [expr {2 * $side + 2}]]
  } else {
    lassign [clear_of_macros [expr {[$core xMin] + (2 * $side + 1) * $width / 4}] $center_y] branch_x branch_y
    set half_columns [list [expr {2 * $side}] [expr {2 * $side + 2}]]
    set half_rows [list 0 $rows]
  }
  set branch [trunk_buffer clock_trunk_$half $branch_master $branch_x $branch_y $spine {}]
  lappend trunk $branch
  set branch_net [[$branch findITerm Y] getNet]
  for {set column [lindex $half_columns 0]} {$column < [lindex $half_columns 1]} {incr column} {
    for {set row [lindex $half_rows 0]} {$row < [lindex $half_rows 1]} {incr row} {
      if {![info exists tap_gates([list $column $row])]} {
        continue
      }
      set loads {}
      foreach gate $tap_gates([list $column $row]) {
        lappend loads [$gate findITerm CLK]
      }
      if {[llength $loads] <= $::env(CLOCK_TRUNK_TAP_LOADS)} {
        lassign [tap_location $tap_gates([list $column $row])] tap_x tap_y
        lappend trunk [trunk_buffer clock_trunk_tap_${column}_$row $tap_master $tap_x $tap_y $branch_net $loads]
        continue
      }
      # more gates than a tap drives: the tap's part of the core holds groups of gates apart, and
      # each group by place takes a tap of its own at its centre
      set k 0
      foreach group [place_groups $loads $::env(CLOCK_TRUNK_TAP_LOADS)] {
        lassign $group x y group_loads
        lassign [clear_of_macros $x $y] tap_x tap_y
        lappend trunk [trunk_buffer clock_trunk_tap_${column}_${row}_$k $tap_master $tap_x $tap_y $branch_net $group_loads]
        utl::info FLW 959 "clock_trunk_tap_${column}_${row}_$k takes [llength $group_loads] of the [llength $loads] gates nearest tap $column $row"
        incr k
      }
    }
  }
}

# each regional gate with entry-level gates drives them through one level of placed buffers,
# one buffer for each group of nearby gates, so that every flop of the region sits below an
# entry-level gate at the same depth
set entry_buffers {}
if {[llength $entry_gates]} {
  set buffer_master [$db findMaster $::env(CLOCK_ENTRY_BUFFER_CELL)]
}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set entry_pins {}
  set other_pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $entry_gates [$iterm getInst]] >= 0} {
      lappend entry_pins $iterm
    } else {
      incr other_pins
    }
  }
  if {![llength $entry_pins]} {
    continue
  }
  if {$other_pins} {
    utl::error FLW 954 "[$gate getName] drives entry-level gates and $other_pins other sinks"
  }
  $gate swapMaster [$db findMaster $::env(CLOCK_REGION_GATE_CELL)]
  if {[llength $entry_pins] <= $::env(CLOCK_ENTRY_DIRECT)} {
    continue
  }

  # an entry-level gate over CLOCK_ENTRY_DIRECT_SINKS flops or more needs two leaf levels, which
  # made it the latest sink behind a buffer; the regional gate drives it directly
  if {[info exists ::env(CLOCK_ENTRY_DIRECT_SINKS)]} {
    set buffered {}
    foreach iterm $entry_pins {
      set sinks [expr {[llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] - 1}]
      if {$sinks < $::env(CLOCK_ENTRY_DIRECT_SINKS)} {
        lappend buffered $iterm
      } else {
        utl::info FLW 958 "[[$iterm getInst] getName] with $sinks sinks hangs on [$gate getName] directly"
      }
    }
    set entry_pins $buffered
  }
  set groups [place_groups $entry_pins $::env(CLOCK_ENTRY_FANOUT)]
  set base [string map {. _ [ _ ] _ \\ {}} [regsub {\.u_icg$} [$gate getName] {}]]
  set k 0
  foreach group $groups {
    lassign $group x y loads
    lassign [clear_of_macros $x $y] x y
    lappend entry_buffers [trunk_buffer clock_entry_${base}_$k $buffer_master $x $y $net $loads]
    incr k
  }
}

foreach gate $entry_gates {
  set driver ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || !([lsearch -exact $gates $driver] >= 0 || [string match clock_entry_* [$driver getName]])} {
    utl::error FLW 956 "[$gate getName] is not clocked from a regional gate"
  }
}

# trunk wires at double spacing; the layers' width tables allow no width between the
# least and five times it, so the rule keeps the least width
create_ndr -name clock_trunk -spacing *2
assign_ndr -ndr clock_trunk -net [$root_net getName]
foreach inst $trunk {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# the tree builder and the repairs leave the trunk as placed
foreach inst $entry_buffers {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
foreach inst [concat $trunk $entry_buffers] {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  lassign [center $inst] x y
  utl::info FLW 952 [format "%-24s %-22s %8.2f %8.2f %3d loads" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]]
}

# leaf trees below every gate that drives flops or an SRAM, and below the hclk mux, and
# nothing above them
set leaf_nets {}
foreach gate [concat $gates $entry_gates] {
  set net [[$gate findITerm GCLK] getNet]
  set feeds_gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $entry_gates [$iterm getInst]] >= 0} {
      set feeds_gates 1
    }
  }
  if {!$feeds_gates} {
    lappend leaf_nets [$net getName]
  }
}
set net [[$block findBTerm hclk] getNet]
for {set depth 0} {$depth < 4} {incr depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
    }
  }
  set net [[$inst findITerm Y] getNet]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    lappend leaf_nets [$net getName]
    break
  }
}
set leaf_nets [lsort -unique $leaf_nets]
# the tree builder's own options, such as its slew aim, come with the tool's make rules
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
if {[info exists ::env(CLOCK_TREE_TOOL_ARGS)]} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $::env(CLOCK_TREE_TOOL_ARGS)]
}
utl::info FLW 953 "clock trunk: [llength $trunk] buffers to [llength $gates] gates, [llength $leaf_nets] leaf nets"
if {[llength $entry_gates]} {
  utl::info FLW 957 "entry-level gates: [llength $entry_buffers] buffers to [llength $entry_gates] gates"
}
