# joinville-dmap: cbr_demap

`cbr_demap` is one slice of an OTN mapper chip: a four-lane constant-bit-rate client demapper. It takes four backplane lanes of 32-bit words (OTU2 with STM-64, OTU2e with FC-1200, or one OTU3 with STM-256 striped over all four lanes), frames and descrambles each lane on its own recovered clock, deskews bonded lanes, demaps each ODU and delivers each client on the east edge with a phase-interpolator step code. A register ring on the north edge configures it. It is built in ASAP7 with OpenROAD-flow-scripts for a 1.125 GHz core clock, with 16 SRAM macros.

<img src="runs/r07_layout.png" alt="clock tree database, run r07" width="240">

The design is **not signed off**. It has been placed and taken through the clock tree with the flow's own constraints (run r05), and a routing run of an earlier state of that flow is in detailed routing (run r06). No routed database, GDS or whole sign-off run exists yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup | 1.125 GHz, WNS >= 0 at sign-off | +5.9 ps after the clock tree (slow corner, placement parasitics); the core reset pin misses its 500 ps bound by 9.8 ps | r05, fc40672 |
| lane clocks, ring clock | 346.8 MHz, 200 MHz | over +1.5 ns at detailed placement | r02, 49fd5c9 |
| hold, func | clean at SS and FF | +19.9 ps SS, +10.3 ps FF after the clock tree | r05, fc40672 |
| shift mode | clean at SS and FF | setup +160 ps; hold -29.8 ps SS, -19.8 ps FF on the reset synchronizers' first stages (missed) | r05, fc40672 |
| core insertion delay, skew | at most 350 ps, 80 ps | 271 to 301 ps, 30 ps at the slow corner after the tree; 282 to 317 ps, 35 ps at global route (functional constraints, not yet routed in detail) | r07, d796adf |
| lane insertion delay, skew | at most 350 ps, 80 ps | 141 to 169 ps, 13 to 20 ps at the slow corner | r03, fcb462a |
| Gray pointer buses | 500 ps, 200 ps spread | worst 171.7 ps, spread 51.4 ps at SS (placement parasitics; `make gray-report`) | r03 tree, fcb462a |
| SLVT share | at most 25% of cells | 7.4% of logic cells after the clock tree (`make slvt-share`) | r03 tree, fcb462a |
| starting utilization | 53% | 52.9% at placement (`make utilization`) | r03, fcb462a |
| static IR drop | at most 3% per rail | not run; feed points from the bump pads are in `signoff/cbr_demap.bumps.toml` | |
| size | about 52,000 placed instances (estimate), ceiling 104,000 | 84,515 at placement, 98,492 after the clock tree | r02, r06 |
| throughput | bench_accept_pct at least 30.5 | 30.82 | bench, f2e79e5 |
| testbench | every run passes, all runs under 40 s | 11 of 11 runs pass, 26.5 s of simulation | bench, f2e79e5 |
| coverage | 90% of lines and branches | 99.35% of lines, 99.46% of branches | coverage, f2e79e5 |
| mutants | 26 of 30 and 14 of 20 in control logic | 29 of 30 and 18 of 20 | mutants, f2e79e5 |

The design is 1.6 times the size estimate because the estimate left out the FC-1200 expansion chain in all four channels and the three overhead banks per channel; `runs/r02_fc_shrink.rst` gives the breakdown.

## What is closed and what is open

Closed: specification, interface and review notes (`doc/`), the reference model and generated test cases, the full RTL, the testbench with its coverage and mutant bars, a four-state power-up simulation in Icarus (`make four-state`), constraints for the func and shift modes and for the flow, the listed clock-domain crossings (the sign-off crossings check passed on the r03 tree, 283 crossings), feed points from the bump pads, the flow through the clock tree with its CI checks, 13 scan chains stitched by location with a shift simulation through every chain (`make scan-check`, run r03), a buffered scan enable (run r05), and the project reports for Gray pointers, SLVT share and utilization, each seen failing once on a bad input.

Open: the core clock tree of r07 in a routed run with the flow constraints, detailed routing (run r06 had 30,644 router violations after its first iteration), the ECO stage on the routed database (`flow/eco.tcl`, not run yet), GDS, the whole sign-off run in both modes at both corners, gate-level simulation, power and IR, the east-edge hold check, shift-mode hold on the reset synchronizers, the core reset pin bound, and RTL freeze. The open items of the project's own reports stand in `signoff/pending` under keys without a colon.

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
