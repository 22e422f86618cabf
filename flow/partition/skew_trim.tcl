# CLOCK SKEW TRIM
# The tree builder balances the gated register groups and the free-running
# branch only coarsely. On run P5's routed partition the registers spread
# over 119.3 ps at SS, against the partition's budget of 60 ps (Chimbote-A2A
# specification, section Budgets). On the extracted wires, each leaf net's
# registers that arrive early by more than the window get a clock buffer in
# front of them, and those that arrive late move up past their own leaf
# buffer to the net that drives it. No register crosses a clock gate or an
# inverter. Each round reads the arrivals again, with the new nets estimated
# from their Steiner trees and the rest extracted.

# Registers within this many ps of the mean at SS are left alone
set skew_window 30.0
set skew_trim_rounds 2
# A late register moves up only where it is one of a few on its leaf net, and a
# driver takes at most this many moved registers a round. On run P5's database a
# first version moved 380 registers at a window of 25 ps, and the loaded drivers
# then took the latest register from 259 to 389 ps.
set skew_late_share 0.25
set skew_late_per_driver 12
set skew_trim_buffer BUFx4_ASAP7_75t_R

proc register_arrivals {corner} {
  lassign [::clock_arrival::measure core_clk] clock pins means
  if {![dict exists $means $corner]} {
    error "no register arrival of core_clk at $corner"
  }
  set arrivals {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      lappend arrivals [list $pin [expr {[dict get $corners $corner] * 1e12}]]
    }
  }
  list [expr {[dict get $means $corner] * 1e12}] $arrivals
}

proc arrival_spread {arrivals} {
  set values [lmap entry $arrivals {lindex $entry 1}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The buffer that drives a pin's net, if it is a plain buffer, and the net at its input
proc leaf_buffer_input {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    return [$input getNet]
  }
  return ""
}

proc trim_clock_skew {corner window rounds buffer report} {
  set out [open $report w]
  set serial 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [register_arrivals $corner] mean arrivals
    lassign [arrival_spread $arrivals] low high
    puts $out [format "round %d: %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
      $round [llength $arrivals] $mean $low $high [expr {$high - $low}]]
    set early [dict create]
    set late {}
    foreach entry $arrivals {
      lassign $entry pin arrival
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {$arrival < $mean - $window} {
        dict lappend early [[$iterm getNet] getName] [list $pin $arrival]
      } elseif {$arrival > $mean + $window} {
        lappend late [list $iterm $arrival]
      }
    }
    if {[dict size $early] == 0 && [llength $late] == 0} {
      break
    }

    # Early registers, one buffer per leaf net and round
    dict for {net_name members} $early {
      set pins [lmap member $members {lindex $member 0}]
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set x [to_um [expr {$x / [llength $pins]}]]
      set y [to_um [expr {$y / [llength $pins]}]]
      incr serial
      insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -load_pins $pins -location [list $x $y] \
        -buffer_name skew_trim_$serial -net_name skew_trim_net_$serial
      set worst [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      puts $out [format "  %-40s %3d early registers, earliest %.1f ps: skew_trim_%d" $net_name [llength $pins] \
        $worst $serial]
    }

    # Late registers, one level up
    set late_count [dict create]
    foreach entry $late {
      dict incr late_count [[[lindex $entry 0] getNet] getName]
    }
    set moved [dict create]
    # A small leaf net whose registers are mostly late loses its buffer. The
    # free-running branch's leaves add theirs on top of the arrival that the
    # tree builder gave that branch.
    dict for {net_name count} $late_count {
      set net [[ord::get_db_block] findNet $net_name]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {2 * $count <= $loads || $loads > $::skew_late_per_driver} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} continue
      set upper [leaf_buffer_input $driver]
      if {$upper eq "" || ([dict exists $moved [$upper getName]] && [dict get $moved [$upper getName]] + $loads > $::skew_late_per_driver)} continue
      set buffer [$driver getInst]
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $upper
        }
      }
      puts $out [format "  %-40s %d of %d registers late: %s removed, registers moved to %s" $net_name $count $loads \
        [$buffer getName] [$upper getName]]
      dict set moved [$upper getName] [expr {([dict exists $moved [$upper getName]] ? [dict get $moved [$upper getName]] : 0) + $loads}]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      dict set late_count $net_name 0
    }
    foreach entry $late {
      lassign $entry iterm arrival
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[dict exists $late_count [$net getName]] == 0} continue
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {[dict get $late_count [$net getName]] > $::skew_late_share * $loads} {
        puts $out [format "  %-40s late at %.1f ps, with most of its leaf net: kept" $name $arrival]
        continue
      }
      set upper [leaf_buffer_input $iterm]
      if {$upper eq ""} {
        puts $out [format "  %-40s late at %.1f ps, behind a gate or the root: kept" $name $arrival]
        continue
      }
      if {[dict exists $moved [$upper getName]] && [dict get $moved [$upper getName]] >= $::skew_late_per_driver} {
        puts $out [format "  %-40s late at %.1f ps, %s has taken enough: kept" $name $arrival [$upper getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $upper
      dict incr moved [$upper getName]
      puts $out [format "  %-40s late at %.1f ps: moved to %s" $name $arrival [$upper getName]]
    }
  }
  close $out
  puts [read [set channel [open $report]]]
  close $channel
}

proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
