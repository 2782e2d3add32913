# joinville-dmap: cbr_demap

`cbr_demap` is one slice of an OTN mapper chip: a four-lane constant-bit-rate client demapper. It takes four backplane lanes of 32-bit words (OTU2 with STM-64, OTU2e with FC-1200, or one OTU3 with STM-256 striped over all four lanes), frames and descrambles each lane on its own recovered clock, deskews bonded lanes, demaps each ODU and delivers each client on the east edge with a phase-interpolator step code. A register ring on the north edge configures it. It is built in ASAP7 with OpenROAD-flow-scripts for a 1.125 GHz core clock, with 16 SRAM macros.

<img src="runs/r12_layout.png" alt="final database, run r12" width="240">

The design is signed off. `make signoff NUM_CORES=12` from a clean checkout of commit 813a1c9 (run r13) rebuilt it to GDS in 3 h 43 min, and `signoff run` (no --only) on that database gave **SIGNOFF PASS** (29 checks, the recorded figures compared, no sign-off row pending), with every project report passed. The same whole run from the checkout at b55daf1, whose testbench has the twelfth run `reset_sweep`, passed as well. r13's final netlist is byte for byte that of run r12, on which the hand-off views were written. See `runs/r13_clean_make_signoff.rst` and `runs/r12_gate_leaves_beside.rst`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup | 1.125 GHz, WNS >= 0 at sign-off | +20.1 ps at sign-off (func and shift, SS, TT, FF all pass) | r12, 8b11e70 |
| lane clocks, ring clock | 346.8 MHz, 200 MHz | over +1.2 ns at SS, extracted (`make clock-report`) | r12 |
| hold, func and shift | clean at SS and FF | +8.3 ps at sign-off | r12 |
| core insertion delay, skew | at most 350 ps, 80 ps | 291.2 to 320.3 ps, 29.1 ps skew at SS; 193.4 to 221.0 ps at FF, extracted (`make clock-report` passes in both modes); SRAM clock pins 299 to 313 ps at SS | r12 |
| lane insertion delay, skew | at most 350 ps, 80 ps | 118.4 to 165.5 ps, at most 42.2 ps skew at SS, extracted | r12 |
| clock slew | sign-off's 60 ps at TT | pass, worst 44.0 ps; r10 had 7 pins at 63.3 ps | r12 sign-off |
| signal slew | 320 ps | pass, worst 222 ps at SS; r09 had 4 pins at 361.6 ps on the scan_mode net | r12 sign-off |
| Gray pointer buses | 500 ps, 200 ps spread | worst 150.7 ps, spread 32.4 ps at SS, extracted (`make gray-report`) | r12 |
| SLVT share | at most 25% of cells | 7.3% of 92,850 logic cells (`make slvt-share`) | r12 |
| starting utilization | 53% | 53.3% at detailed placement, 56.4% on the final database (`make utilization`) | r10 placement, r12 final |
| static IR drop | at most 3% per rail | pass: 2.71% VDD (19.0 mV), 2.27% VSS (15.9 mV), at the register files; r09 had 3.78% and 3.55% | r12 sign-off |
| power | estimate 60 to 80 mW | 118.5 mW on the workload (sign-off, SRAMs at their stated power) | r12 sign-off |
| DRC, LVS, router rules | clean | pass, all on one database (the deck on 84 of the die's 416 windows, as sign-off draws them; its 85,453 markers in 17 rules that stock blocks also break are not judged) | r12 sign-off |
| gate-level simulation | every bench run on both netlists | 24 of 24 (12 runs on the synthesized and the final netlist, each from three random starts and from all ones) | sign-off at b55daf1 on r13 |
| size | about 52,000 placed instances (estimate), ceiling 104,000 | 81,259 synthesized cells; 98,944 instances on the final database (92,850 logic cells, 6,078 taps, 16 macros) | r12 |
| throughput | bench_accept_pct at least 30.5 | 30.82 | bench, f2e79e5 |
| testbench | every run passes, all runs under 40 s | 12 of 12 runs pass, 26.9 s of simulation (`reset_sweep` resets every domain in every cycle of a pointer transfer); gate-level 24 of 24 from random starts | sign-off at b55daf1 on r13 |
| coverage | 90% of lines and branches | 99.35% of lines, 99.46% of branches | sign-off at b55daf1 |
| mutants | 26 of 30 and 14 of 20 in control logic | 29 of 30 and 18 of 20 | sign-off at b55daf1 |

Figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The design is 1.6 times the size estimate because the estimate left out the FC-1200 expansion chain in all four channels and the three overhead banks per channel; `runs/r02_fc_shrink.rst` gives the breakdown.

## What is closed and what is open

Closed: specification, interface and review notes (`doc/`), the reference model and generated test cases, the full RTL (frozen), the testbench with its coverage and mutant bars, a four-state power-up simulation in Icarus (`make four-state`), constraints for the func and shift modes and for the flow, the listed clock-domain crossings, feed points from the bump pads, the flow from RTL to GDS with an ECO stage that mends setup and hold by threshold-voltage swaps on the routed database (`make final`), the whole sign-off in both modes at SS, TT and FF (SIGNOFF PASS on r12, and on r13 from a clean `make signoff`), hand-off views (`make handoff`, all eight written from r12's final database), 13 scan chains stitched by location with a shift simulation through every chain (`make scan-check`), and the project reports for Gray pointers, SLVT share, utilization and the clock trees, each seen failing once on a bad input; all pass on r12's final database.

Open: repairs that need new cells in the ECO stage (`ECO_ROUTE=1`) are off in the release flow. Each such ECO makes the router lay every net again (a whole detailed route at about 38 GB), and on r13's database both attempts stopped with DRT-1231 in the third pass (run r15, `runs/r15_eco_new_cells.rst`). Nothing stands in `signoff/pending`. The figures in the table are r12's and equal r13's.

## Tools

The project needs the machine's installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 PDK, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and docutils.

## Test command

    make ci

This runs the model self-test and case check, `signoff run signoff/cbr_demap.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` installs what the steps need and runs them in two groups side by side (the function steps, and the flow with its checks), each step with a log of its own.

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages, each rerun when its inputs' content changes |
| `make cts`, `route`, `eco`, `final` | later stages, to GDS; `eco` mends the last setup and hold misses on the routed database by threshold-voltage swaps, timed with extracted parasitics |
| `make signoff` | everything to GDS, then the whole sign-off run with the release bars (`--release`) and the project reports |
| `make gray-report`, `slvt-share`, `utilization`, `clock-report`, `scan-check`, `four-state` | the project's own reports |
| `make handoff` | hand-off set of the final database: GDS, LEF abstract, netlist, SPEF, a timing model per corner, the mode constraints, the Gray pointer report per corner and the clock table per mode and corner |
| `make model-compare` | the timing models in a one-instance wrapper against the flat block, per corner |
| `make hold-classes`, `power-classes` | hold endpoints and buffers by class, and the workload power by class |
| `make picture` | layout picture of the placed design (`PICTURE_STAGE=6_final` for the final one) |
| `python3 -m model.make_cases` | regenerates `tests/cases/` |

Build output goes to `build/`. Runs are recorded in `runs/runs.rst`. The placer and router give the same result only at the same thread count: runs r10, r12 and r13 used `NUM_CORES=12` (the default is 4), so `make signoff NUM_CORES=12` repeats them.
