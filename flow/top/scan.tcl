source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/common/scan_chains.tcl
read_db build/top/place/3_place.odb
read_top_libraries slow
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set scan_master_name SDFHx1_ASAP7_75t_R
set scan_master [[ord::get_db] findMaster $scan_master_name]
set chain_column_width 10.0

# SCAN ENABLE
# The port buffer of scan_en already drives the partitions; the scan flops
# join its net, and electrical repair buffers it below.
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_net ""
foreach iterm [$enable_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
    foreach pin [$port_buffer getITerms] {
      if {[$pin isOutputSignal]} {
        set enable_net [$pin getNet]
      }
    }
  }
}
if {$enable_net eq ""} {
  error "scan_en has no port buffer"
}

# SWAP
# Each DFFHQN flop becomes the scan flop in place, keeping its name, D, CLK
# and QN. The reset synchronizers' capture flops (DFFASRHQN) have no scan
# twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "replaced $swapped flops by $scan_master_name"
if {$swapped == 0} {
  error "no flop to replace"
}

# CLOCK DOMAINS
# reg_clk reaches its flops straight from the port; every other scan flop
# is on clk, through the root gate or on the free-running branch.
set register_flops {}
foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $scan_master_name} {
    lappend register_flops [$iterm getInst]
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_master_name && $inst ni $register_flops} {
    lappend core_flops $inst
  }
}

# ORDER
# The chains run west to east through columns, up one column and down the
# next; chain 8 takes the north half of the spine and chain 9 the south.
proc chain_by_location {insts bands column_width} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list [$inst getName] [to_um $x] [to_um $y]]
  }
  set chains {}
  foreach band [split_evenly [lsort -real -index 2 $placed] $bands] {
    set columns {}
    foreach flop $band {
      dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
    }
    set chain {}
    foreach column [lsort -integer [dict keys $columns]] {
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -real $direction -index 2 [dict get $columns $column]] {
        lappend chain [lindex $flop 0]
      }
    }
    lappend chains $chain
  }
  return $chains
}

lassign [chain_by_location $core_flops 2 $chain_column_width] south north
set chains [dict create 8 $north 9 $south 10 [lindex [chain_by_location $register_flops 1 $chain_column_width] 0]]

# A chain that would end on a synchronizer flop ends on the last flop
# before it, so no synchronizer drives a scan_out port.
set pattern {_sync[.](first_stage|data_out|pipeline)}
dict for {index chain} $chains {
  set tail {}
  while {[llength $chain] > 0 && [regexp $pattern [string map {\\ {}} [lindex $chain end]]]} {
    lappend tail [lindex $chain end]
    set chain [lrange $chain 0 end-1]
  }
  if {[llength $chain] == 0} {
    error "chain $index holds only synchronizer flops"
  }
  dict set chains $index [concat [lrange $chain 0 end-1] [lreverse $tail] [list [lindex $chain end]]]
}

# STITCH
# Chain c runs from scan_in[c] through its flops, QN to SI, to scan_out[c].
# The flops have QN only, so the data inverts at every stage. scan_out[8]
# to [10] are tied low in the netlist until this stitch.
dict for {index chain} $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach name $chain {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # The port keeps the buffer that placement gave it, and the chain drives
  # that buffer's input. Run T5 took the buffer away with the tie cell
  # behind it, and scan_out[8] and [9] met logic with no buffer.
  set out [$block findBTerm "scan_out\[$index\]"]
  set port_buffer ""
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "scan_out\[$index\] has no port buffer"
  }
  set input [$port_buffer findITerm A]
  set tied [$input getNet]
  $input disconnect
  remove_dead_drivers $tied
  $input connect $previous
}

# CHAIN LIST
# Chains 0 to 7 pass through the partitions of one row; their flops are in
# the partition's own chain list.
set out [open build/top/reports/scan_chains.txt w]
for {set c 0} {$c < 8} {incr c} {
  set first [expr {$c < 4 ? 0 : 4}]
  set row {}
  for {set p $first} {$p < $first + 4} {incr p} {
    lappend row u_partition_$p
  }
  puts $out "$c [join $row]"
}
dict for {index chain} $chains {
  puts $out "$index [join $chain]"
  puts [format "chain %2d: %5d flops, %s .. %s" $index [llength $chain] [lindex $chain 0] [lindex $chain end]]
}
close $out

# ELECTRICAL REPAIR AND LEGALIZATION
# The scan enable is freed from case analysis so that its new fanout gets
# buffered, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
write_db build/top/scan/4_1_scan.odb

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
