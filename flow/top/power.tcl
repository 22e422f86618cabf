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
# sparse because the spine's wires cross on M4 and M6. M8 and M9 spread each
# bump's 9 mA, so they take the kit's widest strap (2 um, the M9 width limit
# of the rule deck) at the spacing that width needs, a third of each layer
# per net.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {M5 M6} -widths {0.504 0.544} -spacings {0.096} -core_offsets {0.3}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partition grid ends in M6 straps. Its own M7 pairs cross them every
# 5.4 um (20% of M7), one pair astride the pin centre line, since the drop
# analysis draws each pin strap's current at its middle.
define_pdn_grid -macro -name partition -cells dispatch_partition -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 5.4 -offset 1.908 -nets VDD
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 5.4 -offset 2.628 -nets VSS
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# COUNTER MACROS
# Supply pins are M4 bars across the macro. M5, M6 and M7 straps over it
# carry each macro's current from M8 down to the bars. M6 and M7 leave half of
# each layer over the macro to the spine's wires. M5 pairs stand every 2.16 um,
# since the nets from the north partitions cross the macro row on M5 and M7
# and a pair every 1.08 um left the detailed router a hot spot at the row's
# south edge (run T6).
define_pdn_grid -macro -name counter -cells fakeregfile_64x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid counter -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid counter -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid counter -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.5
add_pdn_connect -grid counter -layers {M4 M5}
add_pdn_connect -grid counter -layers {M5 M6}
add_pdn_connect -grid counter -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid counter -layers {M7 M8}

pdngen

# GRID CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# BUMPS
# VDD and VSS bumps alternate on a 40 um grid. A bump's 16 um pad covers two
# or three M9 straps of its own net, and feeds each at three points across
# the pad. Sign-off takes these points as the power sources, so the grid is
# judged as the package feeds it.
set bump_pitch 40.0
set pad_half 8.0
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
set columns [expr {int(($die_width - 2 * $pad_half) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - 2 * $pad_half) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources(VDD) {}
set sources(VSS) {}
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$x0 + $i * $bump_pitch}]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$y0 + $j * $bump_pitch}]
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap strap_x strap_low strap_high
      if {abs($strap_x - $x) > $pad_half} {
        continue
      }
      incr fed
      foreach dy [list -$pad_reach 0 $pad_reach] {
        set point_y [expr {$y + $dy}]
        if {$point_y > $strap_low && $point_y < $strap_high} {
          lappend sources($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
    if {$fed == 0} {
      error "the bump at ($x, $y) covers no $net strap"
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
