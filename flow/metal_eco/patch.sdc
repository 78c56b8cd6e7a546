# timing of the patch's mapping, in ps: the base registers' outputs arrive
# after their clock-to-output and a wire, and the read data's old D net late
create_clock -name clk -period 714 [get_ports clk]
set_input_delay 250 -clock clk [get_ports {entries_busy_n* state_n* access_write_n access_addr_n* rst_n}]
set_input_delay 450 -clock clk [get_ports read_data_old*]
set_output_delay 100 -clock clk [get_ports read_data_new*]
