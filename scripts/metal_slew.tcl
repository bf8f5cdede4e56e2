# the slew at SS, on the extracted routes, of each net that the metal-only change rerouted, in the
# layout given; for the run record, beside the sign-off's own slew check
define_corners SS
foreach lib $::env(METAL_SLEW_LIBS) {
  read_liberty -corner SS $lib
}
read_db $::env(METAL_SLEW_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(METAL_SLEW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# the timer takes the extracted wires only from the file read back
write_spef $::env(METAL_SLEW_OUT).spef
read_spef $::env(METAL_SLEW_OUT).spef

set nets [open $::env(METAL_SLEW_NETS)]
set out [open $::env(METAL_SLEW_OUT) w]
set count 0
while {[gets $nets line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind ne "rerouted"} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "net $name is not in $::env(METAL_SLEW_LAYOUT)"
  }
  set worst 0.0
  set at ""
  foreach pin [get_pins -of_objects $net] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
        set at [get_full_name $pin]
      }
    }
  }
  if {$at eq ""} {
    error "net $name has no slew"
  }
  puts $out [format "%s\t%d\t%.1f\t%s" $name [llength [get_pins -of_objects $net]] $worst $at]
  incr count
}
close $nets
close $out
puts "metal_slew: $count nets"
