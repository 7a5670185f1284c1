include = "signoff/edec.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/edec/base/1_2_yosys.v"
def = "$flow/results/asap7/edec/base/6_final.def"
gds = "$flow/results/asap7/edec/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/edec_capture.sdc"]

# Scan ports exist in the RTL, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches where a chain passes from apb_pclk registers to clk registers
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the apb_pclk and clk parts of a chain"
