# NETS INTO FIXED CELLS
# repair_design stops with RSZ-3006 when it wants a buffer in front of a
# do-not-touch pin, as on run T9's net into the root gate's SE and partition
# 1's test_mode. Such nets keep their driver and wire through each repair.
proc hold_fixed_pin_nets {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isDoNotTouch]} {
        continue
      }
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set held [$net getName] 1
    }
  }
  set names [dict keys $held]
  if {[llength $names] > 0} {
    set_dont_touch [get_nets $names]
  }
  puts "nets into fixed cells held through repair: [llength $names]"
  return $names
}

proc release_fixed_pin_nets {names} {
  if {[llength $names] > 0} {
    unset_dont_touch [get_nets $names]
  }
}
