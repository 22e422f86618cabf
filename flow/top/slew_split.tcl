# SLEW ON EXTRACTED WIRES
# repair_design finds the slew violators on the extraction but rebuilds each net
# from its Steiner estimate, which reads the net as good, so run T11's fourth
# round left 29 violators as they were. They sit on spine wires of 100 um that
# the router took on detours (40 to 50 fF) and on a scan enable net whose loads
# lie in a resistive cluster. Each such net gets a buffer halfway between its
# driver and its violating loads, and every load nearer that buffer than the
# driver moves to it. Tree nets are left alone, since a repeater there moves a
# register group against its target.

proc slew_violators {report} {
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} {
      set name [lindex $line 0]
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  close $file
  return $pins
}

proc next_slew_serial {} {
  if {![info exists ::slew_serial]} {
    set ::slew_serial 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^slew_split_(\d+)$} [$inst getName] -> number]} {
        set ::slew_serial [expr {max($::slew_serial, $number)}]
      }
    }
  }
  incr ::slew_serial
}

proc split_slow_nets {report buffer_cell log} {
  set out [open $log w]
  puts $out [format "%-40s %6s %8s %8s  %s" net loads far_um moved action]
  # Violating loads by net
  set nets [dict create]
  foreach name [slew_violators $report] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    dict lappend nets [$net getName] $iterm
  }
  set split 0
  dict for {net_name violators} $nets {
    set net [[ord::get_db_block] findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
      puts $out [format "%-40s %6d %8s %8s  %s" $net_name [llength $violators] - - "tree or fixed net, left"]
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set far 0
    foreach iterm $violators {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set count [llength $violators]
    set buffer_x [expr {round(($driver_x + $sum_x / $count) / 2)}]
    set buffer_y [expr {round(($driver_y + $sum_y / $count) / 2)}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set serial [next_slew_serial]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -load_pins $loads \
      -location [list [to_um $buffer_x] [to_um $buffer_y]] -buffer_name slew_split_$serial \
      -net_name slew_split_net_$serial
    incr split
    puts $out [format "%-40s %6d %8.1f %8d  slew_split_%d at %.1f %.1f" $net_name $count [to_um $far] \
      [llength $loads] $serial [to_um $buffer_x] [to_um $buffer_y]]
  }
  close $out
  puts "slew: [dict size $nets] nets with violators on the extraction, $split split"
  return $split
}
