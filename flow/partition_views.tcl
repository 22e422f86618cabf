read_db $::env(PARTITION_DB)
set views $::env(VIEW_DIR)

# One session for the abstract and one for each of slow, fast and typical:
# with several corners loaded, every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)

# ABSTRACT
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/dispatch_partition.lef
  exit
}

# LIBRARIES
set process [dict get {slow SS fast FF typical TT} $corner]
# The platform's own releases of each group; a later SIMPLE FF release also
# ships and would define its library twice.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $group]
  }
}
foreach macro {fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# CONSTRAINTS
# write_timing_model adds a clock port's driving cell to every arc, so the
# clock ports are taken out of each set_driving_cell of the partition SDC.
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
# The port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# PARASITICS
# A routed partition brings its extracted parasitics. Before routing, the placement estimate
# stands in, and the view is only good for early top-level work.
set_propagated_clock [all_clocks]
if {[info exists ::env(PARTITION_SPEF)] && $::env(PARTITION_SPEF) ne ""} {
  read_spef $::env(PARTITION_SPEF)
} else {
  puts "NOTE: no parasitics given, the view uses placement estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name dispatch_partition_$corner -cell_name dispatch_partition \
  $views/dispatch_partition_$corner.lib

# INPUT TRANSITION LIMIT
# The model gives each input pin a scalar setup and hold, taken at the SDC's driving cell, so a
# slow top net costs the partition's first stage delay that the top never sees. In runs P10
# and T18 one register bus net reached a pin at 1,326 ps and missed flat setup by 160 ps. Every
# input pin is therefore held to the kit's own limit for the cell inputs behind it, which the
# top's repair and sign-off read. In run T18 207 of the 5,928 pins were over it. A 100 ps limit
# took 7,500 more buffers at the top's placement, since most spine pins see 150 to 300 ps.
set input_transition_limit 320
set channel [open $views/dispatch_partition_$corner.lib]
set model [read $channel]
close $channel
set count [regsub -all {(\n\s*)direction : input;} $model \
  "&\\1max_transition : $input_transition_limit;" model]
if {$count == 0} {
  error "no input pin found in the timing model"
}
set channel [open $views/dispatch_partition_$corner.lib w]
puts -nonewline $channel $model
close $channel

# CLOCK ARRIVAL
# The mean arrival at the registers is what the top balances its own registers to.
set arrival_file $views/clock_arrival_$corner.txt
set file [open $arrival_file w]
puts $file "core_clk mean register arrival [format %.1f [mean_clock_arrival core_clk]] ps at $corner"
close $file
report_clock_latency -digits 1 >> $arrival_file
