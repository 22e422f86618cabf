source flow/partition/settings.tcl
set_thread_count $thread_count
read_db $build/3_place.odb
set liberty_macros [list $table_master $bank_master]
set liberty_corners {slow fast}
source flow/common/liberty.tcl
source $platform/setRC.tcl
read_sdc constraints/dispatch_partition.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# CLOCK GATES
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set master [expr {[$inst getName] eq $root_gate ? $root_gate_master : $group_gate_master}]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# FREE-RUNNING BRANCH
# The pin registers and the gate's enable logic run on the ungated clock. They get a branch of
# their own, so that the clock pin drives the root gate with no buffer ahead of it, and the tree
# builder delays that branch to the gated registers' arrival.
set gate_clock_pin [get_pins $root_gate/CLK]
set clock_net [get_nets -of_objects $gate_clock_pin]
set free_running {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  if {[get_full_name $pin] ne [get_full_name $gate_clock_pin]} { lappend free_running $pin }
}
insert_buffer -buffer_cell $clock_root_buffer -net $clock_net -load_pins $free_running \
  -buffer_name free_running_clock_buffer -net_name free_running_clk

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
# With two corners loaded, dummy loads stop the tree builder (CTS-0118), so none are used.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# FREE-RUNNING LEAVES
# The tree builder balances the free-running branch at its buffer but builds nothing below it.
# In run P3 that buffer drove 47 registers spread over 70 um, with 80 ps of clock-pin slew at
# TT. The registers are split by height into groups, each behind a buffer at its centre, which
# adds about 15 ps to their arrival.
proc split_free_running_net {net prefix} {
  global free_running_group free_running_leaf_buffer
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    lappend sinks [list [get_full_name $pin] $x $y]
  }
  set sinks [lsort -integer -index 2 $sinks]
  set group_count [expr {int(ceil([llength $sinks] / double($free_running_group)))}]
  set group_size [expr {int(ceil([llength $sinks] / double($group_count)))}]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach member $members {
      lappend pins [get_pins [lindex $member 0]]
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set location [list [expr {$x / double([llength $members]) / $microns}] \
      [expr {$y / double([llength $members]) / $microns}]]
    insert_buffer -buffer_cell $free_running_leaf_buffer -net [get_full_name $net] -load_pins $pins \
      -location $location -buffer_name ${prefix}_$group -net_name ${prefix}_$group
  }
}

# The tree builder can also put a delay buffer on the branch. In run P7 one BUFx24 drove 35 of
# the pin registers over 63 um with 79 ps of slew at TT, behind a leaf buffer that made them
# about 60 ps late. Such a buffer stays on the branch net, outside the leaves, and is copied
# for each group by height at the group's centre, which keeps the arrival that the tree
# builder set.
proc copy_delay_buffer {net prefix} {
  global free_running_group
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm $x $y]
  }
  if {$driver eq "" || [llength $sinks] <= $free_running_group} {
    return
  }
  set sinks [lsort -integer -index 2 $sinks]
  set group_count [expr {int(ceil([llength $sinks] / double($free_running_group)))}]
  set group_size [expr {int(ceil([llength $sinks] / double($group_count)))}]
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    if {$group == 0} {
      $buffer setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] ${prefix}_$group]
    set copy_net [odb::dbNet_create $block ${prefix}_net_$group]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}

set branch_buffer [get_cells free_running_clock_buffer*]
set branch_net [get_nets -of_objects [get_pins -of_objects $branch_buffer -filter "direction == output"]]

# Nets below the branch buffer, through the tree builder's buffers
set free_nets [list [get_full_name $branch_net]]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach pin [get_pins -of_objects [get_nets [lindex $free_nets $index]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend free_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
}
split_free_running_net $branch_net free_running_leaf
set level 0
foreach net_name [lrange $free_nets 1 end] {
  copy_delay_buffer [[ord::get_db_block] findNet $net_name] free_running_delay_[incr level]
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival at the registers, which the SDC can only find
# once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/dispatch_partition.func.sdc
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Both corners are loaded, so hold is repaired against the fast corner's short paths and the slow
# corner's setup at once. The scan enable and test mode are freed so that the shift paths, which
# the functional case analysis hides, get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells $hold_cells]
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

write_db $build/4_cts.odb

# REPORTS
estimate_parasitics -placement
set report $build/reports/cts_timing.rpt
tee -file $report { report_clock_min_period }
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
tee -file $report -append { report_design_area }
report_check_types -max_slew -max_capacitance -max_fanout >> $report
puts [exec cat $report]
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 \
  > $build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $build/reports/cts_paths.rpt

