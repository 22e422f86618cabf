source flow/top/common.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/top/route/5_2_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/top/route/eco_before.spef"}]
read_db $eco_input
set block [ord::get_db_block]

# NET NAMES
# As in the ECO session, which reads this SPEF
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# EXTRACTION
# OpenRCX rewrites the order of each wire it extracts, and the detailed router
# reads such wires back with zero-length segments (Error2, then a million
# markers in run T5's first ECO). It therefore runs in a session of its own,
# and the ECO session routes from the database as the router wrote it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_spef
