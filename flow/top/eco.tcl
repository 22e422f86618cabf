source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/crossings.tcl
source flow/top/eco_common.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/top/route/5_2_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "build/top/route/5_3_eco.odb"}]
set eco_reports [file dirname $eco_output]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/top/route/eco_before.spef"}]
set eco_placed [expr {[info exists ::env(ECO_PLACED)] ? $::env(ECO_PLACED) : "build/top/route/5_3_eco_placed.odb"}]
set eco_balanced [expr {[info exists ::env(ECO_BALANCED)] ? $::env(ECO_BALANCED) : "build/top/route/5_3_eco_balanced.odb"}]
read_db $eco_balanced
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_routing_layers -signal M2-M7 -clock M2-M7
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# NET NAMES
# The clock tree stage names each buffer's output net after the buffer, which
# SPEF would read as a pin of that buffer (see the final stage).
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# EXTRACTED PARASITICS
# From the extraction session, which left this database's wires as they are.
# The balance session has taken the wires of the nets it changed.
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
set before [eco_figures "before the ECO"]
report_check_types -max_slew -max_capacitance -violators > $eco_reports/eco_slew_before.rpt

# REPAIR
# The repair estimates the nets that it changes from their Steiner trees and
# keeps the extracted parasitics of all others. With the detailed-routing
# source it would build its buffer trees from global routes, which routed
# nets do not have (RSZ-0074 in run T5).
est::set_parasitics_src placement
eco_figures "with the repair's estimates"
set snapshot [design_snapshot]

source flow/top/fixed_pins.tcl
set fixed_pin_nets [hold_fixed_pin_nets]
repair_design -slew_margin 15 -cap_margin 10
# The setup repair's first resize crashed in run T18's sixth round, where repair_design had
# changed nothing before it (signal 11 in the global router's callback of swapMaster). A round
# with ECO_ROUTER_INIT loads the global router's nets ahead of the repair.
set router_init [expr {[info exists ::env(ECO_ROUTER_INIT)] && $::env(ECO_ROUTER_INIT)}]
if {$router_init} {
  global_route -start_incremental
}
# Buffer removal estimates the net on its global route, which the routed
# database does not have, and crashed in the fifth round of run T11 (signal 11
# in GlobalRouter::getPinGridPositions).
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffer_removal
if {$router_init} {
  global_route -end_incremental
}
if {[info exists ::env(ECO_SLEW_SPLIT)] && $::env(ECO_SLEW_SPLIT)} {
  source flow/top/slew_split.tcl
  split_slow_nets $eco_reports/eco_slew_before.rpt BUFx12f_ASAP7_75t_R $eco_reports/slew_split.txt
}

# HOLD
# The repairs estimate the nets again, the tree's too, so the extraction is
# read once more before hold is mended at its endpoints (see
# hold_endpoints.tcl). Nets that the repairs split keep their old extraction
# for this step.
source flow/top/hold_endpoints.tcl
set partition_margin [expr {[info exists ::env(ECO_PARTITION_HOLD_MARGIN)] ? $::env(ECO_PARTITION_HOLD_MARGIN) : 5.0}]
foreach round {1 2 3} {
  read_spef -corner slow $eco_spef
  read_spef -corner fast $eco_spef
  eco_figures "hold round $round"
  if {[fix_hold_at_endpoints 5.0 10.0 $eco_reports/hold_endpoints_$round.txt $partition_margin] == 0} {
    break
  }
}
release_fixed_pin_nets $fixed_pin_nets
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
lassign [clear_changed_wires $snapshot] touched cleared
puts "ECO: $touched nets touched by the repair, $cleared of them lose their wires"

write_db $eco_placed
