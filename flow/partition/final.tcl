source flow/partition/settings.tcl
set_thread_count $thread_count
read_db $build/5_3_eco.odb
set liberty_macros [list $table_master $bank_master]
source flow/common/liberty.tcl
source $platform/setRC.tcl

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# NET NAMES
# A chain end can keep the name of the scan_out port it fed before the lockup latch took that
# port. Verilog would join such a net to the port, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[$net getName]_internal"
  }
}

# OUTPUTS
file mkdir $build/final
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog $build/final/6_final.v
write_verilog -include_pwr_gnd $build/final/6_final_power.v

# PARASITICS
# One set of extraction rules serves every corner in this kit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/6_final.spef
