# joinville-dmap: cbr_demap

`cbr_demap` is one slice of an OTN mapper chip: a four-lane constant-bit-rate client demapper. It takes four backplane lanes of 32-bit words (OTU2 with STM-64, OTU2e with FC-1200, or one OTU3 with STM-256 striped over all four lanes), frames and descrambles each lane on its own recovered clock, deskews bonded lanes, demaps each ODU and delivers each client on the east edge with a phase-interpolator step code. A register ring on the north edge configures it. It is built in ASAP7 with OpenROAD-flow-scripts for a 1.125 GHz core clock, with 16 SRAM macros.

<img src="runs/r02_placed.png" alt="placed layout, run r02" width="240">

The design is **not signed off**. It has been placed (run r02) and taken through a first clock tree and global route (run r03), not yet detail-routed.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup | 1.125 GHz, WNS >= 0 at sign-off | +75.1 ps at detailed placement (slow corner, ideal clock) | r02, 49fd5c9 |
| lane clocks, ring clock | 346.8 MHz, 200 MHz | over +1.5 ns at detailed placement | r02, 49fd5c9 |
| hold, both corners | clean | core +23.5 ps slow, +12.2 ps fast after the clock tree (placement parasitics) | r03, fcb462a |
| core insertion delay, skew | at most 350 ps, 80 ps | 376 to 458 ps, 81 ps at the slow corner (missed) | r03, fcb462a |
| lane insertion delay, skew | at most 350 ps, 80 ps | 141 to 169 ps, 13 to 20 ps at the slow corner | r03, fcb462a |
| Gray pointer buses | 500 ps, 200 ps spread | bounded by constraint; own report not written yet | |
| SLVT share | at most 25% of cells | 13.3% at synthesis | r01, ed0abe0 |
| static IR drop | at most 3% per rail | not run | |
| size | about 52,000 placed instances (estimate), ceiling 104,000 | 84,515 instances | r02, 49fd5c9 |
| throughput | bench_accept_pct at least 30.5 | 30.82 | bench, 2249591 |
| testbench | every run passes | 11 of 11 runs pass under signoff | bench, 2249591 |

The design is 1.6 times the size estimate because the estimate left out the FC-1200 expansion chain in all four channels and the three overhead banks per channel; `runs/r02_fc_shrink.rst` gives the breakdown.

## What is closed and what is open

Closed: specification, interface and review notes (`doc/`), the reference model and generated test cases, the full RTL, the testbench, constraints for the func and shift modes, the flow through detailed placement with its CI checks, and 13 scan chains stitched by location with a shift simulation through every chain (`make scan-check`, run r03).

Open: clock trees within the caps (run r03 measured 376 to 458 ps of core insertion and 81 ps of skew at the slow corner), routing and GDS, the whole sign-off run in both modes at both corners, coverage, mutants, gate-level simulation, power and IR, the Gray pointer and clock reports, and RTL freeze. The bench takes 98 s in total, above the 40 s that gate-level and mutant runs want. The mutant check stops at its baseline: on the RTL as Yosys reads it, from a random start, the workload run sees a step code of 01 on channel 1 before reading has started (listed in `signoff/pending`); the source RTL passes all 11 runs from random starts. Each open sign-off item will be listed in `signoff/pending` once the whole run has been made.

## Tools

The project needs the machine's installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 PDK, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and docutils.

## Test command

    make ci

This runs the model self-test and case check, `signoff run signoff/cbr_demap.toml --only lock,design,bench,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` calls the same steps one by one.

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages, each rerun when its inputs' content changes |
| `make cts`, `route`, `final` | later stages (not yet tuned) |
| `make picture` | layout picture of the placed design |
| `python3 -m model.make_cases` | regenerates `tests/cases/` |

Build output goes to `build/`. Runs are recorded in `runs/runs.rst`.
