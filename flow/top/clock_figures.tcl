# Clock arrival at a pin in ps, midway between its early and late rise
# arrival, as sign-off measures the registers' latency. The procedures come
# with the SDC (/opt/signoff/sdc.tcl).
proc clock_arrival {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock $corner]} {
    error "no $clock arrival at $pin_name in corner $corner"
  }
  expr {[dict get $found $clock $corner] * 1e12}
}

proc mean {values} {
  if {[llength $values] == 0} {
    error "mean of nothing"
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Partition insertion from its clock pin to its registers, in ps: the mean
# register arrival written beside the views, or else the middle of the
# view's clock tree path figures; none before the partition has a tree.
proc partition_insertion {corner} {
  set folder [file dirname $::env(PARTITION_LIB)]
  set file $folder/clock_arrival_$corner.txt
  if {[file exists $file]} {
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {mean register arrival ([0-9.]+) ps} $text -> value]} {
      error "$file gives no mean register arrival"
    }
    return $value
  }
  set text [read [set channel [open $folder/dispatch_partition_$corner.lib]]]
  close $channel
  set figures {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $text -> value]} {
      return ""
    }
    lappend figures $value
  }
  lassign $figures early late
  # A placed partition's view has no tree: its figures are zero and the
  # unbuffered net's delay, which is no insertion.
  if {$early <= 0.0 || $late > 1000.0} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Tap table: text report and a reStructuredText copy
proc write_tap_table {taps corners text_file rst_file caption} {
  set names {slow SS typical TT fast FF}
  set rows {}
  foreach corner $corners {
    set values {}
    foreach tap $taps {
      lappend values [clock_arrival $tap core_clk $corner]
    }
    dict set rows $corner $values
    dict set means $corner [mean $values]
  }
  set first [lindex $corners 0]
  set out [open $text_file w]
  set header [format "%-20s %-14s" tap_buffer partition]
  foreach corner $corners {
    append header [format " %10s" ${corner}_ps]
  }
  puts $out "$header [format %10s ${first}_minus_mean]"
  set rst [open $rst_file w]
  puts $rst "Chimbote-A2A tap arrivals"
  puts $rst "========================="
  puts $rst ""
  puts $rst $caption
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst ""
  puts $rst "   * - Tap buffer"
  puts $rst "     - Partition"
  foreach corner $corners {
    puts $rst "     - Arrival at [dict get $names $corner] (ps)"
  }
  puts $rst "     - [dict get $names $first] arrival less its mean (ps)"
  set i 0
  foreach tap $taps {
    set partition [lindex [split $tap /] 0]
    set buffer ""
    foreach iterm [[[sta::sta_to_db_pin [get_pins $tap]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [[$iterm getInst] getName]
      }
    }
    set line [format "%-20s %-14s" $buffer $partition]
    puts $rst "   * - ``$buffer``"
    puts $rst "     - $partition"
    foreach corner $corners {
      set value [lindex [dict get $rows $corner] $i]
      append line [format " %10.1f" $value]
      puts $rst [format "     - %.1f" $value]
    }
    set offset [expr {[lindex [dict get $rows $first] $i] - [dict get $means $first]}]
    puts $out [format "%s %10.1f" $line $offset]
    puts $rst [format "     - %+.1f" $offset]
    incr i
  }
  set spread {}
  foreach corner $corners {
    set values [dict get $rows $corner]
    set line [format "%s: mean %.1f ps, spread %.1f ps" $corner [dict get $means $corner] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $out $line
    lappend spread $line
  }
  close $out
  puts $rst ""
  foreach corner $corners {
    set values [dict get $rows $corner]
    set name [dict get $names $corner]
    puts $rst [format "At %s the taps arrive at %.1f ps on average and lie within %.1f ps of each other." $name \
      [dict get $means $corner] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  close $rst
  return $spread
}
