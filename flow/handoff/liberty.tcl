read_db $::env(HANDOFF_TOP_DB)
set out $::env(HANDOFF_TOP_DIR)

# One corner a session, as for the partition's views: with several corners
# loaded, write_timing_model gives every view the slow arcs.
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# The platform's own release of each group, the counter macro's typical view
# and the partition's view of the same corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $group]
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(HANDOFF_PARTITION_VIEWS)/dispatch_partition_$corner.lib

# CONSTRAINTS
# write_timing_model adds a clock port's driving cell to every arc, so clk
# and reg_clk are taken out of each set_driving_cell of the top SDC.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set objects [lindex $args end]
  if {[catch {get_full_name [lindex $objects 0]}]} {
    set objects [get_ports $objects]
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port $objects {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  if {[llength $kept] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_TOP_SDC)

# PARASITICS
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_TOP_SPEF)

# TIMING MODEL
write_timing_model -library_name chimbote_a2a_$corner -cell_name chimbote_a2a $out/chimbote_a2a_$corner.lib

# CORNER FIGURES
# Slack and the clock insertion of this corner, kept beside the view
set figures [open $out/chimbote_a2a_${corner}_timing.txt w]
puts $figures "corner $corner ($process)"
puts $figures "worst slack max [format %.1f [worst_slack -max]] ps"
puts $figures "worst slack min [format %.1f [worst_slack -min]] ps"
foreach clock {core_clk reg_clk} {
  puts $figures "$clock mean register arrival [format %.1f [mean_clock_arrival $clock]] ps"
}
close $figures
