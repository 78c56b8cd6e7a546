# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry 10% instead of 5% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# test inputs
# scan_en is 1 while shifting: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 under test: the reset ports drive the internal resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# resets
# In test mode the synchronizers are bypassed: rst_core_n drives the core reset and every unit's copy directly, and rst_reg_n the front end's reset.
# The tester holds rst_core_n high for the whole shift, so it is a constant here.
set_case_analysis 1 [get_ports rst_core_n]
# The tester holds rst_reg_n high for the whole shift, so it is a constant here.
set_case_analysis 1 [get_ports rst_reg_n]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester timing from the mean clock arrival, 20% of the shift period each side
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

set core_inputs [get_ports {fab_req_valid fab_req_sop fab_req_hdr[*] fab_req_data[*] fab_cpl_ready mc_rd_req_ready mc_rd_valid mc_rd_data[*] mc_rd_tag[*] mc_rd_last mc_wr_ready mc_pc_valid mc_pc_tag[*]}]
set core_outputs [get_ports {fab_req_credit fab_cpl_valid fab_cpl_data[*] mc_rd_req_valid mc_rd_req_addr[*] mc_rd_req_tag[*] mc_rd_ready mc_wr_valid mc_wr_addr[*] mc_wr_data[*] mc_wr_strb[*] mc_wr_last mc_wr_tag[*]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay {*}$core_outside -max 2000 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -max 2000 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [concat $core_outputs $core_scan_outputs]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# crossings between clk_core and clk_reg
# The tester runs the two clocks from separate sources, and no chain crosses domains, so functional crossings keep the bound of one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No phase relation between the two clocks, so hold does not apply from clk_reg to clk_core.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The return direction keeps the same bound.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No phase relation between the two clocks, so hold does not apply from clk_core to clk_reg.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
