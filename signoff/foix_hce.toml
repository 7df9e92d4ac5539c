# foix_hce, flat: what follows the implementation
include = "signoff/foix_hce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/foix_hce.sdc", "constraints/func.sdc"]

# scan shift, both clocks at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/foix_hce.sdc", "constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the kit ships only an empty stub for this one
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# management crossing
[[crossing]]
scheme = "synchroniser"
from = ["cross_req", "cross_ack", "cross_mgmt_alive", "cross_core_alive"]
reason = "req, ack and the two alive flags each pass a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["cross_write", "cross_addr", "cross_wdata", "cross_rdata", "cross_error"]
reason = "each bundle is held stable from before its req or ack rises until the other side's answer, and is taken only on the synchronized req or ack"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset port is synchronized by two flops in its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["birsp_opcode[2]", "birsp_opcode[3]", "h2d_req_opcode[2]", "h2d_rsp_opcode[1]", "h2d_data_poison",
  "h2d_rsp_rsppre", "h2d_req_uqid[6]", "h2d_req_uqid[7]", "h2d_req_uqid[8]", "h2d_req_uqid[9]",
  "h2d_req_uqid[10]", "h2d_req_uqid[11]", "h2d_rsp_rspdata[6]", "h2d_rsp_rspdata[7]",
  "h2d_rsp_rspdata[8]", "h2d_rsp_rspdata[9]", "h2d_rsp_rspdata[10]", "h2d_rsp_rspdata[11]"]
reason = "opcode bits above the codes sent, poison and RspPre always 0, and UQID and pull-index bits above the 40 pending entries"

[[allow]]
what = "unread_input"
names = ["d2h_req_nt"]
reason = "the non-temporal hint is ignored"
