Release 1.5: closure at 800 ps
==============================

Release 1.5 lays release 1.4's RTL, with the port mends from layout H6 on, out at ``clk_core`` 800 ps with spare cells (specification, section 1.25 GHz speed grade; floorplan, sections Release 1.5: timing at 800 ps and Release 1.5: spare cells). Each layout was made by ``make s8-1250-route`` in ``build/s8_1250`` at 8 threads. Release 1.4's figures are those of layout C5 and sign-off run S15.

Screen and trial
----------------

``make s8-1250-period-screen`` timed C5 at SS on its extracted wires at both sets of periods. At 869.5 ps it meets every end (+11.2 ps), and at 800 ps 4,210 ends fail, at -58.3 ps at worst, in every path group of the plan. Each end loses its own clock's share of the period, which confirms the budgets::

   launch     capture      ends   min ps   max ps
   clk_axi    clk_axi         1    114.6    114.6
   clk_axi    clk_core       88     69.5     69.5
   clk_core   clk_core     8002     34.7     69.5

The one ``clk_axi`` end listed at both periods (the register of ``axi_arready``) shows 114.6 ps because its worst path at 869.5 ps is not its worst at 800 ps. Path by path, ``axi_wvalid`` into that register loses 139.0 ps (review row P15-5). The worst path of each group is split in the floorplan document. Synthesis run Y6 (commit 4a84f91) maps release 1.4's RTL at 800 ps with the same script, and trial H0 placed it without spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Y5 and C5 at 869.5 ps
     - Y6 and H0 at 800 ps
   * - synthesized cells
     - 98,765
     - 100,178
   * - synthesized standard-cell area (um2)
     - 14,341.2
     - 14,483.5
   * - synthesis estimate of the layout
     - met by 2 ps
     - missed by 4 ps
   * - starting utilization of the frozen core
     - 63.0%
     - 63.4%
   * - WNS at SS after placement (ideal clocks)
     - +20.4 ps
     - +22.3 ps
   * - SLVT cells after placement
     - 0
     - 0

H0's clock stage stopped with ODB-0368: the capped SLVT swap, given failing paths that run through the clock network once the tree is built, tried to swap a dont_touch trunk buffer. At 869.5 ps no path failed there, so the swap had never picked one. The swap now leaves every cell that drives a clock net and every dont_touch cell as it is (commit d06ab3c).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Change
     - Cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Result
   * - H1
     - d06ab3c
     - spare cells, the swap outside the clock network
     - 113,349
     - +5.3 (flow), +5.5 (sign-off)
     - +0.1 (flow), -0.68 (sign-off)
     - sign-off failed one hold end at FF
   * - H2
     - 9b5a800
     - hold mended by repair on the router's own extraction, margin 3 ps
     - 114,899
     - +6.2 (flow)
     - +9.6 (flow)
     - 1,550 cells more, not kept
   * - H3
     - 3eb929c
     - the same repair on sign-off's extraction
     - 115,125
     - +7.0 (flow)
     - +9.6 (flow)
     - 1,776 cells more, not kept
   * - H4
     - c1f436d
     - one buffer in front of each end within 3 ps
     - 113,354
     - +5.3 (flow), +5.5 (sign-off)
     - +3.3 (flow), +3.2 (sign-off)
     - SIGNOFF PASS (S18), but two clock gates on SLVT
   * - H5
     - c0f7736
     - the SLVT swap keeps every clock gate
     - 113,292
     - +8.5 (flow), +8.5 (sign-off)
     - +3.8 (flow), +3.8 (sign-off)
     - released layout, SIGNOFF PASS (S19)

H1 routed without overflow or DRC violation and passed every sign-off check but ``slack``, where one end missed hold at FF by 0.68 ps in both modes (``g_lane[1].u_track_lane.record[48]`` into the write data of a track buffer register file, ``wdata_in[48]``). The flow's final timing read that end at +0.1 ps, and seven ends lay within 3 ps. After the tree, repair left 73 ends at -11.7 ps on placement wires, and the capped swap put 672 cells on SLVT to close them, 546 of them in the gatherer. The recovery after routing took all but 422 back to RVT or LVT.

Hold repair is the wrong tool for a handful of ends on a routed layout. In H2 it ran on the router's extraction, which leaves out the cuts' resistance, and in H3 on sign-off's extraction. Both times it found five ends within the margin and inserted about 1,600 buffers, ending at +9.6 ps of hold at FF, because it aims past the margin on routed wires. H4 puts one buffer (BUFx2_ASAP7_75t_R) in front of each end that lies within 3 ps at FF on sign-off's extraction and has 40 ps of setup, places and routes only those, and keeps the rest of the layout as it was::

   hold mend: 5 ends within 3 ps at FF buffered: u_track_buffer.g_bank[1].u_low.u_macro/wdata_in[48],
     g_engine[2].u_fit_engine.end_delay[6]$_DFF_P_/SI, u_track_buffer.g_bank[1].u_low.u_macro/wdata_in[0],
     g_engine[0].u_fit_engine.lead_d0_b[2]$_DFF_P_/D, g_engine[0].u_fit_engine.lead_d0_b[3]$_DFF_P_/D

The review of release 1.5 (Design review, row P15-8) found two of release 1.4's clock gates on SLVT in H4 (the entry gate of engine 1 and the square gate of engine 3). The swap kept the drivers of clock nets, but a gate's output net is not marked as a clock, and its check of dont_touch cells looked names up as the timer spells them, with escaped brackets, so no cell of the fit engines matched. H5 keeps every clock gate by its master and looks cells up by their database names. Its swap after the tree took 670 cells (546 in the gatherer, 35 in the fit engines, 19 in the selector and 70 repair cells) and no gate, 408 stayed SLVT after the recovery, and the mend buffered 4 ends::

   hold mend: 4 ends within 3 ps at FF buffered: u_track_buffer.g_bank[1].u_low.u_macro/wdata_in[48],
     u_track_buffer.g_bank[1].u_low.u_macro/wdata_in[44], g_lane[2].u_track_lane.u_curvature.u_macro/addr_in[6],
     u_track_buffer.g_bank[2].u_low.u_macro/wdata_in[62]

The flow's setup at SS was +5.3 ps in H1 and +5.5 ps at sign-off, so the flow reads setup 0.2 ps pessimistic at 800 ps. The threshold recovery keeps its guard of 12 ps (``route_recover_margin``) from release 1.4, which covers that difference many times, and H4 was not laid out with a smaller one.

Port mends: layouts H6 and H7
-----------------------------

Three defects at the ports (Vertex selector verification, section Port mends of release 1.5) were mended in release 1.5's RTL and its macro models. The RTL changes add an aged flag to each of the four stamps with its 12-bit comparator, a flag per gathered half, and a reset term in the load of ``dec_data``, so they are too many and too spread for the spare cells of H5, and the release was laid out again from synthesis with the flow and settings of H5. H6 (commit 6421438) also held ``dec_vetoed`` through the reset, which the locked bench-mutant list no longer matched; H7 (commit 03102a4) leaves that load as it was and is the released layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Y6 and H5
     - H6
     - Y7 and H7
   * - synthesized cells
     - 100,178
     - 102,421
     - 102,419
   * - synthesized standard-cell area (um2)
     - 14,483.5
     - 14,711.1
     - 14,669.4
   * - starting utilization of the frozen core
     - 63.4%
     - not kept
     - 63.9%
   * - WNS at SS after placement (ideal clocks)
     - +22.3 ps (H0)
     - +22.7 ps
     - +3.7 ps
   * - SLVT cells after the tree, after recovery
     - 670, 408
     - 1,600, 982
     - 1,689, 1,130
   * - ends buffered by the hold mend
     - 4
     - 4
     - 3
   * - setup at SS, hold at FF (flow, final stage)
     - +8.5 ps, +3.8 ps
     - +4.3 ps, +3.6 ps
     - +13.0 ps, +1.8 ps
   * - placed cells
     - 113,292
     - 115,650
     - 115,154

Most of the 2,241 cells that Y7 adds to Y6 are not the mend's. Synthesis of release 1.5's RTL with only ``decision_hold.patch`` applied, whose two gates lie in the selector, gave 102,017 cells, with the gatherer at 41,726 cells against Y6's 39,759 for the same gatherer RTL. Timing-driven mapping moves a module of that size by a few percent for an edit elsewhere, and the stamps' logic itself is a few hundred cells (the track buffer and seed link grew by 36 and 34 cells). H7 then placed at +3.7 ps against H1's +17.6 ps with the same spares, on a gatherer path (``sum_momentum[1][43]`` into a bank register), and the capped swap after the tree took 2,086 cells to SLVT, 400 of them back, where H5's took 670. The recovery after routing left 1,130 on SLVT, 0.98% of the cells against the cap of 25%. Routing ended without overflow or DRC violation (``overflow 0``, ``drc_router 0``, ``drc_check 0``), and each stage took 2 to 363 s on this machine, 710 s in all from the floorplan::

   hold mend: 3 ends within 3 ps at FF buffered: u_track_buffer.g_bank[2].u_high.u_macro/wdata_in[59],
     g_slot[3].u_bundle_memory.u_regfile.u_macro/raddr_in[0], u_seed_link.g_half[1].g_slot[4].seed[29]$_DFF_P_/SI

No ECO script or metal change was written for the mends, so none stays in the tree.

Sign-off
--------

Sign-off run S18 (``signoff run signoff/vertex_selector_s8_1250.toml --record``, commit 0b1a600, whose layout inputs equal c1f436d's) read H4 and ended in SIGNOFF PASS, with 29 checks passed and the rest not applicable (antenna, rebuilt, levels, faults, and record, since the configuration had no rows before). Run S19, the same command at commit c0f7736, read H5 and ended in SIGNOFF PASS with 29 checks passed. Run S20, the same command with ``-j 6`` at commit 03102a4, read H7, the released layout with the port mends, and ended in SIGNOFF PASS with 29 checks passed in 2,027 s; its rows replace S19's in ``runs/signoff.csv``. The power and drop rest on the SRAMs' stated power and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (C5, S15 and S17)
     - H5, S19
     - Release 1.5 (H7, S20)
   * - clock periods, ``clk_core`` and ``clk_axi``
     - 869.5 and 1,739 ps
     - 800 and 1,600 ps
     - 800 and 1,600 ps
   * - setup at SS, hold at FF
     - +11.8 ps, +0.3 ps
     - +8.5 ps, +3.8 ps
     - +14.8 ps, +1.3 ps
   * - power at SS, sustained traffic (estimate)
     - 112.86 mW
     - 121.82 mW
     - 121.82 mW
   * - of which leakage, clock tree, macros
     - 4.23, 6.98 and 82.97 mW
     - 4.37, 7.96 and 88.07 mW
     - 4.42, 7.85 and 88.10 mW
   * - static drop, worst rail (estimate)
     - 1.75%
     - 1.85%
     - 1.64%
   * - placed cells
     - 111,129
     - 113,292
     - 115,154
   * - cell area
     - 17,040.1 um2
     - 17,336.2 um2
     - 17,457.1 um2
   * - SLVT cells
     - 0
     - 408 (0.36%)
     - 1,130 (0.98%)
   * - hold cells (``hold\d+``), and mend buffers
     - 3,387
     - 3,098, and 4
     - 2,929, and 3
   * - spare cells
     - none
     - 560 and 80 tie cells, 74.65 um2
     - the same
   * - ``clk_core`` insertion at SS, mean
     - 351.0 ps
     - 338.1 ps
     - 325.7 ps
   * - latency and throughput (bench)
     - 180 cycles, 112 cycles per event
     - 180 cycles, 112 cycles per event
     - 180 cycles, 112 cycles per event

S20's summary::

   PASS  frozen       4 of 4 items passed, 338 s
   PASS  bench        16 of 16 items passed, 518 s
   PASS  slack        36 of 36 items passed, 881 s
   PASS  gatesim      22 of 22 items passed, 1499 s
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  mutants      2 of 2 items passed, 2001 s
   SIGNOFF PASS vertex_selector_s8_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

S20's worst setup at SS runs from a seed FIFO word (``u_seed_link.memory_word[9].value[46]``) into ``u_seed_link.fill_count[3]``, and its worst hold at FF, +1.3 ps, from ``u_cone_gather.fit_step[0]`` into ``raddr_in[0]`` of slot 2's bundle register file, an end that the mend did not take because the flow read it above 3 ps. The power equals H5's to 0.01 mW, with leakage 0.05 mW higher and the clock tree 0.11 mW lower.

Project checks
--------------

Every project check of release 1.5 ran on H7 in the working build at commit 03102a4 and passed, in 424 s with the hand-off set: the stage figures (no overflow, no DRC violation, setup and hold not negative), the clock report and clock balance (SRAM pins 12.4 and 6.9 ps from the ``clk_core`` mean at SS and FF, port registers 20.1 and 11.6 ps), the cell list on every saved database (13 files), the floorplan check (11 of 11), the scan shift simulation through all 20 chains, equivalence of the routed netlist with the RTL (EQUIVALENT), the four-state check of the RTL and the netlist, the hand-off set with its acceptance check (views within 2.64 ps of flat timing, ``axi_awready`` setup at SS) and the manifest cases (a netlist, a constraint file and a GDS byte from release 1.4, and a missing manifest, each rejected), the unit benches at 800 ps, the bench-mutant list and the port benches (run F12). The hold report counts 2,929 cells named ``hold``, and the crossbar keeps +102.6 ps of setup at SS on its read nets. Release 1.4's set for the manifest cases was built beside it from C5, whose routed DEF equalled S16's sum, as did release 1.2's (R20), which the frozen check reads. Before the mends, on H5, the same checks had passed, and on H4 stages 8 and 9, rerun after a comment of their settings changed, gave H4's DEF byte for byte.

H7's ``clk_core`` tree is 25.3 ps shallower at SS than C5's, mostly because 5 pads ahead of the taps take 9.3 ps where C5's 15 took 39.0 ps (``scripts/compare_clock_levels.py`` on the two level reports; H5's 8 pads took 22.9 ps)::

   level                         cells    cells    share    share   change
                                1.4 C5   1.5 H7   1.4 C5   1.5 H7
   tap pads                         15        5     39.0      9.3    -29.7
   tree level 4                     35       61      5.9     11.7     +5.8
   leaf buffers                   1333     1214     48.4     46.4     -2.0
   mean arrival                                    351.0    325.7    -25.3

Sign-off run S21, ``make signoff`` from a fresh clone of 84485bb, rebuilt H7 byte for byte and passed every check of the six releases (record Sign-off run S21). CI on another fresh clone of 84485bb with an empty HOME passed in 2,605 s beside the layouts of a ``make signoff`` from another fresh clone, and rebuilt H7's synthesized netlist and routed DEF byte for byte.
