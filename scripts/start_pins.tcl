read_db $::env(START_PINS_LAYOUT)
set out [open $::env(START_PINS_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $out "[$net getName]\t[lsort $pins]"
}
close $out
