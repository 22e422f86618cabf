source flow/partition/settings.tcl
set_thread_count $thread_count
read_db $build/5_2_route.odb
set liberty_macros [list $table_master $bank_master]
set liberty_corners {slow fast}
source flow/common/liberty.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dispatch_partition.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

proc eco_figures {label} {
  set lines {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      lappend lines [format "%s: %s %s worst %.1f ps" $label $corner [dict get {max setup min hold} $side] \
        [expr {[[lindex $worst 0] slack] * 1e12}]]
    }
  }
  lappend lines "$label: [sta::max_slew_violation_count] slew violators"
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

# EXTRACTED PARASITICS
# From the extraction session, which left this database's wires as they are
read_spef -corner slow $build/reports/eco_before.spef
read_spef -corner fast $build/reports/eco_before.spef
set before [eco_figures "before the ECO"]

# REPAIR
# Changed nets are estimated from their Steiner trees, the rest keep their
# extracted parasitics.
est::set_parasitics_src placement
set snapshot [design_snapshot]
source flow/partition/skew_trim.tcl
trim_clock_skew slow $skew_window $skew_trim_rounds $skew_trim_buffer $build/reports/skew_trim.txt
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
lassign [clear_changed_wires $snapshot] touched cleared
puts "ECO: $touched nets touched by the repair, $cleared of them lose their wires"

# GLOBAL ROUTE OF THE CHANGED NETS
# The global router skips every net that still has a detailed wire, so this
# routes only the touched nets and gives them fresh guides.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE OF THE CHANGED NETS
# FULL ROUTE FROM THE GUIDES
# Routed from its wires, the partition stopped twice in the router's third pass
# on a flop's pin without access point (DRT-1231), once on a net that the repair
# had not touched. Every wire is therefore removed, and the whole partition is
# routed again from its guides, the old ones for the untouched nets.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_thread_count $detail_route_threads
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set markers [detailed_route_num_drvs]
set_thread_count $thread_count
write_db $build/5_3_eco.odb
if {$markers > 0} {
  error "$markers routing markers remain after the ECO, see $build/reports/eco_drc.rpt"
}

# FIGURES ON THE NEW WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_after.spef
read_spef -corner slow $build/reports/eco_after.spef
read_spef -corner fast $build/reports/eco_after.spef
set after [eco_figures "after the ECO"]
lassign [register_arrivals slow] mean arrivals
lassign [arrival_spread $arrivals] low high
lappend after [format "after the ECO: registers at SS from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $low $high $mean [expr {$high - $low}]]
puts [join [concat $before $after] "\n"]
