# one corner a session: with several loaded, the fast view gets the slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)

# functional constraints without the port drivers, which the timing view would count into every arc
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_out [open $out/view_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $out/view_$corner.sdc

# parasitics of the routed wires, extracted once in the session that writes the other views;
# the timer takes the extracted wires only from the file read back
if {$::env(HANDOFF_ROUTED)} {
  if {$::env(HANDOFF_VIEWS)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/pacarana_mp.spef
  }
  read_spef $out/pacarana_mp.spef
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name pacarana_mp_$corner $out/pacarana_mp_$corner.lib

if {$::env(HANDOFF_VIEWS)} {
  write_abstract_lef -bloat_occupied_layers $out/pacarana_mp.lef

  # a block that the die mirrors names the mirror in its abstract
  if {[info exists ::env(HANDOFF_LEF_SYMMETRY)] && $::env(HANDOFF_LEF_SYMMETRY) ne ""} {
    set lef [open $out/pacarana_mp.lef]
    set text [read $lef]
    close $lef
    if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY $::env(HANDOFF_LEF_SYMMETRY) ;" text]} {
      utl::error FLW 990 "no CLASS BLOCK line in the abstract for its SYMMETRY"
    }
    set lef [open $out/pacarana_mp.lef w]
    puts -nonewline $lef $text
    close $lef
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/pacarana_mp.v
}
