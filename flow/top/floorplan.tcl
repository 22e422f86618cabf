source flow/top/common.tcl
read_db build/top/synth/1_synth.odb

# PARTITION SIZE
set partitions [find_partitions]
if {[llength $partitions] != 8} {
  error "expected eight dispatch_partition instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]

# TRACK ALIGNMENT
# The partitions' side pins are M4 pins on the partition's own M4 tracks, which repeat every
# 48 nm. A row of partitions stands only where those pins meet the top's M4 tracks, and the
# row grid and the M4 grid meet every 2.16 um. The mirrored south row turns the pin's offset
# from the partition's bottom edge into its offset from the top edge.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_step [to_dbu 0.048]
set m4_origin [to_dbu 0.012]
set row_step [to_dbu $row_height]
set side_pin_y {}
foreach terminal [$partition_master getMTerms] {
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      set on_side [expr {[$box xMin] == 0 || [$box xMax] == [$partition_master getWidth]}]
      if {[$box getTechLayer] eq $m4 && $on_side} {
        lappend side_pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
if {[llength $side_pin_y] == 0} {
  error "the partition abstract has no M4 pin on its short edges"
}

# Lowest position on the row grid at or above the given height that puts the side pins on track
proc aligned_row {lowest orientation} {
  global row_step m4_step m4_origin side_pin_y partition_master
  set y [expr {int(ceil([to_dbu $lowest] / double($row_step))) * $row_step}]
  for {set step 0} {$step < 16} {incr step} {
    set misses 0
    foreach pin_y $side_pin_y {
      set offset [expr {$orientation eq "R0" ? $pin_y : [$partition_master getHeight] - $pin_y}]
      if {($y + $offset - $m4_origin) % $m4_step != 0} { incr misses }
    }
    if {$misses == 0} { return [to_um $y] }
    incr y $row_step
  }
  error "no row position above $lowest um puts the $orientation side pins on the M4 tracks"
}

# OUTLINE
# Every size below follows from the partition outline, so a new partition
# abstract moves the whole floorplan with it. The rows go to the first aligned
# positions that keep the strips and the spine at their planned widths.
set south_y [aligned_row $strip MX]
set north_y [aligned_row [expr {$south_y + $partition_height + $spine}] R0]
set die_width [snap [expr {2 * $strip + 4 * $partition_width + 3 * $channel}] $x_grid]
set die_height [expr {ceil(($north_y + $partition_height + $strip) / $row_height - 1e-9) * $row_height}]
set core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
  [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area $core_area -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# North row R0, south row MX, so the outer edge faces the die edge and the
# pin order along x is the same in both rows.
foreach inst $partitions {
  set index [partition_index $inst]
  set column [expr {$index % 4}]
  set x [snap [expr {$strip + $column * ($partition_width + $channel)}] $x_grid]
  if {$index < 4} {
    place_inst -name [$inst getName] -location "$x $north_y" -orientation R0 -status LOCKED
  } else {
    place_inst -name [$inst getName] -location "$x $south_y" -orientation MX -status LOCKED
  }
}

# REPORT AND CHECK
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]
foreach inst [lsort -command compare_index $partitions] {
  set box [$inst getBBox]
  puts [format "%-14s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMin]] [to_um [$box yMax]]]
  if {[partition_index $inst] % 4 > 0} {
    set gap [expr {[to_um [$box xMin]] - $east_edge}]
    if {$gap > 12.0} {
      error [format "channel west of %s is %.3f um, over the 12 um limit" [$inst getName] $gap]
    }
  }
  set east_edge [to_um [$box xMax]]
}
lassign [spine_box] - spine_low - spine_high
puts [format "spine y %.3f .. %.3f (%.3f um)" $spine_low $spine_high [expr {$spine_high - $spine_low}]]

write_db build/top/floorplan/2_1_floorplan.odb
