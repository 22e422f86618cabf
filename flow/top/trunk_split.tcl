source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/crossings.tcl
source flow/top/eco_common.tcl
set input [expr {[info exists ::env(TRUNK_INPUT)] ? $::env(TRUNK_INPUT) : "build/top/eco3/5_5_eco.odb"}]
set output [expr {[info exists ::env(TRUNK_OUTPUT)] ? $::env(TRUNK_OUTPUT) : "build/top/eco4/5_6_trunk.odb"}]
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

# Extraction gives the tree's wires about 12 ohm/um on M6 and M7 whatever
# their width. In run T9 the single trunk segment of 280 um on M6 (4.2 kohm,
# 51 fF) reached the centre with a slew of 374 ps at SS. A trunk segment
# longer than this gets a repeater at its middle, which takes the loads east
# of it; the clock tree stage now builds segments no longer than this.
set longest_segment 150.0
set tree_master BUFx12f_ASAP7_75t_SL

# LONG TRUNK SEGMENTS
set snapshot [design_snapshot]
set serial -1
foreach inst [$block getInsts] {
  if {[regexp {^clock_trunk_(\d+)$} [$inst getName] -> number]} {
    set serial [expr {max($serial, $number)}]
  }
}
set split {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_trunk_\d+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] driver_x driver_y
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x
      set far [expr {max($far, $x - $driver_x)}]
    }
  }
  if {[to_um $far] <= $longest_segment} {
    continue
  }
  set middle_x [expr {$driver_x + $far / 2}]
  set name clock_trunk_[incr serial]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $tree_master] $name]
  $repeater setLocation $middle_x $driver_y
  $repeater setPlacementStatus PLACED
  set east [odb::dbNet_create $block ${name}_out]
  $east setSigType CLOCK
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lindex [[$iterm getInst] getLocation] 0] > $middle_x} {
      lappend moved $iterm
    }
  }
  # The tree's buffers and nets are do-not-touch, which also bars these edits.
  $net setDoNotTouch 0
  foreach iterm $moved {
    set load [$iterm getInst]
    set frozen [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $east
    $load setDoNotTouch $frozen
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $east
  $net setDoNotTouch 1
  $east setDoNotTouch 1
  lappend split $repeater
  puts [format "%s: %.1f um to its farthest load, %s at x = %.1f um takes %d loads" [$net getName] \
    [to_um $far] $name [to_um $middle_x] [llength $moved]]
}

if {[llength $split] > 0} {
  detailed_placement
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "$violations placement violations"
  }
  foreach repeater $split {
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
  }
  lassign [clear_changed_wires $snapshot] touched cleared
  puts "trunk: $touched nets touched, $cleared of them lose their wires"

  # ROUTE
  # The trunk's new nets take M6 and M7, as the clock routing stage routes the tree.
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion
  set_thread_count 12
  detailed_route -output_drc $reports/trunk_drc.rpt -verbose 1
  set_thread_count 8
  set markers [detailed_route_num_drvs]
  write_db $output
  if {$markers > 0} {
    error "$markers routing markers after the trunk's repeaters, see $reports/trunk_drc.rpt"
  }
  extract_and_read $reports/trunk.spef
  set opens {}
  foreach line [split [exec python3 flow/top/tree_opens.py $reports/trunk.spef --nets {^clock_}] "\n"] {
    if {[llength $line] > 0} {
      lappend opens [lindex $line 0]
    }
  }
  if {[llength $opens] > 0} {
    error "tree nets open after the trunk's repeaters: $opens"
  }
  eco_figures "after the trunk's repeaters"
  set taps {}
  foreach inst [lsort -command compare_index [find_partitions]] {
    lappend taps [clock_arrival [$inst getName]/clk core_clk slow]
  }
  puts [format "taps at SS: mean %.1f ps, spread %.1f ps" [mean $taps] \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
} else {
  puts "trunk: no segment longer than $longest_segment um"
  write_db $output
}
