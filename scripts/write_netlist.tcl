set layout $::env(LAYOUT)
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $layout
}
write_verilog $::env(NETLIST)
