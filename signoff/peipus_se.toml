include = "signoff/peipus_se.limits.toml"
design = "design.json"

[files]
synth = "build/peipus_se/results/1_synth.v"
def = "build/peipus_se/results/6_final.def"
gds = "build/peipus_se/results/6_final.gds"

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
