# Glassfish-DTV vertex selector

The vertex selector is the di-tau stage of a Level-1 track trigger. For each event it takes up to 256 tracks, four per cycle, and a list of tau seeds. It gathers the tracks in a cone around each seed, fits a common vertex for every pair of seeds with an exact-subtraction chi-square, cuts on chi-square, leading-track impact parameter and visible pair mass, and sends one 128-bit decision word. It is one flat block on ASAP7 at 1.15 GHz (869.5 ps), with its tables and buffers in fakeram and fakeregfile macros, built under a yield-approved cell list.

![Routed block, SEED_SLOTS = 5](runs/routed.png)

The picture shows the routed block of release 1.0, layout R10 (commit 152d978, built by sign-off run S4), with its wires hidden: lane tables on the north and south edges at both ends, the track buffer along the north edge of the centre, and the row of five bundle memories below it.

![Routed eight-slot derivative, release 1.2](runs/s8_routed.png)

Release 1.2, the eight-slot derivative, as released: layout R20 (commit 110543e, rebuilt by sign-off run S10 at commit 8aabd53), on its own outline of 399.816 x 101.520 um, with eight bundle memories in the row below the track buffer.

## Status

There are three configurations, each with its own sign-off configuration in `signoff/`:

| Configuration | Sign-off configuration | State |
|---|---|---|
| release 1.0, `SEED_SLOTS` = 5, 25 macros | `vertex_selector.toml` | **signed off**, SIGNOFF PASS with every project check |
| release 1.1, the accept veto as an ECO on release 1.0 | `vertex_selector_eco1.toml` | **signed off**, SIGNOFF PASS with every project check |
| release 1.2, the eight-slot derivative, `SEED_SLOTS` = 8, 28 macros | `vertex_selector_s8.toml` | **signed off**, SIGNOFF PASS with every project check, its hand-off set and acceptance check included |

`make signoff`, run from a fresh clone of commit 8aabd53 with an empty `build/` and an empty HOME (sign-off run S10, record `runs/signoff_s10.rst`), rebuilt all three from the committed files and signed them off in one summary. All three configurations ended in SIGNOFF PASS from the `signoff` command (29 checks passed and 5 not applicable for release 1.0 and the derivative, 30 and 4 for release 1.1), and every project check passed on each: scan shift through all 20 chains with a shift edge at every SRAM clock pin, the four-state reset check, the cell-list check on every saved database, utilization, the floorplan check, the clock report, equivalence of the routed netlist, and the hand-off acceptance check of each configuration, the derivative's with its mixed-set cases. CI (`.ci/run` on another fresh clone of the same commit, empty HOME) passed in 2,900 s, against 2,054 s at run S8: the derivative's clock stage, with its balancing passes, took 799 s of it where R11's took 117 s. `signoff/pending` is empty.

Release 1.1 adds the accept veto (`ACCEPT_VETO` at 0x003C, `VETOES` at 0x0040). The RTL and bench changes are patches in `eco/`, applied to a copy under `build/eco1/src`, so the release 1.0 sources and scripts are unchanged. The ECO stage (`make eco-stage`, record `runs/eco_e1.rst`) inserts 358 cells beside the logic they join, moves no release 1.0 cell, and routes incrementally. The sign-off's frozen check holds ports, pins, pin order, outline and the placement of every release 1.0 cell.

![Changed area of the ECO, new cells in red](runs/eco_e1.png)

Release 1.2 is the eight-slot derivative: the block at the planned size, for running at higher pileup, with the function of release 1.1 and a hand-off set of its own under the cell name `vertex_selector_s8`. Its sources are release 1.1's with the patches in `s8/` (`SEED_SLOTS` = 8, and bench changes), its layout settings those of `flow/settings_s8` where they differ, and its build `build/s8` (`make s8`, `make s8-handoff`). Its plan and review are in the specification, the floorplan document and the design review (rows S8-1 to S8-9, all closed), and its records are `runs/s8_first_pass.rst`, `runs/s8_rtl_freeze.rst`, `runs/s8_function.rst`, `runs/s8_hold_cells.rst`, `runs/s8_closure.rst` and `runs/signoff_s10.rst`. Closure balanced the SRAM and port-register clocks against the clock's mean, buffered the far inputs at their pins, and moved hold repair onto the global routes. The shared scripts changed for it, and release 1.0 and 1.1 rebuild as before: the same synthesized netlist, routed DEF and ECO DEF, GDS equal but for their dates, and the ECO's frozen check passing.

Open, none of them a failed sign-off check. For releases 1.0 and 1.1: release 1.0's bench on the release 1.1 RTL fails its `axi` run at the two addresses that release 1.1 maps, since release 1.0 answered them with SLVERR (the other ten runs pass); the mask resets with the reset that marks the first event with `reset_error`; mutant survivor 23 is caught only at `SEED_SLOTS` = 8, and its proofs at 5 ended undecided. For release 1.2: 2,683 of its 5,577 hold cells stand where the routed wires need none, and its scan hops carry 2,622 because the chains are stitched before the clock tree; its port registers lie within 17.6 ps of the clock's mean at SS, against 7.4 ps in its first layout; its hand-off acceptance check runs in `make signoff` only, not in CI. For all three, every figure that touches the SRAMs (their timing, power and drop) is an estimate, because their views are typical only and their power is the kit's placeholder. These and the rest are listed in the release notes.

All figures below are from run S10 (commit 8aabd53) unless the row names another run.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2, eight-slot derivative | Run |
|---|---|---|---|---|---|
| sustained throughput | 112 cycles per event | 112.00 | 112.00 | 112.00 | bench `workload` |
| latency from the later of last seed and last track | 192 cycles | 152 | 152 | 180 | bench, worst of all runs |
| setup slack at SS, both modes, 5% OCV, 26 ps | 0 ps or more | +24.7 ps | +22.7 ps | +19.7 ps | |
| hold slack at FF, 8 ps | 0 ps or more | +6.2 ps | +6.2 ps | +4.7 ps | |
| setup WNS at placement | -43 ps or better | +26.6 ps | (no new placement) | +23.5 ps | P2; R20's placement, with the inputs buffered at their pins (P3: +26.2 ps) |
| SLVT share | 25% or less | 0.0% | 0.0% | 0.0% | cell-list check |
| off-list instances | 0 | 0 in every saved database | 0 in every saved database | 0 in every saved database | cell-list check |
| die area | release 1.0: 32,586 um2; derivative: its outline, 40,589 um2 | 32,585.8 um2 (350.838 x 92.880 um) | the same | 40,589.3 um2 (399.816 x 101.520 um) | |
| starting utilization | 63% | 63.1% | | 63.0% (its outline's derivation) | P2, P3 |
| placed utilization in the fixed outline | | 67.3% (sign-off's figure) | 67.4% | 67.2% | |
| static IR drop per rail, at SS, sustained traffic | 2.5% | 1.50% worst rail (estimate) | 1.50% (estimate) | 1.77% (estimate) | |
| power at SS, sustained traffic | | 105.0 mW (estimate) | 105.0 mW (estimate) | 119.3 mW (estimate) | |
| line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% | |
| mutants caught, all and control | 85% and 70% | 96.7% and 100% | 96.7% and 100% | 100% and 100% | |
| DRC, LVS, routing | clean | clean | clean | clean | |
| port budgets, clocks, slew, capacitance, fanout | as specified | met | met | met | |
| placed cells (plan about 82,000; derivative ceiling 226,000) | | 80,168 | 80,526 | 112,626 | |
| ECO: start cells moved, removed, resized; cells added; nets rerouted | 0, 0, 0; 237 to 474; 732 at most | | 0, 0, 0; 358; 644 | | frozen check |
| SRAM clock pins from the `clk_core` mean, SS and FF | | 21.2 and 11.1 ps (MCG-3) | | 19.9 and 8.4 ps | clock report |
| hand-off views against flat timing | 8 ps | 7.1 ps (S4) | 7.05 ps | 2.23 ps | hand-off check |

Each run is in the table of runs, `runs/runs.rst`, with its commit and record. The sign-off command's recorded figures are in `runs/signoff.csv`, which run S10's `record` checks matched for all three configurations; the derivative's rows come from run S9 on its released layout.

The sizing parameter `SEED_SLOTS` is 5 in releases 1.0 and 1.1. Synthesis gave 98,636 cells at 8 slots and 68,344 at 5, and 5 comes nearest the planned 82,000 placed cells (record First synthesis and the SEED_SLOTS setting). Those releases therefore have 25 macros. The eight-slot derivative, release 1.2, has the planned 28 and places 112,626 cells.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (below) |
| `make bench` | the eleven top-level bench runs in Verilator |
| `make bench-sizes` | the bench at SEED_SLOTS = 4, 5, 7 and 8 |
| `make bench-mutants` | the bench runs that must fail on broken copies of the RTL |
| `make unit` | the unit benches of both halves |
| `make unit-back-bad` | the back-half unit benches on broken copies of the RTL, which must fail |
| `make synth` | synthesis to `build/synth/vertex_selector.v` |
| `make pnr-final` | floorplan, grid, scan, placement, clock trees, routing and GDS in `build/pnr/` |
| `make handoff` | GDS, abstract LEF, SS and FF timing views, netlist, parasitics and constraints in `build/handoff/` |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
| `make equiv-rtl` | equivalence of changed copies of the RTL with the RTL, after a common reset |
| `make scan-sim four-state` | scan shift through every chain, and the four-state reset check |
| `make signoff` | rebuilds both releases and the derivative, runs the whole `signoff run` of each configuration and the project's checks on each, writes `build/signoff/summary.txt` |
| `make handoff-check` | loads the hand-off set in fresh sessions as the chip top would |
| `make eco-source` | release 1.1 sources: a copy of the RTL, bench and model with the patches in `eco/` |
| `make bench-eco` | the eleven bench runs of release 1.1 on its RTL |
| `make eco` | the ECO stage on release 1.0's routed database, with its GDS and pictures, in `build/eco1/pnr/` |
| `make eco-handoff` | release 1.1's hand-off set in `build/eco1/handoff/` |
| `make eco-equiv-final` | equivalence of the routed ECO netlist with the patched RTL, in two proofs |
| `make s8-source` | the eight-slot derivative's sources: release 1.1's copy with the patches in `s8/` |
| `make bench-s8` | the eleven bench runs at eight slots on the derivative's RTL |
| `make bench-mutants-s8` | the bench runs that must fail on broken copies of the derivative's RTL |
| `make s8-synth`, `make s8-place`, `make s8` | the derivative's synthesis, placement, and layout to GDS in `build/s8/` |
| `make s8-scan-sim s8-four-state s8-check-cell-list-saved s8-utilization-final s8-check-floorplan s8-clock-report-final s8-equiv-final` | the project's checks on the derivative's databases |
| `make s8-handoff` | the derivative's hand-off set, cell `vertex_selector_s8`, in `build/s8/handoff/` |
| `make s8-handoff-check` | loads that set in fresh sessions as the chip top would, and checks that its views name one cell with one outline and one set of pins |
| `make test-handoff-identity` | the identity check on sets that mix release 1.0 and the derivative, which must fail |
| `make s8-crossbar-report`, `make s8-hold-report` | the crossbar's routed timing and the hold cells by endpoint group, from the derivative's layout |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model and unit tests, the cell-list, figure and floorplan check tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow at full size through detailed routing with its figures held to their bounds, equivalence of the routed netlist, the cell-list check on every saved database, `signoff run --early` on the placed DEF, the floorplan check, the scan and reset simulations with the tests of the scan check, and the hand-off set with its acceptance check and the tests of its checks. For release 1.1 it runs the bench on the patched RTL and its wrong-input checks, release 1.0's bench on the patched RTL without the `axi` run (a listed miss), `signoff run --only lock,design,bench` on the release 1.1 configuration, the ECO stage with its scan shift and cell-list checks, and the equivalence proof on a deliberately wrong ECO netlist, which must find the difference. For the eight-slot derivative it runs its bench, `signoff run --only lock,design,bench` on its configuration, its flow at full size through detailed routing with its figures held to their bounds, `signoff run --early` on its placed DEF, and its floorplan, cell-list and scan checks. The derivative's hand-off set and its acceptance check, with the mixed-set cases, run in `make signoff` only: they add about two and a half minutes to a CI run that the derivative's slower clock stage has already lengthened from 2,054 to 2,900 s. `build/` is the output folder and may be a link to a cache.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges what the project builds. Synthesis, placement and routing, simulation and equivalence are run by the tools that `tools/README.rst` names, with their versions. OpenROAD draws the layout pictures and writes nothing else, a script of the project draws the ECO's changed area, ImageMagick converts and reduces the pictures, KLayout merges the GDS, Verilator runs the bench, and Python 3 with pytest runs the model's tests. The ASAP7 kit is read from the installed flow's platform folder and never copied.

## Documents

`doc/specification.rst` is the plan and `doc/interface.rst` the ports and registers, both with the release 1.1 changes marked. `doc/design_review.rst` is the review table, `doc/integration.rst` the chip's requirements, and `doc/floorplan.rst`, `doc/constraints.rst`, `doc/cell_list.rst`, `doc/model.rst` and `doc/verification.rst` cover the floorplan, constraints, approved cell list, reference model and bench.
