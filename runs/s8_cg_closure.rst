Release 1.4: clock gates in layout
==================================

Release 1.4 puts clock gates in front of idle registers of the eight-slot derivative (specification, section Clock gates of release 1.4; floorplan, section Release 1.4: clock gates), as a drop-in for releases 1.2 and 1.3. Run G1 (record Release 1.4: register groups and clock gates) sized the gates before any layout. This record follows the release's synthesis runs and layouts C1 to C5, each made by ``make s8-cg-route`` in ``build/s8_cg`` at 8 threads, and judged by sign-off runs with ``--only`` on each layout. Release 1.3's figures are those of layout L4 and sign-off run S11.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Flops
     - Clock gates
     - Standard-cell area (um2)
   * - Y3 (releases 1.2 and 1.3)
     - release 1.2
     - 98,604
     - 16,542
     - 147
     - 14,330.24
   * - Y4
     - 60 new gates: fit engines, track lanes, seed FIFO
     - 98,581
     - 16,574
     - 207
     - 14,306.77
   * - Y5
     - 48 new gates: fit engines and seed FIFO
     - 98,765
     - 16,558
     - 195
     - 14,341.22

Y4 and Y5 use every gate from the approved list (ICGx1, which the clock stage then sizes). The seed FIFO's 752 hold multiplexers go, and the 16 or 32 enable registers come in. The synthesis estimate of the layout meets the core clock in both, by 11 ps in Y4.

Layouts
-------

Flow figures are the stage reports (``6_place_timing.rpt`` to ``9_final_timing.rpt``), sign-off figures come from the sign-off runs named. C1's final stage timed on the router's extraction; from C2 on it times on sign-off's (``final_signoff_extraction``), which is why its setup reads lower there.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed WNS (ps)
     - Flow setup / hold (ps)
     - Cells
     - Sign-off
   * - C1
     - Y4 with release 1.3's settings
     - +22.1
     - +13.3 / +3.2
     - 110,053
     - power 112.29 mW, setup +15.3 ps, hold +2.7 ps, electrical passes, cell area 16,889.4 um2, 3,507 hold cells
   * - C2
     - Y5, the lanes' gates dropped
     - +25.0
     - +4.5 / +3.3
     - 110,103
     - power 112.65 mW, setup +4.5 ps, hold +2.8 ps, crossings pass, cell area 16,933.2 um2, 2,839 hold cells; electrical fails on one scan enable pin at 321.7 ps of slew (320 allowed)
   * - C3
     - C2's clock stage, repair on the routes 5% below the slew and load limits
     -
     - +2.4 / +0.8
     - 110,210
     - power 112.63 mW, 2,842 hold cells; electrical fails on the same pin at 326.3 ps
   * - C4
     - C2's clock stage, repair on the routes with the scan enable's case analysis lifted; released until C5, whose floorplan check passes
     -
     - +4.3 / +2.2
     - 110,243
     - run S13: SIGNOFF OPEN, 28 checks pass and only the cell-area goal is open; power 112.65 mW, setup +4.2 ps, hold +2.0 ps, cell area 16,943.3 um2, drop 1.62%, 2,843 hold cells
   * - C5
     - C4's settings with release 1.2's region boxes (``region_ends``); the released layout
     - +20.4
     - +11.2 / +0.9
     - 111,129
     - run S15: SIGNOFF OPEN, 28 checks pass and only the cell-area goal is open; power 112.86 mW, setup +11.8 ps, hold +0.3 ps, cell area 17,040.1 um2, drop 1.75%, 3,387 hold cells

C1. The gates cut power by 6.4 mW against release 1.3, more than the 5.7 mW that G1 estimated, and sign-off's power check passed. Area grew by 120 um2, where G1 expected 55.5 um2 less. The 163 register clock gates take 114.1 um2 at the clock stage's common size, the 1,699 tree buffers 410.8 um2 against 317.9 um2 in release 1.2's layout R20, and the 3,507 hold cells 287.9 um2, against 2,420 hold cells in L4. The hold report put 1,188 of the cells at the inputs of the track buffer's register files, whose write data come from the lanes' record registers (bank 3 alone 552), and the equivalence checker's comparison of the release 1.4 RTL with release 1.2's found the two different at exactly those pins (next section).

C2. Without the lanes' gates, power rose by only 0.36 mW to 112.65 mW, so the lanes' three stages saved a quarter of the 1.49 mW that G1 had estimated for them. The hold cells fell to 2,839, still 39 over the bound of 2,800, with the track inputs (1,067), the track buffer's register files (802) and the gatherer (343) the largest groups. The clock balance check passed (SRAM pins within 7.5 ps at SS and 9.3 ps at FF of the ``clk_core`` mean, port registers within 17.9 and 13.6 ps). One pin failed sign-off's slew limit: ``u_pair_selector.result_half``'s scan enable, driven by a BUFx3 of the scan enable's tree with 22 loads.

C3. A 5% margin on slew and load during repair on the routes added 107 cells and left the pin at 326.3 ps. The cause is that repair on the routes runs under the functional constraints, whose case analysis holds ``scan_en`` at 0, so it never sees the scan enable's nets once placement has buffered them. Placement lifts the case analysis for its repair, routing did not.

C4. Repair on the routes lifts the scan enable's case analysis as placement does (``route_repair_scan_enable``), and the slew margin goes again. The scan enable pin is then within the limit, and the whole sign-off run S13 with ``--record`` (``signoff run signoff/vertex_selector_s8_cg.toml --record``, 1,596 s) ended in SIGNOFF OPEN: 28 checks passed, crossings, electrical, slack, power, drop, DRC and LVS among them, and only the cell-area goal is open, on the pending list. It wrote its 16 figures to ``runs/signoff.csv``. On C4 the project's checks gave these results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on C4
   * - ``make s8-cg-clock-balance-check``
     - passed: SRAM pins within 8.2 ps at SS and 9.5 ps at FF of the ``clk_core`` mean, port registers within 18.0 and 15.7 ps
   * - ``make s8-cg-hold-check``
     - 2,843 hold cells against 2,800, missed and listed as ``s8_cg_hold_cells``
   * - ``make s8-cg-scan-sim``
     - passed, 1,800 shift cycles through every chain and a shift clock at every SRAM pin
   * - ``make s8-cg-handoff``, ``make s8-cg-handoff-check``
     - the set with release 1.4's manifest, accepted
   * - ``make test-handoff-manifest-s8-cg``
     - 4 mixed sets of releases 1.3 and 1.4 each rejected, 0 wrong
   * - ``make unit-s8-cg``, ``make unit-s8-cg-bad``
     - passed, and all six broken copies caught
   * - ``make s8-cg-check-floorplan``
     - failed, 10 of 11 checks: ``trk_data[188]`` to ``[191]`` lie 0.16 to 1.17 um east of ``lanes_01`` (12.80 to 78.14 um)

On C4, against release 1.3, ``clk_core``'s mean insertion at SS grew by 2.9 ps to 328.3 ps on the clock levels report (``make s8-cg-clock-levels`` beside release 1.3's, with ``scripts/compare_clock_levels.py``). The tap pads fall from 25.8 to 15.9 ps of the mean, and the gates, the trees behind them and the leaves grow from 62.2 to 76.7 ps, with 135 register clock gates, 162 buffers behind them and 1,196 leaves against 103, 113 and 1,100. ``clk_seed`` grows from 91.3 to 145.4 ps through its 16 new gates and their trees.

The floorplan check failed on C4 because the floorplan sized its five regions from the synthesized units, and Y5's seed link has 104 um2 less cell area than Y3's (541.94 against 645.97 um2), so ``seed_end`` ended 1.73 um further west and ``lanes_01`` with it, while the pins keep release 1.2's places as the frozen check requires. CI left the check out, and ``make signoff`` (run S14) showed the failure.

C5. Release 1.4 keeps release 1.2's region boxes, set as fixed east edges (``region_ends`` in ``flow/settings_s8_cg/floorplan.tcl``; floorplan document, section Release 1.4: clock gates); the netlist (Y5) and every other setting are C4's. The floorplan stage wrote the same five boxes as release 1.2's R20 (``regions.tsv``, compared in the working build), and the floorplan check passes all 11 of its checks. Cells moved with the regions, and the whole layout came out different from C4, not only at the seed link: placed WNS +20.4 ps, 111,129 cells against 110,243, flow setup +11.2 ps and hold +0.9 ps. Sign-off run S15 with ``--record`` (2,050 s) ended in SIGNOFF OPEN: 28 checks passed and only the cell-area goal is open, on the pending list. Setup at SS is +11.8 ps (``trk_last`` into the register of ``trk_ready``), hold at FF +0.31 ps (a gatherer entry into the write data of slot 0's bundle memory), power 112.86 mW, cell area 17,040.1 um2, drop 1.44% on VDD and 1.75% on VSS. Its 16 figures replaced S13's in ``runs/signoff.csv``. On C5 the project's checks run in the working build gave these results. ``make signoff`` (run S16, record Sign-off run S16) ran all of them: all passed but the hand-off check, which failed on reading the outline through the new floorplan settings and passed once that read was mended (commit 786b50f), with all the others again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on C5
   * - ``make s8-cg-check-floorplan``
     - passed, 11 of 11 checks
   * - ``make test-region-ends``
     - 4 bad settings each refused with its expected message, 0 wrong
   * - ``make s8-cg-clock-balance-check``
     - passed: SRAM pins within 7.7 ps at SS and 8.9 ps at FF of the ``clk_core`` mean, port registers within 18.2 and 14.7 ps
   * - ``make s8-cg-hold-check``
     - 3,387 hold cells against 2,800, missed and listed as ``s8_cg_hold_cells``
   * - ``make s8-cg-scan-sim``, ``make s8-cg-check-cell-list-saved``
     - passed, 1,800 shift cycles through every chain and a shift clock at every SRAM pin; every saved database on the approved list

C5 was made for the floorplan check and changes nothing that a measurement named as a cause of hold cells or area, so it is not counted as an attempt at either, and both came out worse than on C4: 3,387 hold cells (C4 2,843) and 17,040.1 um2 (C4 16,943.3). The hold report puts 1,309 cells at the track inputs (C4 1,069), 620 at the track buffer's register files (C4 803) and 377 at the gatherer's registers fed by the seed link. Each of the 324 track inputs misses hold without its cells, by a median need of 24.8 ps at FF: the lane's port register is clocked a median 33.4 ps after the input's reference (the clock's mean arrival, taken early against the register's late arrival under the 5% derate; 31.6 and 46.8 ps on the report's two samples), the uncertainty adds 8 ps and the data take 12 to 14 ps from a minimum input delay of 0. On the clock levels report (``make s8-cg-clock-levels`` beside release 1.3's, with ``scripts/compare_clock_levels.py``), ``clk_core``'s mean insertion at SS is 351.0 ps, 25.6 ps above release 1.3's 325.4 ps (C4 328.3 ps): 15 tap pads take 39.0 ps of the mean (C4 15.9 ps), since they bring the shallow taps up to taps 3 and 7, whose trees take 213 and 211 ps from the tap's input to the registers; 135 register clock gates, 190 buffers behind them and 1,333 leaves against 103, 113 and 1,100 in release 1.3. ``clk_seed`` is 156.1 ps against 91.3 ps. The rise of the hold cells from C4 to C5 was not traced further to one cause.

C6 (commit 260a5c0, taken back in 0768c7d) is the third attempt at the hold cells, at the cause that C5 measured. On C5's routed layout at FF, ``trk_data[11]`` reaches its port register through five hold cells and its input buffer, 69 ps; the register hangs on a leaf below tap 3_0, four pads deep, and is clocked at 237.2 ps (late) against 196.0 ps (early) at the inputs' reference register below tap 3_2. The 342 registers that capture track inputs keep over 220 ps of setup slack at SS, except four of the track buffer (``trk_ready`` 19.0 ps, ``fill_slot`` 89.4 ps and the two ``busy`` bits 123 ps), and they share their leaves with other registers of the lanes. C6 gave the clock stage a new step (``port_input_advance`` in ``flow/clock_balance.tcl``, off by default): registers of ``clk_core`` that capture the named inputs (the track inputs), start no output path and keep more than 150 ps of setup slack from those inputs leave their leaf, in groups of at least three, for a buffer of their own placed among them, which takes the input and size that bring the group closest to 15 ps before the clock's mean at SS (less at FF, in the ratio of the two means). Placement is C5's. The clock stage moved 322 registers onto 38 such leaves, 0.6 to 28.6 ps from their targets by its own estimate.

On the routed layout C6 gave 2,917 hold cells (C5 3,387): 923 at the track inputs (C5 1,309), whose median skew fell from 33.4 to 27.7 ps, and more elsewhere (the gatherer 424, against 377; the scan shift-in 420, against 387). Flow setup at SS +9.1 ps, hold at FF +2.4 ps, 111,939 cells and a cell area of 17,141.9 um2, 102 um2 above C5. The clock balance check failed: the port registers of ``clk_core`` lie within 39.5 ps of the clock's mean at SS, beyond the bound of 30 ps, and within 24.7 ps at FF. On the routed wires the 38 groups came out between 314.6 and 374.1 ps at SS, about the mean of 354.1 ps and the target of 339.1 ps: a group of four track buffer registers below tap 3_3 took a net of the tree 39.5 ps before the mean, since the step takes the closest input with no bound on its distance, and four groups below tap 3_0 found no earlier net and stayed 10 to 20 ps after the mean. C6 was not adopted, since it fails a check that each layout of the derivative must pass and grew the area; release 1.4 stays C5. Three attempts at the hold cells (C1, C2, C6) have now been made.

Where the targets stand:

* Power, 112.86 mW against 116.0 mW: met, 5.8 mW below release 1.3.
* Cell area, 17,040.1 um2 against 16,500 um2: missed, 270 um2 above release 1.3 (best 16,889.4 um2 on C1; C6 17,141.9 um2). The gates' cause was measured (the hold multiplexers and clock pins of the survey), but on layout the trees behind the gates and the hold cells outgrew the 98 um2 of multiplexers that went. It stays pending.
* Hold cells, 3,387 against 2,800 (best 2,839 on C2): missed after three attempts, C1, C2 and C6. The largest groups are the track inputs into the lanes' port registers and the track buffer's register files, neither of them behind a new gate. C6 showed that clocking the lanes' port registers earlier cuts the first group, but only within the 30 ps that the port budgets allow, which its clock step did not hold. It stays listed.

Equivalence with release 1.2
----------------------------

``make s8-cg-equiv-rtl`` proves the release 1.4 RTL, synthesised with its registers under their own names, against its own RTL, then against release 1.2's RTL at the top's ports and the macros' pins after a common reset.

* On Y4's RTL, the first step passed and the second ended NOT-EQUIVALENT at the write data pin ``u_track_buffer.g_bank[0].u_low.u_macro.wdata_in[61]``. The checker compares the macros at their pins in every cycle and cannot see that a register file ignores its write data while its write enable is low, which the gated record registers relied on.
* On Y5's RTL, the first step passed (EQUIVALENT) and the second ended INCONCLUSIVE after 3,388 s of its 3,600 s budget, with no relation found between the registers. The result is undecided and is not a pass. Run again on the same RTL with twice the budget (``make s8-cg-equiv-rtl S8_CG_EQUIV_RTL_WALL_S=7200``, 4 threads, beside sign-off run S16), the first step passed again and the second ended INCONCLUSIVE again, its search for a relation between the registers out of its share after 5,625 s. A longer budget alone does not decide it.

The gated groups therefore rest on checks of their own, and none of them is a proof of the whole block.

* The fit engines: the assertions ``entries_in_window`` and ``sums_in_use`` hold in all eleven runs of the locked bench and in sign-off's bench check, and the argument of the specification needs nothing else. The unit bench ``fit_engine_tb`` passes on release 1.4 in the four-state simulator (400 rounds, two seeds) and catches two broken copies (``make unit-s8-cg``, ``make unit-s8-cg-bad``). In Verilator the same bench fails on release 1.4 and passes on release 1.2: it drives its inputs at the clock edge with no delay, which the registers behind the gates' latches take one step later than the free-running ones. The unit proof ``make s8-cg-formal-fit`` (miter of both engines, abc pdr) stayed undecided at frame 28 and fails by its time limit.
* The seed FIFO words: each gate takes the place of the hold multiplexer with the same enable, so every word holds what release 1.2's holds. The unit bench ``seed_fifo_tb`` fills all 16 words and drains them in 48 rounds, passes on releases 1.2 and 1.4, and catches the survivor of sign-off's mutant check (word 7 also written at pointer 3) and three other stuck bits of the word compare.
