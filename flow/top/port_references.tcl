source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/port_budgets.tcl
set corner $::env(REFERENCE_CORNER)
read_db $::env(ECO_BALANCED)
read_top_libraries $corner
set block [ord::get_db_block]

# NET NAMES
# As in the extraction session, which wrote the SPEF
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# ONE CORNER
# Read before the constraints, which pick their reference registers on the
# extracted clock arrivals
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
write_port_references $corner [file dirname $::env(ECO_OUTPUT)]/port_reference_$corner.txt
