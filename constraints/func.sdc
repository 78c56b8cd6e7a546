# clocks
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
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
# scan_en is 0 in functional mode: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional mode: the reset synchronizers drive the internal resets.
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# fabric links
set fabric_inputs [get_ports {fab_req_valid fab_req_sop fab_req_hdr[*] fab_req_data[*] fab_cpl_ready}]
set fabric_outputs [get_ports {fab_req_credit fab_cpl_valid fab_cpl_data[*]}]
set_input_delay {*}$core_outside -max 360 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 360 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# memory-controller channels
set media_inputs [get_ports {mc_rd_req_ready mc_rd_valid mc_rd_data[*] mc_rd_tag[*] mc_rd_last mc_wr_ready mc_pc_valid mc_pc_tag[*]}]
set media_outputs [get_ports {mc_rd_req_valid mc_rd_req_addr[*] mc_rd_req_tag[*] mc_rd_ready mc_wr_valid mc_wr_addr[*] mc_wr_data[*] mc_wr_strb[*] mc_wr_last mc_wr_tag[*]}]
set_input_delay {*}$core_outside -max 285 $media_inputs
set_input_delay {*}$core_outside -min 0 $media_inputs
set_output_delay {*}$core_outside -max 285 $media_outputs
set_output_delay {*}$core_outside -min 0 $media_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 1800 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 1800 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan ports, chains 0 to 14 on clk_core and chain 15 on clk_reg
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 360 $core_scan_ports
set_input_delay {*}$core_outside -min 0 $core_scan_ports
set_output_delay {*}$core_outside -max 360 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 1800 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 1800 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# resets
# rst_core_n is asynchronous and reaches only the first stages of its two synchronizers, on clk_core and on clk_reg. One core period keeps the wire short enough to settle within the first sampling cycle of either.
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_core_n]
# rst_core_n has no hold relation to either clock, since the synchronizers resolve it.
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous and reaches only the first stage of its synchronizer here, bounded by one clk_reg period.
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_reg_n]
# rst_reg_n has no hold relation to clk_reg, since the synchronizer resolves it.
set_false_path -hold -from [get_ports rst_reg_n]

# crossings between clk_core and clk_reg
# The register-port handshake holds its request, address and data until the far side acknowledges, so each bit only has to arrive within one core cycle of the others.
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks have no phase relation, so hold does not apply from clk_reg to clk_core.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge and read data are held by the same handshake on the way back, bounded like the request.
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks have no phase relation, so hold does not apply from clk_core to clk_reg.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
