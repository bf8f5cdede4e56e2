set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set ::functional_clocks {core_clk hclk}
set asynchronous_inputs {core_rst_n hresetn}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# functional clock port behind a clock net, through buffers, gates and the muxes
proc clock_port {net depth} {
  global clock_port_of
  set id [$net getId]
  if {[info exists clock_port_of($id)]} {
    return $clock_port_of($id)
  }
  set found ""
  set port [input_port $net]
  if {[lsearch -exact $::functional_clocks $port] >= 0} {
    set found $port
  } elseif {$depth < 16 && [set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend inputs [$inst findITerm CLK]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [set found [clock_port $input_net [expr {$depth + 1}]]] ne ""} {
        break
      }
    }
  }
  set clock_port_of($id) $found
  return $found
}

# source of a data net through buffers and inverters: a port or a flop
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# west half north to south, east half south to north, so both ends lie at the north edge
proc u_order {insts} {
  set located {}
  foreach inst $insts {
    lappend located [list $inst {*}[center $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 2 [lrange $located $half end]]
  if {[info exists ::env(SCAN_GROUP_BY_CLOCK)] && $::env(SCAN_GROUP_BY_CLOCK)} {
    set west [clock_groups $west 1]
    set east [clock_groups $east 0]
  }
  set ordered {}
  foreach entry [concat $west $east] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# flops on one clock net next to each other, the nets in the order of their mean height;
# below entry-level gates, neighbours in place often sit on different gates, and each hop
# between them needs hold buffers in shift for the derate on the branches apart
proc clock_groups {located decreasing} {
  array set members {}
  array set height {}
  foreach entry $located {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    set key [$net getName]
    lappend members($key) $entry
    set height($key) [expr {[info exists height($key)] ? $height($key) + [lindex $entry 2] : [lindex $entry 2]}]
  }
  set keys {}
  foreach key [array names members] {
    lappend keys [list $key [expr {$height($key) / [llength $members($key)]}]]
  }
  set keys [lsort -real -index 1 [expr {$decreasing ? "-decreasing" : "-increasing"}] [lsort -index 0 $keys]]
  set grouped {}
  foreach key $keys {
    set grouped [concat $grouped $members([lindex $key 0])]
  }
  return $grouped
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $output connect $net
  }
  return $net
}

# flops by clock domain
set domain_flops [dict create core_clk {} hclk {}]
array set domain {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net 0]}]
  if {$port eq ""} {
    utl::error FLW 930 "[$inst getName] has no functional clock"
  }
  set domain([$inst getName]) $port
  dict lappend domain_flops $port $inst
}

# first stages of synchronizers: data from the other domain or an asynchronous input
array set first_stage {}
foreach {port flops} $domain_flops {
  foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind what
    if {($kind eq "port" && [lsearch -exact $asynchronous_inputs $what] >= 0)
        || ($kind eq "flop" && $domain([$what getName]) ne $port)} {
      set first_stage([$inst getName]) 1
    }
  }
}

# chain sizes within one flop of each other
set hclk_flops [u_order [dict get $domain_flops hclk]]
set core_flops {}
foreach inst [dict get $domain_flops core_clk] {
  lappend core_flops [list $inst {*}[center $inst]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set total [expr {[llength $hclk_flops] + [llength $core_flops]}]

# hclk flops open chain 0 so that each chain changes tree once at most;
# the core flops follow in stripes from west to east
set chains {}
set hclk_next 0
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set from_hclk [expr {min($size, [llength $hclk_flops] - $hclk_next)}]
  set members [lrange $hclk_flops $hclk_next [expr {$hclk_next + $from_hclk - 1}]]
  incr hclk_next $from_hclk
  set stripe {}
  foreach entry [lrange $core_flops $core_next [expr {$core_next + $size - $from_hclk - 1}]] {
    lappend stripe [lindex $entry 0]
  }
  incr core_next [expr {$size - $from_hclk}]
  set members [concat $members [u_order $stripe]]

  # a chain must not end on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  for {set k $last} {$k > 0 && [info exists first_stage([[lindex $members $k] getName])]} {incr k -1} {}
  if {$k != $last} {
    set members [concat [lrange $members 0 [expr {$k - 1}]] [lrange $members [expr {$k + 1}] end] \
      [list [lindex $members $k]]]
  }
  lappend chains $members
}

# stitch, with a lockup latch where the chain passes from one clock tree to the other
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
set chain 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous ""
  foreach inst $members {
    set name [$inst getName]
    if {$previous ne "" && $domain([$previous getName]) ne $domain($name)} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [center $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $report "$chain latch [$latch getName] $domain([$previous getName]) $domain($name)"
      set previous_net $latch_net
      incr latches
    }
    [$inst findITerm SI] connect $previous_net
    puts $report "$chain flop $name $domain($name)"
    set previous_net [output_net $inst]
    set previous $inst
  }

  # the scan output was tied low: its buffer now takes the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver [net_driver $out_net]
  if {$driver eq "NULL"} {
    utl::error FLW 931 "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    $driver disconnect
    set driver_inst [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$driver_inst findITerm Y] connect $out_net
  }
  [$driver_inst findITerm A] connect $previous_net
  lassign [center [lindex $members end]] x y
  $driver_inst setLocation $x $y
  incr chain
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

set sizes {}
foreach members $chains {
  lappend sizes [llength $members]
}
utl::info FLW 932 "scan: $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops,\
  [llength $hclk_flops] on hclk, [array size first_stage] synchronizer first stages, $latches lockup latches"
