# joinville-dmap: cbr_demap

`cbr_demap` is one slice of an OTN mapper chip: a four-lane constant-bit-rate client demapper. It takes four backplane lanes of 32-bit words (OTU2 with STM-64, OTU2e with FC-1200, or one OTU3 with STM-256 striped over all four lanes), frames and descrambles each lane on its own recovered clock, deskews bonded lanes, demaps each ODU and delivers each client on the east edge with a phase-interpolator step code. A register ring on the north edge configures it. It is built in ASAP7 with OpenROAD-flow-scripts for a 1.125 GHz core clock, with 16 SRAM macros.

<img src="runs/r08_layout.png" alt="clock tree database, run r08" width="240">

The design is **not signed off**. The RTL and the outline are frozen. A routed database of the earlier flow (run r06) went through the final stage to GDS and a whole `signoff run` in both modes: 25 checks passed and IR, slack, electrical and record failed, each listed in `signoff/pending` with its cause. The current flow (run r08) reached detailed routing, where the router stopped at 142 violations on the double-width core trunk nets; with the rule changed to double spacing only, a second detailed route of its global-routed database converged to no violation. Its first ECO stage read setup -24.0 ps with extracted parasitics, but the stage does not work yet (its repair did not see the miss and its router rerouted the whole design, reaching 2 million violations before it was stopped), so r08 has no final database or sign-off run.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup | 1.125 GHz, WNS >= 0 at sign-off | -5.8 ps at sign-off, SS, one path (r06, stock tree); +1.5 ps at global route with the current tree (r08) | r06 at 5f676e0, r08 at 4f3c14e |
| lane clocks, ring clock | 346.8 MHz, 200 MHz | over +1.3 ns at global route | r08, 4f3c14e |
| hold, func | clean at SS and FF | clean at sign-off on SS, TT and FF | r06, 5f676e0 |
| shift mode | clean at SS and FF | setup clean; hold -25.0 ps SS, -21.2 ps FF at the core reset synchronizer's first stage (r06 flow did not time it; the current flow repairs it) | r06, 5f676e0 |
| core insertion delay, skew | at most 350 ps, 80 ps | current tree: 278.5 to 309.0 ps, 30.5 ps at SS, global route parasitics (r08); stock tree, routed: 330.1 to 409.0 ps, 78.9 ps (r06, `make clock-report` fails) | r08 at 4f3c14e, r06 |
| lane insertion delay, skew | at most 350 ps, 80 ps | 131 to 185 ps, 14 to 53 ps at SS, global route parasitics | r08, 4f3c14e |
| Gray pointer buses | 500 ps, 200 ps spread | worst 171.3 ps, spread 56.1 ps at SS, 88.5 ps and 29.5 ps at FF, extracted (`make gray-report`) | r06 final database |
| SLVT share | at most 25% of cells | 5.0% of logic cells (`make slvt-share`); 8.4% of cells in the r08 netlist | r06 final database, r08 synthesis |
| starting utilization | 53% | 53.1% at detailed placement (r06 and r08), 56.9% on the r06 final database (`make utilization`) | r06, r08 |
| static IR drop | at most 3% per rail | 7.07% VDD, 5.30% VSS at the register files (missed; grid fix committed, not yet routed) | r06 sign-off |
| power | estimate 60 to 80 mW | 118.8 mW on the workload (sign-off, SRAMs at their stated power) | r06 sign-off |
| DRC, LVS | clean | pass | r06 sign-off |
| gate-level simulation | every bench run on both netlists | 22 of 22 | r06 sign-off |
| size | about 52,000 placed instances (estimate), ceiling 104,000 | 81,259 synthesized cells; 98,492 instances after the clock tree | r08, r06 |
| throughput | bench_accept_pct at least 30.5 | 30.82 | bench, f2e79e5 |
| testbench | every run passes, all runs under 40 s | 11 of 11 runs pass, 26.5 s of simulation | bench, f2e79e5 |
| coverage | 90% of lines and branches | 99.35% of lines, 99.46% of branches | coverage, f2e79e5 |
| mutants | 26 of 30 and 14 of 20 in control logic | 29 of 30 and 18 of 20 | mutants, f2e79e5 |

Figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The design is 1.6 times the size estimate because the estimate left out the FC-1200 expansion chain in all four channels and the three overhead banks per channel; `runs/r02_fc_shrink.rst` gives the breakdown.

## What is closed and what is open

Closed: specification, interface and review notes (`doc/`), the reference model and generated test cases, the full RTL (frozen), the testbench with its coverage and mutant bars, a four-state power-up simulation in Icarus (`make four-state`), constraints for the func and shift modes and for the flow, the listed clock-domain crossings (sign-off crossings pass on the r06 routed database), feed points from the bump pads, the flow to GDS without the ECO stage (r06), hand-off views (`make handoff`), 13 scan chains stitched by location with a shift simulation through every chain (`make scan-check`, passes on the r06 final netlist), and the project reports for Gray pointers, SLVT share, utilization and the clock trees, each seen failing once on a bad input (the clock report fails on r06's stock tree).

Open: a working ECO stage (`make final` and `make signoff` pass through it, so they stop there until it is fixed), and a signed-off database of the current flow (r08 is routed; its final stage and sign-off come next), IR drop (grid fix not yet routed), the slack and electrical misses of r06 (fixes in the flow, not yet signed off), `runs/signoff.csv`, and the project reports on a routed database of the current flow. Open items stand in `signoff/pending`, the project's own under keys without a colon.

## Tools

The project needs the machine's installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 PDK, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and docutils.

## Test command

    make ci

This runs the model self-test and case check, `signoff run signoff/cbr_demap.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` calls the same steps one by one.

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages, each rerun when its inputs' content changes |
| `make cts`, `route`, `eco`, `final` | later stages, to GDS; `eco` repairs the last setup and hold misses on the routed database with extracted parasitics |
| `make signoff` | everything to GDS, then the whole sign-off run and the project reports |
| `make gray-report`, `slvt-share`, `utilization`, `clock-report`, `scan-check`, `four-state` | the project's own reports |
| `make handoff` | hand-off views of the final database: GDS, LEF abstract, netlist, SPEF, a timing model per corner and the mode constraints |
| `make picture` | layout picture of the placed design |
| `python3 -m model.make_cases` | regenerates `tests/cases/` |

Build output goes to `build/`. Runs are recorded in `runs/runs.rst`.
