source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/crossings.tcl
source flow/top/eco_common.tcl
source flow/top/slew_split.tcl
set input $::env(TREE_INPUT)
set output $::env(TREE_OUTPUT)
set slew_report $::env(TREE_SLEW_REPORT)
set reports [file dirname $output]
read_db $input
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# ROOT GATE
# The RTL's clock gate wrapper gives the root gate an RVT ICGx1, which took
# 45.0 ps at SS in run T20 ahead of every gated sink. Its SLVT twin has the
# same footprint and pins, so the swap moves no wire, and every gated sink
# comes about 19 ps earlier. The next round balances the free-running group to it.
set root_gate_master ICGx1_ASAP7_75t_SL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] && [[$inst findITerm CLK] getNet] eq [[$block findBTerm clk] getNet]} {
    set frozen [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $root_gate_master]
    $inst setDoNotTouch $frozen
    puts "root gate: [$inst getName] [$master getName] > $root_gate_master"
  }
}

# REPEATERS
# The ECO rounds leave tree nets alone. A group's head may still drive a long
# wire to the first buffer of its chain: in run T12's fifth round,
# clock_core_6_head_out ran 200 um, 165 um of it on M2, and reached
# clock_core_6_delay_7 at 320.7 ps at SS. Such a net gets an SLVT BUFx12f at
# the middle, which takes the loads beyond it, and both halves are routed on
# M6 and M7 as the clock routing stage routes the tree. The group's arrival
# moves with it, so the next round balances the groups that have a repeater.
set tree_master BUFx12f_ASAP7_75t_SL

# SLOW TREE NETS
set snapshot [design_snapshot]
set nets [dict create]
foreach name [slew_violators $slew_report] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" && [regexp {^clock_} [$net getName]]} {
    dict lappend nets [$net getName] $iterm
  }
}
set repeaters {}
dict for {net_name violators} $nets {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set far_x $driver_x
  set far_y $driver_y
  foreach iterm $violators {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > abs($far_x - $driver_x) + abs($far_y - $driver_y)} {
      set far_x $x
      set far_y $y
    }
  }
  set middle_x [expr {($driver_x + $far_x) / 2}]
  set middle_y [to_dbu [snap [to_um [expr {($driver_y + $far_y) / 2}]] $row_height]]
  set name [$driver getName]_repeater
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $tree_master] $name]
  $repeater setLocation $middle_x $middle_y
  $repeater setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_out]
  $far_net setSigType CLOCK
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      lappend moved $iterm
    }
  }
  set net_frozen [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $moved {
    set load [$iterm getInst]
    set frozen [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $far_net
    $load setDoNotTouch $frozen
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far_net
  $net setDoNotTouch $net_frozen
  $far_net setDoNotTouch $net_frozen
  lappend repeaters $repeater
  puts [format "%s: %.1f um from %s to its farthest slow load, %s at %.1f %.1f um takes %d loads" $net_name \
    [to_um [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]] [$driver getName] $name \
    [to_um $middle_x] [to_um $middle_y] [llength $moved]]
}

# TAP TRIM
# The tree is routed before any signal, and its taps then lie within a few ps, but the
# signal routing beside the branches loads the two halves of the die apart. In run T18
# the centre net's wire to the west pair took 45 ps at SS and to the east pair 34 ps, and
# the taps spread over 20.0 ps. On the last round's extraction, each tap may get one or
# two copies of its tap buffer between the tap buffer and the partition's clock pin, the
# count that brings the spread at SS and FF lowest. A copy drives the pin's 11 fF as the
# tap buffer does, so the partitions see one clock slew, and each copy adds about the tap
# buffer's own stage. A BUFx2 took 34 ps at SS there, and the pin's slew grew with it.
# Only the short tap nets are routed again: rerouted in this stage, the centre net took
# 88 ps to the west pair. The taps' mean moves with the trim, and the next round balances
# the groups to it.
read_spef -corner slow $::env(TREE_SPEF)
read_spef -corner fast $::env(TREE_SPEF)
sta::worst_slack_cmd max
set tap_insts [lsort -command compare_index [find_partitions]]
set tap_values {}
set stage_values {slow {} fast {}}
foreach inst $tap_insts {
  set clock_pin [$inst findITerm clk]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  set value {}
  foreach corner {slow fast} {
    set arrival [clock_arrival [$inst getName]/clk core_clk $corner]
    lappend value $arrival
    dict lappend stage_values $corner [expr {$arrival - [clock_arrival [$tap getName]/A core_clk $corner]}]
  }
  lappend tap_values $value
}
set tap_delay_master [[$tap getMaster] getName]
set tap_delay_steps [dict create slow [mean [dict get $stage_values slow]] fast [mean [dict get $stage_values fast]]]
puts [format "taps: a %s stage takes %.1f ps at SS and %.1f ps at FF" $tap_delay_master \
  [dict get $tap_delay_steps slow] [dict get $tap_delay_steps fast]]

# Worse spread of the two corners with counts added to the taps
proc tap_spread {values counts} {
  set worst 0.0
  foreach corner {slow fast} position {0 1} {
    set shifted {}
    foreach value $values count $counts {
      lappend shifted [expr {[lindex $value $position] + $count * [dict get $::tap_delay_steps $corner]}]
    }
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$shifted] - [tcl::mathfunc::min {*}$shifted])}]
  }
  return $worst
}

set best_counts [lrepeat [llength $tap_values] 0]
set best_spread [tap_spread $tap_values $best_counts]
set untrimmed $best_spread
set combinations [expr {int(pow(3, [llength $tap_values]))}]
for {set code 1} {$code < $combinations} {incr code} {
  set counts {}
  set rest $code
  foreach value $tap_values {
    lappend counts [expr {$rest % 3}]
    set rest [expr {$rest / 3}]
  }
  set spread [tap_spread $tap_values $counts]
  if {$spread < $best_spread - 0.5 || ($spread < $best_spread + 0.5
      && [tcl::mathop::+ {*}$counts] < [tcl::mathop::+ {*}$best_counts])} {
    set best_counts $counts
    set best_spread $spread
  }
}
puts [format "taps: spread %.1f ps at the worse corner, trimmed by counts {%s} to %.1f ps (estimate)" \
  $untrimmed $best_counts $best_spread]

foreach inst $tap_insts count $best_counts {
  if {$count == 0} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set tap_net [$clock_pin getNet]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  lassign [$tap getLocation] tap_x tap_y
  set net_frozen [$tap_net isDoNotTouch]
  set inst_frozen [$inst isDoNotTouch]
  $tap_net setDoNotTouch 0
  $inst setDoNotTouch 0
  $clock_pin disconnect
  set net $tap_net
  set delay_nets {}
  for {set k 1} {$k <= $count} {incr k} {
    set name [$tap getName]_delay_$k
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $tap_delay_master] $name]
    $delay setLocation $tap_x $tap_y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block ${name}_out]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    set net $delay_net
    lappend delay_nets $delay_net
    lappend repeaters $delay
  }
  $clock_pin connect $net
  foreach delay_net $delay_nets {
    $delay_net setDoNotTouch $net_frozen
  }
  $tap_net setDoNotTouch $net_frozen
  $inst setDoNotTouch $inst_frozen
}

if {[llength $repeaters] == 0} {
  puts "tree: no tree net over the slew limit and no tap trim"
  write_db $output
  exit
}

detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
foreach repeater $repeaters {
  $repeater setPlacementStatus FIRM
  $repeater setDoNotTouch 1
}
lassign [clear_changed_wires $snapshot] touched cleared
puts "tree: $touched nets touched, $cleared of them lose their wires"

# ROUTE
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -allow_congestion
set_thread_count 12
detailed_route -output_drc $reports/tree_slew_drc.rpt -verbose 1
set_thread_count 8
set markers [detailed_route_num_drvs]
write_db $output
if {$markers > 0} {
  error "$markers routing markers after the tree's repeaters, see $reports/tree_slew_drc.rpt"
}
extract_and_read $reports/tree_slew.spef
set opens {}
foreach line [split [exec python3 flow/top/tree_opens.py $reports/tree_slew.spef --nets {^clock_}] "\n"] {
  if {[llength $line] > 0} {
    lappend opens [lindex $line 0]
  }
}
if {[llength $opens] > 0} {
  error "tree nets open after the repeaters: $opens"
}
eco_figures "after the tree's repeaters"
set values {slow {} fast {}}
foreach inst [find_partitions] {
  foreach corner {slow fast} {
    dict lappend values $corner [clock_arrival [$inst getName]/clk core_clk $corner]
  }
}
foreach corner {slow fast} {
  set list [dict get $values $corner]
  puts [format "taps at %s after the trim: mean %.1f ps, spread %.1f ps" [dict get {slow SS fast FF} $corner] \
    [mean $list] [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]]
}
report_check_types -max_slew -max_capacitance -violators > $reports/tree_slew_after.rpt
