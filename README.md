# joinville-dmap: cbr_demap

`cbr_demap` is one slice of an OTN mapper chip: a four-lane constant-bit-rate client demapper. It takes four backplane lanes of 32-bit words (OTU2 with STM-64, OTU2e with FC-1200, or one OTU3 with STM-256 striped over all four lanes), frames and descrambles each lane on its own recovered clock, deskews bonded lanes, demaps each ODU and delivers each client on the east edge with a phase-interpolator step code. A register ring on the north edge configures it. It is built in ASAP7 with OpenROAD-flow-scripts for a 1.125 GHz core clock, with 16 SRAM macros.

<img src="runs/r16_layout.png" alt="final database, run r16" width="240">

The design is not signed off, and release 1.0 is not declared. The release candidate, run r16, is `make signoff NUM_CORES=12` from a clean checkout of commit f734515, which holds the one RTL change since the freeze (the FC-1200 path restarts after its channel drops out). Its whole sign-off with the release bars gave **SIGNOFF FAIL** on two checks: one ring flop's clock pin has 78.3 ps of slew at TT against 60 ps, because the tree builder hung it on a branch net instead of a leaf buffer, and the recorded wire length moved by 4.1% with the new netlist. A whole run with `--record` on r16 then wrote r16's figures into `runs/signoff.csv` and failed on the clock pin alone. Every other check passed, with every project report and the hand-off set. The clock pin stands in `signoff/pending`. The previous database, r13 (commit 813a1c9, RTL of 5f676e0), passed the whole sign-off. See `runs/r16_release_candidate.rst`.

## Targets and results

Figures are r16's (commit f734515) unless the row names another run.

| target | specification | measured on r16 |
|---|---|---|
| core_clk setup | 1.125 GHz, WNS >= 0 at sign-off | +17.2 ps (func, SS); every setup item passes in func and shift at SS, TT and FF |
| lane clocks, ring clock | 346.8 MHz, 200 MHz | over +1.28 ns of setup at SS, extracted (clock table of the hand-off set) |
| hold, func and shift | clean at SS and FF | +8.5 ps (FF) |
| core insertion delay, skew | at most 350 ps, 80 ps | 303.9 to 339.9 ps, 36.1 ps skew at SS; 201.2 to 236.1 ps at FF; SRAM clock pins 309 to 335 ps at SS |
| lane insertion delay, skew | at most 350 ps, 80 ps | 117.8 to 150.5 ps, at most 23.0 ps skew at SS |
| clock slew | sign-off's 60 ps at TT | **fail**: 78.3 ps at one ring flop, the other 22,237 register clock pins pass (r13: 44.0 ps) |
| signal slew | 320 ps | pass, worst 248 ps at SS |
| Gray pointer buses | 500 ps, 200 ps spread | worst 149.7 ps, spread 33.7 ps at SS (`make gray-report`, and per bit in the hand-off set) |
| SLVT share | at most 25% of cells | 9.6% of 95,817 logic cells |
| starting utilization | 53% | 53.3% at detailed placement, 57.1% on the final database |
| outline | die 40,720 to 40,760 um2 | 40,740 um2 (159.84 um x 254.88 um), goal passes |
| static IR drop | at most 3% per rail | 2.73% VDD (19.1 mV), 2.28% VSS (15.9 mV) |
| power | estimate 60 to 80 mW | 119.4 mW on the workload at TT; sign-off adds each SRAM's stated power to its Liberty power, so the SRAMs are 93.7 mW (r13's breakdown in `runs/r13_hold_and_power.rst`) |
| DRC, LVS, router rules | clean | pass (the deck on 84 of the die's 416 windows; its 85,505 markers in 17 rules that stock blocks also break are not judged) |
| gate-level simulation | every bench run on both netlists | 24 of 24, each run from three random starts and from all ones |
| size | about 52,000 placed instances (estimate), ceiling 104,000 | 81,302 synthesized cells, 95,817 logic cells on the final database; 16 bits would give 100,254 (r14) |
| throughput | bench_accept_pct at least 30.5 | 30.82 |
| testbench | every run passes, all runs under 40 s | 12 of 12 runs pass, 34.4 s of simulation in the sign-off run |
| coverage | 90% of lines and branches | 99.35% of lines, 99.46% of branches |
| mutants | 26 of 30 and 14 of 20 in control logic | 29 of 30 and 18 of 20 |
| CI | about 20 minutes | 20.1 min: `.ci/run` in a clean clone of d817afa with an empty HOME, 6 steps passed in 1,204 s |

Figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The design is 1.8 times the size estimate, because the estimate left out the FC-1200 expansion chain in all four channels and the three overhead banks per channel; `runs/r02_fc_shrink.rst` gives the breakdown.

## What is closed and what is open

Closed: specification, interface and review notes and integration notes (`doc/`), the reference model and generated test cases, the full RTL (frozen again after the FC-1200 restart), the testbench with its coverage and mutant bars and its reset runs (every domain alone and together, in bonded mode and with FC-1200), a four-state power-up simulation in Icarus (`make four-state`), constraints for the func and shift modes and for the flow, the listed clock-domain crossings, feed points from the bump pads, the flow from RTL to GDS with an ECO stage that mends setup and hold by threshold-voltage swaps on the routed database (`make final`), the whole sign-off in both modes at SS, TT and FF, the hand-off set (`make handoff`: 14 files, with the Gray pointer report and the clock table) and its model check (`make model-compare`), 13 scan chains stitched by location with a shift simulation through every chain (`make scan-check`), and the project reports, each seen failing once on a bad input.

Open:

* The clock slew of one ring flop on r16 (above). `flow/cts_post.tcl` now moves any register that the tree builder left on a branch net onto the nearest leaf net. Run r17 tried it on r16's placement up to the clock tree (the flop moved to a leaf 11 um away, ring skew 44.3 to 22.5 ps with placement parasitics); a run from the clock tree stage through sign-off, about three hours, is still to be made.
* Repairs that need new cells in the ECO stage (`ECO_ROUTE=1`) are off in the release flow. Each such ECO makes the router lay every net again (a whole detailed route at about 38 GB), and on r13's database both attempts stopped with DRT-1231 in the third pass (run r15, `runs/r15_eco_new_cells.rst`).
* The timing models carry no derate, and their single clock-to-output arc is optimistic for hold at the receiver (`doc/integration.rst`).

## Tools

The project needs the machine's installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7 PDK, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and docutils.

## Test command

    make ci

This runs the model self-test and case check, `signoff run signoff/cbr_demap.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, floorplan and scan targets), and `signoff run --early` on the placed database. `.ci/run` installs what the steps need and runs them in two groups side by side (the function steps, and the flow with its checks), each step with a log of its own. In a clean clone of d817afa with an empty HOME it passed in 1,204 s: the function group took 524 s (model check 5 s, bench with coverage and mutants 458 s, four-state 61 s) and the flow group 1,204 s (synthesis to global placement 930 s, then its checks 121 s beside `signoff run --early` 274 s). The flow group sets the time.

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

Build output goes to `build/`. Runs are recorded in `runs/runs.rst`. The placer and router give the same result only at the same thread count: runs r10, r12, r13 and r16 used `NUM_CORES=12` (the default is 4), so `make signoff NUM_CORES=12` repeats them.
