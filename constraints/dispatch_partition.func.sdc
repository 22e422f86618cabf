source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Functional mode: every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports rx_ready]
set_load 10 [get_ports {tx_valid tx_data[*] tx_count[*] tx_dest[*] tx_context[*]}]
set_load 4 [get_ports {alloc_req_valid[*] alloc_req_dest[*] cfg_done cfg_rdata[*] busy}]
set_load 4 [get_ports {scan_out[*]}]

# PORT BUDGETS
set outside [at_mean_arrival core_clk]

# Record ingress
set_input_delay {*}$outside -max 470 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# Descriptor egress
set_input_delay {*}$outside -max 590 [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]
set_output_delay {*}$outside -max 590 [get_ports {tx_valid tx_data[*] tx_count[*] tx_dest[*] tx_context[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_data[*] tx_count[*] tx_dest[*] tx_context[*]}]

# Spine
# Every spine pin has a register right behind it on both sides, so the partition side of a
# crossing is one register and its wire to the pin. Inputs leave 40% of the period outside
# (0.4 x 1176 = 470 ps) and outputs 60% (0.6 x 1176 = 706 ps), which gives the partition side
# 706 ps behind an input and 470 ps ahead of an output.
# A spine input changes no earlier than the clock to output of a top register balanced to the
# partitions' mean arrival, at least 30 ps at FF. The partition counts on 12 ps of it for hold,
# and the top times the rest against the partition's view.
set spine_inputs [get_ports {rst alloc_base[*] alloc_prefix[*] cfg_valid cfg_write cfg_table cfg_index[*]
                             cfg_wdata[*] cfg_context[*] cfg_timeout[*] cfg_pause cfg_restart}]
set spine_outputs [get_ports {alloc_req_valid[*] alloc_req_dest[*] cfg_done cfg_rdata[*] busy}]
set_input_delay {*}$outside -max 470 $spine_inputs
set_input_delay {*}$outside -min 12 $spine_inputs
set_output_delay {*}$outside -max 706 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan chains
# Each chain leaves through a lockup latch that opens at the falling edge, half a period after
# the flops launch, so scan_out keeps 34% of the period outside (400 ps) instead of a spine
# output's 60%, and scan_in keeps 470 ps. That leaves 776 ps inside scan_out and 706 ps
# inside scan_in, more than the 1,176 ps stitch between neighbours, so these budgets do not
# split the stitch. The top times it whole with the partition views, and so does flat timing.
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
