include = "signoff/argentite_txr.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/synth.v"
odb = "build/flow/results/asap7/argentite_txr/$variant/6_final.odb"
gds = "build/flow/results/asap7/argentite_txr/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/argentite_txr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argentite_txr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# budgets of the specification for the ports that the locked limits leave out
[[timing.port]]
name = ["in_data", "in_side", "in_valid", "in_ready", "out_ready", "out_valid", "out_side", "out_data"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# reserved and unused port bits
[[allow]]
what = "unread_input"
names = ["in_side[9]", "in_side[10]", "in_side[11]", "in_side[12]", "in_side[13]", "in_side[14]", "in_side[15]"]
reason = "sideband bits 15:9 are reserved and ignored on input"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 23 (RC_DRAIN is the widest, 23:0)"

[[allow]]
what = "constant_output"
names = ["out_side[6]", "out_side[9]", "out_side[10]", "out_side[11]", "out_side[12]", "out_side[13]", "out_side[14]", "out_side[15]"]
reason = "the desc bit is 0 on the output and bits 15:9 are reserved, driven 0"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.release_q"]
reason = "core reset input, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst.release_q"]
reason = "register port reset input, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["stc_rst_n"]
to = ["u_stc_rst.release_q"]
reason = "STC reset input, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.release_q[1]", "u_stc_rst.release_q[1]", "u_stc_rst.hold_q[1]"]
reason = "a domain's reset state seen in another domain goes through a two-flop synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req", "u_regs.done", "u_stc.stc_gray_q"]
reason = "request and done toggles of the register handshake, and the Gray-coded STC count"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_write", "u_reg_port.req_addr", "u_reg_port.req_wdata"]
to = ["u_regs.write_q", "u_regs.addr_q", "u_regs.wdata_q"]
reason = "request fields are held from before the request toggles until it is acknowledged, and are taken when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.done_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held from before the done toggle and is taken when the synchronized done changes"
