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
