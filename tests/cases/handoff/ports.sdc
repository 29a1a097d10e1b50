# clocks at the wrapper's pins, in the model's picoseconds
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name stc_clk -period 37037 [get_ports stc_clk]
set_propagated_clock [all_clocks]

# Every port is timed from a zero external delay and without uncertainty, so that the slack gives the
# model's own figure at the pin.
set_input_delay 0 -clock core_clk [get_ports {in_data[*] in_side[*] in_valid out_ready}]
set_output_delay 0 -clock core_clk [get_ports {in_ready out_valid out_side[*] out_data[*]}]
set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata[*]}]
set_load 4 [all_outputs]
