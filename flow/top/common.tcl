# FLOORPLAN FIGURES
set channel 10.0
set strip 5.0
set spine 75.0
set site asap7sc7p5t
set row_height 0.270
set x_grid 0.432 ;# common multiple of the site width 0.054 and the M5 pitch 0.048
set core_margin_x 2.160 ;# room for the core ring clear of the pins, whole sites
set core_margin_y 2.160 ;# whole rows

set_thread_count 8

proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ALLOCATOR CENTRE
# The counter logic south of counter macro 3, where the trunk and the centre
# line cross the spine and the trunk drops to a core group's head, held
# every late detailed-routing marker of run T6 (x 258 to 280 um, y 130 to
# 148 um). Its cells are legalized with padding.
set allocator_centre {256.0 128.0 284.0 149.0}

# PARTITIONS
proc find_partitions {} {
  instances_of dispatch_partition
}

proc partition_index {inst} {
  if {![regexp {u_partition_(\d+)$} [$inst getName] -> index]} {
    error "partition instance [$inst getName] has no index"
  }
  return $index
}

proc compare_index {a b} {
  expr {[partition_index $a] - [partition_index $b]}
}

# Spine between the rows, as {x_low y_low x_high y_high} in um
proc spine_box {} {
  set low 0
  set high 1e9
  foreach inst [find_partitions] {
    set box [$inst getBBox]
    if {[partition_index $inst] < 4} {
      set high [expr {min($high, [to_um [$box yMin]])}]
    } else {
      set low [expr {max($low, [to_um [$box yMax]])}]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  list [to_um [$die xMin]] $low [to_um [$die xMax]] $high
}
