# INPUTS
# flat.py sets the array flat for one corner and mode, then sources this file in sta.
foreach key {corner mode checks clocks libs macros top partition_cell instances top_netlist
             partition_netlist top_spef partition_spef sdc root out scripts} {
    if {![info exists flat($key)]} { error "flat($key) is not set" }
}
foreach file [concat $flat(libs) [list $flat(top_netlist) $flat(partition_netlist) $flat(top_spef) \
                                     $flat(partition_spef) $flat(sdc)]] {
    if {![file readable $file]} { error "missing input: $file" }
}

set results [open $flat(out)/results.tsv w]
proc record {key args} {
    puts $::results [join [concat [list $key] $args] \t]
    flush $::results
}
proc elapsed {} { expr {([clock milliseconds] - $::flat(start)) / 1000.0} }
set flat(start) [clock milliseconds]
record session $flat(corner) $flat(mode)

# LIBRARIES
# The standard cells come first: the first library sets the session's units, and the SDC is in ps and fF.
suppress_msg 1212
foreach lib $flat(libs) { read_liberty $lib }
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} { error "the session's time unit is not 1 ps" }

# NETLISTS
read_verilog $flat(partition_netlist)
read_verilog $flat(top_netlist)
if {![link_design $flat(top)]} { error "link_design $flat(top) failed" }

# Each copy of the partition must be a module of the netlist just read, never a leaf with a timing model
set copies {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ne $flat(partition_cell)} continue
    if {[$inst is_leaf]} { error "[get_full_name $inst] is a leaf cell; its timing view was read in place of its netlist" }
    lappend copies [get_full_name $inst]
}
if {[lsort $copies] ne [lsort $flat(instances)]} {
    error "the top holds the copies {[lsort $copies]} of $flat(partition_cell), not {[lsort $flat(instances)]}"
}
set leaves 0
set boxes {}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    incr leaves
    if {[$inst liberty_cell] eq "NULL"} { lappend boxes [get_full_name $inst] }
}
if {[llength $boxes]} { error "[llength $boxes] leaf instances have no Liberty cell, such as [lindex $boxes 0]" }
record cells $leaves
record copies [llength $copies]
puts "FLAT linked $leaves leaf cells, [llength $copies] copies of $flat(partition_cell), [elapsed] s"

# PARASITICS
# A name with a slash in a flat layout's SPEF comes with the divider |, which the reader must be told.
proc read_parasitics {} {
    global flat
    set pairs [list $flat(top_spef) {} $flat(top)]
    foreach inst $flat(instances) { lappend pairs $flat(partition_spef) $inst $flat(partition_cell) }
    foreach {file inst design} $pairs {
        set divider /
        set named ""
        set stream [open $file]
        while {[gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*PORTS*} $line]} {
            regexp {^\*DIVIDER\s+(\S)} $line -> divider
            regexp {^\*DESIGN\s+"([^"]*)"} $line -> named
        }
        close $stream
        if {$named ne $design} { error "$file is the SPEF of '$named', not of $design" }
        sta::set_path_divider $divider
        if {$inst eq ""} { read_spef $file } else { read_spef -path $inst $file }
        sta::set_path_divider /
    }
}
read_parasitics
puts "FLAT parasitics read, [elapsed] s"

# ANNOTATION
# Every driver whose net has a load must be annotated in full, across the partition boundary too. A
# driver without any load has no wire to extract: it is listed but does not fail the run.
report_parasitic_annotation -report_unannotated > annotation.rpt
set stream [open annotation.rpt]
set text [read $stream]
close $stream
array set counted {}
array set listed {unannotated {} partial {}}
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set kind unannotated
        set counted($kind) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set kind partial
        set counted($kind) $count
    } elseif {$kind ne "" && [regexp {^ (\S+)\s*$} $line -> name]} {
        lappend listed($kind) $name
    } elseif {$kind eq "partial" && [regexp {^  +\S+\s*$} $line]} {
        # an unannotated load of the driver above
    } elseif {[string trim $line] ne ""} {
        error "report_parasitic_annotation printed a line this script does not read: $line"
    }
}
foreach kind {unannotated partial} {
    if {![info exists counted($kind)]} { error "report_parasitic_annotation gave no $kind count" }
    if {[llength $listed($kind)] != $counted($kind)} { error "report_parasitic_annotation listed [llength $listed($kind)] $kind drivers and counted $counted($kind)" }
}
proc loads {name} {
    if {[string first / $name] < 0} {
        set pin [sta::get_port_pin [get_ports $name]]
    } else {
        set pin [get_pins $name]
    }
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} { incr count }
    }
    $pins finish
    return $count
}
set unannotated {}
set dangling {}
foreach kind {unannotated partial} {
    foreach name $listed($kind) {
        if {[loads $name]} { lappend unannotated "$kind:$name" } else { lappend dangling $name }
    }
}
record unannotated [llength $unannotated] {*}[lrange $unannotated 0 19]
record dangling [llength $dangling] {*}[lrange $dangling 0 19]
if {[llength $unannotated]} { error "[llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]" }

# CONSTRAINTS
set ::clock_tree_built 1
cd $flat(root)
source $flat(sdc)
cd $flat(out)

# The partitions' SRAMs have typical views only. The partition SDC derates them by 10% inside the
# block, and the top SDC names only its own macros, so the flat run sets the 10% on every macro.
foreach macro $flat(macros) {
    set cells [get_lib_cells */$macro]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for an arrival, the timer keeps each net's reduced model, which a load set
# after that does not reach. Reading the parasitics again rebuilds them.
read_parasitics
puts "FLAT constrained, [elapsed] s"

# SLACK
proc finite {value what} {
    if {abs($value) > 1e20} { error "no constrained path for $what" }
    return [format %.1f $value]
}
foreach check $flat(checks) {
    set side [dict get {setup max hold min} $check]
    record ${check}_wns [finite [worst_slack -$side] "$check at $flat(corner)"]
    record ${check}_tns [format %.1f [total_negative_slack -$side]]
    record ${check}_failing [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pin} -digits 1 > worst_$check.rpt
}
sta::redirect_string_begin
report_check_types -min_pulse_width -violators
set text [sta::redirect_string_end]
record pulse_width_failing [regexp -all -line {\(VIOLATED\)} $text]
record slew_failing [sta::max_slew_violation_count]
record capacitance_failing [sta::max_capacitance_violation_count]

# BOUNDARY PATHS
# Every path through a partition's pin except the clock pin, which carries no data.
set boundary {}
foreach inst $flat(instances) {
    foreach pin [get_pins $inst/*] {
        if {[$pin port_name] ne "clk"} { lappend boundary $pin }
    }
}
foreach check $flat(checks) {
    set side [dict get {setup max hold min} $check]
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 9] {
        record crossing_$check [incr rank] [format %.1f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
    if {!$rank} { error "no $check path crosses a partition boundary" }
    report_checks -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pin} -digits 1 > crossing_$check.rpt
}
puts "FLAT timed, [elapsed] s"

# NEIGHBOURS
# A fault here fails the table of crossings between neighbours, not the timing recorded above.
if {[catch { source $flat(scripts)/neighbours.tcl } message]} {
    catch { close $neighbours }
    record neighbours_error [string map {\n { } \t { }} $message]
    puts "Error: neighbours: $message"
}

# CLOCK TARGETS
# A fault here fails the clock targets, not the timing recorded above.
if {$flat(clocks) && [catch { source $flat(scripts)/clock_targets.tcl } message]} {
    record clock_error [string map {\n { } \t { }} $message]
    puts "Error: clock targets: $message"
}

record seconds [elapsed]
record complete
close $results
puts "FLAT SESSION COMPLETE $flat(corner) $flat(mode)"
