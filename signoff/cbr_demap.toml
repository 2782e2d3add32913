include = "signoff/cbr_demap.limits.toml"
design = "design.json"

[files]
synth = "build/cbr_demap/results/1_synth.v"
odb = "build/cbr_demap/results/6_final.odb"
gds = "build/cbr_demap/results/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cbr_demap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbr_demap_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_32x46"
model = ["tests/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after synthesis. Functional behaviour is compared with scan_en low."
