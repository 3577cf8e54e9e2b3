include = "signoff/jihlava_nfc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/jihlava_nfc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jihlava_nfc/base/6_final.odb"
gds = "build/flow/results/asap7/jihlava_nfc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jihlava_nfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jihlava_nfc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_h_n", "rst_q_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"
