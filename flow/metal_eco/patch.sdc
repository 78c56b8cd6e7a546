# timing of the patch's mapping, in ps. The patch's gates are spares far
# apart, whose wires about double a gate's delay, so the mapping is timed at
# 400 ps in place of 714 and the budgets are scaled with it: the base
# registers' outputs arrive after their clock-to-output and a wire, and the
# read data's old D net late. At 714 ps the mapping chose a compare 15 gates
# deep; at 400 ps it is 11 deep.
create_clock -name clk -period 400 [get_ports clk]
set_input_delay 120 -clock clk [get_ports {entries_busy_n* state_n* access_write_n access_addr_n* rst_n}]
set_input_delay 250 -clock clk [get_ports read_data_old*]
set_output_delay 50 -clock clk [get_ports read_data_new*]
