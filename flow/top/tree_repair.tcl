source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/crossings.tcl
source flow/top/eco_common.tcl
set routed [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "build/top/route/5_3_eco_routed.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "build/top/route/5_3_eco.odb"}]
set reports [file dirname $output]
set blocked [expr {[info exists ::env(BLOCKED_PINS)] ? [split [string trim $::env(BLOCKED_PINS)] " "] : {}}]
read_db $routed
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

proc tree_opens {spef} {
  set opens {}
  foreach line [split [exec python3 flow/top/tree_opens.py $spef --nets {^clock_}] "\n"] {
    if {[llength $line] > 0} {
      lappend opens [lindex $line 0]
    }
  }
  return $opens
}

# OPEN TREE NETS
# The detailed router may take back a piece of a pre-routed tree wire next to a
# pin and leave it open without a marker: clock_trunk_0_out lost its branch to
# clock_centre/A in run T8's route and again in run T9's ECO. Each tree net that
# the ECO's extraction shows open is routed again on its own, on M6 and M7 as
# the clock routing stage routed it.
set opens [tree_opens $reports/eco_after.spef]
puts "open tree nets: [expr {[llength $opens] ? $opens : "none"}]"
if {[llength $opens] > 0} {
  # Pins that an earlier session of this stage found without an access point
  # (DRT-1231) lose their nets' wires too, as the ECO's route does.
  set names $opens
  foreach pin $blocked {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    lappend names [[[$block findInst $inst_name] findITerm $term] getNet] getName]
  }
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routed again: $names"
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion
  set_thread_count 12
  detailed_route -output_drc $reports/tree_repair_drc.rpt -verbose 1
  set_thread_count 8
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "$markers routing markers after the tree nets' repair, see $reports/tree_repair_drc.rpt"
  }
  extract_and_read $reports/eco_after.spef
  set opens [tree_opens $reports/eco_after.spef]
  if {[llength $opens] > 0} {
    error "tree nets still open after their repair: $opens"
  }
} else {
  read_spef -corner slow $reports/eco_after.spef
  read_spef -corner fast $reports/eco_after.spef
}
write_db $output

# FIGURES ON THE FINAL WIRES
eco_figures "after the ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_slew_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/eco_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $reports/eco_timing.rpt
