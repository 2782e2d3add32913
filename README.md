# joinville-dmap: cbr_demap

`cbr_demap` is one slice of an OTN mapper chip: a four-lane constant-bit-rate client demapper. It takes four backplane lanes of 32-bit words (OTU2 with STM-64, OTU2e with FC-1200, or one OTU3 with STM-256 striped over all four lanes), frames and descrambles each lane on its own recovered clock, deskews bonded lanes, demaps each ODU and delivers each client on the east edge with a phase-interpolator step code. A register ring on the north edge configures it. It is built in ASAP7 with OpenROAD-flow-scripts for a 1.125 GHz core clock, with 16 SRAM macros.

<img src="runs/r19_layout.png" alt="final database, run r19" width="240">

The design is signed off, and this is release 1.0. Run r19 is `make signoff NUM_CORES=12` from a clean checkout of commit 2d85989, the RTL repaired for the G.709 fixed-stuff columns, the client buffer's restart with each run, LOF timing and one enable for the bonded channels. Its release run, in the same checkout at commit 4599f9b (same RTL, constraints, flow and sign-off configuration, with the stale clock-slew rows of `signoff/pending` removed), gave **SIGNOFF PASS** with the release bars, and every project report and the hand-off set passed. See `runs/r19_new_layout.rst`. The commits after 4599f9b change documents, run records and the CI floorplan check, factor one repeated testbench step and one step of the clock script, and add reset-value checks to two bench runs (configuration registers after ring reset, GFP header errors after each restart); the bench, `make bench-extra` and the clock report of r19 gave the same results after that, with the RTL unchanged. Run r20, `make signoff NUM_CORES=12` from a clean checkout of d5fb0b4, rebuilt r19's database with every sign-off figure the same, and gave SIGNOFF PASS with gate-level simulation of the new checks 24 of 24 (`runs/r20_bench_reset_checks.rst`). `signoff/pending` and `tb/pending` hold no row, since nothing misses. No ECO script or metal patch was written for an earlier layout, so none is kept beside the flow: the ECO stage of the flow (threshold-voltage swaps on the routed database) ran on r19 and swapped no cell.

## Targets and results

Figures are r19's (commit 2d85989, release run at 4599f9b) unless the row names another run.

| target | specification | measured on r19 |
|---|---|---|
| core_clk setup | 1.125 GHz, WNS >= 0 at sign-off | +24.1 ps (func, SS); every setup item passes in func and shift at SS, TT and FF |
| lane clocks, ring clock | 346.8 MHz, 200 MHz | over +1.25 ns of setup at SS, extracted (`make clock-report`) |
| hold, func and shift | clean at SS and FF | +5.9 ps (FF) |
| core insertion delay, skew | at most 350 ps, 80 ps, at SS with OCV | latest late arrival 321.9 ps, earliest early 247.6 ps, so 74.3 ps of skew with the whole OCV spread at SS; 172.1 to 228.5 ps at FF |
| lane insertion delay, skew | at most 350 ps, 80 ps | latest late arrival 152.7 ps, skew at most 35.8 ps at SS |
| clock slew | sign-off's 60 ps at TT | 51.9 ps, every one of 22,290 register clock pins passes |
| signal slew | 320 ps | pass, worst 247 ps at SS |
| Gray pointer buses | 500 ps, 200 ps spread | worst 187.8 ps, spread 68.8 ps at SS (`make gray-report`, and per bit in the hand-off set) |
| SLVT share | at most 25% of cells | 9.9% of 92,295 logic cells |
| starting utilization | 53% | 53.5% at detailed placement, 56.3% on the final database |
| outline | die 40,720 to 40,760 um2 | 40,740 um2 (159.84 um x 254.88 um), goal passes |
| static IR drop | at most 3% per rail | 2.70% VDD (18.9 mV), 2.28% VSS (15.9 mV) |
| power | estimate 60 to 80 mW | 117.3 mW on the workload at TT; sign-off adds each SRAM's stated power to its Liberty power, so the SRAMs are 93.7 mW |
| DRC, LVS, router rules | clean | pass (the deck's 85,012 markers in rules that stock blocks also break are not judged) |
| gate-level simulation | every bench run on both netlists | 24 of 24, each run from three random starts and from all ones; 24 of 24 again on r20 (d5fb0b4) with the reset-value checks |
| size | about 52,000 placed instances (estimate), ceiling 104,000 | 81,411 synthesized cells, 92,295 logic cells on the final database; 16 bits would give 100,254 (r14) |
| throughput | bench_accept_pct at least 30.5 | 30.82 |
| testbench | every run passes, all runs under 40 s | 12 of 12 runs pass, 29.0 s of simulation in the release run; with the reset-value checks 12 of 12 in 18.7 s (`make bench` at f7794f0) and 18.9 s (r20); `make bench-extra` 6 of 6 |
| coverage | 90% of lines and branches | 99.36% of lines, 99.47% of branches |
| mutants | 26 of 30 and 14 of 20 in control logic | 29 of 30 and 18 of 20 |
| CI | about 20 minutes | 11.2 min: `.ci/run` in a clean clone of 9d35956 with an empty HOME, 7 steps passed in 673 s |

Figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The design is 1.8 times the size estimate, because the estimate left out the FC-1200 expansion chain in all four channels and the three overhead banks per channel; `runs/r02_fc_shrink.rst` gives the breakdown. The insertion delay is judged on the late arrival with the constraints' 5% derates and driving cells, and the skew from the earliest early arrival to it, with no credit for the common part of the tree (`make clock-report`).

## What is closed and what is open

Closed: specification, interface and review notes and integration notes (`doc/`), the reference model and generated test cases, the full RTL (frozen again at 2d85989 after its repairs), the testbench with its coverage and mutant bars, its reset and restart runs (every domain alone and together, in bonded mode and with FC-1200, and the restart of the client buffer after each kind of drop-out) and `make bench-extra` (the bonded enable held back by a force, LOF at the 1,003,680th word, and a cut inside a 32-bit word at `CHANNEL_WIDTH` 16), a four-state power-up simulation in Icarus (`make four-state`), constraints for the func and shift modes and for the flow, the listed clock-domain crossings, feed points from the bump pads, the flow from RTL to GDS with an ECO stage that mends setup and hold by threshold-voltage swaps on the routed database (`make final`), the whole sign-off in both modes at SS, TT and FF, the hand-off set (`make handoff`: 14 files, with the Gray pointer report and the clock table) and its model check (`make model-compare`), 13 scan chains stitched by location with a shift simulation through every chain (`make scan-check`), and the project reports, each seen failing once on a bad input.

Open:

* Repairs that need new cells in the ECO stage (`ECO_ROUTE=1`) are off in the release flow. Each such ECO makes the router lay every net again (a whole detailed route at about 38 GB), and on r13's database both attempts stopped with DRT-1231 in the third pass (run r15, `runs/r15_eco_new_cells.rst`).
* The timing models carry no derate, and their single clock-to-output arc is optimistic for hold at the receiver (`doc/integration.rst`).
* The core clock skew with the whole OCV spread is 74.3 ps against 80 ps, the smallest margin of the clock targets.
* GFP delineation that keeps SYNC through a reset shows only as one extra count in GFP_HEC_ERR_COUNT. Read from the RTL, it would also hold CHAN_STATUS bit 1 at 1 until the first word of the new run, and no run reads that bit then.
* The cut inside a 32-bit word at `CHANNEL_WIDTH` 16 is tried with a lane reset only, not with five errored FAS words, and the output gearbox held empty while GFP is out of SYNC makes no difference that a run can see, because every GFP frame is a whole number of words (the specification's Verification section).

## Tools

The project needs the machine's installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 PDK, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and docutils.

## Test command

    make ci

This runs the model self-test and case check, `signoff run signoff/cbr_demap.toml --only lock,design,bench,coverage,mutants`, `make bench-extra`, the four-state simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` installs what the steps need and runs them in two groups side by side (the function steps, and the flow with its checks), each step with a log of its own. In a clean clone of 9d35956 with an empty HOME it passed in 673 s: the function group took 477 s (model check 2 s, bench with coverage and mutants 260 s, `make bench-extra` 195 s, four-state 20 s) and the flow group 673 s (synthesis to global placement 519 s, then its checks 68 s beside `signoff run --early` 154 s). The flow group sets the time.

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages, each rerun when its inputs' content changes |
| `make cts`, `route`, `eco`, `final` | later stages, to GDS; `eco` mends the last setup and hold misses on the routed database by threshold-voltage swaps, timed with extracted parasitics |
| `make signoff` | everything to GDS, then the whole sign-off run with the release bars (`--release`) and the project reports |
| `make gray-report`, `slvt-share`, `utilization`, `clock-report`, `scan-check`, `four-state` | the project's own reports |
| `make bench-extra` | the testbench runs that sign-off cannot hold: a force inside the design, the two LOF runs (about 30 s each) and a build at `CHANNEL_WIDTH` 16 |
| `make handoff` | hand-off set of the final database: GDS, LEF abstract, netlist, SPEF, a timing model per corner, the mode constraints, the Gray pointer report per corner and the clock table per mode and corner |
| `make model-compare` | the timing models in a one-instance wrapper against the flat block, per corner |
| `make hold-classes`, `power-classes` | hold endpoints and buffers by class, and the workload power by class |
| `make picture` | layout picture of the placed design (`PICTURE_STAGE=6_final` for the final one) |
| `python3 -m model.make_cases` | regenerates `tests/cases/` |

Build output goes to `build/`. Runs are recorded in `runs/runs.rst`. The placer and router give the same result only at the same thread count: runs r10, r12, r13, r16 and r19 used `NUM_CORES=12` (the default is 4), so `make signoff NUM_CORES=12` repeats them.
