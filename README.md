# Glassfish-DTV vertex selector

The vertex selector is the di-tau stage of a Level-1 track trigger. For each event it takes up to 256 tracks, four per cycle, and a list of tau seeds. It gathers the tracks in a cone around each seed, fits a common vertex for every pair of seeds with an exact-subtraction chi-square, cuts on chi-square, leading-track impact parameter and visible pair mass, and sends one 128-bit decision word. It is one flat block on ASAP7, with its tables and buffers in fakeram and fakeregfile macros, built under a yield-approved cell list and signed off by the `signoff` command. Release 1.0 runs at 1.15 GHz (869.5 ps) with five seed slots; the eight-slot derivative (releases 1.2 to 1.4) keeps that clock, and release 1.5 is its 1.25 GHz speed grade.

![Release 1.5, routed](runs/s8_1250_routed.png)

Release 1.5 as routed (layout H7): the eight-slot derivative with clock gates at ``clk_core`` 800 ps, on release 1.2's 399.816 x 101.520 um outline, with 80 spare-cell groups over the rows.

## Status

| Release | What it is | Sign-off configuration | State |
|---|---|---|---|
| 1.0 | `SEED_SLOTS` = 5, 25 macros, 869.5 ps | `vertex_selector.toml` | SIGNOFF PASS with every project check |
| 1.1 | the accept veto as an ECO on release 1.0 | `vertex_selector_eco1.toml` | SIGNOFF PASS with every project check |
| 1.2 | the eight-slot derivative, 28 macros | `vertex_selector_s8.toml` | SIGNOFF PASS with every project check |
| 1.3 | release 1.2 laid out again for power and area | `vertex_selector_s8_lp.toml` | SIGNOFF OPEN: power and cell-area goals pending after three attempts |
| 1.4 | clock gates in front of idle registers | `vertex_selector_s8_cg.toml` | SIGNOFF OPEN: cell-area goal pending; hold cells 3,387 against 2,800, listed |
| 1.5 | release 1.4 at 1.25 GHz with spare cells and three port mends, same pins and outline | `vertex_selector_s8_1250.toml` | SIGNOFF PASS with every project check |

Figures of releases 1.0 to 1.4 come from `make signoff` on a fresh clone of 66f156d (run S17: SIGNOFF PASS for 1.0 to 1.2, OPEN for 1.3 and 1.4 on their pending goals, all 51 project checks passing, releases rebuilt byte for byte), with release 1.4's from run S15 on its layout C5. Release 1.5's come from run S20, `signoff run --record` on layout H7 in the working build at commit 03102a4 (record `runs/s8_1250_closure.rst`), and the bench run F12. Run S21, `make signoff` from a fresh clone of 84485bb, rebuilt all six releases (1.0 to 1.4 byte for byte against S16's sums, 1.5 byte for byte against S20's layout) and gave SIGNOFF PASS for 1.0 to 1.2 and 1.5, OPEN for 1.3 and 1.4 on their pending goals, with all 68 project checks passing, in 3.8 hours (`runs/signoff_s21.rst`).

| Target | Limit | 1.0 | 1.2 | 1.3 | 1.4 | 1.5 |
|---|---|---|---|---|---|---|
| core clock | | 869.5 ps | 869.5 ps | 869.5 ps | 869.5 ps | 800 ps |
| sustained throughput | 112 cycles per event | 112.00 | 112.00 | 112.00 | 112.00 | 112.00 |
| latency from the later of last seed and last track | 192 cycles | 152 | 180 | 180 | 180 | 180 (144 ns) |
| setup slack at SS, both modes, 5% OCV, 26 ps | 0 ps or more | +24.7 ps | +19.7 ps | +0.6 ps | +11.8 ps | +14.8 ps |
| hold slack at FF, 8 ps | 0 ps or more | +6.2 ps | +4.7 ps | +1.4 ps | +0.3 ps | +1.3 ps |
| power at SS, sustained traffic (estimate) | 1.3 and 1.4: 116.0 mW | 105.0 mW | 119.3 mW | 118.7 mW, open | 112.86 mW | 121.82 mW |
| cell area | 1.3 and 1.4: 16,500 um2 | 12,161 um2 | 17,017 um2 | 16,770 um2, open | 17,040 um2, open | 17,457 um2 |
| static IR drop per rail, at SS (estimate) | 2.5% | 1.50% | 1.77% | 1.77% | 1.75% | 1.64% |
| SLVT share | 25% or less | 0% | 0% | 0% | 0% | 0.98% |
| off-list instances | 0 | 0 | 0 | 0 | 0 | 0 |
| die area | 32,586 um2; derivative 40,590 um2 | 32,585.8 um2 | 40,589.3 um2 | the same | the same | the same |
| placed cells | derivative 226,000; 1.5 232,000 | 80,168 | 112,626 | 109,130 | 111,129 | 115,154 |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean |

Release 1.1 has release 1.0's figures but for its 80,526 cells and +22.7 ps of setup.

Open: release 1.3 misses its power and cell-area goals and release 1.4 its cell-area goal, after three attempts each; release 1.4's hold cells (3,387 against 2,800) are listed, and release 1.4's RTL is not proved equal to release 1.2's (the check ended undecided); releases 1.0 to 1.4 keep three defects at the ports that release 1.5 mends (`dec_data` under `rst_core_n` at a decision, the `latency` field after waits of 2,048 cycles or more, and the macro models' check in `shift`); release 1.0's bench fails its `axi` run on the release 1.1 RTL at the two addresses that release 1.1 maps; every figure that touches the SRAMs is an estimate. The release notes (`doc/release_notes.rst`) list every open item, and the records in `runs/` tell each run.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model and unit tests, the tests of the project's own checks, sign-off's function groups, release 1.0's flow at full size through detailed routing with its figures held to their bounds and its hand-off set, release 1.1's bench and ECO stage, and release 1.5's bench, unit benches at 800 ps and port benches, and its layout through detailed routing with its stage figures, `signoff run --early`, floorplan, cell-list and scan checks. Releases 1.2 to 1.4 are built and checked in `make signoff` only, which rebuilds all six releases and runs the whole `signoff run` of each with the project's checks, release 1.5's crossings included. `doc/build.rst` lists the other targets. `build/` is the output folder and may be a link to a cache.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges what the project builds. Synthesis, placement and routing, simulation and equivalence are run by the tools that `tools/README.rst` names, with their versions. OpenROAD draws the layout pictures and writes nothing else, a script of the project draws the ECO's changed area, ImageMagick converts and reduces the pictures, KLayout merges the GDS, Verilator runs the bench, and Python 3 with pytest runs the model's tests. The ASAP7 kit is read from the installed flow's platform folder and never copied.

## Documents

`doc/specification.rst` is the plan and `doc/interface.rst` the ports and registers. `doc/design_review.rst` is the review table, `doc/integration.rst` the chip's requirements, `doc/release_notes.rst` the releases with their open items, and `doc/floorplan.rst`, `doc/constraints.rst`, `doc/cell_list.rst`, `doc/model.rst`, `doc/verification.rst` and `doc/build.rst` cover the floorplan, constraints, approved cell list, reference model, bench and make targets.
