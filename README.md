# Glassfish-DTV vertex selector

The vertex selector is the di-tau stage of a Level-1 track trigger. For each event it takes up to 256 tracks, four per cycle, and a list of tau seeds. It gathers the tracks in a cone around each seed, fits a common vertex for every pair of seeds with an exact-subtraction chi-square, cuts on chi-square, leading-track impact parameter and visible pair mass, and sends one 128-bit decision word. It is one flat block on ASAP7 at 1.15 GHz (869.5 ps), with its tables and buffers in fakeram and fakeregfile macros, built under a yield-approved cell list and signed off by the `signoff` command.

![Release 1.4, routed](runs/s8_cg_routed.png)

Release 1.4 as routed (layout C5): the eight-slot derivative with clock gates in front of its fit engines' stages and seed FIFO words, on its 399.816 x 101.520 um outline, lane tables at both ends, the track buffer along the north edge of the centre and eight bundle memories below it.

## Status

| Release | Configuration | Sign-off configuration | State |
|---|---|---|---|
| 1.0 | `SEED_SLOTS` = 5, 25 macros | `vertex_selector.toml` | signed off, SIGNOFF PASS with every project check |
| 1.1 | the accept veto as an ECO on release 1.0 | `vertex_selector_eco1.toml` | signed off, SIGNOFF PASS with every project check |
| 1.2 | the eight-slot derivative, `SEED_SLOTS` = 8, 28 macros | `vertex_selector_s8.toml` | signed off, SIGNOFF PASS with every project check |
| 1.3 | release 1.2's netlist laid out again for power and area, a drop-in for release 1.2 | `vertex_selector_s8_lp.toml` | SIGNOFF OPEN: every check passes but the power and cell-area goals, which stay pending after three attempts; every project check passes |
| 1.4 | clock gates in front of idle registers, a drop-in for releases 1.2 and 1.3 | `vertex_selector_s8_cg.toml` | SIGNOFF OPEN in run S15: every check passes but the cell-area goal, which stays pending; the power target is met; the hold-cell count (3,387 against 2,800) is missed and listed |

The figures below come from sign-off run S15 on release 1.4's layout C5 (commit b1e0b33, rows in `runs/signoff.csv` at a524eb7), run S11 on release 1.3's layout L4 and run S10 for releases 1.0 to 1.2. `make signoff` from a fresh clone of 66f156d (run S17, record `runs/signoff_s17.rst`; later commits change records only) rebuilt all five releases byte for byte against run S16's sums, gave SIGNOFF PASS for releases 1.0 to 1.2 and SIGNOFF OPEN for releases 1.3 and 1.4 on their pending goals, and every one of the 51 project checks passed (exit 0). CI (`.ci/run` on a fresh clone of aa5aa20, empty HOME) passed beside it in 2,786 s.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 |
|---|---|---|---|---|---|---|
| sustained throughput | 112 cycles per event | 112.00 | 112.00 | 112.00 | 112.00 | 112.00 |
| latency from the later of last seed and last track | 192 cycles | 152 | 152 | 180 | 180 | 180 |
| setup slack at SS, both modes, 5% OCV, 26 ps | 0 ps or more | +24.7 ps | +22.7 ps | +19.7 ps | +0.6 ps | +11.8 ps |
| hold slack at FF, 8 ps | 0 ps or more | +6.2 ps | +6.2 ps | +4.7 ps | +1.4 ps | +0.3 ps |
| power at SS, sustained traffic (estimate) | releases 1.3 and 1.4: 116.0 mW | 105.0 mW | 105.0 mW | 119.3 mW | 118.7 mW, open | 112.86 mW |
| cell area | releases 1.3 and 1.4: 16,500 um2 | 12,161 um2 | 12,205 um2 | 17,017 um2 | 16,770 um2, open | 17,040 um2, open |
| hold cells | releases 1.3 and 1.4: 2,800 | | | 5,577 | 2,420 | 3,387, listed |
| static IR drop per rail, at SS (estimate) | 2.5% | 1.50% | 1.50% | 1.77% | 1.77% | 1.75% |
| SLVT share | 25% or less | 0% | 0% | 0% | 0% | 0% |
| off-list instances | 0 | 0 | 0 | 0 | 0 | 0 |
| die area | 32,586 um2; derivative 40,590 um2 | 32,585.8 um2 | the same | 40,589.3 um2 | the same | the same |
| placed cells | | 80,168 | 80,526 | 112,626 | 109,130 | 111,129 |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85% and 70% | 96.7%, 100% | 96.7%, 100% | 100%, 100% | 100%, 100% | 96.7%, 100% |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean |
| SRAM clock pins from the `clk_core` mean, SS and FF | release 1.0's 21.2 and 11.1 ps | 21.2, 11.1 ps | | 19.9, 8.4 ps | 20.8, 7.8 ps | 7.7, 8.9 ps |
| hand-off views against flat timing | 8 ps | 7.1 ps | 7.05 ps | 2.23 ps | 2.15 ps | 2.7 ps (S16's build, on 786b50f) |

Open: release 1.4 misses its cell-area target (17,040 against 16,500 um2), since the trees behind the new clock gates and the hold cells grew by more than the multiplexers that the gates removed, and its hold-cell count (3,387 against 2,800; 2,839 at best) after three attempts, the third of which (layout C6, track inputs' registers clocked earlier) cut it to 2,917 but broke the 30 ps port bound and was not adopted; its hold at FF is met by only 0.3 ps; its RTL is not proved equal to release 1.2's (the equivalence check ended undecided), so the gated groups rest on RTL assertions and unit benches; sign-off's one mutant survivor in release 1.4 (a stuck bit of a FIFO word's gate enable) is caught by the unit bench `seed_fifo_tb`, not by the locked bench. Release 1.3 misses its power and cell-area targets; release 1.0's bench fails its `axi` run on the release 1.1 RTL at the two addresses that release 1.1 maps; mutant survivor 23 is caught only at eight slots; every figure that touches the SRAMs is an estimate. The release notes (`doc/release_notes.rst`) list all open items, and the records in `runs/` tell each run.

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
| `make signoff` | rebuilds releases 1.0 to 1.4, runs the whole `signoff run` of each configuration and the project's checks on each, writes `build/signoff/summary.txt` |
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
| `make s8-lp` | release 1.3: the derivative's netlist laid out with `flow/settings_s8_lp` in `build/s8_lp/` |
| `make s8-lp-handoff`, `make s8-lp-handoff-check` | release 1.3's hand-off set, cell `vertex_selector_s8`, with its manifest and chain order, and its acceptance check |
| `make test-handoff-manifest-s8-lp` | the manifest check on sets that mix releases 1.2 and 1.3, which must fail |
| `make s8-lp-hold-check`, `make s8-lp-hold-report`, `make s8-lp-crossbar-report` | release 1.3's hold cells against the bound of 2,800, by endpoint group, and its crossbar timing |
| `make s8-hold-wire-error` | hold on estimated against extracted wires of release 1.2's layout, which sets the hold repair's margin |
| `make s8-cg-source`, `make bench-s8-cg`, `make bench-mutants-s8-cg` | release 1.4's sources (release 1.2's with `s8/cg/clock_enables.patch`), the locked bench on them, and the bench-mutant list |
| `make s8-cg-synth`, `make s8-cg` | release 1.4's synthesis and layout in `build/s8_cg/` with `flow/settings_s8_cg` |
| `make s8-cg-handoff`, `make s8-cg-handoff-check`, `make test-handoff-manifest-s8-cg` | release 1.4's hand-off set with its manifest, its acceptance check, and the sets mixed with release 1.3's that must fail |
| `make s8-cg-clock-balance-check`, `make s8-cg-clock-levels`, `make s8-cg-hold-check` | SRAM and port-register clock balance, insertion by level, and hold cells against 2,800 |
| `make unit-s8-cg`, `make unit-s8-cg-bad` | the seed FIFO and fit engine unit benches on release 1.4, and the broken copies that must fail |
| `make s8-cg-equiv-rtl`, `make s8-cg-formal-fit` | release 1.4's RTL against release 1.2's, and the fit engine's unit proof; both undecided so far |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model and unit tests, the tests of the project's own checks (the pin table's outline cases among them), `signoff run --only lock,design,bench,coverage,mutants`, release 1.0's flow at full size through detailed routing with its figures held to their bounds, equivalence of the routed netlist, the cell-list check on every saved database, `signoff run --early` on the placed DEF, the floorplan check, the scan and reset simulations, and the hand-off set with its acceptance check. For release 1.1 it runs the bench on the patched RTL, release 1.0's bench on it without the `axi` run (a listed miss), `signoff run --only lock,design,bench`, the ECO stage with its scan and cell-list checks, and the equivalence proof on a deliberately wrong ECO netlist. For the eight-slot derivative it runs its bench and `signoff run --only lock,design,bench`, and lays out release 1.4 through detailed routing with its bench, unit benches, figures held to their bounds, its `signoff run --early`, lock and crossings checks, and its floorplan, cell-list, scan and hold-cell checks with the cases of its fixed region edges. Releases 1.2 and 1.3 are laid out in `make signoff` only, as are the derivative hand-off sets and their mixed-set cases. `build/` is the output folder and may be a link to a cache.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges what the project builds. Synthesis, placement and routing, simulation and equivalence are run by the tools that `tools/README.rst` names, with their versions. OpenROAD draws the layout pictures and writes nothing else, a script of the project draws the ECO's changed area, ImageMagick converts and reduces the pictures, KLayout merges the GDS, Verilator runs the bench, and Python 3 with pytest runs the model's tests. The ASAP7 kit is read from the installed flow's platform folder and never copied.

## Documents

`doc/specification.rst` is the plan and `doc/interface.rst` the ports and registers, both with the release 1.1 changes marked. `doc/design_review.rst` is the review table, `doc/integration.rst` the chip's requirements, and `doc/floorplan.rst`, `doc/constraints.rst`, `doc/cell_list.rst`, `doc/model.rst` and `doc/verification.rst` cover the floorplan, constraints, approved cell list, reference model and bench.
