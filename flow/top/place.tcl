source flow/top/common.tcl
read_db build/top/floorplan/2_4_power.odb

# LIBRARIES AND CONSTRAINTS
# Slow corner with every allowed flavour; the partition view is the slow one.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group]
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(PARTITION_LIB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole top, whose nets
# then reach every macro's write mask across the spine. Each load gets its
# own, and the placer puts it beside the load.
foreach {cell port} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# PORT BUFFERS
# Record and register ports get a buffer in the edge strips. Buffering skips
# nets that case analysis holds constant, so the test controls, which reach
# every partition, are freed until the electrical repair is done.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# GLOBAL PLACEMENT
# Routability mode is left off: with 8% of the core in standard cells it
# oscillates, and the spine's congestion is judged from the global route.
# The placer's own buffering is not kept: made in early iterations, it left
# chains of buffers on short nets once the cells had converged.
# The target density of 0.45 (0.60 up to run T7) keeps the allocator centre,
# the densest logic of the top, at about 46% cells and 11 pins per um2
# instead of 52% and 13.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.45
write_db build/top/place/3_1_global.odb

# ELECTRICAL REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
read_sdc $::env(TOP_SDC)

# ALLOCATOR CENTRE
# A placement blockage of half density there made the global placer diverge
# (GPL-0305), so the legalizer spreads the cells instead: each cell in the
# square takes a site of padding on either side.
lassign [lmap value $allocator_centre {to_dbu $value}] centre_x1 centre_y1 centre_x2 centre_y2
proc centre_cells {} {
  upvar #0 centre_x1 x1 centre_y1 y1 centre_x2 x2 centre_y2 y2
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isCore] && ![[$inst getMaster] isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]
        && [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      lappend cells $inst
    }
  }
  return $cells
}
proc centre_density {} {
  set area 0.0
  foreach inst [centre_cells] {
    set box [$inst getBBox]
    set area [expr {$area + [to_um [$box getDX]] * [to_um [$box getDY]]}]
  }
  lassign $::allocator_centre x1 y1 x2 y2
  expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}
}
puts [format "allocator centre before legalization: %.1f%% of its area in cells" [centre_density]]
set_placement_padding -instances [lmap inst [centre_cells] {sta::find_instance [$inst getName]}] -left 1 -right 1
detailed_placement
puts [format "allocator centre after legalization: %.1f%% of its area in cells" [centre_density]]
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
write_db build/top/place/3_place.odb

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report build/top/place/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isEndCap] && ![string match TAPCELL* [$master getName]]} {
    incr count
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
puts [format "standard cells %d, %.1f um2 (taps and end caps excluded)" $count $area]

# SPINE CONGESTION
# Track demand of the global route at vertical cuts through the spine, on
# the two horizontal layers that carry the spine's buses. Capacity counts
# the tracks left by macro obstructions and supply straps.
# The few nets that join the edge strips to the spine still cross the
# partitions here and overflow in every extra iteration, until the global
# route stage moves their strip cells to the channels. The estimate stops
# after five.
# The unbuffered clocks are set aside, since the tree stage builds and routes
# them: in run T7 the clock of 5,376 pins stopped the estimate in its first
# extra iteration (GRT-0229). After the electrical repair they are the only
# nets with more than 1,000 pins.
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getITerms]] > 1000} {
    puts "set aside for the estimate: [$net getName], [llength [$net getITerms]] pins"
    $net setSpecial
  }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file build/top/place/congestion.rpt
write_db build/top/place/3_2_route_guides.odb
source flow/top/spine_cuts.tcl
