# Metal-only ECO trial on the routed block: a spare inverter pair on one net
include = "signoff/peipus_se.limits.toml"
design = "design.json"

[files]
synth = "build/peipus_se/eco_trial/7_metal_eco.v"
def = "build/peipus_se/eco_trial/7_metal_eco.def"
gds = "build/peipus_se/eco_trial/7_metal_eco.gds"

[frozen]
start = "build/peipus_se/eco_trial/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change reconnects spare cells and moves no cell, so the base layers, the pins and the outline of the routed block must stay as they were"

[[mode]]
name = "func"
sdc = ["constraints/peipus_se_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/peipus_se_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"
