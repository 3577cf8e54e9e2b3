include = ["signoff/jihlava_nfc.limits.toml", "signoff/jihlava_nfc.power.toml"]
design = "design.json"
patience = 4

# A second flow folder is judged with -D work=FOLDER.
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/jihlava_nfc/base/1_2_yosys.v"
odb = "$work/results/asap7/jihlava_nfc/base/6_final.odb"
gds = "$work/results/asap7/jihlava_nfc/base/6_final.gds"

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

# PORT BUDGETS THAT THE LOCKED LIMITS LEAVE OPEN
# These are the specification's own figures: interrupts with the other clk_h
# ports on the north edge, the divider alignment input with the codec ports on
# clk_core, and the scan ports at 40% of the scan_clk period in shift mode.
[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "clk_div_sync"
modes = ["func"]
input_ns = [0.0, 0.4]

# In functional mode the scan inputs are static and scan_out is driven low;
# the SDC times them against clk_core like the other west-edge inputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clk_core keeps running in shift mode because the divider flops are not
# scanned and stay on it.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]
