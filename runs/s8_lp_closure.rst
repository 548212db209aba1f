Release 1.3: power and area recovery
====================================

Release 1.3 lays the eight-slot derivative's frozen netlist (synthesis run Y3) out again as a drop-in for release 1.2, with the settings of ``flow/settings_s8_lp`` in ``build/s8_lp`` (``make s8-lp``). Its targets are 116.0 mW of power at SS over the sustained traffic of sign-off's power check, 16,500 um2 of cells and at most 2,800 hold cells, against release 1.2's 119.3 mW, 17,017.3 um2 and 5,577 (layout R20, sign-off run S10). The plan is in the Vertex selector floorplan, section Eight-slot derivative, Release 1.3: power and area, and its review in the Vertex selector design review, section Release 1.3. Where the power and area went in R20 is in the record Eight-slot derivative: power and area of layout R20. This record follows the measurements on R20 that set the plan, layouts L1a to L4 and their sign-off runs. The RTL, the constraints and the limits did not change.

Measurements on release 1.2's layout
------------------------------------

All three ran in the router's timing engine on R20 as rebuilt by run S10, with its extracted parasitics, and changed nothing in it.

.. list-table::
   :header-rows: 1

   * - Question
     - Run
     - Result
   * - Does hold repair see the credit for the common clock path?
     - hold slack at FF of every end within 30 ps, as the repair reads it at the end's pin and as the worst path reports it with its common-path credit
     - The two agree at every end, to 1e-4 ps. Hold repair therefore works with the credit, and the hold report's count of ends below the margin without the credit (3,247 in R20) is not the repair's view. The cause of the cells that the routed wires do not need lies elsewhere.
   * - How far do estimated wires misread hold?
     - ``make s8-hold-wire-error``: hold at FF of the ends within 20 ps of failing, on global-route and placement estimates against the extracted wires
     - On global routes the estimate reads hold better than the extracted wires by a median of 0.08 ps, 4.72 ps at 95% of the 3,840 ends, 7.95 ps at 99% and 15.82 ps at the worst. The repair's margin of 8 ps on the global routes covers 99% of them and stays.
   * - What costs the clock stage its 619 s?
     - the time of a full estimate of the wires, of the first timing, of a register's arrival after a move, a resize, a new input net and a new buffer, on R20's clock-tree database
     - A full estimate takes 0.15 s and is incremental, a move or a resize is retimed in 11 to 13 ms, but a new input net or buffer costs 0.64 to 0.67 s, a timing update of the whole block. The mean arrival of all 16,542 registers takes 0.29 s. The balancing passes tried about 900 inputs, each such a netlist edit.

Layouts
-------

Each layout is a full run of ``make s8-lp`` from the netlist, with 8 threads. L1a ran with the setting folder's first state, L1b and later with the changes named. Sign-off figures come from ``signoff run --only`` of the groups named on the layout, except for L4, which sign-off run S11 rebuilt and judged in full.

.. list-table::
   :header-rows: 1

   * - Layout
     - Changes against the layout before
     - Outcome
   * - L1a
     - clock stage times only the three closest inputs; hold repair leaves ends that meet its margin unpadded; the router's own power recovery at placement and after routing; scan chains as in release 1.2
     - clock stage 302 s; 3,498 hold cells; 110,425 cells, 16,850.5 um2; the router's recovery changed no cell in either place; flow hold +0.5 ps at FF
   * - L1b
     - scan chains stitched again after the tree; threshold swaps after routing by the flow's own script; smaller trees behind the register clock gates
     - 13,304 cells to RVT; 2,860 hold cells, 206 of them on scan hops; 109,732 cells, 16,794.1 um2; sign-off (slack, power, ir, electrical, clocks): 118.73 mW, setup +12.8 ps, hold +2.8 ps, drop 1.64%, all passing; the smaller gated trees took 136 more buffers, 42 um2 and 0.18 mW more
   * - L2
     - hold-cell ECO after routing, all cells that would keep 4 ps taken out at once
     - 1,156 cells taken out, hold then -12.6 ps, and the mend added 2,000: 110,576 cells, 16,860.2 um2. The per-cell estimate ignores cells that share a path. Not signed off.
   * - L3
     - gated trees as in release 1.2; setup repair at placement gives slack beyond 15 ps to area; the ECO takes cells out in trials timed on the whole block and mends only ends that miss
     - 711 cells taken out, hold -0.8 ps after routing again, 7 cells mended it; 1,977 hold cells, 109,138 cells, 16,744.8 um2; sign-off found 32 pins over the slew limit behind one BUFx2 and 7 ends up to 1.4 ps short of hold at FF (bundle memory inputs), and failed
   * - L3e
     - L3 without the ECO
     - 2,681 hold cells, 109,842 cells, 16,801.6 um2; sign-off (slack, power, electrical): 118.63 mW, setup +16.7 ps, hold +1.4 ps, the same 32 pins over the slew limit, failed. The BUFx2 came from setup repair at placement.
   * - L4
     - setup repair at placement as in release 1.2, no ECO: the released layout
     - 18,589 cells to RVT; 2,420 hold cells, 109,130 cells, 16,769.7 um2; clock stage 390 s beside two other runs; sign-off run S11 (below): SIGNOFF OPEN, only the power and cell-area goals open

Each layout's clock stage ran with other work on the machine, so its time is an upper bound: 302 s for L1a alone, 323 s for L1b and 390 s for L4 beside two other runs, against 619 s for R20 in run S10 and 604 s in the working build.

The released layout
-------------------

Sign-off run S11 is ``signoff run signoff/vertex_selector_s8_lp.toml --record`` on L4 in the working build at commit 33d30b0. It ended in SIGNOFF OPEN with 28 checks passed, the frozen check among them (ports, pins, pin order and outline against release 1.2's routed DEF), and only the goals open, and it wrote the 16 main figures of ``vertex_selector_s8-lp`` to ``runs/signoff.csv``. The figures by role come from ``scripts/power_breakdown.py`` on the power tables of runs S10 and S11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R20, S10)
     - Release 1.3 (L4, S11)
     - Target
   * - power at SS, sustained traffic
     - 119.30 mW
     - 118.69 mW
     - 116.0 mW, missed
   * - of which macros (Liberty and full-access figures)
     - 83.18 mW
     - 83.18 mW
     -
   * - registers
     - 16.18 mW
     - 16.09 mW
     -
   * - clock network (trunk, pads, tree, gates)
     - 7.85 mW
     - 7.88 mW
     -
   * - logic
     - 9.77 mW
     - 9.49 mW
     -
   * - hold cells, other repair buffers
     - 0.58, 1.64 mW
     - 0.35, 1.61 mW
     -
   * - leakage
     - 4.30 mW
     - 4.16 mW
     -
   * - cell area
     - 17,017.3 um2
     - 16,769.7 um2
     - 16,500 um2, missed
   * - hold cells (``make s8-lp-hold-check``)
     - 5,577
     - 2,420
     - 2,800, met
   * - cells, of which LVT
     - 112,626, 46,261
     - 109,130, 28,783
     -
   * - setup at SS, hold at FF
     - +19.7 ps, +4.7 ps
     - +0.6 ps, +1.4 ps
     - 0 ps or more
   * - static drop, worst rail
     - 1.77%
     - 1.77%
     - 2.5%
   * - ``clk_core`` SRAM pins from the mean, SS and FF
     - 19.9, 8.4 ps
     - 20.8, 7.8 ps
     - 21.2, 11.1 ps (release 1.0)
   * - ``clk_core`` port registers from the mean, SS
     - 17.6 ps
     - 18.4 ps
     - 30 ps

The worst setup path at SS, at +0.6 ps, ends at ``u_pair_selector.compared_ahead[0][2]``, launched by engine 2's ``chi2[2]`` behind its result gate. The flow read the same path at +12.1 ps and its worst setup at +10.3 ps after the threshold swaps, and the swaps stop at the flow's own figure. A first reading of this record put the worst path on the seed FIFO's crossing, which sign-off in fact times at +203.9 ps and the flow at +193.7 ps. The measurement behind the correction (``make s8-lp-setup-gap``, and the flow's timing of L4 on sign-off's parasitics) found the whole difference in the parasitics: the router's own extraction reads less wire capacitance than sign-off's, and on sign-off's parasitics the flow gives +0.57 ps on this path. Release 1.4's final stage therefore times on the same extraction as sign-off.

Where the targets stand
-----------------------

Hold cells fell from 5,577 to 2,420. After the re-stitch 15,008 of the 16,522 scan hops join flops of one clock net, and 222 hops keep hold cells, all between two clock nets, against 2,213 in R20. The shift-in pins hold 300 cells, against 2,622. Repair no longer pads ends that meet its margin, and 537 cells still stand at ends that meet it without them. The power and area targets were missed after three attempts, and both stay in ``signoff/pending`` with their figures.

* Power. L1b (118.73 mW), L3e (118.63 mW, failing the slew limit) and L4 (118.69 mW) differ little. The threshold swaps saved 0.14 mW of leakage and about 0.2 mW of logic and register power, and the hold cells 0.24 mW. The 36.1 mW outside the macros is mostly the registers' clock pins (an estimated 11.7 mW) and the tree that drives them (7.3 mW), and neither changes while every free-running register is clocked every cycle. Cutting them needs clock enables in the RTL for the registers that rarely change (record Eight-slot derivative: power and area of layout R20, section Savings), which this release leaves frozen.
* Cell area. L1b (16,794.1 um2), L3 (16,744.8 um2 with the failed ECO) and L4 (16,769.7 um2). Removed hold cells gave 247 um2. Registers and logic take 15,555 um2 and changed by less than 1%: setup repair at placement that gave slack to area returned 6 um2 and broke the slew limit, and the tree's own sizes stayed.
* The hold-cell ECO (``route_hold_eco``) stays in the flow, switched off. It failed in L2 (all at once) and in L3 (in trials, but the merged nets broke the slew limit behind a weak driver and left 7 bundle-memory inputs 1.4 ps short of hold in sign-off).
