Eight-slot derivative: closure of the review findings
=====================================================

The derivative's first full pass, layout R11, left three rows of the design review open for closure: the late clocks of the bundle memories of slots 0 and 1 (S8-8), the crossbar read across the centre (S8-1) and the centre as placed (S8-9). Its hold repair, 6,949 hold cells of 113,443 cells, was to be explained by endpoint group and cut where the layout causes it. This record follows layouts R12 to R20, each a full run of the derivative's flow from the stage that changed. R20 is the released layout. The RTL stayed frozen: every change is a setting of the derivative in ``flow/settings_s8`` or a step of the shared layout scripts that release 1.0 leaves switched off.

Figures are the flow's own (``9_final_timing.rpt``, the routed clock report ``make s8-clock-report-final``, the crossbar report ``make s8-crossbar-report`` and the hold report ``make s8-hold-report``), at SS for setup and FF for hold, with 5% OCV and 26 ps and 8 ps of uncertainty. The sign-off figures of the released layout are in the record of its sign-off run.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against the one before
     - Cells
     - Hold cells
     - Setup, hold (ps)
     - SRAM pins from the mean, SS and FF (ps)
     - Port registers from the mean, SS and FF (ps)
     - Crossbar at SS (ps)
     - Views against flat (ps)
   * - R11
     - first full pass
     - 113,443
     - 6,949
     - +13.7, +6.3
     - 41.7, 24.0
     - 7.4, 9.2
     - +67.6
     - 7.97
   * - R12
     - SRAM gates balanced against the clock's mean
     - 113,567
     - 6,442
     - +11.6, +5.5
     - 8.6, 7.5
     - 7.5, 11.4
     - +110.1
     - 6.98
   * - R13
     - R12 with hold repaired on the global routes only, margin 5 ps
     - 112,297
     - 5,260
     - +15.7, +1.9
     - 7.8, 7.5
     - 7.1, 12.3
     - +136.5
     - not run
   * - R14
     - R13 with a margin of 8 ps
     - 112,982
     - 5,945
     - +13.6, +6.1
     - 8.1, 7.6
     - 6.8, 12.2
     - +118.4
     - 8.42, fails
   * - R15
     - R12 with the far inputs buffered at their pins
     - 113,325
     - 6,283
     - +14.3, +6.4
     - 19.9, 16.9
     - 26.5, 11.1
     - +125.6
     - 2.25
   * - R16
     - R15 with hold on the global routes, margin 8 ps
     - 112,759
     - 5,823
     - +14.4, +5.4
     - 20.9, 17.2
     - 28.0, 12.4
     - +113.9
     - not run
   * - R17
     - R15 with every SRAM gate searching the nearest nets of the tree
     - stopped in the clock stage
     -
     -
     -
     -
     -
     -
   * - R18
     - R15 with the nearest nets for gates still far, and port-register leaves balanced
     - 113,382
     - 6,223
     - +13.1, +4.3
     - 22.4, 15.9
     - 19.9, 9.5
     - +129.3
     - 2.18
   * - R19
     - R18 with the port leaves first, pad buffers for far gates and a second sweep
     - 113,245
     - 6,188
     - +12.3, +4.8
     - 17.4, 7.1
     - 16.9, 10.1
     - +88.2
     - 2.19
   * - R20
     - R19 with hold on the global routes, margin 8 ps
     - 112,626
     - 5,577
     - +11.9, +4.4
     - 19.9, 8.4
     - 17.6, 8.7
     - +97.4
     - 2.23

Every layout routed with no overflow and no DRC. "Views against flat" is the largest difference between the hand-off timing views and flat timing of the delivered netlist in ``make s8-handoff-check``, which allows 8 ps.

The clocks of the bundle memories (S8-8)
----------------------------------------

In R11 the four gates of slots 0 and 1, and the four of the track buffer's bank 0, hung on leaves deep in the tree of the trunk's third tap. The clock stage gives each SRAM gate the input, from its leaf's parent or the level above, and the size that bring the SRAM closest to the registers of that leaf, and these leaves were themselves about 30 ps after the clock's mean. Timed on the clock stage's database with estimated wires, the SRAM pins of slots 0 and 1 and of bank 0 arrived 37.2 to 37.9 ps after the mean of the 15,600 ``clk_core`` registers at SS, and 39.3 to 41.7 ps after it in the routed layout. The estimate therefore holds, and the cause lies in the target, not in the wires.

The derivative now sets ``macro_gate_target`` to ``clock``. Once the taps are balanced, every SRAM gate takes the mean of all the clock's registers as its target, with any net between its input and its tap as its input (R12). This brought every SRAM pin within 8.6 ps of the mean at SS and 7.5 ps at FF, and the skew of ``clk_core`` from 51.4 to 28.3 ps at SS. Release 1.0 keeps its leaf target, and its clock-tree database rebuilds byte for byte with the changed script.

Buffering the far inputs at their pins (below) changed the tree, and in R15 four gates of the track buffer's bank 1 found no net near the mean on their way to the tap, and came out 16.7 to 26.2 ps from it at the clock stage's own estimate. The stage therefore tries more for a gate that stays farther than 8 ps from the mean. It tries the eight nearest free nets of the tree within 40 um of the SRAM pin, and then a pad buffer in front of the gate, fed from any of those nets, in the size that comes closest. A second sweep takes the gates that later moves pushed off again. Searching the nearest nets for every gate took about a minute a gate, and R17 was stopped in the clock stage for that reason. In R19 three gates of bank 1 took pads. The balancing passes lengthen the clock stage, which took 117 s in R11, 361 s in R13, 538 s in R19 and 604 s in R20, mostly in timing each candidate input on freshly estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
     - R19
     - R20, released
   * - SRAM pins from the ``clk_core`` mean, SS and FF
     - 41.7 and 24.0 ps
     - 8.6 and 7.5 ps
     - 17.4 and 7.1 ps
     - 19.9 and 8.4 ps
   * - hold cells serving the inputs of the bundle memories of slots 0 and 1
     - 245
     - 46
     - 87
     - 72
   * - hold cells placed in the channel between those two macros
     - 231
     - not counted
     - not counted
     - 68
   * - hold cells serving the track buffer's bank 0
     - 471
     - 151
     - 162
     - 193
   * - worst crossbar path at SS
     - +67.6 ps
     - +110.1 ps
     - +88.2 ps
     - +97.4 ps
   * - setup at SS and hold at FF, whole block
     - +13.7 and +6.3 ps
     - +11.6 and +5.5 ps
     - +12.3 and +4.8 ps
     - +11.9 and +4.4 ps
   * - hold cells in the whole block
     - 6,949
     - 6,442
     - 6,188
     - 5,577

Release 1.0 kept its SRAM pins within 21.2 ps at SS and 11.1 ps at FF (MCG-3), and R12, R19 and R20 all lie inside that. R19 and R20 each take three pad buffers, in front of gates of the track buffer's bank 1. The review counted 222 hold cells in front of the macro inputs of slots 0 and 1 in R11. The hold report counts every cell on a path into those inputs, 245 in R11, and a count by position takes every hold cell whose origin lies between the two macros' facing edges (x 106.20 to 114.86 um, y 25.92 to 42.72 um), 231 in R11 and 68 in R20.

Port registers
--------------

The inputs' buffers also changed which leaves the port registers hang on. In R15 nine ``dec_data`` registers of the pair selector sat on a leaf 28 ps after the mean at SS, where R11 and R12 kept every port register within 7.5 ps, against the project's bound of 30 ps. The derivative now sets ``port_leaf_limit`` to 10 ps. Before the SRAM gates move, the stage finds the registers on port paths, as the clock report does, and moves the clock cell above each group of them that lies farther from the mean: the leaf's buffer where it hangs on the free tree, else the clock gate above it, with the same choice of input and size as for an SRAM gate. Five leaves moved in R18 and R19. The routed spread fell from 26.5 ps at SS in R15 to 16.9 ps in R19 and 17.6 ps in R20, where the estimate at the clock stage had 15.4 ps.

The crossbar (S8-1)
-------------------

``make s8-crossbar-report`` times the reads of the eight bundle memories into the engines' entry registers on the routed layout, one corner a session, and measures the half-perimeter of every read net. In every layout from R12 on, none of the 368 read nets carries a buffer, and their half-perimeter is at most 156.4 um and 72.3 um on average. The worst path runs from slot 0 to engine 0 with +67.6 ps in R11, +110.1 ps in R12 and +97.4 ps in R20 at SS, and +213 to +248 ps at FF. The report shows no need to buffer the read nets, and none are buffered.

The centre as placed (S8-9)
---------------------------

The centre keeps the connection-driven placement, and no placement guides are set. The figure that decides it is the crossbar's: the plan expected about 205 um from an end channel to an engine under an end pair of columns, and about 110 um with the engines pulled toward the middle. As placed, each read net spans at most 156.4 um and 72.3 um on average, and the crossbar meets with +97.4 ps at SS in R20 with no buffer. The select from ``fit_step`` meets as well, and the block's worst setup paths lie inside the fit engines and the gatherer, not on paths between units. Guides for the planned columns would lengthen the read nets of the middle slots toward the engines without a path that needs them, and no guided layout was run.

Hold repair
-----------

The hold report classifies every hold cell by the endpoint of the worst hold path through it at FF, and times each endpoint again with the cells taken out. Its tables for R11 are in the record Eight-slot derivative: hold cells of layout R11. In the released layout R20 the cells fall into these groups.

.. list-table::
   :header-rows: 1

   * - End group
     - Cells
     - Endpoints
     - Spare
     - Cause
   * - scan shift-in
     - 2,622
     - 2,232
     - 1,613
     - Every hop that carries a cell joins two flops on different clock nets, and none of the 6,262 hops within one net carries one. The chains are stitched by location after global placement, before the tree exists.
   * - track lanes
     - 1,070
     - 381
     - 57
     - Inputs ``trk_*`` with a minimum input delay of 0 into registers clocked 27 ps after the port's clock, with the OCV on the clock path and no common path to credit, and 8 ps of uncertainty.
   * - SRAM inputs (track buffer, bundle memories, lane tables)
     - 1,075
     - 627
     - 434
     - The typical-only views ask 50 ps of hold at every input and corner, against 73 to 90 ps of data from neighbouring registers.
   * - gatherer, fit engines, pair selector
     - 583
     - 443
     - 526
     - Nearly all spare.
   * - AXI slave, registers, seed link, track control
     - 227
     - 133
     - 53
     - Input ports with small minimum delays, and paths across the 20 ps ``clk_core`` and ``clk_axi`` budget.

"Spare" counts the cells at endpoints that meet the repair's 5 ps margin without any cell on extracted wires. In R19 these were 3,105 of 6,188, 1,877 of them from the clock stage. The clock stage repairs hold on wires estimated from placement, so the first remedy tried was to repair hold only on the global routes, one stage later (R13, R14). That took out 1,004 cells from R12's count with a margin of 8 ps (R14), where a margin of 5 ps left only +1.9 ps of hold after detailed routing (R13). The released layout R20 holds 5,577 hold cells.

What stays, and why:

* The port inputs (about 1,300 cells in the track lanes, the seed link, the AXI slave and the track control) need their cells for as long as the input budgets, the uncertainty and the derates stay as specified.
* The SRAM inputs need theirs for the views' 50 ps of hold, an estimate of the kit.
* The scan hops would lose most of theirs if the chains were stitched again after the tree, leaf by leaf. That changes the chain table that the scan shift simulation, equivalence and the hand-off read, and is left for a later layout.
* The spare cells that remain would need an ECO that removes them from the routed database and routes their nets again. It was not done, and the report's count without the common path's credit (3,247 endpoints below the margin in R20, where 1,420 are with it) suggests that the repair's view of these endpoints is more pessimistic than sign-off's. That cause was not traced further.

The inputs' buffers and the timing views
----------------------------------------

R14 failed ``make s8-handoff-check``: the SS view's setup at ``axi_wdata[2]`` was 8.42 ps below flat timing, over the 8 ps that the check allows, and R11 and R12 had come within 1.0 ps of the bound at the same kind of port. Flat timing showed the port driving 18.1 fF of wire to a repair buffer 116 um away, with 22 ps on the wire and a slew of 104 ps at its end, where the view lumps that wire into the pin's capacitance. Thirty-six inputs, the 32 bits of ``axi_wdata`` and the four of ``axi_wstrb``, had their loads over 20 um from the pin, because placement had moved their buffers toward the registers. The derivative now sets ``input_buffer_distance`` to 20 um, so that placement puts a buffer beside the pin of each such input and keeps the short net between them from repair. From R15 on, the views lie within 2.3 ps of flat timing at every port and corner.

Sign-off of the released layout
--------------------------------

Sign-off run S9 is ``signoff run signoff/vertex_selector_s8.toml --record`` on R20 in the working build, at the sources of commit 110543e, on 2026-12-23 from 06:16 UTC. It took 1,548 s and ended in SIGNOFF PASS, with 28 checks passed and ``record`` not applicable, since a recording run writes its 16 main figures to ``runs/signoff.csv`` instead of comparing them. R20 was rebuilt there from the committed settings before the run, and its clock-tree database and routed DEF were byte-identical to those of the experiment that first made it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (S7)
     - R20 (S9)
   * - setup slack, func, SS, TT, FF
     - +20.7, +179.8, +225.7 ps
     - +19.7, +193.0, +234.5 ps
   * - hold slack, func, SS, TT, FF
     - +14.2, +12.3, +5.7 ps
     - +16.4, +11.6, +4.7 ps
   * - static drop, VDD and VSS
     - 1.39% and 1.69%
     - 1.26% and 1.77%
   * - power at SS, sustained traffic
     - 119.2 mW
     - 119.3 mW
   * - placed cells, cell area, wire length
     - 113,443, 17,071.6 um2, 880.0 mm
     - 112,626, 17,017.3 um2, 878.2 mm
   * - clock skew, port-register spread at SS (sign-off's own figures)
     - 47.6 ps, 10.6 ps
     - 45.3 ps, 15.9 ps

The worst setup path at SS runs inside the gatherer, from a momentum sum into a sum bank, and the worst hold path at FF from a lane record into the track buffer's bank 3. The worst drop on VSS lies at the first buffer below the trunk's west tap, 1.77% against the limit of 2.5%.

Release 1.0 and 1.1 unchanged
-----------------------------

The shared scripts gained switched-off steps: the clock stage's balancing passes and its choice of where hold is repaired (``flow/clock_balance.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``), the input buffers of placement (``flow/place.tcl``), the crossbar report and the floorplan check's bound from the locked limits. Release 1.0's settings leave each of them off. Release 1.0's clock-tree database, rebuilt in a scratch folder from its placed database after each change to the clock stage, was byte-identical to the working build's three times. Sign-off run S10, from a fresh clone, then rebuilt everything: release 1.0's synthesized netlist, routed DEF and routed netlist, and release 1.1's ECO DEF and routed netlist, were byte-identical to copies kept from before these changes, and both GDS files were equal to theirs record by record but for 208 and 209 date records (``scripts/gds_same.py``). The derivative's synthesized netlist and routed DEF were byte-identical to R20's in the working build.
