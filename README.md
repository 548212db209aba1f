# Glassfish-DTV vertex selector

The vertex selector is the di-tau stage of a Level-1 track trigger. For each event it takes up to 256 tracks, four per cycle, and a list of tau seeds, gathers the tracks in a cone around each seed, fits a common vertex for every pair of seeds with an exact-subtraction chi-square, cuts on chi-square, leading-track impact parameter and visible pair mass, and sends one 128-bit decision word. It is one flat block on ASAP7 at 1.15 GHz (869.5 ps), with its SRAM tables and buffers as fakeram and fakeregfile macros, built under a yield-approved cell list.

![Placed block, SEED_SLOTS = 5, run P2](runs/placed.png)

The picture is the placed block of run P2 (commit f312b8a): lane tables on the north and south edges at both ends, the track buffer along the north edge of the centre, and the row of five bundle memories below it.

## Status

The block is **not signed off**. The RTL, bench, model, constraints, synthesis and placement are in place; clock trees, routing, GDS and a whole sign-off run are not done yet. `signoff run signoff/vertex_selector.toml --only lock,design,bench,coverage` passes, and `--early` on the placed DEF gives SIGNOFF PARTIAL with every judged item passing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained throughput | 112 cycles per event | 112.00 | bench `workload`, c181296 |
| latency from the later of last seed and last track | 192 cycles | 152 (worst in the bench) | bench, c181296 |
| setup WNS at placement, SS, `func`, 5% OCV, 26 ps | -43 ps or better | +26.6 ps | P2, f312b8a |
| SLVT share | 25% | 0.0% | P2, f312b8a |
| off-list instances | 0 | 0 | P2, f312b8a |
| starting utilization | 63% | 63.1% | P2, f312b8a |
| placed cells (plan about 82,000) | | 72,705 before clock trees and hold | P2, f312b8a |
| setup and hold at sign-off, both modes | 0 ps | not run | |
| static IR drop per rail | 2.5% | not run | |
| DRC, LVS | clean | not run | |

Open items stand in `signoff/pending`, each with its figure. Run records and the table of runs are in `runs/`.

The sizing parameter `SEED_SLOTS` is 5. Synthesis gave 98,636 cells at 8 slots and 68,344 at 5, and 5 comes nearest the planned 82,000 placed cells once the clock trees and hold buffers are counted (`runs/first_synthesis.rst`). The block therefore has 25 macros, not the 28 of the 8-slot plan.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: model tests, cell-list tests, `signoff run --only lock,design,bench,mutants`, synthesis, placement, `signoff run --early` on the placed DEF, the floorplan check and the cell-list check on every saved database |
| `make bench` | the eleven top-level bench runs in Verilator |
| `make bench-sizes` | the bench at SEED_SLOTS = 4, 5, 7 and 8 |
| `make synth` | synthesis to `build/synth/vertex_selector.v` |
| `make pnr-place` | floorplan, grid, scan, placement to `build/pnr/6_place.def` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make signoff` | the whole sign-off run |

The test command is `make ci`; `.ci/run` installs what it needs and calls it. `build/` is the output folder and may be a link to a cache.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which judges what the project builds. Synthesis, placement and routing, simulation and equivalence are run by the tools named in `tools/README.rst`, which also gives their versions. OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the bench, and Python 3 with pytest runs the model's tests. The ASAP7 kit is read from the installed flow's platform folder and never copied.

## Documents

`doc/specification.rst` is the plan, `doc/interface.rst` the ports and registers, and `doc/design_review.rst` the review table. `doc/floorplan.rst`, `doc/constraints.rst`, `doc/cell_list.rst`, `doc/model.rst` and `doc/verification.rst` cover the floorplan, constraints, approved cell list, reference model and bench.
