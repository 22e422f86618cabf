# The groups' delay buffers are SLVT, like the partitions' tree, so that a delay
# set at SS holds at FF as well. With RVT buffers each step was twice as long at
# SS as at FF, and in run T18 the top's registers arrived 38 ps after the
# partitions' at SS and 38 ps before them at FF.
set delay_master BUFx2_ASAP7_75t_SL

# TREE PARASITICS
# The tree's nets are routed before any signal, and the global router skips
# nets that have wires, so their estimates would have no wire at all. The
# extraction of the clock routing stage stands in for them.
proc read_tree_parasitics {} {
  set spef build/top/route/4_5_clock_route.spef
  if {[file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}

# BUFFERS
# A buffer is placed at its computed point, driven by the given net, and
# drives a new net of its own name. Legalization moves it by a few sites.
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu [snap $y $::row_height]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# REGISTER GROUPS
proc group_arrival {branch} {
  set values {}
  foreach iterm [dict get $branch sinks] {
    lappend values [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] core_clk slow]
  }
  mean $values
}

# Delay buffers go between the head's net and its present load, and come
# out from the same place; serial numbers keep their names unique.
proc add_delays {group count} {
  upvar #0 branches branches
  set head [dict get $branches $group head]
  lassign [dict get $branches $group location] x y
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  $load disconnect
  set net $head
  for {set k 0} {$k < $count} {incr k} {
    dict set branches $group serial [expr {[dict get $branches $group serial] + 1}]
    set net [add_buffer clock_${group}_delay_[dict get $branches $group serial] $::delay_master $x $y $net]
  }
  $load connect $net
  dict set branches $group delays [expr {[dict get $branches $group delays] + $count}]
}

proc remove_delays {group count} {
  upvar #0 branches branches
  set head [dict get $branches $group head]
  for {set k 0} {$k < $count && [dict get $branches $group delays] > 0} {incr k} {
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach iterm $loads {
      $iterm connect $head
    }
    dict set branches $group delays [expr {[dict get $branches $group delays] - 1}]
  }
}

# Registers below a net, through the leaf tree's buffers
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend sinks $iterm
      } elseif {[regexp {^BUF} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# The groups of a built tree, found again by the names the clock tree stage
# gave their head, delay and leaf buffers
proc find_branches {} {
  set block [ord::get_db_block]
  set delays [dict create]
  set serials [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(.+)_delay_(\d+)$} [$inst getName] -> group serial]} {
      dict incr delays $group
      if {![dict exists $serials $group] || [dict get $serials $group] < $serial} {
        dict set serials $group $serial
      }
    }
  }
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(.+)_leaf$} [$inst getName] -> group]} {
      continue
    }
    set head [$block findNet clock_${group}_head]
    if {$head eq "NULL"} {
      set head [$block findNet clock_${group}_head_out]
    }
    if {$head eq "NULL"} {
      error "group $group has a leaf buffer but no head net"
    }
    set leaf [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set count [expr {[dict exists $delays $group] ? [dict get $delays $group] : 0}]
    set serial [expr {[dict exists $serials $group] ? [dict get $serials $group] : 0}]
    dict set branches $group [dict create head $head leaf $leaf sinks [clock_sinks $leaf] \
      location [list [to_um $x] [to_um $y]] delays $count serial $serial step 15.0]
  }
  return $branches
}

# BALANCE
# Each group's mean arrival at SS is moved to the target, the taps' mean
# arrival plus the partition insertion, by delay buffers added to (or taken
# from) the front of its chain. The delay of one buffer is measured on each
# group's own chain, so a group ends within half a buffer (about 12 ps) of
# the target. On a global route, each pass's new nets are routed before the
# next measurement.
proc balance_groups {taps insertion passes parasitics} {
  upvar #0 branches branches
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -$parasitics
    if {$parasitics eq "global_routing"} {
      read_tree_parasitics
    }
    sta::worst_slack_cmd max
    set tap_values {}
    foreach tap $taps {
      lappend tap_values [clock_arrival $tap core_clk slow]
    }
    set target [expr {[mean $tap_values] + $insertion}]
    set counts [dict create]
    set line [format "pass %d: target %.1f ps;" $pass $target]
    dict for {group branch} $branches {
      set arrival [group_arrival $branch]
      if {[dict exists $branch added] && [dict get $branch added] != 0} {
        set measured [expr {($arrival - [dict get $branch arrival]) / [dict get $branch added]}]
        dict set branches $group step [expr {min(40.0, max(10.0, $measured))}]
      }
      set count [expr {int(round(($target - $arrival) / [dict get $branches $group step]))}]
      if {$count < 0} {
        set count [expr {-min(-$count, [dict get $branches $group delays])}]
      }
      dict set branches $group arrival $arrival
      dict set branches $group added $count
      append line [format " %s %.0f%+d" $group $arrival $count]
      if {$count != 0} {
        dict set counts $group $count
      }
    }
    puts $line
    if {[dict size $counts] == 0} {
      break
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    dict for {group count} $counts {
      if {$count > 0} {
        add_delays $group $count
      } else {
        remove_delays $group [expr {-$count}]
      }
    }
    detailed_placement
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental
    }
  }
}

# BALANCE ON EXTRACTED WIRES
# In the ECO the groups are measured on the routed top's extraction, and
# delay buffers are taken from (or added to) the end of each chain, next to
# the leaf buffer, so that the head's pre-routed net keeps its wire. The
# target is the taps' mean arrival plus the partition's own insertion, at SS
# and at FF. One pass with the steps of run T9's chains: the new nets are
# short and have no extraction until the ECO's route.
proc chain_end {branch} {
  foreach iterm [[dict get $branch leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_input [[$iterm getInst] findITerm A]
    }
  }
  foreach iterm [[$leaf_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $leaf_input [$iterm getInst]]
    }
  }
  error "no driver before the leaf buffer of [[dict get $branch leaf] getName]"
}

proc balance_on_wires {taps report} {
  upvar #0 branches branches
  sta::worst_slack_cmd max
  # A delay buffer's step at each corner. A group is moved to the count that
  # keeps its larger miss at SS or FF smallest, since no chain of cells scales
  # across the corners exactly as the taps' wires and the partitions' trees do.
  set steps {slow 15.0 fast 9.0}
  set out [open $report w]
  foreach corner {slow fast} {
    set tap_values {}
    foreach tap $taps {
      lappend tap_values [clock_arrival $tap core_clk $corner]
    }
    set insertion [partition_insertion $corner]
    dict set targets $corner [expr {[mean $tap_values] + $insertion}]
    puts $out [format "target %.1f ps at %s (taps %.1f ps and the partition's %.1f ps)" [dict get $targets $corner] \
      [dict get {slow SS fast FF} $corner] [mean $tap_values] $insertion]
  }
  puts $out [format "%-14s %6s %9s %9s %7s %7s" group sinks mean_ss mean_ff delays change]
  set changes {}
  dict for {group branch} $branches {
    set misses {}
    foreach corner {slow fast} {
      set values {}
      foreach iterm [dict get $branch sinks] {
        lappend values [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] core_clk $corner]
      }
      dict set arrivals $corner [mean $values]
      dict set misses $corner [expr {[mean $values] - [dict get $targets $corner]}]
    }
    set best 0
    set best_miss 1e9
    for {set count [expr {-[dict get $branch delays]}]} {$count <= 12} {incr count} {
      set miss 0.0
      foreach corner {slow fast} {
        set miss [expr {max($miss, abs([dict get $misses $corner] + $count * [dict get $steps $corner]))}]
      }
      if {$miss < $best_miss - 1e-6 || ($miss < $best_miss + 1e-6 && abs($count) < abs($best))} {
        set best $count
        set best_miss $miss
      }
    }
    set count $best
    puts $out [format "%-14s %6d %9.1f %9.1f %7d %+7d" $group [llength [dict get $branch sinks]] \
      [dict get $arrivals slow] [dict get $arrivals fast] [dict get $branch delays] $count]
    lappend changes $group $count
  }
  close $out
  foreach {group count} $changes {
    set branch [dict get $branches $group]
    for {set k 0} {$k < -$count} {incr k} {
      lassign [chain_end $branch] leaf_input buffer
      if {![regexp {^clock_.+_delay_\d+$} [$buffer getName]]} {
        error "[$buffer getName] ends the chain of $group where a delay buffer should"
      }
      set upstream [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $leaf_input connect $upstream
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [chain_end $branch] leaf_input
      set upstream [$leaf_input getNet]
      $leaf_input disconnect
      dict set branches $group serial [expr {[dict get $branches $group serial] + 1}]
      lassign [dict get $branch location] x y
      set net [add_buffer clock_${group}_delay_[dict get $branches $group serial] $::delay_master $x $y $upstream]
      $leaf_input connect $net
    }
  }
  return $changes
}
