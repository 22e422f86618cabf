source flow/top/common.tcl
source flow/top/libraries.tcl
source flow/top/clock_figures.tcl
source flow/top/crossings.tcl
source flow/top/balance.tcl
source flow/top/eco_common.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/top/route/5_2_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/top/route/eco_before.spef"}]
set eco_balanced [expr {[info exists ::env(ECO_BALANCED)] ? $::env(ECO_BALANCED) : "build/top/route/5_3_eco_balanced.odb"}]
set eco_reports [file dirname $eco_balanced]
read_db $eco_input
read_top_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_routing_layers -signal M2-M7 -clock M2-M7
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# NET NAMES
# The clock tree stage names each buffer's output net after the buffer, which
# SPEF would read as a pin of that buffer (see the final stage).
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# EXTRACTED PARASITICS
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
set snapshot [design_snapshot]

# REGISTER GROUPS
# Balanced at global route on its estimates, the top's groups arrived 25 to
# 180 ps after the partitions' mean register arrival on run T9's extraction,
# and the counter macros' buffers took about 90 ps each at SS from their
# leaf nets. The groups are balanced again on the extraction, and the macro
# buffers become SLVT. A round may leave the groups as they are
# (ECO_BALANCE=0).
# ECO_BALANCE=repeated balances only the groups whose head has a repeater
# (see tree_slew.tcl), and leaves the others where the earlier rounds put them.
set balance_mode [expr {[info exists ::env(ECO_BALANCE)] ? $::env(ECO_BALANCE) : 1}]
if {$balance_mode ne "0"} {
  set branches [find_branches]
  if {$balance_mode eq "repeated"} {
    foreach group [dict keys $branches] {
      if {[$block findInst clock_${group}_head_repeater] eq "NULL"} {
        dict unset branches $group
      }
    }
    puts "balance: groups with a repeater [dict keys $branches]"
  }
  set taps {}
  foreach inst [find_partitions] {
    lappend taps [$inst getName]/clk
  }
  balance_on_wires $taps $eco_reports/eco_balance.txt
  foreach inst [$block getInsts] {
    if {[regexp {^clock_macro_\d+$} [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    }
  }
} else {
  puts "balance: left out in this round"
}

# The balance edits the netlist outside the resizer, and in run T11's fifth
# round the repair that followed in the same session crashed on a cell beside
# such a net (signal 11 in the global router's callback of swapMaster). The
# repair therefore runs in a session of its own, as at global route.
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
lassign [clear_changed_wires $snapshot] touched cleared
puts "balance: $touched nets touched, $cleared of them lose their wires"
write_db $eco_balanced
