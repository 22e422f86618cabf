# HOLD AT ENDPOINTS
# repair_timing estimates the nets again before it repairs hold, and its
# view of the tree's long nets then differs from their extraction: on run
# T6's global route it stopped at -7.7 ps at FF where the report, with the
# tree's extraction, read -38.6 ps on 1,021 endpoints. The misses that
# remain are therefore mended from the report's own view. Each endpoint with
# less than the margin gets a chain of delay cells in front of its pin, long
# enough for the fast corner's miss and the slow corner's, and only as long
# as the slow corner's setup slack allows.

# Delay of each cell at SS and FF in ps, lightly loaded (Liberty tables)
set hold_cells {
  HB4xp67_ASAP7_75t_R 74.0 37.0
  HB2xp67_ASAP7_75t_R 42.0 21.0
  HB1xp67_ASAP7_75t_R 28.0 14.0
}

proc endpoint_slack {pin side corner} {
  set ends [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return 1e6
  }
  expr {[[lindex $ends 0] slack] * 1e12}
}

# A chain for the larger of both misses, from the longest cell down
proc hold_chain {need_fast need_slow room} {
  set chain {}
  set fast 0.0
  set slow 0.0
  foreach {cell cell_slow cell_fast} $::hold_cells {
    while {($fast < $need_fast || $slow < $need_slow) && $slow + $cell_slow <= $room
           && ($fast + $cell_fast <= $need_fast + 14.0 || $cell eq "HB1xp67_ASAP7_75t_R")} {
      lappend chain $cell
      set fast [expr {$fast + $cell_fast}]
      set slow [expr {$slow + $cell_slow}]
    }
  }
  list $chain $fast $slow
}

# Names continue from the highest in the database, since the global route
# stage and the ECO both add cells.
proc next_hold_serial {} {
  if {![info exists ::hold_serial]} {
    set ::hold_serial 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^hold_endpoint_(\d+)$} [$inst getName] -> number]} {
        set ::hold_serial [expr {max($::hold_serial, $number)}]
      }
    }
  }
  incr ::hold_serial
}

# PARTITION PINS
# The partition's timing view carries its internal clock and data delays
# without the 5% derate, so a crossing from a top register into a partition
# reads hold better at the top than flat. Run T11 read 11.8 to 13.0 ps between
# the two on the register bus at FF. Such pins may be given a larger margin.
proc partition_register_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getName] ne "dispatch_partition"} {
    return 0
  }
  # The fanin reaches the clock ports through the registers' clock pins
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    # A port may come back as a port object rather than its pin
    if {[catch {$start is_top_level_port} is_port]} {
      set is_port 1
    }
    if {$is_port && [get_full_name $start] ni $clock_ports} {
      return 0
    }
  }
  return 1
}

proc fix_hold_at_endpoints {margin setup_margin report {partition_margin {}}} {
  if {$partition_margin eq ""} {
    set partition_margin $margin
  }
  # Path ends do not outlive the next search, so their pins are taken at once.
  set targets [dict create]
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max [expr {max($margin, $partition_margin)}]] {
      dict set targets [get_full_name [$end pin]] [$end pin]
    }
  }
  set out [open $report w]
  puts $out [format "%-70s %8s %8s %8s  %s" endpoint fast_ps slow_ps setup_ps chain]
  set cells 0
  set mended 0
  set short 0
  set skipped 0
  # All slacks are read before the first cell goes in. Once the netlist
  # changes, later readings in the same session drifted: on run T6's database
  # 53 endpoints read as met partway through and missed by up to 27 ps when
  # the tree's extraction was read again.
  set measured {}
  foreach {name pin} $targets {
    set pin_margin $margin
    if {$partition_margin > $margin && [partition_register_pin $pin]} {
      set pin_margin $partition_margin
    }
    lappend measured [list $name $pin [endpoint_slack $pin min fast] [endpoint_slack $pin min slow] \
      [endpoint_slack $pin max slow] $pin_margin]
  }
  foreach entry $measured {
    lassign $entry name pin fast slow setup pin_margin
    if {[string first / $name] < 0} {
      puts $out [format "%-70s %8.1f %8.1f %8.1f  port, left to the repair" $name $fast $slow $setup]
      incr skipped
      continue
    }
    # The root gate and the frozen tree buffers take no cell in front of them
    if {[[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} {
      puts $out [format "%-70s %8.1f %8.1f %8.1f  fixed cell, left" $name $fast $slow $setup]
      incr skipped
      continue
    }
    set need_fast [expr {$pin_margin - $fast}]
    set need_slow [expr {max(0.0, $pin_margin - $slow)}]
    if {$need_fast <= 0.0 && $need_slow <= 0.0} {
      continue
    }
    lassign [hold_chain $need_fast $need_slow [expr {$setup - $setup_margin}]] chain chain_fast chain_slow
    if {[llength $chain] == 0} {
      puts $out [format "%-70s %8.1f %8.1f %8.1f  no room" $name $fast $slow $setup]
      incr skipped
      continue
    }
    if {$chain_fast < $need_fast || $chain_slow < $need_slow} {
      incr short
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set x [to_um $x]
    set y [to_um $y]
    foreach cell $chain {
      incr cells
      set serial [next_hold_serial]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [list $pin] \
        -location [list $x $y] -buffer_name hold_endpoint_$serial -net_name hold_endpoint_net_$serial
    }
    incr mended
    puts $out [format "%-70s %8.1f %8.1f %8.1f  %s" $name $fast $slow $setup [join $chain " "]]
  }
  close $out
  puts "hold at endpoints: [dict size $targets] under $margin ps at FF or SS ($partition_margin ps at a partition pin\
    fed by a top register), $mended given $cells delay cells\
    ($short of them short of the setup room), $skipped left"
  return $cells
}
