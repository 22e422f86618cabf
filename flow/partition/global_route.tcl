source flow/partition/settings.tcl
set_thread_count $thread_count
read_db $build/4_cts.odb
set liberty_macros [list $table_master $bank_master]
set liberty_corners {slow fast}
source flow/common/liberty.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dispatch_partition.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ANTENNAS
repair_antennas -iterations 3
check_placement -verbose

write_db $build/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
set report $build/reports/global_route_timing.rpt
tee -file $report { report_design_area }
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
puts [exec cat $report]
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 \
  > $build/reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $build/reports/global_route_paths.rpt

