source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/crossings.tcl
source flow/top/eco_common.tcl
set eco_placed [expr {[info exists ::env(ECO_PLACED)] ? $::env(ECO_PLACED) : "build/top/route/5_3_eco_placed.odb"}]
set eco_output [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "build/top/route/5_3_eco_routed.odb"}]
set eco_reports [file dirname $eco_output]
set route_scope [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
set blocked [expr {[info exists ::env(BLOCKED_PINS)] ? [split [string trim $::env(BLOCKED_PINS)] " "] : {}}]
read_db $eco_placed
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# ROUTE SCOPE
# The repair session left every wire that its changes touched destroyed, and
# the route normally keeps all others. A kept wire can still take every access
# point of a pin beside the repair's new cells: run T9's route stopped so on an
# allocator row register (DRT-1231). The route then runs again with the wires
# around that pin cleared, and as a last resort with every wire outside the
# pre-routed tree destroyed, as the global and detailed route stages route them.
if {$route_scope eq "changed"} {
  # Clock nets that the ECO routes again may use every signal layer. Held to
  # M6 and M7, the trunk's new guides in run T8's ECO missed a head's pin
  # and the router stopped at its end (DRT-0206).
  set_routing_layers -signal M2-M7 -clock M2-M7
  # A pin that an earlier session found without an access point clears the
  # wires of every cell within 2 um of its own, outside the tree.
  set cleared 0
  foreach pin $blocked {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "blocked pin $pin: no such instance"
    }
    set box [$inst getBBox]
    set margin [to_dbu 2.0]
    set x_low [expr {[$box xMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_low [expr {[$box yMin] - $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high
          || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  puts "ECO: [llength $blocked] pins without an access point, $cleared more nets around them lose their wires"
} elseif {$route_scope eq "all"} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: every net outside the tree is routed again, $cleared more nets lose their wires"
} else {
  error "ECO_ROUTE is $route_scope, not changed or all"
}

# GLOBAL ROUTE
# The global router skips every net that still has a detailed wire.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion -congestion_report_file $eco_reports/eco_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: [routed_nets] nets keep their wires, $unrouted to route"

# DETAILED ROUTE
set_thread_count 12
detailed_route -output_drc $eco_reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers [detailed_route_num_drvs]
set_thread_count 8
puts "ECO: $markers routing markers"
write_db $eco_output
if {$markers > 0} {
  error "$markers routing markers remain after the ECO, see $eco_reports/eco_drc.rpt"
}

# EXTRACTION
# The tree repair stage reads it for open tree nets and the figures.
extract_and_read $eco_reports/eco_after.spef
eco_figures "after the ECO's route"
