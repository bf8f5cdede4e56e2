foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPEF_NETLIST)
link_design pacarana_mp
read_spef $::env(SPEF_FILE)

set annotation [file rootname $::env(SPEF_REPORT)].annotation
report_parasitic_annotation -report_unannotated > $annotation

set out [open $::env(SPEF_REPORT) w]
puts $out "NETS [llength [get_nets *]]"

# a driver whose net has no load has no wire either, so the extraction writes nothing for it
set section ""
set file [open $annotation]
foreach line [split [read $file] \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section WITHOUT_PARASITICS
    puts $out "UNANNOTATED_DRIVERS $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section PARTIAL
    puts $out "PARTIAL_DRIVERS $count"
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    # an open output, a spare cell's among them, has no net and so no wire
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
      puts $out "DANGLING $name"
      continue
    }
    set loads [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    if {$section eq "WITHOUT_PARASITICS" && $loads == 0} {
      puts $out "DANGLING $name"
    } else {
      puts $out "$section [get_full_name $net]"
    }
  } elseif {[string trim $line] ne ""} {
    puts $out "UNPARSED $line"
  }
}
close $file
puts $out "END"
close $out
