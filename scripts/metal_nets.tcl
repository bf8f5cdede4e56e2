read_db $::env(METAL_NETS_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [open $::env(METAL_NETS_START)]
set start_pins [dict create]
while {[gets $start line] >= 0} {
  lassign [split $line \t] name pins
  dict set start_pins $name $pins
}
close $start

set out [open $::env(METAL_NETS_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set pins [lsort $pins]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
    continue
  }
  set kind [expr {[dict exists $start_pins $name] ? "rerouted" : "new"}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # a net left with its driver alone, whose load the change moved, has nothing to route
    if {[llength $pins] > 1} {
      error "net $name has [llength $pins] pins and no wire"
    }
    set kind "left"
    set length 0
  } else {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  puts $out [format "%s\t%s\t%d\t%.2f" $kind $name [llength $pins] $length]
  incr count
}
close $out
puts "metal_nets: $count nets"
