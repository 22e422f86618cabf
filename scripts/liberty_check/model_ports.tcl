set here [file dirname [file normalize [info script]]]

# INPUTS
foreach name {LIBS VIEW WRAPPER OUT} {
  if {![info exists ::env(CHECK_$name)]} {
    error "CHECK_$name is not set"
  }
  set input([string tolower $name]) $::env(CHECK_$name)
}
foreach file [concat $input(libs) $input(view) $input(wrapper)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# LIBRARIES AND WRAPPER
# The standard cells give only the driving cell; the top is the view's cell.
suppress_msg 1212
foreach lib $input(libs) {
  read_liberty $lib
}
read_liberty $input(view)
read_verilog $input(wrapper)
link_design liberty_check_wrapper
if {[get_property [get_cells u_top] ref_name] ne "chimbote_a2a" || ![[get_cells u_top] is_leaf]} {
  error "u_top is not the view's chimbote_a2a cell"
}

# CONSTRAINTS AND SLACKS
source $here/ports.sdc
source $here/measure.tcl
measure_ports $input(out)/ports.tsv
puts "LIBERTY CHECK SESSION COMPLETE"
