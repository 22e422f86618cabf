# ECO FIGURES
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_figures {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines "$label: [corner_slack $corner max]"
    lappend lines "$label: [corner_slack $corner min]"
  }
  set slew [sta::max_slew_violation_count]
  lappend lines "$label: $slew slew violators at the loaded corners"
  puts [join $lines "\n"]
  return $lines
}
