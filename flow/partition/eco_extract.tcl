source flow/partition/settings.tcl
set_thread_count $thread_count
read_db $build/5_2_route.odb

# EXTRACTION
# OpenRCX rewrites the order of each wire it extracts, and the detailed router
# reads such wires back with zero-length segments and over a million markers.
# It therefore runs in a session of its own, and the ECO session routes from the
# database as the router wrote it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_before.spef
