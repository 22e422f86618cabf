# SIGN-OFF PORT BUDGETS IN A SESSION OF TWO CORNERS
# The constraints count each port budget from the register nearest the mean
# clock arrival, and pick that register over the corners that are loaded.
# Sign-off loads one corner at a time. With slow and fast loaded, the repair
# sessions took a register 20.6 ps earlier at SS than sign-off did (run T13),
# and the tx*_ready inputs missed setup by up to 14.6 ps. Here the late
# budgets count from the register that a slow session picks and the early
# budgets from the one that a fast session picks.

# One corner loaded: the chosen reference pin of each clock and the worst
# port-path slack, for the two-corner session to check against.
proc write_port_references {corner file} {
  set side [dict get {slow max fast min} $corner]
  set out [open $file w]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts $out [list reference $corner $clock $pin]
  }
  puts $out [list slack $corner [port_path_slack $side]]
  close $out
}

# Worst slack of the paths from the data inputs and to the outputs
proc port_path_slack {side {corner ""}} {
  set inputs [all_inputs -no_clocks]
  set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set worst {}
  # A path end lives only until the next search, so each is read at once
  foreach direction [list [list -from $inputs] [list -to [all_outputs]]] {
    foreach end [find_timing_paths -path_delay $side {*}$scenes {*}$direction -sort_by_slack -group_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no port paths at the $side side"
  }
  format %.1f $worst
}

proc read_port_references {files} {
  set found [dict create]
  foreach file $files {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {$line eq ""} continue
      switch [lindex $line 0] {
        reference { dict set found reference [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        slack     { dict set found slack [lindex $line 1] [lindex $line 2] }
        default   { error "port references: unparsed line '$line' in $file" }
      }
    }
    close $in
  }
  foreach corner {slow fast} {
    if {![dict exists $found slack $corner]} {
      error "port references: no $corner session in $files"
    }
  }
  return $found
}

# The constraints with each budget counted from the slow session's register.
# OpenSTA keeps one reference pin for a port's input delay, so the early
# budgets cannot count from another register: they count from this one too,
# and check_port_references gives the offset that this makes at FF.
proc read_sdc_with_port_references {sdc references file} {
  set in [open $sdc]
  set lines {}
  set count 0
  foreach line [split [read $in] \n] {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      if {![dict exists $references reference slow $clock]} {
        error "port references: no slow reference for $clock"
      }
      set pin [dict get $references reference slow $clock]
      set line "set $variable \[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"
      incr count
    }
    lappend lines $line
  }
  close $in
  if {$count == 0} {
    error "port references: $sdc has no budget counted from the mean clock arrival"
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  read_sdc $file
  # at_mean_arrival would have set the clocks propagated
  set_propagated_clock [all_clocks]
}

# Setup on the port paths must read as in the slow session. Hold at FF reads
# the returned offset (ps) more than in the fast session, which hold repair
# adds to its margin at the ports.
proc check_port_references {references} {
  set expected [dict get $references slack slow]
  set found [port_path_slack max slow]
  puts "port references: setup at SS on port paths $found ps, slow session $expected ps"
  if {abs($found - $expected) > 0.5} {
    error "port references: the two-corner session reads $found ps where the slow session read $expected ps"
  }
  set expected [dict get $references slack fast]
  set found [port_path_slack min fast]
  set offset [expr {$found - $expected}]
  puts "port references: hold at FF on port paths $found ps, fast session $expected ps, offset [format %.1f $offset] ps"
  return $offset
}
