source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/crossings.tcl
source flow/top/balance.tcl
read_db build/top/route/5_0_global_route.odb
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL ROUTE
# The balanced database is routed again from the start, since a new session
# has no routes of its own to estimate from.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
file delete -force build/top/route/congestion_balanced.rpt
global_route -allow_congestion -congestion_report_file build/top/route/congestion_balanced.rpt
if {[file exists build/top/route/congestion_balanced.rpt] && [file size build/top/route/congestion_balanced.rpt] > 0} {
  error "global route overflows after the balance, see build/top/route/congestion_balanced.rpt"
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
read_tree_parasitics
set_aside_partition_hold
foreach corner {slow fast} {
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}
set report build/top/reports/global_route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# REPAIR AT GLOBAL ROUTE
# Only where the routed estimate shows a miss; the global route is then
# brought up to date incrementally.
if {[sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0} {
  global_route -start_incremental
  source flow/top/fixed_pins.tcl
  set fixed_pin_nets [hold_fixed_pin_nets]
  repair_design
  # The repair estimates every net again, and the tree's nets, which have
  # wires and no guides, would come out without any. Read after each repair,
  # their extraction gives the repair the report's clock arrivals.
  read_tree_parasitics
  repair_timing -setup -repair_tns 100
  # Hold is mended at its endpoints, from the report's view of the tree
  # (hold_endpoints.tcl).
  estimate_parasitics -global_routing
  read_tree_parasitics
  source flow/top/hold_endpoints.tcl
  fix_hold_at_endpoints 5.0 10.0 build/top/reports/hold_endpoints_global_route.txt
  release_fixed_pin_nets $fixed_pin_nets
  detailed_placement
  global_route -end_incremental -congestion_report_file build/top/route/congestion_repair.rpt
  if {[file exists build/top/route/congestion_repair.rpt] && [file size build/top/route/congestion_repair.rpt] > 0} {
    error "global route overflows after repair, see build/top/route/congestion_repair.rpt"
  }
  estimate_parasitics -global_routing
  read_tree_parasitics
  foreach corner {slow fast} {
    puts "after repair: [corner_slack $corner max]"
    puts "after repair: [corner_slack $corner min]"
  }
}

write_db build/top/route/5_1_global_route.odb

# SPINE CUTS
set spine_cut_file build/top/route/spine_cuts.txt
source flow/top/spine_cuts.tcl

# CLOCK TREE LAYERS
# Guide length per layer on the tree's own nets; anything below M6 is a
# pin's via stack.
set block [ord::get_db_block]
set out [open build/top/reports/clock_tree_layers.txt w]
puts $out [format "%-22s %8s %8s %8s" net M6_um M7_um other_um]
set wrong 0
foreach net [$block getNets] {
  if {![regexp {^clock_(trunk_\d+|centre|pair_(west|east)|column_\d+)(_out)?$} [$net getName]]} {
    continue
  }
  set length [dict create M6 0.0 M7 0.0 other 0.0]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set span [to_um [expr {max([$box dx], [$box dy])}]]
    dict set length [expr {$layer in {M6 M7} ? $layer : "other"}] \
      [expr {[dict get $length [expr {$layer in {M6 M7} ? $layer : "other"}]] + $span}]
  }
  puts $out [format "%-22s %8.1f %8.1f %8.1f" [$net getName] [dict get $length M6] [dict get $length M7] \
    [dict get $length other]]
  if {[dict get $length other] > 10.0} {
    incr wrong
  }
}
close $out
puts [read [set channel [open build/top/reports/clock_tree_layers.txt]]]
close $channel
if {$wrong > 0} {
  puts "WARNING: $wrong tree nets have guides below M6 beyond their pins' via stacks"
}
