source flow/top/common.tcl
read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ROW OF COUNTER MACROS 0 TO 3
# The north partitions' nets cross this row on M5 and M7 to reach the spine.
# We count, on each vertical layer, the nets whose global-route guides cross
# the row's middle line, against the routing tracks that the supply straps
# leave free along that line.
set x_low {}
set x_high {}
set y_low {}
set y_high {}
foreach index {0 1 2 3} {
  set box [[$block findInst u_offset_allocator.u_counter_ram_$index.u_macro] getBBox]
  lappend x_low [$box xMin]
  lappend x_high [$box xMax]
  lappend y_low [$box yMin]
  lappend y_high [$box yMax]
}
set row_left [tcl::mathfunc::min {*}$x_low]
set row_right [tcl::mathfunc::max {*}$x_high]
set line [expr {([tcl::mathfunc::min {*}$y_low] + [tcl::mathfunc::max {*}$y_high]) / 2}]

# NETS ACROSS THE LINE
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] < $line && [$box yMax] > $line && [$box xMax] > $row_left && [$box xMin] < $row_right} {
      dict set crossing [[$guide getLayer] getName] [$net getName] 1
    }
  }
}

# FREE TRACKS ON THE LINE
# A track is taken where a supply strap, with the layer's spacing on either
# side, covers it.
puts [format "%-6s %8s %8s %8s %6s" layer tracks straps nets use]
foreach layer_name {M5 M7} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set spacing [$layer getSpacing]
  set total [expr {($row_right - $row_left) / $pitch}]
  set covered {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$wire yMin] < $line && [$wire yMax] > $line && [$wire xMax] > $row_left && [$wire xMin] < $row_right} {
          lappend covered [list [expr {max([$wire xMin] - $spacing, $row_left)}] \
            [expr {min([$wire xMax] + $spacing, $row_right)}]]
        }
      }
    }
  }
  set blocked 0
  foreach span $covered {
    lassign $span low high
    incr blocked [expr {($high - $low + $pitch - 1) / $pitch}]
  }
  set free [expr {$total - $blocked}]
  set nets [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
  puts [format "%-6s %8d %8d %8d %5.0f%%" $layer_name $total $blocked $nets [expr {100.0 * $nets / max($free, 1)}]]
}
