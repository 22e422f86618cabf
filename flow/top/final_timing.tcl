source flow/top/common.tcl
source flow/top/libraries.tcl
read_db build/top/final/6_final.odb
set corner $::env(TIMING_CORNER)
read_top_libraries $corner
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the parasitics,
# they took a register of the latest core group in run T10 and read setup
# at -87.6 ps on the port paths where sign-off read -7.0 ps.
read_spef build/top/final/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# ONE CORNER A SESSION
# Judged one corner at a time, as sign-off does; the scan enable and test
# mode keep the functional case analysis here.
set report build/top/final/timing_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "corner $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
