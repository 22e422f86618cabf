# TABLE
# flat_session.tcl sources this once the design is constrained. It writes neighbours.tsv and
# neighbours_{setup,hold}.rpt for the classes of crossings between neighbours timed in this mode.
set neighbours [open $flat(out)/neighbours.tsv w]
proc table {key args} {
    puts $::neighbours [join [concat [list $key] $args] \t]
    flush $::neighbours
}
table session $flat(corner) $flat(mode)

# GROUPS
proc partition_pins {names direction} {
    set pins {}
    foreach inst $::flat(instances) {
        foreach pin [get_pins $inst/*] {
            regsub {\[[0-9]+\]$} [$pin port_name] {} port
            if {[get_property $pin direction] ne $direction} continue
            if {$names eq "*" || [lsearch -exact $names $port] >= 0} { lappend pins $pin }
        }
    }
    return $pins
}

set registers(station) {}
set registers(station_b) {}
set registers(allocator) {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^g_station_([ab])\[[0-9]+\]\.} $name -> kind]} {
        lappend registers(station) $cell
        if {$kind eq "b"} { lappend registers(station_b) $cell }
    } elseif {[string match u_offset_allocator.* $name]} {
        lappend registers(allocator) $cell
    }
}
foreach group {station station_b allocator} {
    if {![llength $registers($group)]} { error "no $group registers in the top" }
}

set spine_out [partition_pins {alloc_req_valid alloc_req_dest busy} output]
set spine_in [partition_pins {rst} input]
set base_in [partition_pins {alloc_base alloc_prefix} input]
set any_out [partition_pins * output]
set bus_in [partition_pins {cfg_valid cfg_write cfg_table cfg_index cfg_wdata cfg_context cfg_timeout cfg_pause cfg_restart} input]
set bus_out [partition_pins {cfg_rdata cfg_done} output]
set chain_in [partition_pins {scan_in} input]
set chain_out [partition_pins {scan_out} output]

# CLASSES
# Each direction: class, direction, mode, side whose partition names the bin, required, path options
# and the startpoints it keeps. No partition pin feeds station B in the RTL, so that direction is
# looked for but may be empty. A stitch is a path into a scan_in pin from inside another partition:
# the timer does not match -through scan_out -through scan_in when one net joins both pins.
set classes [list \
    [list station_a partition_to_station func start 1 [list -through $spine_out]] \
    [list station_a station_to_partition func end 1 [list -through $spine_in]] \
    [list station_b station_to_partition func end 1 [list -through $base_in]] \
    [list station_b partition_to_station func start 0 [list -through $any_out -to $registers(station_b)]] \
    [list allocator station_to_allocator func start 1 [list -from $registers(station) -to $registers(allocator)]] \
    [list allocator allocator_to_station func end 1 [list -from $registers(allocator) -to $registers(station)]] \
    [list scan_stitch partition_to_partition shift end 1 [list -through $chain_in] {^u_partition_}] \
    [list scan_port port_to_partition shift end 1 [list -from [get_ports scan_in*] -through $chain_in]] \
    [list scan_port partition_to_port shift start 1 [list -through $chain_out -to [get_ports scan_out*]]] \
    [list register_bus bus_to_partition func end 1 [list -through $bus_in]] \
    [list register_bus partition_to_bus func start 1 [list -through $bus_out]] \
]

# BINS
# A station B serves the two partitions of its column, north c and south c + 4.
proc bins {name} {
    if {[regexp {^u_partition_([0-9]+)/} $name -> index]} { return [list $index] }
    if {[regexp {^g_station_a\[([0-9]+)\]} $name -> index]} { return [list $index] }
    if {[regexp {^g_station_b\[([0-9]+)\]} $name -> column]} {
        return [list $column [expr {$column + [llength $::flat(instances)] / 2}]]
    }
    return {}
}
proc path_bins {end side} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set first [expr {$side eq "start" ? $start : $finish}]
    set other [expr {$side eq "start" ? $finish : $start}]
    set found [bins $first]
    if {![llength $found]} { set found [bins $other] }
    return $found
}

# COMMON CLOCK POINT
# The last pin shared by the launch and capture clock paths, walked from the clock's root.
proc common_point {end} {
    set launch [[$end path] start_path]
    set capture [$end target_clk_path]
    if {$launch eq "NULL" || $capture eq "NULL" || $launch eq "" || $capture eq ""} { return - }
    set first [lreverse [$launch pins]]
    set second [lreverse [$capture pins]]
    set common -
    foreach a $first b $second {
        if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
        set common [get_full_name $a]
    }
    return $common
}
proc expanded {end} {
    sta::set_report_path_format full_clock_expanded
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    sta::set_report_path_format full
    return $text
}

# HOLD BUFFERS
proc hold_buffers {ends} {
    array set seen {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            set inst [string range $name 0 [expr {[string last / $name] - 1}]]
            if {[info exists seen($inst)]} continue
            regsub {^u_partition_[0-9]+/} $inst {} leaf
            if {![regexp {(^|__|\.)hold[0-9]*$} $leaf]} continue
            set cell [get_cells -of_objects $pin]
            set seen($inst) [get_property [$cell liberty_cell] area]
        }
    }
    set totals {top {0 0.0} partition {0 0.0}}
    foreach inst [array names seen] {
        set level [expr {[string match u_partition_* $inst] ? "partition" : "top"}]
        lassign [dict get $totals $level] count area
        dict set totals $level [list [incr count] [expr {$area + $seen($inst)}]]
    }
    return $totals
}

# TIMING
set missing {}
foreach check $flat(checks) {
    set side [dict get {setup max hold min} $check]
    set report [open $flat(out)/neighbours_$check.rpt w]
    foreach class $classes {
        lassign $class name direction mode bin_side required options keep
        if {$mode ne $flat(mode)} continue
        set ends {}
        foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 100000 \
                         -endpoint_path_count 1 -sort_by_slack] {
            if {abs([get_property $end slack]) > 1e20} continue
            if {$keep ne "" && ![regexp $keep [get_full_name [get_property $end startpoint]]]} continue
            lappend ends $end
        }
        if {![llength $ends]} {
            if {$required} { lappend missing "$name $direction $check" }
            table none $name $direction $check
            continue
        }
        set worst [lindex $ends 0]
        array unset by_bin
        foreach end $ends {
            set slack [get_property $end slack]
            foreach index [path_bins $end $bin_side] {
                if {![info exists by_bin($index)] || $slack < $by_bin($index)} { set by_bin($index) $slack }
            }
        }
        set text [expanded $worst]
        set credit -
        regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
        table worst $name $direction $check [format %.1f [get_property $worst slack]] [llength $ends] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
        table common $name $direction $check [common_point $worst] $credit
        foreach index [lsort -integer [array names by_bin]] {
            table bin $name $direction $check $index [format %.1f $by_bin($index)]
        }
        if {$check eq "hold"} {
            dict for {level figures} [hold_buffers $ends] {
                table buffers $name $direction $level [lindex $figures 0] [format %.3f [lindex $figures 1]]
            }
        }
        puts $report "# $name $direction, [llength $ends] endpoints, worst path"
        puts $report $text
    }
    close $report
}
if {[llength $missing]} {
    table missing {*}$missing
    error "no path for [join $missing {, }]"
}
table complete
close $neighbours
