include = ["signoff/cbr_demap.limits.toml", "signoff/cbr_demap.bumps.toml"]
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

# CROSSINGS

# Scan mode takes the resets straight from the pins, and shift mode times them as inputs on their own clocks.
[[crossing]]
scheme = "reset"
from = ["lane*_rst_n", "core_rst_n"]
to = ["g_lane[*].u_reset.u_sync.stage1", "u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "Lane and core resets are asynchronous at the pins and enter through a two-flop reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ebuf.wr_ptr", "g_lane[*].u_ebuf.rd_ptr"]
to = ["g_lane[*].u_ebuf.u_sync_wr_ptr.stage1", "g_lane[*].u_ebuf.u_sync_rd_ptr.stage1"]
reason = "Elastic buffer pointers are 6-bit Gray counts that step by one, each bit into its own two-flop synchronizer."

# Synthesis merges the four equal core reset state registers into one, which then feeds every lane.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ebuf.wr_in_reset", "g_lane[*].u_ebuf.rd_in_reset"]
to = ["g_lane[*].u_ebuf.u_sync_lane_reset.stage1", "g_lane[*].u_ebuf.u_sync_core_reset.stage1"]
reason = "Each side's reset state is a level that the other side of the elastic buffer synchronizes to start its flush."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.lane_enable", "u_ring_regs.chan_enable"]
to = ["g_lane[*].u_config.u_enable_sync.stage1", "g_config[*].u_config.u_enable_sync.stage1"]
reason = "Lane and channel enables are levels from the ring registers that qualify the configuration capture."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.g_lane[*].u_source.req", "u_ring_regs.u_core_source.req"]
to = ["g_lane[*].u_status.u_req_sync.stage1", "u_core_status_port.u_req_sync.stage1"]
reason = "Status read requests are toggles, held until acknowledged."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_status.ack", "u_core_status_port.ack"]
to = ["u_ring_regs.g_lane[*].u_source.u_ack_sync.stage1", "u_ring_regs.u_core_source.u_ack_sync.stage1"]
reason = "Status read acknowledges are toggles, held until the next request."

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.bonded", "u_ring_regs.chan_client", "u_ring_regs.nominal", "u_ring_regs.loop_gain"]
to = ["g_lane[*].u_config.word", "g_config[*].u_config.word"]
reason = "Configuration is loaded only while the synchronized enable is low, and the ring refuses writes while the unit is enabled."

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.g_lane[*].u_source.addr", "u_ring_regs.u_core_source.addr", "u_ring_regs.u_core_source.snap"]
to = ["g_lane[*].u_status.addr", "u_core_status_port.addr", "u_core_status_port.snap_flag"]
reason = "Request address and snapshot flag are held while the request is open and loaded on the synchronized request toggle."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_status.ack_data", "g_lane[*].u_status.ack_valid", "u_core_status_port.ack_data", "u_core_status_port.ack_valid"]
to = ["u_ring_regs.g_lane[*].u_source.rdata", "u_ring_regs.g_lane[*].u_source.answered", "u_ring_regs.u_core_source.rdata", "u_ring_regs.u_core_source.answered"]
reason = "Read data and its valid flag are held until the next request and loaded on the synchronized acknowledge toggle."
