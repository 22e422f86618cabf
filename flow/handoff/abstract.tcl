read_db $::env(HANDOFF_TOP_DB)
set block [ord::get_db_block]
set out $::env(HANDOFF_TOP_DIR)

# SUPPLY PINS
# The routed top has no supply terminals; the M9 straps of the mesh, where
# the bumps land, become the pins of VDD and VSS in this session only.
foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set terminal [$block findBTerm $name]
  if {$terminal eq "NULL"} {
    set terminal [odb::dbBTerm_create $net $name]
  }
  $terminal setSigType $use
  $terminal setIoType INOUT
  set pin [odb::dbBPin_create $terminal]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    error "$name has no strap on M9"
  }
  $pin setPlacementStatus FIRM
  puts "supply $name: $shapes M9 straps"
}

# CLOCK PINS
foreach name {clk reg_clk} {
  [$block findBTerm $name] setSigType CLOCK
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/chimbote_a2a.lef

# PINS BY EDGE
# Each signal pin with its layer, the die edge it sits on and its centre in um
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set table [open $out/chimbote_a2a_pins.txt w]
puts $table "# pin direction layer edge x_um y_um"
set rows {}
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$terminal getBPins]
  if {[llength $pins] == 0} {
    error "[$terminal getName] has no pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  set nearest inf
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  lappend rows [list [$terminal getName] [string tolower [$terminal getIoType]] \
    [[$box getTechLayer] getName] $edge [format %.3f [expr {double($x) / $units}]] \
    [format %.3f [expr {double($y) / $units}]]]
}
foreach row [lsort -index 0 -dictionary $rows] {
  puts $table [join $row " "]
}
close $table
puts "pins: [llength $rows] signal pins"
