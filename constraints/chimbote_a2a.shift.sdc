source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {scan_clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk reg_clk}]

# MODE
# Shift mode: every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the root gate and every partition gate are held open
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The counter macros have a typical view only, so they carry 10% in place of 5%. The partitions
# come with their own slow and fast views and keep the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {rx*_ready reg_ack reg_rdata[*] scan_out[*]}]
set_load 10 [get_ports {tx*_valid tx*_data[*] tx*_count[*] tx*_dest[*] tx*_context[*]}]

# PORT BUDGETS
set scan_outside [at_mean_arrival scan_clk]
set register_outside [at_mean_arrival reg_clk]

# Scan chains
# Chains 0 to 9 shift on clk and chain 10 on reg_clk. Every scan port keeps 3 ns outside, which
# fits inside the partitions' own shift budgets (6 ns before scan_in, 4 ns after scan_out).
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$scan_outside -max 3000 $core_scan_in
set_input_delay {*}$scan_outside -min 0 $core_scan_in
set_output_delay {*}$scan_outside -max 3000 $core_scan_out
set_output_delay {*}$scan_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 3000 [get_ports {scan_in[10]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$register_outside -max 3000 [get_ports {scan_out[10]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[10]}]

# Record ingress and descriptor egress
# In shift the die-edge ports only carry chain data through the partitions' edge registers. They
# take the scan ports' share of 3 ns outside in each direction.
set_input_delay {*}$scan_outside -max 3000 [get_ports {rx*_valid rx*_data[*] tx*_ready}]
set_input_delay {*}$scan_outside -min 0 [get_ports {rx*_valid rx*_data[*] tx*_ready}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {rx*_ready tx*_valid tx*_data[*] tx*_count[*] tx*_dest[*] tx*_context[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {rx*_ready tx*_valid tx*_data[*] tx*_count[*] tx*_dest[*] tx*_context[*]}]

# Register port
set_input_delay {*}$register_outside -max 4500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# EXCEPTIONS
# The crossings between reg_clk and the clk pin, and the two reset inputs, keep their functional
# bound of one core period without clock latency, so both modes ask the same of the layout. Their
# hold checks are dropped.
set crossing_budget 1176

# Register side idle flag, which carries the request into the core, into its synchronizer
set register_idle [get_cells {u_register_port.register_idle*}]
set register_idle_first [get_pins {u_register_port.u_register_idle_sync.first_stage*/D}]
set_max_delay $crossing_budget -ignore_clock_latency -from $register_idle -to $register_idle_first
set_false_path -hold -from $register_idle -to $register_idle_first

# Core acknowledge into its synchronizer on reg_clk
set core_ack [get_cells {u_register_port.core_ack*}]
set core_ack_first [get_pins {u_register_port.u_core_ack_sync.first_stage*/D}]
set_max_delay $crossing_budget -ignore_clock_latency -from $core_ack -to $core_ack_first
set_false_path -hold -from $core_ack -to $core_ack_first

# Core idle flag into its synchronizer on reg_clk
set core_idle [get_cells {u_register_port.core_idle*}]
set core_idle_first [get_pins {u_register_port.u_core_idle_sync.first_stage*/D}]
set_max_delay $crossing_budget -ignore_clock_latency -from $core_idle -to $core_idle_first
set_false_path -hold -from $core_idle -to $core_idle_first

# Request words held on reg_clk while the four-phase handshake runs. The core takes them only
# after the synchronized idle flag has started the access.
set request_hold [get_cells {u_register_port.write_hold* u_register_port.address_hold* u_register_port.wdata_hold*}]
set request_capture [get_pins {u_register_port.write$*/D u_register_port.address[*]*/D u_register_port.wdata[*]*/D}]
set_max_delay $crossing_budget -ignore_clock_latency -from $request_hold -to $request_capture
set_false_path -hold -from $request_hold -to $request_capture

# Read data held on the core clock from the acknowledge until the register side goes idle.
# reg_rdata takes it only after the synchronized acknowledge.
set read_hold [get_cells {u_register_port.rdata_hold*}]
set read_capture [get_pins {u_register_port.reg_rdata*/D}]
set_max_delay $crossing_budget -ignore_clock_latency -from $read_hold -to $read_capture
set_false_path -hold -from $read_hold -to $read_capture

# Core reset input, asynchronous, into its capture flops on clk and on reg_clk
set_max_delay $crossing_budget -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Register reset input, asynchronous, into its capture flops on reg_clk
set_max_delay $crossing_budget -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
