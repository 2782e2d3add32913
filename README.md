# joinville-dmap: cbr_demap

`cbr_demap` is one slice of an OTN mapper chip: a four-lane constant-bit-rate client demapper. It takes four backplane lanes of 32-bit words (OTU2 with STM-64, OTU2e with FC-1200, or one OTU3 with STM-256 striped over all four lanes), frames and descrambles each lane on its own recovered clock, deskews bonded lanes, demaps each ODU and delivers each client on the east edge with a phase-interpolator step code. A register ring on the north edge configures it. It is built in ASAP7 with OpenROAD-flow-scripts for a 1.125 GHz core clock, with 16 SRAM macros.

<img src="runs/r09_layout.png" alt="final database, run r09" width="240">

The design is **not signed off**. The RTL and the outline are frozen. Run r09 built the current flow from a clean folder, routed it to no router violation and took it through the ECO stage, the final stage, GDS and a whole `signoff run --record` in both modes: every timing item passed (setup +19.6 ps, hold +6.3 ps at sign-off), and so did gate-level simulation, crossings, equivalence, power and the macro, grid and placement checks. IR drop (3.78% VDD at the register files, limit 3%), slew on the scan_mode net (4 pins, 361.6 ps at SS), clock slew at TT (16 pins, 64.6 ps on one leaf) stay open in `signoff/pending`. That run also found that the ECO stage dropped the router's patches and that the GDS writer joined short wire ends. With both fixed in the flow, a second final stage passed every router rule (`signoff run --only routing,drc,lvs`) and a third passed LVS and DRC (`--only lvs,drc`); see `runs/r09_eco_and_signoff.rst`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup | 1.125 GHz, WNS >= 0 at sign-off | +19.6 ps at sign-off (func and shift, SS, TT, FF all pass) | r09, flow at 1666379 |
| lane clocks, ring clock | 346.8 MHz, 200 MHz | over +1.2 ns, extracted (`make clock-report`) | r09 final database |
| hold, func and shift | clean at SS and FF | +6.3 ps at sign-off; the shift-mode miss of r06 at the core reset synchronizer is gone | r09 |
| core insertion delay, skew | at most 350 ps, 80 ps | 276.9 to 308.5 ps, 31.5 ps at SS; 186.3 to 218.9 ps at FF, extracted (`make clock-report` passes in both modes) | r09 final database |
| lane insertion delay, skew | at most 350 ps, 80 ps | 118.9 to 142.1 ps, at most 22.5 ps skew at SS, extracted | r09 final database |
| clock slew | sign-off's 60 ps at TT | 64.6 ps at 16 flop clock pins of one core tree leaf (missed, pending) | r09 sign-off |
| signal slew | 320 ps | 361.6 ps at 4 loads of the scan_mode port buffer (missed, pending); r08 had 107 pins up to 498 ps | r09 sign-off |
| Gray pointer buses | 500 ps, 200 ps spread | worst 178.9 ps, spread 57.1 ps at SS; 89.6 ps and 26.7 ps at FF, extracted (`make gray-report`) | r09 final database |
| SLVT share | at most 25% of cells | 6.3% of 91,163 logic cells (`make slvt-share`) | r09 final database |
| starting utilization | 53% | 53.3% at detailed placement, 55.8% on the final database (`make utilization`) | r09 |
| static IR drop | at most 3% per rail | 3.78% VDD (26.5 mV), 3.55% VSS (24.8 mV), at the register files (missed, pending); r06 had 7.07% and 5.30% | r09 sign-off |
| power | estimate 60 to 80 mW | 117.4 mW on the workload (sign-off, SRAMs at their stated power) | r09 sign-off |
| DRC, LVS, router rules | clean | pass: router rules on the second final database (flow at c4483cd), LVS and DRC on the third (flow at c95e04f) | r09 |
| gate-level simulation | every bench run on both netlists | 22 of 22 | r09 sign-off |
| size | about 52,000 placed instances (estimate), ceiling 104,000 | 81,275 synthesized cells; 97,257 instances on the final database (91,163 logic cells, 6,078 taps, 16 macros) | r09 |
| throughput | bench_accept_pct at least 30.5 | 30.82 | bench, f2e79e5 |
| testbench | every run passes, all runs under 40 s | 11 of 11 runs pass, 26.5 s of simulation | bench, f2e79e5 |
| coverage | 90% of lines and branches | 99.35% of lines, 99.46% of branches | coverage, f2e79e5 |
| mutants | 26 of 30 and 14 of 20 in control logic | 29 of 30 and 18 of 20 | mutants, f2e79e5 |

Figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The design is 1.6 times the size estimate because the estimate left out the FC-1200 expansion chain in all four channels and the three overhead banks per channel; `runs/r02_fc_shrink.rst` gives the breakdown.

## What is closed and what is open

Closed: specification, interface and review notes (`doc/`), the reference model and generated test cases, the full RTL (frozen), the testbench with its coverage and mutant bars, a four-state power-up simulation in Icarus (`make four-state`), constraints for the func and shift modes and for the flow, the listed clock-domain crossings, feed points from the bump pads, the flow from RTL to GDS with an ECO stage that mends setup and hold by threshold-voltage swaps on the routed database (`make final`), timing at sign-off in both modes at SS, TT and FF, hand-off views (`make handoff`, all eight written from r09's second final database), 13 scan chains stitched by location with a shift simulation through every chain (`make scan-check`), and the project reports for Gray pointers, SLVT share, utilization and the clock trees, each seen failing once on a bad input; all pass on the r09 final database.

Open: static IR drop at the four register files, the slew of the scan_mode net, the clock slew of one core tree leaf at TT, repairs that need new cells in the ECO stage (the router does not keep the untouched nets), and a whole sign-off run on one database of the current flow with every check on it (r09's routing was rerun on its second final database, lvs and drc on its third). Open items stand in `signoff/pending`, the project's own under keys without a colon.

## Tools

The project needs the machine's installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 PDK, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and docutils.

## Test command

    make ci

This runs the model self-test and case check, `signoff run signoff/cbr_demap.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` calls the same steps one by one.

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages, each rerun when its inputs' content changes |
| `make cts`, `route`, `eco`, `final` | later stages, to GDS; `eco` mends the last setup and hold misses on the routed database by threshold-voltage swaps, timed with extracted parasitics |
| `make signoff` | everything to GDS, then the whole sign-off run and the project reports |
| `make gray-report`, `slvt-share`, `utilization`, `clock-report`, `scan-check`, `four-state` | the project's own reports |
| `make handoff` | hand-off views of the final database: GDS, LEF abstract, netlist, SPEF, a timing model per corner and the mode constraints |
| `make picture` | layout picture of the placed design (`PICTURE_STAGE=6_final` for the final one) |
| `python3 -m model.make_cases` | regenerates `tests/cases/` |

Build output goes to `build/`. Runs are recorded in `runs/runs.rst`.
