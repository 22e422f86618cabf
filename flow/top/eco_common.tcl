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

# SNAPSHOT
# The repair's changes are found by comparing each cell's site, orientation
# and master and each net's pins with this snapshot. Every net that a change
# touches loses its wires and is routed again; all others keep theirs.
proc design_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  list $cells $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc clear_changed_wires {snapshot} {
  lassign $snapshot cells nets
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net])} {
      dict set touched [$net getName] 1
    }
  }
  set cleared 0
  foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  list [dict size $touched] $cleared
}
