source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
read_db build/top/final/6_final.odb
read_top_libraries {slow typical fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner build/top/final/6_final.spef
}

# TAP ARRIVALS ON THE ROUTED TREE
set taps {}
foreach inst [lsort -command compare_index [find_partitions]] {
  lappend taps [$inst getName]/clk
}
sta::worst_slack_cmd max
set summary [write_tap_table $taps {slow typical fast} build/top/reports/tap_arrivals_routed.txt $::env(DOC_TAP_TABLE) \
  "Run $::env(TOP_RUN) made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV."]
puts [join $summary "\n"]
