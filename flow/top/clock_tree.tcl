source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/balance.tcl
read_db build/top/scan/4_1_scan.odb
read_top_libraries {slow fast}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The tree's own nets (drivers of buffers only) stay on M6 and M7, which
# in this floorplan never cross a partition: the trunk and branches run
# east-west on M6 in the spine and the drops north-south on M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
# The tree's 19 buffers are SLVT: with RVT the taps arrived at 430 ps at
# SS and with LVT at 340 ps, which with the partition's own 250 ps breaks
# the 595 ps insertion limit. Segments are up to 150 um of M6; the stage
# delay, not the wire, dominates at SS, so fewer and longer segments
# arrive earlier.
set tree_master BUFx12f_ASAP7_75t_SL
# Every buffer below a node, from the head to the leaf trees, is SLVT too, so
# that the top's registers follow the partitions' SLVT trees across corners.
set head_master BUFx4_ASAP7_75t_SL
# The core groups east of the die centre hang off the centre node, up to
# 200 um away. Driven by a BUFx4, that wire's slew made their first delay
# buffer take 272 ps at SS on the global route (run T4), so a far group's
# head is a tree buffer.
set far_head_distance 60.0
set macro_master BUFx8_ASAP7_75t_SL
# The trunk from the root gate to the die centre (about 290 um) is built as
# one segment. Extraction gives it about 12 ohm/um on M6 and M7 whatever its
# width, so the ECO's trunk stage adds a repeater midway.
set segment_length 300.0
# The levels of the tree run in neighbouring gaps of the M6 straps, this far
# apart. In run T5 the trunk and the west branches shared the centre line,
# and the west branch took a detour.
set trunk_offset 8.0
set run_name $::env(TOP_RUN)

# PARTITION INSERTION
# The top's registers are balanced to the partitions' mean register
# arrival, which is the tap arrival plus the partition's own insertion.
set insertion [partition_insertion slow]
if {$insertion eq ""} {
  set insertion 230.0
  set insertion_source "assumed (the partition view has no clock tree yet)"
} else {
  set insertion_source "taken from the partition's slow view"
}
puts [format "partition insertion at SS: %.1f ps, %s" $insertion $insertion_source]

# OBJECTS
set clock_net [[$block findBTerm clk] getNet]
set root_gate ""
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set root_gate [$iterm getInst]
  }
}
if {$root_gate eq ""} {
  error "no clock gate on the clk port"
}
set gated_net [[$root_gate findITerm GCLK] getNet]
set partitions [lsort -command compare_index [find_partitions]]
lassign [spine_box] - spine_low - spine_high

# Each drop runs on M7, and the trunk and branches on M6, in the middle of
# the gap between two supply straps. In run T5 two drops lay on a strap's
# edge, and the global router took them down to M3.
proc strap_gap_centre {layer value} {
  set vertical [expr {$layer eq "M7"}]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          if {$vertical} {
            lappend straps [list [to_um [$box xMin]] [to_um [$box xMax]]]
          } else {
            lappend straps [list [to_um [$box yMin]] [to_um [$box yMax]]]
          }
        }
      }
    }
  }
  set straps [lsort -real -unique -index 0 $straps]
  set best ""
  for {set k 1} {$k < [llength $straps]} {incr k} {
    set gap_low [lindex $straps [expr {$k - 1}] 1]
    set gap_high [lindex $straps $k 0]
    set middle [expr {($gap_low + $gap_high) / 2}]
    if {$gap_high - $gap_low > 2.0 && ($best eq "" || abs($middle - $value) < abs($best - $value))} {
      set best $middle
    }
  }
  if {$best eq ""} {
    error "no $layer gap near $value"
  }
  return $best
}

# Each level runs in a gap of its own: the trunk one gap north of the centre
# line, the first branch level on it, and the second level with the column
# buffers one gap south. Where two levels shared a line, the global router
# took half of one branch down to M4 on a trial of this tree.
set centre_y [strap_gap_centre M6 [expr {($spine_low + $spine_high) / 2}]]
set trunk_y [strap_gap_centre M6 [expr {$centre_y + $trunk_offset}]]
set branch_y [strap_gap_centre M6 [expr {$centre_y - $trunk_offset}]]
if {abs($trunk_y - $centre_y) < 1.0 || abs($branch_y - $centre_y) < 1.0} {
  error "two levels of the tree share the M6 gap at y = $centre_y"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc station_index {inst kind} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp "^g_station_${kind}\\\[(\\d+)\\\]\\." $name -> index]} {
    return $index
  }
  return -1
}

# SINKS
# Every load of the gated clock is a partition pin, a counter macro or a
# flop; the free-running clock feeds the root gate and a few flops.
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root_gate} {
    lappend free_sinks $iterm
  }
}
set macro_pins {}
set core_sinks {}
set groups [dict create]
foreach iterm [$gated_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$inst eq $root_gate} {
    continue
  } elseif {[$master getName] eq "dispatch_partition"} {
    continue
  } elseif {[$master getType] eq "BLOCK"} {
    lappend macro_pins $iterm
  } elseif {![regexp {^(SDF|DFF)} [$master getName]]} {
    error "[$inst getName] on the gated clock is no flop"
  } elseif {[set index [station_index $inst a]] >= 0} {
    dict lappend groups station_a_$index $iterm
  } elseif {[set index [station_index $inst b]] >= 0} {
    dict lappend groups station_b_$index $iterm
  } else {
    lappend core_sinks $iterm
  }
}

# The core registers spread along the whole spine, so they are cut into
# bands of one segment's half width, west to east, each with a leaf tree of
# its own.
set band_width 75.0
foreach iterm $core_sinks {
  lassign [[$iterm getInst] getLocation] x
  dict lappend groups core_[expr {int([to_um $x] / $band_width)}] $iterm
}
dict set groups free $free_sinks
foreach iterm [concat $free_sinks [$gated_net getITerms]] {
  if {[$iterm getInst] ne $root_gate} {
    $iterm disconnect
  }
}

# ROOT GATE AND TRUNK
# The root gate sits beside the clk pin on the spine centre line. The trunk
# runs east, one gap of the M6 straps north of that line, to the die centre.
set pin_x [to_um [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMax]]
set root_x [expr {$pin_x + 2.5}]
$root_gate setLocation [to_dbu $root_x] [to_dbu [snap $centre_y $row_height]]
$root_gate setPlacementStatus PLACED

set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [strap_gap_centre M7 [lindex [pin_centre [[lindex $partitions $column] findITerm clk]] 0]]
}
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set centre_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]

set trunk_start [expr {$root_x + 2.0}]
set net [add_buffer clock_trunk_0 $tree_master $trunk_start $trunk_y $gated_net]
set trunk_nets [list $gated_net $net]
set trunk_x [list $trunk_start]
set segments [expr {int(ceil(($centre_x - $trunk_start) / $segment_length))}]
for {set k 1} {$k < $segments} {incr k} {
  set x [expr {$trunk_start + $k * ($centre_x - $trunk_start) / $segments}]
  set net [add_buffer clock_trunk_$k $tree_master $x $trunk_y $net]
  lappend trunk_nets $net
  lappend trunk_x $x
}
set trunk_end $net
set centre_net [add_buffer clock_centre $tree_master $centre_x $centre_y $trunk_end]

# BRANCHES
# First level: the centre drives the two pair centres. Second level: each
# pair centre drives its two column centres. Every level has the same
# buffer and wire length in each branch.
set tree_nets [concat $trunk_nets [list $centre_net]]
set column_nets {}
foreach side {west east} pair [list 0 1] {
  set x_pair [lindex $pair_x $pair]
  set pair_net [add_buffer clock_pair_$side $tree_master $x_pair $branch_y $centre_net]
  lappend tree_nets $pair_net
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set column_net [add_buffer clock_column_$column $tree_master [lindex $column_x $column] $branch_y $pair_net]
    lappend tree_nets $column_net
    dict set column_nets $column $column_net
  }
}

# DROPS AND TAPS
# Each column centre drives a tap buffer for each of its two partition clock
# pins, at the drop's x and 1 um inside the spine, and the tap buffer drives
# the pin a few um away.
set tap_nets {}
foreach inst $partitions {
  set index [partition_index $inst]
  set column [expr {$index % 4}]
  set clock_pin [$inst findITerm clk]
  set x [lindex $column_x $column]
  set y [expr {$index < 4 ? $spine_high - 1.0 : $spine_low + 1.0}]
  set tap_net [add_buffer clock_tap_$index $tree_master $x $y [dict get $column_nets $column]]
  $clock_pin connect $tap_net
  dict set tap_nets $index $tap_net
}

# REGISTER BRANCHES
# Each group of top registers gets a head buffer at its node of the tree, a
# wire to the middle of its registers and a delay chain there, whose last
# buffer roots the group's leaf tree. Station A hangs off its partition's
# tap, station B off its column centre, the core registers (allocator,
# register port core side, commands) off the trunk's end at the die centre,
# and the free-running registers off the clk pin ahead of the root gate. A
# band of core registers takes the trunk segment that passes over it, and
# the bands east of the die centre take the trunk's end.
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [to_um $x]}]
    set sum_y [expr {$sum_y + [to_um $y]}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc node_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [to_um $x] [to_um $y]]
    }
  }
  error "net [$net getName] has no driver"
}

set branches [dict create]
dict for {group iterms} $groups {
  if {[regexp {^station_a_(\d+)$} $group -> index]} {
    set node [dict get $tap_nets $index]
  } elseif {[regexp {^station_b_(\d+)$} $group -> index]} {
    set node [dict get $column_nets $index]
  } elseif {[string match core_* $group]} {
    lassign [centroid $iterms] x
    set k [expr {[llength $trunk_x] - 1}]
    while {$k > 0 && [lindex $trunk_x $k] > $x} {
      incr k -1
    }
    set node [lindex $trunk_nets [expr {$k + 1}]]
    set node_xy [list [expr {min($x, $centre_x)}] $trunk_y]
  } else {
    set node $clock_net
  }
  if {$node eq $clock_net} {
    set node_xy [list $root_x $centre_y]
  } elseif {![string match core_* $group]} {
    set node_xy [node_location $node]
  }
  lassign $node_xy x y
  lassign [centroid $iterms] group_x group_y
  set master $head_master
  if {abs($group_x - $x) + abs($group_y - $y) > $far_head_distance} {
    set master $tree_master
  }
  set head [add_buffer clock_${group}_head $master $x $y $node]
  set x $group_x
  set y $group_y
  set leaf [add_buffer clock_${group}_leaf $delay_master $x $y $head]
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  dict set branches $group [dict create head $head leaf $leaf sinks $iterms location [list $x $y] delays 0 serial 0]
}

# CHECK
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    error "[$inst getName] has lost its clock"
  }
}

# NON-DEFAULT RULE
# The trunk, branches and drops take the width table's 0.16 um step, five
# times the minimum, at more than twice the minimum spacing. The kit's
# extraction rules hold one width per layer, so a wide wire extracts with
# the narrow wire's resistance (11.9 ohm/um on M6, 12.5 on M7) and gains
# only a lower coupling. The global route stage takes the rule off again.
create_ndr -name clock_tree_rule -width {M6 0.16 M7 0.16} -spacing {M6 0.08 M7 0.08}
set rule [$block findNonDefaultRule clock_tree_rule]
foreach net $tree_nets {
  $net setNonDefaultRule $rule
}
puts "tree: [llength $tree_nets] nets from the root gate to the tap buffers, [dict size $branches] register branches"

detailed_placement

# LEAF TREES
# Only the groups' leaf nets and reg_clk get a tree of the tree builder;
# the scripted tree above them is left as it is. The counter macros are
# off the clock while the tree is built and join the core registers' tree
# after it, so they are not put on a macro tree of their own.
set leaf_names {}
dict for {group branch} $branches {
  lappend leaf_names [[dict get $branch leaf] getName]
}
lappend leaf_names [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_names -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -root_buf BUFx4_ASAP7_75t_SL -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# Each macro's two clock pins (25 fF each) get a buffer of their own, fed
# from the same net as the nearest leaf buffer of the core registers, so the
# macro is clocked at the same depth as the flops around it.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clock_core_} [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set macros {}
foreach iterm $macro_pins {
  dict lappend macros [$iterm getInst] $iterm
}
dict for {macro iterms} $macros {
  lassign [pin_centre [lindex $iterms 0]] x y
  set nearest ""
  set best 1e9
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs([to_um $bx] - $x) + abs([to_um $by] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  set name clock_macro_[lindex [regexp -all -inline {\d+} [$macro getName]] end]
  set net [add_buffer $name $macro_master $x $y [[$nearest findITerm A] getNet]]
  foreach iterm $iterms {
    $iterm connect $net
  }
}
detailed_placement

# BALANCE
set_propagated_clock [all_clocks]
set taps {}
foreach inst $partitions {
  lappend taps [$inst getName]/clk
}
dict for {group branch} $branches {
  dict set branches $group step 15.0
}
balance_groups $taps $insertion 6 placement

# TIMING REPAIR
# The port budgets follow the built tree, so the constraints are read again
# before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
# FROZEN TREE
# The tree's buffers and the register groups' heads keep their sites and
# cells from here on, since the clock routing stage routes their nets ahead
# of every signal. In run T8 the heads were still free, later legalization
# moved some of them, and 11 of the tree's nets came out open at their pins.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk_\d+|centre|pair_\w+|column_\d+|tap_\d+|\w+_head)$} [$inst getName]] || $inst eq $root_gate} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
write_db build/top/cts/4_2_cts.odb

# TAP ARRIVALS AND INSERTION
estimate_parasitics -placement
sta::worst_slack_cmd max
set summary [write_tap_table $taps {slow fast} build/top/reports/tap_arrivals.txt $::env(DOC_TAP_TABLE) \
  "Run $run_name made this table from the top's clock tree stage, with wire parasitics estimated from placement and the partition insertion $insertion_source."]
puts [join $summary "\n"]
set report [open build/top/reports/clock_groups.txt w]
puts $report [format "%-14s %6s %7s %9s %9s %9s" group sinks delays mean_ss min_ss max_ss]
set all {}
dict for {group branch} $branches {
  set values {}
  foreach iterm [dict get $branch sinks] {
    lappend values [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] core_clk slow]
  }
  lappend all {*}$values
  puts $report [format "%-14s %6d %7d %9.1f %9.1f %9.1f" $group [llength $values] [dict get $branch delays] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $report [format "core_clk registers at SS: insertion %.1f ps mean, skew %.1f ps" [mean $all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
close $report
puts [read [set channel [open build/top/reports/clock_groups.txt]]]
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
