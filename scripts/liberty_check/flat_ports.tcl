set here [file dirname [file normalize [info script]]]

# INPUTS
foreach name {LIBS MACRO_LIBS TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF INSTANCES OUT} {
  if {![info exists ::env(CHECK_$name)]} {
    error "CHECK_$name is not set"
  }
  set input([string tolower $name]) $::env(CHECK_$name)
}
foreach file [concat $input(libs) $input(macro_libs) $input(top_netlist) $input(partition_netlist) \
  $input(top_spef) $input(partition_spef)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach lib [concat $input(libs) $input(macro_libs)] {
  read_liberty $lib
}
read_verilog $input(partition_netlist)
read_verilog $input(top_netlist)
link_design chimbote_a2a

# CONSTRAINTS
# No derates: write_timing_model keeps the nominal delays and drops the
# SDC's OCV derates, so the flat side is timed nominal as well. Whoever
# uses the view derates it in their own constraints.
source $here/ports.sdc

# PARASITICS
read_spef $input(top_spef)
foreach inst $input(instances) {
  read_spef -path $inst $input(partition_spef)
}

# SLACKS
source $here/measure.tcl
report_parasitic_annotation > $input(out)/annotation.rpt
measure_ports $input(out)/ports.tsv
puts "LIBERTY CHECK SESSION COMPLETE"
