# CLOCKS
# Both clocks start at their ports with an ideal edge, as the view's own
# clock pins do, and reach the registers through whatever tree the design has.
create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group core_clk -group reg_clk
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# As in the func SDC, so the view is used at the slews and loads it was made for
set data_inputs [get_ports {rx*_valid rx*_data[*] tx*_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [get_ports {rx*_ready reg_ack reg_rdata[*]}]
set_load 10 [get_ports {tx*_valid tx*_data[*] tx*_count[*] tx*_dest[*] tx*_context[*]}]

# PORTS
# Zero delay outside, so each slack is the port's own setup or hold
# requirement, or its clock to output, against the edge at the clock port
set_input_delay 0 -clock core_clk [get_ports {rx*_valid rx*_data[*] tx*_ready}]
set_output_delay 0 -clock core_clk [get_ports {rx*_ready tx*_valid tx*_data[*] tx*_count[*] tx*_dest[*] tx*_context[*]}]
set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata[*]}]
