source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate is held open
set_case_analysis 1 [get_ports test_mode]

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
set outside [at_mean_arrival scan_clk]

# Scan chains
# Each chain leaves through a lockup latch that opens at the falling edge, half a period after
# the flops launch. The stitch between neighbouring partitions therefore gets 6 ns before
# scan_in and 4 ns after scan_out.
set_input_delay {*}$outside -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# In shift the functional pins only pass chain data through their pin registers. They keep the
# shares of the spine pins, 40% of the period outside an input and 60% outside an output.
# The spine inputs keep the functional mode's 12 ps hold budget, since the same top registers
# drive them on the same tree in both modes.
set edge_inputs [get_ports {rx_valid rx_data[*] tx_ready}]
set spine_inputs [get_ports {rst alloc_base[*] alloc_prefix[*] cfg_valid cfg_write cfg_table cfg_index[*]
                             cfg_wdata[*] cfg_context[*] cfg_timeout[*] cfg_pause cfg_restart}]
set functional_outputs [get_ports {rx_ready tx_valid tx_data[*] tx_count[*] tx_dest[*]
                                   tx_context[*] alloc_req_valid[*] alloc_req_dest[*] cfg_done
                                   cfg_rdata[*] busy}]
set_input_delay {*}$outside -max 4000 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_input_delay {*}$outside -max 4000 $spine_inputs
set_input_delay {*}$outside -min 12 $spine_inputs
set_output_delay {*}$outside -max 6000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
