set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

proc scan_master {edge size flavor} {
  set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    utl::error FLW 902 "no scan flop SDF${edge}x${size} in flavor $flavor"
  }
  return $master
}

# ASAP7 scan flops have QN only. A flop with Q gets an inverter ahead of D, so that
# QN of the scan flop carries the old Q.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> edge has_qn size flavor]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
      utl::error FLW 903 "[$inst getName] ($name) has no scan replacement"
    }
    continue
  }
  set inst_name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$has_qn eq "N"} {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [scan_master $edge $size $flavor] $inst_name]
  if {$has_qn ne "N"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] ${inst_name}_d_inverter]
    set inverted_data [odb::dbNet_create $block ${inst_name}_d_inverted]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    set data $inverted_data
    incr inverted
  }
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
utl::info FLW 904 "scan swap: $swapped flops, $inverted of them behind an inverter"
