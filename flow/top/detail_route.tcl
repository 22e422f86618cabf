source flow/top/common.tcl
read_db build/top/route/5_1_global_route.odb
# Detailed routing is most of the run, and it repeats exactly at a fixed thread count
set_thread_count 12

# DETAILED ROUTE
# The guides of the global route are in the database.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc build/top/route/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
write_db build/top/route/5_2_route.odb
check_antennas -report_file build/top/route/antennas.rpt
if {$violations > 0} {
  error "$violations routing violations remain, see build/top/route/5_2_route_drc.rpt"
}
