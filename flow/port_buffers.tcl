# a buffer between every input port and the logic it meets; the stitched scan inputs
# and the clock ports have none yet
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set master $::env(PORT_BUFFER_CELL)
  if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    set master $::env(CLOCK_TRUNK_PORT_CELL)
  }
  set pin [$bterm getBBox]
  set location [list [expr {([$pin xMin] + [$pin xMax]) / 2000.0}] [expr {([$pin yMin] + [$pin yMax]) / 2000.0}]]
  set name port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -buffer_name $name \
    -net_name ${name}_out -location $location]
  set_dont_touch $buffer
  incr port_buffers
}
utl::info FLW 955 "$port_buffers input ports got a buffer"
