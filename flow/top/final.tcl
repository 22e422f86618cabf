source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
read_db build/top/eco7/5_11_eco.odb
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9, which carry the grid, no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_propagated_clock [all_clocks]

# FILLER
# Each threshold flavour's implant needs fillers of its own flavour
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
# global_connect skips cells marked do-not-touch (ODB-0383), which left the
# tree's 32 supply pins of run T8 on no net. The mark is lifted around it.
set frozen {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend frozen $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $frozen {
  $inst setDoNotTouch 1
}

# NET NAMES
# A net that keeps a port's name while the port drives or loads another net
# would be joined to that port in Verilog (a chain end, or a buffered input),
# so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[$net getName]_internal"
  }
}

# The clock tree stage names each buffer's output net after the buffer. In
# SPEF a node of such a net (clock_centre:98) reads as a pin of the
# instance, so the reader dropped those nodes (STA-1652) and the tree's
# wires lost their parasitics. Those nets take an _out suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# FINAL DATABASE AND VIEWS
write_db build/top/final/6_final.odb
write_def build/top/final/6_final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isEndCap] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] build/top/final/6_final.v
write_sdc -no_timestamp build/top/final/6_final.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef build/top/final/6_final.spef
read_spef -corner slow build/top/final/6_final.spef
read_spef -corner fast build/top/final/6_final.spef

report_cell_usage
report_design_area
