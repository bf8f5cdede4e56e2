# each write-strobe gate's flops kept together by the placer: the clock net of every
# entry-level gate (an ICG clocked by another ICG) weighs GATE_NET_WEIGHT times a plain net, so
# that the logic around the flops follows them; spread over the tracker, one entry's 46 address
# flops needed a tree below their gate whose latest sink missed the insertion target
set block [ord::get_db_block]
set weighted 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  [[$gate findITerm GCLK] getNet] setWeight $::env(GATE_NET_WEIGHT)
  incr weighted
}
if {$weighted == 0} {
  utl::error FLW 963 "no entry-level clock gate found"
}
utl::info FLW 964 "clock nets of $weighted entry-level gates weigh $::env(GATE_NET_WEIGHT) in placement"
