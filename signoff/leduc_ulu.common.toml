# The design, modes, macros, scan, crossings, allowed exceptions, power and
# port budgets of the level, included by signoff/leduc_ulu.toml.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "reset ports are asynchronous and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.cross_ack", "u_regs.u_front.cross_req"]
reason = "the register port's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.cross_rdata"]
reason = "read data is held while the acknowledge is up and taken only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.cross_write", "u_regs.u_front.cross_wdata", "u_regs.u_front.cross_addr"]
reason = "the access is held while the request is up and taken only after the synchronized request rises"

[[allow]]
what = "constant_output"
names = ["fab_cpl_data[14]", "fab_cpl_data[15]"]
reason = "reserved bits of the completion, 0 by the interface"

[[allow]]
what = "unread_input"
names = ["fab_req_hdr[4]", "fab_req_hdr[5]", "fab_req_hdr[6]", "fab_req_hdr[7]", "reg_addr[0]", "reg_addr[1]"]
reason = "reserved bits of the request header and the byte offset of a register address, ignored by the interface"

[[allow]]
what = "unread_input"
names = ["mc_pc_tag[12]", "mc_pc_tag[13]", "mc_rd_tag[7]", "mc_rd_tag[8]", "mc_rd_tag[9]", "mc_rd_tag[10]", "mc_rd_tag[11]", "mc_rd_tag[12]", "mc_rd_tag[13]", "mc_rd_tag[14]", "mc_rd_tag[15]"]
reason = "tag bits that the block always sends as 0, so it need not read them back"

[power]
workload = "test=workload"

# the locked port budgets cover the functional interfaces; these cover the scan
# and test ports and give every port its driver and load in both modes
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
