set layout $::env(POWER_LAYOUT)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS spef"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

source $::env(POWER_ACTIVITY)
report_power
puts "POWER REPORT END"
