source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/crossings.tcl
source flow/top/eco_common.tcl
source flow/top/port_budgets.tcl
source flow/top/hold_endpoints.tcl
set eco_reports [file dirname $::env(ECO_OUTPUT)]
read_db $::env(ECO_BALANCED)
read_top_libraries {slow fast}
set block [ord::get_db_block]

# NET NAMES
# As in the extraction session, which wrote the SPEF
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
set references [read_port_references [list $eco_reports/port_reference_slow.txt $eco_reports/port_reference_fast.txt]]
read_sdc_with_port_references $::env(TOP_SDC) $references $eco_reports/port_budgets.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_offset [check_port_references $references]
eco_figures "before the port trim"

# PORT-PATH TRIM
# Each port path under the setup target at SS gets faster hold and buffer
# cells along it, one swap at a time, the swap that leaves the larger of the
# two shortfalls smallest. Hold is judged at FF with the fast session's
# reference register, that is, the hold slack read here less the offset.
# The partition's view leaves out the derate on its internal paths, and flat
# timing of runs P11 and T19 read the txP_ready paths 5.9 to 6.4 ps worse
# than this session does, so the setup target carries that on top of 5 ps.
set setup_target 12.0
set hold_target 8.0
set ladder {
  HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
}

proc trim_score {endpoint} {
  set setup [endpoint_slack $endpoint max slow]
  set hold [expr {[endpoint_slack $endpoint min fast] - $::hold_offset}]
  list [expr {min($setup - $::setup_target, $hold - $::hold_target)}] $setup $hold
}

# Endpoints and the cells along their paths, read before any swap
set inputs [all_inputs -no_clocks]
set trims {}
foreach direction [list [list -from $inputs] [list -to [all_outputs]]] {
  foreach end [find_timing_paths -path_delay max -scenes slow {*}$direction -slack_max $setup_target \
      -group_path_count 10000 -endpoint_path_count 1] {
    set path [$end path]
    set endpoint [sta::get_full_name [$path pin]]
    set cells {}
    foreach pin [$path pins] {
      set name [sta::get_full_name $pin]
      if {[string first / $name] < 0} continue
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL" || [lsearch -exact $::ladder [[$inst getMaster] getName]] < 0} continue
      # A cell with more than one load would move other paths too
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] != 2} continue
      if {[lsearch -exact $cells [$inst getName]] < 0} {
        lappend cells [$inst getName]
      }
    }
    dict set trims $endpoint $cells
  }
}
puts "port trim: [dict size $trims] endpoints under $setup_target ps at SS"

set snapshot [design_snapshot]
set out [open $eco_reports/port_trim.txt w]
puts $out [format "%-36s %8s %8s %8s %8s  %s" endpoint "setup" "hold" "setup" "hold" "swaps"]
foreach endpoint [dict keys $trims] {
  set pin [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
  lassign [trim_score $pin] score setup_before hold_before
  set swaps {}
  for {set step 0} {$step < 6 && $score < 0} {incr step} {
    set best {}
    foreach name [dict get $trims $endpoint] {
      set inst [$block findInst $name]
      set was [$inst getMaster]
      foreach master $ladder {
        if {$master eq [$was getName]} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        lassign [trim_score $pin] trial
        if {$trial > $score && ($best eq "" || $trial > [lindex $best 0])} {
          set best [list $trial $name $master]
        }
      }
      $inst swapMaster $was
    }
    if {$best eq ""} break
    lassign $best score name master
    set inst [$block findInst $name]
    lappend swaps "$name [[$inst getMaster] getName] > $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [trim_score $pin] score setup hold
  puts $out [format "%-36s %8.1f %8.1f %8.1f %8.1f  %s" $endpoint $setup_before $hold_before $setup $hold [join $swaps "; "]]
  puts "port trim: $endpoint setup $setup_before > $setup ps, hold at FF $hold_before > $hold ps, [llength $swaps] swaps"
}
close $out

# LEGALIZE AND CLEAR
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
eco_figures "after the port trim"
lassign [clear_changed_wires $snapshot] touched cleared
puts "port trim: $touched nets touched, $cleared of them lose their wires"
write_db $::env(ECO_PLACED)
