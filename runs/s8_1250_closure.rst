Release 1.5: closure at 800 ps
==============================

Release 1.5 lays release 1.4's RTL out at ``clk_core`` 800 ps with spare cells (specification, section 1.25 GHz speed grade; floorplan, sections Release 1.5: timing at 800 ps and Release 1.5: spare cells). Each layout was made by ``make s8-1250-route`` in ``build/s8_1250`` at 8 threads. Release 1.4's figures are those of layout C5 and sign-off run S15.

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

Sign-off
--------

Sign-off run S18 (``signoff run signoff/vertex_selector_s8_1250.toml --record``, commit 0b1a600, whose layout inputs equal c1f436d's) read H4 and ended in SIGNOFF PASS, with 29 checks passed and the rest not applicable (antenna, rebuilt, levels, faults, and record, since the configuration had no rows before). Run S19, the same command at commit c0f7736, read H5, the released layout, and ended in SIGNOFF PASS with 29 checks passed. S18's rows were taken out of ``runs/signoff.csv`` before it, so S19's rows stand there, and the table gives S19's figures. The power and drop rest on the SRAMs' stated power and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (C5, S15 and S17)
     - Release 1.5 (H5, S19)
   * - clock periods, ``clk_core`` and ``clk_axi``
     - 869.5 and 1,739 ps
     - 800 and 1,600 ps
   * - setup at SS, hold at FF
     - +11.8 ps, +0.3 ps
     - +8.5 ps, +3.8 ps
   * - power at SS, sustained traffic (estimate)
     - 112.86 mW
     - 121.82 mW
   * - of which leakage, clock tree, macros
     - 4.23, 6.98 and 82.97 mW
     - 4.37, 7.96 and 88.07 mW
   * - static drop, worst rail (estimate)
     - 1.75%
     - 1.85%
   * - placed cells
     - 111,129
     - 113,292
   * - cell area
     - 17,040.1 um2
     - 17,336.2 um2
   * - SLVT cells
     - 0
     - 408 (0.36%)
   * - hold cells (``hold\d+``), and mend buffers
     - 3,387
     - 3,098, and 4 mend buffers
   * - spare cells
     - none
     - 560 and 80 tie cells, 74.65 um2
   * - ``clk_core`` insertion at SS, mean
     - 351.0 ps
     - 338.1 ps
   * - latency and throughput (bench)
     - 180 cycles, 112 cycles per event
     - 180 cycles, 112 cycles per event

The clock tree is 12.9 ps shallower than C5's at SS.

Project checks
--------------

Every project check of release 1.5 ran on H5 in the working build and passed: the stage figures (no overflow, no DRC violation, setup and hold not negative), the clock report and clock balance (SRAM pins 9.4 and 8.9 ps from the ``clk_core`` mean at SS and FF, port registers 17.3 and 12.3 ps), the cell list on every saved database, the floorplan check, the scan shift simulation, equivalence of the routed netlist with the RTL (EQUIVALENT), the four-state check, the hand-off set with its acceptance check (views within 2.42 ps of flat timing, ``axi_rdata[2]`` setup at SS) and the manifest cases (a netlist, a constraint file and a GDS byte from release 1.4, and a missing manifest, each rejected), and the unit benches at 800 ps (run F11). The hold report counts 3,098 cells named ``hold``, and the crossbar keeps +97.7 ps of setup at SS on its read nets. On H4, the same checks had passed, and stages 8 and 9, rerun after a comment of their settings changed, gave H4's DEF byte for byte. A CI run on a fresh clone of 0b1a600 rebuilt H4's DEF byte for byte too.

The ``clk_core`` tree is 12.9 ps shallower at SS than C5's, mostly because 8 pads ahead of the taps take 22.9 ps where C5's 15 took 39.0 ps (``scripts/compare_clock_levels.py`` on the two level reports)::

   level                         cells    cells    share    share   change
                                1.4 C5   1.5 H5   1.4 C5   1.5 H5
   tap pads                         15        8     39.0     22.9    -16.1
   tree level 2                     44       52     25.2     19.0     -6.2
   leaf buffers                   1333     1261     48.4     53.8     +5.4
   mean arrival                                    351.0    338.1    -12.9

Not run: ``make signoff`` from a fresh clone with release 1.5 beside the other five releases. CI on a fresh clone of a47993f passed in 2,761 s beside H5's layout and sign-off run, and its release 1.5 layout used the SLVT swap of H4.
