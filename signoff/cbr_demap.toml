include = "signoff/cbr_demap.limits.toml"
design = "design.json"

# A run of another build folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/cbr_demap/results/1_synth.v"
odb = "$build/cbr_demap/results/6_final.odb"
gds = "$build/cbr_demap/results/6_final.gds"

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

# Functional mode never shifts, but the stitched chains make the scan ports real paths. Their budget is
# 40% of the period of the chain's own clock (lane 1.153 ns, core 0.356 ns, ring 2.0 ns), as in shift mode;
# the core figure is the tightest and binds all of them here.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after synthesis. Functional behaviour is compared with scan_en low."
