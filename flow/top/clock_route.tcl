source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
read_db build/top/hold/4_4_neighbours.odb
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

# NET NAMES
# The clock tree stage names each buffer's output net after the buffer. In
# SPEF a node of such a net (clock_centre:98) reads as a pin of the
# instance, so those nets take an _out suffix before anything is extracted.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# TREE NETS
# The root gate's output and the nets of the trunk, branch, drop and tap
# buffers, all placed and frozen by the clock tree stage
set tree_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_(trunk_\d+|centre|pair_\w+|column_\d+|tap_\d+)$} $name]} {
    lappend tree_nets [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_port_net} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
if {[llength $tree_nets] == 0} {
  error "no tree nets found"
}
# The tap nets, a few um from a tap buffer to its partition pin on M5 at the
# partition's edge, keep the default rule: the wide rule has no room next to
# the partition's blockage, and the global router overflowed there.
foreach net $tree_nets {
  if {![string match clock_tap_* [$net getName]] && [$net getNonDefaultRule] eq "NULL"} {
    error "tree net [$net getName] has no non-default rule"
  }
  $net setDoNotTouch 1
}

# ROUTE THE TREE ALONE
# Every other net is marked special for this session, so that the global
# and detailed routers see only the tree's nets, with the grid and the pins
# of all cells as obstacles. The tree's wires are then in place before any
# signal is routed, and later routing goes round them.
set hidden {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $tree_nets $net] < 0} {
    $net setSpecial
    lappend hidden $net
  }
}
puts "clock routing: [llength $tree_nets] tree nets, [llength $hidden] nets set aside"

# The global router keeps the clock nets on M6 and M7 and adds the via
# stacks down to each buffer's pins, which the detailed router needs.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -verbose
set_thread_count 12
detailed_route -output_drc build/top/route/4_5_clock_route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
set_thread_count 8

foreach net $hidden {
  $net clearSpecial
}

write_db build/top/route/4_5_clock_route.odb
if {$markers > 0} {
  error "$markers routing markers on the tree's nets, see build/top/route/4_5_clock_route_drc.rpt"
}

# TREE WIRES
# Mirrored branches must come out with the same length on each layer.
set names {}
foreach net $tree_nets {
  if {[$net getWire] eq "NULL"} {
    error "tree net [$net getName] has no wire"
  }
  lappend names [$net getName]
}
report_wire_length -net [lsort $names] -detailed_route -verbose -file build/top/reports/clock_route.txt
puts [read [set channel [open build/top/reports/clock_route.txt]]]
close $channel

# TAP ARRIVALS ON THE TREE'S OWN WIRES
# Only the tree has wires at this point, so the extraction gives its nets
# their final parasitics and leaves every signal net without any.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef build/top/route/4_5_clock_route.spef
read_spef -corner slow build/top/route/4_5_clock_route.spef
read_spef -corner fast build/top/route/4_5_clock_route.spef
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set arrivals {}
foreach inst [lsort -command compare_index [find_partitions]] {
  set value [clock_arrival [$inst getName]/clk core_clk slow]
  lappend arrivals $value
  puts [format "tap %s at SS: %.1f ps" [$inst getName] $value]
}
puts [format "taps at SS on the tree's extracted wires: mean %.1f ps, spread %.1f ps" [mean $arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
