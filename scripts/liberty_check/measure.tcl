# PORT SLACKS
# One line per data port and check: port, direction, check, slack in ps,
# or "none" when no constrained path touches the port. The slack at a port
# is the worst of the paths through it; a filtered search per port would
# take hours on the flat design.
proc measure_ports {file} {
  set out [open $file w]
  set ports {}
  foreach port [get_ports {rx*_valid rx*_data[*] tx*_ready reg_req reg_write reg_addr[*] reg_wdata[*]}] {
    lappend ports [list $port in]
  }
  foreach port [get_ports {rx*_ready tx*_valid tx*_data[*] tx*_count[*] tx*_dest[*] tx*_context[*] reg_ack reg_rdata[*]}] {
    lappend ports [list $port out]
  }
  foreach entry $ports {
    lassign $entry port direction
    foreach {check property} {setup slack_max hold slack_min} {
      set value [get_property $port $property]
      set slack none
      if {$value ne "" && $value ne "INF" && abs($value) < 1e20} {
        set slack [format %.2f $value]
      }
      puts $out "[get_full_name $port]\t$direction\t$check\t$slack"
    }
  }
  close $out
}
