Eight-slot derivative: hold cells of layout R11
===============================================

The derivative's first routed layout R11 (``build/s8/pnr``, record Eight-slot derivative: trial netlist and first full pass) holds 6,949 hold cells with 571.7 um2 of area. This record says which endpoints they serve, why those endpoints need them, and what in the layout could take them out. The uncertainty, the OCV derates and the corners stay as the constraints give them, and no change proposed here gives margin away.

Method
------

``make s8-hold-report`` runs ``scripts/hold_cells.tcl`` in the router's timing engine with two threads and writes ``build/s8/pnr/hold_cells.rpt``. It reads the routed database and its extracted parasitics, the placed DEF and the clock-tree DEF, and changes none of them. It took 21 s and 1.9 GB.

Repair names each hold cell ``hold`` with a number and gives it a buffer. The script takes every instance of that name, fails if one of them is not a buffer or if the placed DEF already holds such a name, and tells the clock-tree stage's cells from those of routing by the clock-tree DEF. For each cell it follows the worst hold path at FF through the cell's output, and the endpoint of that path gives the end group, its startpoint the start group. The endpoint must also lie in the cell's forward cone, traced through the database from its output through hold cells and logic to registers, macros and ports. The cost of the OCV derates is the change of the same path when the derates are removed.

A layout before repair does not exist, so the script makes one in its own session. It removes the hold cells and times each served endpoint again, on wires estimated from placement as the clock-tree stage times them. With the cells in, the estimated wires give a median slack of 27.9 ps over the endpoints against 28.8 ps extracted, so the estimate is close. The repair's own log at the clock-tree stage counted 1,618 failing endpoints before its run, the worst at -50.4 ps, where the clock-tree database without its cells gives 1,076 and -37.9 ps. The view without cells is therefore not the netlist that the repair saw, which also had cells resized and was legalized again after it. Its figures describe R11 as it stands, less its hold cells.

The script exits non-zero when it cannot read an input or leaves a cell unclassified. It was seen to fail on three bad inputs, each run through ``make s8-hold-report`` with the setting in the environment and its report sent to the scratch folder, and no report was written by any of them.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Setting
     - Result
   * - a database that does not exist
     - ``HOLD_REPORT_LAYOUT=build/s8/hold_work/missing.odb``
     - fails, cannot read the database
   * - the clock-tree DEF given as the placed DEF
     - ``HOLD_REPORT_PLACED=build/s8/pnr/7_cts.def``
     - fails, 5,141 cells of the placed DEF are named like hold cells
   * - a copy of R11 with the loads of ``hold15554`` cut from its output
     - ``HOLD_REPORT_LAYOUT=build/s8/hold_work/cut_one.odb``
     - fails, 4 of 6,949 hold cells unclassified (the chain of four in front of that macro pin)

Where the cells come from
-------------------------

Hold cells come from stages 7_cts and 8_route, each of which repairs setup and then hold. Stage 9_final saves, extracts and reports, and adds nothing. The counts of inserted cells come from the stage logs, those of R11 from the report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold cells inserted
     - Saved by the stage
     - Left in R11
   * - 7_cts
     - 160 within setup repair, 4,981 by hold repair
     - 5,141
     - 5,055
   * - 8_route
     - 18 within setup repair, 1,876 by hold repair
     - 1,894
     - 1,894
   * - total
     -
     -
     - 6,949

The first-pass record's 4,981 is the hold repair's count alone. Its 1,743 cells after routing are the net growth of the routing stage, namely 18 buffers of design repair, 150 inserted and 319 removed by setup repair, and the 1,894 hold cells. The 319 removed buffers include 86 hold cells of the clock-tree stage. The 6,949 cells of R11 are the 6,949 that design review S8-3 counted.

Hold cells by end group
-----------------------

Figures in ps are medians over the endpoints of a group, each timed at FF by its worst hold path with the hold cells taken out. Skew is the capture clock less the launch clock after the common path's pessimism is removed, and data runs from the launch clock to the endpoint. Need is that path's hold slack negated, which the hold cells must cover with the 5 ps margin of repair on top. Derate is what the OCV derates cost on the present path, on data and clocks together. Spare cells stand at endpoints that meet the margin with no hold cell at all.

.. list-table::
   :header-rows: 1

   * - End group
     - Cells
     - Area (um2)
     - Endpoints
     - Missing without cells
     - Spare cells
     - Skew
     - Data
     - Library hold
     - Derate
     - Need, median and largest
   * - scan shift-in pins
     - 2,863
     - 229.4
     - 2,099
     - 352
     - 1,529
     - 21.3
     - 40.2
     - 4.2
     - 16.2
     - -7.8 and 23.8
   * - track lane registers
     - 1,173
     - 100.4
     - 371
     - 322
     - 37
     - 30.2
     - 15.4
     - 4.4
     - 23.5
     - 27.5 and 36.4
   * - track buffer memories, bank 0
     - 471
     - 39.5
     - 142
     - 107
     - 34
     - 46.0
     - 95.3
     - 50.0
     - 21.5
     - 7.4 and 36.8
   * - track buffer memories, banks 1 to 3
     - 647
     - 54.0
     - 367
     - 114
     - 234
     - 12.2 to 15.1
     - 72.1 to 82.3
     - 50.0
     - 10.6 to 20.3
     - -11.2 to -2.1, up to 16.6
   * - other gatherer registers, mostly loaded from the seed store
     - 523
     - 44.8
     - 266
     - 24
     - 186
     - 31.5
     - 47.9
     - 4.1
     - 18.7
     - -4.5 and 3.3
   * - bundle memories, slots 0 and 1
     - 245
     - 20.2
     - 90
     - 45
     - 69
     - 41.2
     - 100.5
     - 50.0
     - 17.4
     - 0.0 and 40.6
   * - bundle memories, slots 2 and 3
     - 206
     - 17.1
     - 104
     - 14
     - 95
     - 11.9
     - 80.1
     - 50.0
     - 18.1
     - -5.5 and 17.2
   * - bundle memories, slots 4 and 5
     - 139
     - 12.3
     - 60
     - 44
     - 13
     - 26.5
     - 81.6
     - 50.0
     - 24.4
     - 3.0 and 31.0
   * - fit engines
     - 175
     - 14.0
     - 156
     - 1
     - 171
     - 24.7
     - 51.8
     - 2.7
     - 18.1
     - -18.0 and 2.6
   * - pair selector
     - 174
     - 13.8
     - 110
     - 0
     - 174
     - 28.0
     - 56.5
     - 4.2
     - 21.4
     - -16.8 and -8.9
   * - AXI slave, registers and table loader
     - 133
     - 10.3
     - 86
     - 28
     - 82
     - 1.3
     - 52.4
     - 4.4
     - 24.5
     - -20.7 and 13.0
   * - seed link input registers
     - 85
     - 6.6
     - 47
     - 47
     - 0
     - 8.7
     - 12.4
     - 7.0
     - 7.6
     - 11.3 and 11.9
   * - lane tables
     - 63
     - 4.8
     - 57
     - 0
     - 63
     - 11.1
     - 83.3
     - 50.0
     - 17.0
     - -16.1 and -9.4
   * - track buffer control
     - 46
     - 4.0
     - 15
     - 13
     - 0
     - 27.7
     - 28.8
     - 1.4
     - 23.9
     - 6.4 and 34.7
   * - gatherer entries, bundle memories of slots 6 and 7, a reset synchroniser
     - 6
     - 0.5
     - 5
     - 0
     - 6
     - 28.5 to 44.3
     - 69.0 to 111.8
     - 1.8 to 50.0
     - 20.3 to 24.8
     - -30.8 to -20.3
   * - all
     - 6,949
     - 571.7
     - 3,975
     - 1,111
     - 2,693
     -
     -
     -
     -
     -

The uncertainty is 8 ps on every group but the AXI group, where paths between ``clk_axi`` and ``clk_core`` carry 28 ps. No hold cell serves a path that starts at an SRAM output, because the SRAM views give every read at least 218 ps.

Why each group needs its cells
------------------------------

Repair gave more than the routed timing asks for. Only 1,111 of the 3,975 endpoints miss hold without their cells, and 1,745 fall below the 5 ps margin, yet the cells leave a median slack of 28.8 ps. Of the 2,693 spare cells 1,502 come from the clock-tree stage, and on that stage's own database and wires 1,654 of its 5,141 cells were already spare, so the excess is the repair's and not a later change of wires. Counted without the common path's pessimism removed, 3,272 endpoints would fall below the margin, so most of the excess agrees with a repair that gives no credit for the common clock path. The pair selector and the fit engines stay spare even then, and their excess was not traced further.

Scan shift-in pins take the most cells. The library checks hold at SI whatever the scan enable, so functional timing checks it with ``scan_en`` at 0, and shift needs it as well. Every one of the 2,080 flop-to-flop hops with a hold cell joins two flops on different clock nets. Of the 16,522 hops, 6,572 join flops on the same net and none of them has a hold cell. A hop's data is the flop's clock to output and a short wire, about 40 ps, against some 21 ps of skew between leaves, the 8 ps uncertainty and the SI hold time, so the need is near zero and the margin and the repair's excess decide. A further 53 cells follow the scan inputs.

Inputs from ports make the second group. The track, seed link, AXI and scan inputs have a minimum input delay of 0 against a reference register at the clock's mean arrival. The capture register's late clock and the reference register's early clock share no path that the timer credits, so the full OCV spread of the tree, about 20 ps, adds to the 8 ps uncertainty and the hold time, against 12 to 18 ps from pin to register. The track lane registers need 27.5 ps at the median and the track buffer control 6.4 ps. The seed link's short tree leaves 11.3 ps.

The SRAM inputs need 50 ps of hold at every corner from their typical-only views. Their writers reach them in 70 to 100 ps, so the macro's clock offset decides. The bundle memories of slots 0 and 1 are clocked 41.2 ps after their writers and bank 0 of the track buffer 46.0 ps after the lane records that fill it, where slots 2 and 3 and banks 1 to 3 sit 12 to 15 ps after theirs. Slots 0 and 1 and bank 0 therefore hold 716 cells and 152 endpoints missing, and slots 2 and 3 with banks 1 to 3 hold 853 cells and 128 endpoints missing over twice as many endpoints. This is design review S8-8 seen from the hold side, and bank 0 has the same fault.

The gatherer's seed registers capture 31.5 ps after the seed store that loads them, which the clock-to-output delay and the wire cover for all but 24 of 266 endpoints.

The 20 ps skew budget between ``clk_core`` and ``clk_axi`` costs no cells of its own. Those paths carry 28 ps of uncertainty, but the group's paths run 52 ps at the median with 1 ps of skew, and all 28 of its missing endpoints are fed from AXI input ports.

The derates cost 16 to 25 ps on most groups, and the sample paths of the report put most of it on the clocks. They cost 7.6 ps on the seed link, whose tree is short, and 10.6 and 11.9 ps on banks 3 and 2, whose clocks share more of their path with their writers.

What the layout could change
----------------------------

The estimates shift each endpoint's need in the report's cell list by the change of skew that the remedy gives, taken as the difference of the group medians. The rows overlap, since a spare cell may also stand where a balanced clock would take it out.

.. list-table::
   :header-rows: 1

   * - Change in the layout
     - Groups
     - Cells it could take out
   * - Take out, after routing and on extracted wires, hold cells whose endpoint keeps the 5 ps margin without them
     - all, most in scan, the seed store, the fit engines and the pair selector
     - up to 2,693, the spare cells
   * - Stitch the scan chains after the clock tree so that a hop joins flops of one clock net
     - scan shift-in pins
     - most of the 1,334 cells left at SI pins after the first change, since hops on one net needed none
   * - Balance the clock gates of the bundle memories of slots 0 and 1 against their writers (design review S8-8)
     - bundle memories, slots 0 and 1
     - at 29.3 ps less skew, all but 20 of the 245 cells, with 4 of 90 endpoints left below the margin
   * - Balance the clock gates of track buffer bank 0 against the lane records that write it
     - track buffer memories, bank 0
     - at 33.0 ps less skew, all but 148 of the 471 cells, with 30 of 142 endpoints left below the margin
   * - Balance the bundle memories of slots 4 and 5 likewise
     - bundle memories, slots 4 and 5
     - at 14.6 ps less skew, all but 6 of the 139 cells
   * - Nothing that keeps the port budgets, the uncertainty and the derates
     - track lane registers, track buffer control, seed link, AXI and scan inputs
     - none, since about 1,300 cells there give the data delay that those budgets ask for

Balancing the memories also returns crossbar setup at slots 0 and 1, as S8-8 says, and costs write setup at those inputs. A second stitch after the clock tree changes the chain table, so the scan shift and equivalence runs would have to pass again. The port registers could be clocked earlier by useful skew within the 30 ps that the clock report allows them, but that setup cost on the paths leaving them was not timed here.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it gave
   * - ``make s8-hold-report``
     - ``build/s8/pnr/hold_cells.rpt``, the figures above, with one line for every hold cell
   * - ``HOLD_REPORT_LAYOUT=build/s8/pnr/7_cts.odb HOLD_REPORT_SPEF= HOLD_REPORT_OUT=build/s8/hold_work/hold_cells_cts.rpt make s8-hold-report``
     - the clock-tree database on its own estimated wires, 5,141 cells over 3,083 endpoints, 1,076 missing without cells and 1,654 cells spare
   * - ``make s8-hold-report`` with each bad input of the table in Method
     - three failures, as listed

The checksums of the four inputs in ``build/s8/pnr`` were the same before and after, and the report is the only file the runs added there.
