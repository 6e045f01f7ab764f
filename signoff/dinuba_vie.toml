include = "signoff/dinuba_vie.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dinuba_vie/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dinuba_vie/base/6_final.odb"
gds = "build/flow/results/asap7/dinuba_vie/base/6_final.gds"

# Functional mode holds scan_en at 0 by case analysis; shift mode at 1.
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "reset pins are asynchronous and each passes a two-flop synchronizer in its own domain"
