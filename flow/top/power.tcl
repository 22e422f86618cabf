source flow/top/common.tcl
read_db build/top/floorplan/2_3_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the spine, channels and strips; the ring in
# the core margin reaches the rows of the narrow strips. M6 straps are
# sparse because the spine's wires cross on M4 and M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {M5 M6} -widths {0.504 0.544} -spacings {0.096} -core_offsets {0.3}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 18.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partition grid ends in M6 straps; the top's M7 straps cross them.
define_pdn_grid -macro -name partition -cells dispatch_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# COUNTER MACROS
# Supply pins are M4 bars across the macro; M5 straps over it join them to M6.
define_pdn_grid -macro -name counter -cells fakeregfile_64x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid counter -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid counter -layers {M4 M5}
add_pdn_connect -grid counter -layers {M5 M6}

pdngen

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# BUMPS
# VDD and VSS bumps alternate on a 40 um grid. Each bump column sits over a
# VDD and VSS pair of M9 straps, and a bump feeds its own net's strap at
# three points under its 16 um pad. Sign-off takes these points as the power
# sources, so the grid is judged as the package feeds it.
set bump_pitch 40.0
set pad_reach 6.0
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [to_um [$wire yMin]] [to_um [$wire yMax]]]
      }
    }
  }
}
set pairs {}
foreach vdd $straps(VDD) {
  foreach vss $straps(VSS) {
    set offset [expr {[lindex $vss 0] - [lindex $vdd 0]}]
    if {$offset > 0 && $offset < 12.0} {
      lappend pairs [list [expr {([lindex $vdd 0] + [lindex $vss 0]) / 2}] $vdd $vss]
    }
  }
}
set columns [expr {int(($die_width - 2 * $pad_reach) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - 2 * $pad_reach) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources(VDD) {}
set sources(VSS) {}
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$x0 + $i * $bump_pitch}]
  set pair [lindex $pairs 0]
  foreach candidate $pairs {
    if {abs([lindex $candidate 0] - $x) < abs([lindex $pair 0] - $x)} {
      set pair $candidate
    }
  }
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$y0 + $j * $bump_pitch}]
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    lassign [lindex $pair [expr {$net eq "VDD" ? 1 : 2}]] strap_x strap_low strap_high
    foreach dy [list -$pad_reach 0 $pad_reach] {
      set point_y [expr {$y + $dy}]
      if {$point_y > $strap_low && $point_y < $strap_high} {
        lappend sources($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}
set out [open build/top/power_sources.toml w]
puts $out "# Written by the top's power stage (flow/top/power.tcl); the sign-off configuration includes a copy"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join $sources($net) ",\n  "]"
  puts $out "\]"
}
close $out
puts "bumps: $columns x $rows, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS source points"

write_db build/top/floorplan/2_4_power.odb
