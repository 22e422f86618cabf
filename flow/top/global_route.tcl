source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/crossings.tcl
source flow/top/balance.tcl
read_db build/top/route/4_5_clock_route.odb
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# NETS ACROSS A PARTITION
# A few nets join the edge strips to the spine (the OR of the rx and tx
# valid flags for the root gate). Over a partition only M7 is free, but the
# global router kept their vertical runs on M3 and M5 and overflowed there
# in every iteration. Each strip cell of such a net moves to the strip
# above or below the nearest channel, so the run goes down the channel.
set block [ord::get_db_block]
lassign [spine_box] - spine_low - spine_high
set partition_boxes {}
foreach inst [find_partitions] {
  set box [$inst getBBox]
  lappend partition_boxes [list [to_um [$box xMin]] [to_um [$box xMax]]]
}
set channel_x {}
set sorted [lsort -real -index 0 $partition_boxes]
for {set k 1} {$k < [llength $sorted]} {incr k} {
  set west [lindex $sorted [expr {$k - 1}] 1]
  set east [lindex $sorted $k 0]
  if {$east > $west} {
    lappend channel_x [expr {($west + $east) / 2}]
  }
}
set channel_x [lsort -real -unique $channel_x]
set moved 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set strip_cells {}
  set in_spine 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set y [to_um [lindex [$inst getLocation] 1]]
    if {$y > $spine_low && $y < $spine_high} {
      set in_spine 1
    } elseif {$y < $spine_low - 90.0 || $y > $spine_high + 90.0} {
      lappend strip_cells $inst
    }
  }
  if {!$in_spine} {
    continue
  }
  foreach inst $strip_cells {
    lassign [$inst getLocation] x y
    set x [to_um $x]
    set nearest [lindex $channel_x 0]
    foreach candidate $channel_x {
      if {abs($candidate - $x) < abs($nearest - $x)} {
        set nearest $candidate
      }
    }
    puts [format "moving %s from x %.1f to the channel at x %.1f" [$inst getName] $x $nearest]
    $inst setLocation [to_dbu $nearest] $y
    incr moved
  }
}
if {$moved > 0} {
  detailed_placement
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "$violations placement violations"
  }
}

# GLOBAL ROUTE
# The clock tree's own nets keep to M6 and M7 (see the clock tree stage).
# Their double-width rule is taken off here: with it, a few routing cells
# beside the west counter macros, where the drop of column 1 meets the
# spine's buses on M6 and M7, stayed over capacity through 50 extra
# iterations, and the router then dropped the rule on that net by itself.
# The stage stops on any overflow, so detailed routing never starts from a
# congested global route. The rule lowers only coupling, because extraction
# reads one resistance per layer. Kept on the routed top of run T15, it
# brought the taps 18 ps earlier at SS, and the first ECO route then failed
# its connectivity check on clock_pair_east_out.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal M2-M7 -clock M6-M7
# M2 and M3 serve the cells' pin access first. At the flat 0.15 of runs T6 and T7, the
# global route's M2 guides in the allocator centre outnumbered its free M2 tracks
# (97 to 119% in the rows where the detailed route stalled, against under 56% in the
# spine elsewhere), so the global router is given less of both layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
file delete -force build/top/route/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file build/top/route/congestion.rpt
if {[file exists build/top/route/congestion.rpt] && [file size build/top/route/congestion.rpt] > 0} {
  error "global route overflows, see build/top/route/congestion.rpt"
}

# BALANCE ON ROUTED WIRES
# The clock tree stage balances the register groups on placement estimates
# with M6's resistance on every clock net, but the leaf trees run on M2 to
# M5, and on the global route the stations and core bands arrived late
# (run T3). They are balanced again on the global route's parasitics.
set branches [find_branches]
set taps {}
foreach inst [find_partitions] {
  lappend taps [$inst getName]/clk
}
balance_groups $taps [partition_insertion slow] 4 global_routing

# The balance edits the netlist outside the resizer, and this release keeps
# those nets marked stale until its next incremental repair, which then stops
# with EST-0104 (inconsistent parasitics state). The timing and repair
# therefore run in a session of their own (route_repair.tcl).
write_db build/top/route/5_0_global_route.odb
