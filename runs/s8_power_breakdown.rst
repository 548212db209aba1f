Eight-slot derivative: power and area of layout R20 by role
===========================================================

The eight-slot derivative ``vertex_selector_s8`` of release 1.2 has its released layout R20. Sign-off run S10 on layout R20 rebuilt it byte for byte and gave 119.3 mW at SS over the workload's sustained-traffic window and 17,017.3 um2 of cell area. Release 1.3 is to bring these to 116.0 mW and 16,500 um2. This record splits both figures by the role of each instance and reads the insertion delay of clk_core level by level, so that the savings can be sized before anything changes. No flow script, setting or constraint was changed, and the layout and sign-off's outputs were read from run S10's build folder, written ``$S10`` below.

Method
------

Power and area by role
~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` reads sign-off's power folder of S10 (``$S10/signoff/s8/power``), whose ``instances.tsv`` holds internal, switching and leakage power of every instance at SS with the workload's activity. From ``power.tcl`` beside it the script takes the Liberty files and the activity file that sign-off used. It also reads the routed DEF, the kit's LEFs, the derivative's sign-off limits and sign-off's ``report.json``.

The clock networks are found from their structure. From every register's clock pin the script walks up through buffers, inverters and clock gates to a port, and from each such port it walks down again, so that every clock cell is known with its clock, its parent and the pins it reaches. Liberty tells registers, clock gates, buffers, inverters and tie cells apart. Within a network the flow's names give the role. The trunk's cells are ``clk_core_trunk_<level>_<column>``, and the balancing pads end in ``_pad_<n>``, those of the SRAM gates being ``sram_clock_pad_<n>``. A clock gate is an SRAM clock gate when it is the nearest gate above a macro's clock pin. The other buffers of a network are tree buffers, and all 1,431 of them carry the tree builder's names (``clkbuf_``). Outside the networks, hold cells are ``hold<n>``, input buffers ``input<n>`` and ``input_pin_<n>`` (each must be reached from an input port through buffers alone), output buffers ``output<n>`` (each must drive an output port), and the repair's other cells ``rebuffer<n>``, ``load_slew<n>`` and ``wire<n>``. Cells with synthesis's names are combinational logic. An instance that fits none of these stops the script.

Area is the LEF size, fill and tap cells left out as sign-off leaves them out. The script compares its sums with nine of sign-off's own figures and fails if one differs. These are the internal, switching and leakage power, the clock, sequential and combinational power, the macro power, ``power_mw`` and ``cell_area_um2``, and all nine agree.

Sign-off's ``power_mw`` adds to the table the full-access figure ``macro_mw`` of each macro in the limits (1.4 mW for a ``fakeram_256x64``, 0.9 for a ``fakeram7_256x32`` or ``fakeregfile_128x64``, 0.3 for a ``fakeregfile_32x46``). That is 22.40 mW for the 28 macros, counted once a macro. Sign-off's ``macro_power_mw`` of 83.18 mW is these 22.40 mW and the macros' Liberty power of 60.78 mW from the table, so 60.78 mW is counted in the table and 22.40 mW on a row of its own.

A register's clock pin draws energy inside the register's internal power, and the table cannot show it apart. The script estimates it from the Liberty view of each register. Each internal power group of the clock pin is taken at the pin's rise and fall slews at SS, weighted by the chance of its ``when`` state from the duties of the register's pins in the activity file, and multiplied by the clock pin's own toggle density there. This follows the way the power check weights input pin power. On the 1,367 registers whose other pins never toggle in the workload, the register's whole internal power is its clock pin's, and there the estimate gives 0.6786 mW against 0.6789 mW in sign-off's table.

Two side tables come from the clock levels run below: the rise and fall slews of every register clock pin at SS, and the worst setup slack at SS of every LVT cell's outputs. With the second, the script counts LVT cells with more than 50 ps of slack and estimates the leakage of their RVT twins from the mean of each cell's Liberty leakage states.

::

   python3 scripts/power_breakdown.py $S10/signoff/s8/power --def $S10/s8/pnr/final.def \
     --limits signoff/vertex_selector_s8.limits.toml --clock-slews clock_slews_ss.tsv --slacks lvt_slacks_ss.tsv

The run took 28 s and 1.5 GB. The script exits non-zero when it cannot read an input or class an instance, and it was seen to fail on two bad inputs.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a copy of the power folder whose ``instances.tsv`` has ``n/a`` for the switching power on line 1,000
     - exit 1, ``instances.tsv:1000: a power figure is not a number``
   * - copies of the table and of R20's DEF in which the repair inverter ``rebuffer10949`` is named ``spare10949``
     - exit 1, ``instance spare10949 (INVx4_ASAP7_75t_R) fits no class``

Clock levels
~~~~~~~~~~~~

``scripts/clock_levels.tcl`` runs in the router with the environment that the flow's stages get from ``PNR_ENV`` in ``flow/pnr.mk``, here with the derivative's settings folder, R20's netlist and cell lists of S10, and four threads. It reads ``9_final.odb`` with ``final.spef`` in the SS views alone, the corner of the power check, with the functional constraints after the clock tree. ``<PNR_RUN>`` is the router's command as the tool layer gives it. For each register clock pin, as the clock report counts them, it follows the clock from the port down and names the level of every cell from the flow's names and from its depth below the taps and the clock gates. A level's cell delay runs from its cells' inputs to their outputs and its wire delay from the driver above to its cells' inputs. Arrivals are the rising arrivals midway between early and late, as in the clock report. The share of a level is its cell and wire delay summed over all register pins and divided by their number, so the shares add up to the mean insertion. They give 325.4, 335.7 and 91.5 ps for clk_core, clk_axi and clk_seed, the figures of the clock report ``9_final_clock_ss.rpt``. The same split is made for the 44 SRAM clock pins, and the arrival at each tap is listed with the mean of its registers.

::

   env <PNR_ENV of the derivative> PNR_THREADS=4 CLOCK_LEVELS_LAYOUT=$S10/s8/pnr/9_final.odb \
     CLOCK_LEVELS_SPEF=$S10/s8/pnr/final.spef CLOCK_LEVELS_OUT=clock_levels_ss.rpt \
     CLOCK_LEVELS_SLEWS=clock_slews_ss.tsv CLOCK_LEVELS_SLACKS=lvt_slacks_ss.tsv <PNR_RUN> scripts/clock_levels.tcl

It took 5 s and 1.2 GB. Given a parasitics file that does not exist, it exited 1 with ``no file`` and wrote no report.

Power by class
--------------

Sign-off run S10 on layout R20, at SS over the workload's sustained-traffic window, in mW. Shares are of ``power_mw``.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - macros ``fakeregfile_128x64`` (track buffer)
     - 8
     - 28.022
     - 0.421
     - 1.031
     - 29.475
     - 24.7 %
   * - macros ``fakeram7_256x32``
     - 8
     - 13.929
     - 0.393
     - 1.031
     - 15.353
     - 12.9 %
   * - macros ``fakeregfile_32x46`` (bundle memories)
     - 8
     - 6.973
     - 0.230
     - 1.031
     - 8.234
     - 6.9 %
   * - macros ``fakeram_256x64``
     - 4
     - 6.965
     - 0.239
     - 0.516
     - 7.719
     - 6.5 %
   * - trunk and tap buffers
     - 15
     - 0.086
     - 0.063
     - 0.001
     - 0.150
     - 0.1 %
   * - balancing pads
     - 23
     - 0.036
     - 0.012
     - 0.000
     - 0.048
     - 0.0 %
   * - tree buffers
     - 1,431
     - 3.039
     - 4.153
     - 0.076
     - 7.268
     - 6.1 %
   * - SRAM clock gates
     - 44
     - 0.073
     - 0.207
     - 0.003
     - 0.283
     - 0.2 %
   * - register clock gates
     - 103
     - 0.092
     - 0.005
     - 0.009
     - 0.106
     - 0.1 %
   * - registers
     - 16,542
     - 14.358
     - 1.690
     - 0.130
     - 16.178
     - 13.6 %
   * - combinational logic
     - 80,909
     - 4.180
     - 5.177
     - 0.412
     - 9.769
     - 8.2 %
   * - hold cells
     - 5,577
     - 0.405
     - 0.171
     - 0.007
     - 0.584
     - 0.5 %
   * - other repair buffers
     - 6,391
     - 0.220
     - 1.369
     - 0.048
     - 1.637
     - 1.4 %
   * - input buffers
     - 479
     - 0.041
     - 0.044
     - 0.001
     - 0.086
     - 0.1 %
   * - output buffers
     - 192
     - 0.002
     - 0.009
     - 0.001
     - 0.011
     - 0.0 %
   * - ties
     - 920
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0 %
   * - sum of sign-off's table
     - 112,654
     - 78.421
     - 14.183
     - 4.296
     - 96.900
     - 81.2 %
   * - macros at full access (limits' ``macro_mw``)
     -
     -
     -
     -
     - 22.400
     - 18.8 %
   * - ``power_mw``
     -
     -
     -
     -
     - 119.300
     - 100 %

The macros take 83.18 mW, 70 % of the total. Their Liberty views put the energy on the clock pins, 1.345 pJ an edge on each of a track buffer register file's ``rclk`` and ``wclk``, and in the workload those 16 pins toggle in about 57 % of clk_core's cycles, which makes the 28.0 mW of that row. The clock network's five classes add up to 7.854 mW, sign-off's ``clock_power_mw``, and the registers to its ``sequential_power_mw`` of 16.178 mW. Fill and tap cells, 407,219 of them, draw no power.

Area by class
-------------

LEF sizes in um2, fill and taps left out. R20 has no SLVT cell, and sign-off's power check reads the RVT and LVT views only.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area
     - Share
     - LVT
     - RVT
   * - trunk and tap buffers
     - 15
     - 3.89
     - 0.0 %
     - 15
     - 0
   * - balancing pads
     - 23
     - 2.35
     - 0.0 %
     - 23
     - 0
   * - tree buffers
     - 1,431
     - 317.87
     - 1.9 %
     - 1,431
     - 0
   * - SRAM clock gates
     - 44
     - 21.07
     - 0.1 %
     - 44
     - 0
   * - register clock gates
     - 103
     - 72.08
     - 0.4 %
     - 103
     - 0
   * - registers
     - 16,542
     - 6,068.52
     - 35.7 %
     - 2,970
     - 13,572
   * - combinational logic
     - 80,909
     - 9,471.24
     - 55.7 %
     - 37,611
     - 43,298
   * - hold cells
     - 5,577
     - 450.22
     - 2.6 %
     - 8
     - 5,569
   * - other repair buffers
     - 6,391
     - 519.59
     - 3.1 %
     - 3,109
     - 3,282
   * - input buffers
     - 479
     - 35.98
     - 0.2 %
     - 1
     - 478
   * - output buffers
     - 192
     - 14.20
     - 0.1 %
     - 26
     - 166
   * - ties
     - 920
     - 40.24
     - 0.2 %
     - 920
     - 0
   * - ``cell_area_um2``
     - 112,626
     - 17,017.25
     - 100 %
     - 46,261
     - 66,365

The 28 macros take 8,682.24 um2 apart from these.

Clock trees and register clock pins
-----------------------------------

Almost all of the tree buffers' power lies in the free-running part of clk_core, below the taps and outside the register clock gates. Behind the 103 register clock gates, whose clocks run at 15 MHz on average in the workload, 619 buffers draw 0.14 mW but take 165.1 um2.

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Cells
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clk_core, free running, leaves
     - 594
     - 104.22
     - 2.071
     - 3.110
     - 5.195
   * - clk_core, free running, upper levels
     - 153
     - 36.44
     - 0.772
     - 0.801
     - 1.579
   * - clk_core, behind gates, leaves
     - 506
     - 132.79
     - 0.039
     - 0.023
     - 0.105
   * - clk_core, behind gates, upper levels
     - 113
     - 32.34
     - 0.009
     - 0.016
     - 0.036
   * - clk_seed
     - 49
     - 7.97
     - 0.104
     - 0.173
     - 0.278
   * - clk_axi
     - 16
     - 4.12
     - 0.044
     - 0.030
     - 0.075

A free-running leaf of clk_core draws 2.71 uW of internal power as a BUFx6f (279 leaves), 3.61 uW as a BUFx8 (211), 5.36 uW as a BUFx12f (78) and 7.25 uW as a BUFx16f (16), and the leaves carry 17.5 registers on average where the tree builder's setting allows 28.

The registers' clock pins are the largest single part of the standard cells' power. The estimate below is marked as such and comes from the method above. Quiet registers change their output in at most 10 % of their clock's cycles in the workload.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock (GHz, mean)
     - Internal (mW)
     - Clock pins (mW, estimate)
     - Quiet
     - Quiet clock pins (mW, estimate)
   * - clk_core, free running
     - 10,411
     - 1.149
     - 13.569
     - 10.998
     - 3,013
     - 3.313
   * - clk_core, behind gates
     - 5,189
     - 0.015
     - 0.143
     - 0.071
     - 1,172
     - 0.016
   * - clk_seed
     - 827
     - 0.781
     - 0.581
     - 0.577
     - 826
     - 0.576
   * - clk_axi
     - 115
     - 0.575
     - 0.066
     - 0.066
     - 115
     - 0.066
   * - all
     - 16,542
     -
     - 14.358
     - 11.712
     - 5,126
     - 3.971

The clock pins take an estimated 11.7 mW of the registers' 14.4 mW of internal power. Their capacitance of about 0.45 fF a pin (SDFHx1 in the SS views) also loads the leaves, which for the free-running registers of clk_core comes to about 2.1 mW of the leaves' switching power (estimate, 10,411 pins at 0.63 V and 1.149 GHz).

Insertion delay by level
------------------------

clk_core, 15,600 register clock pins at SS on R20's extracted wires. Cell and wire delays are means over the pins whose path has the level, and the share is the level's delay summed over all 15,600 pins and divided by their number. Sizes are the buffers' drive (``x16f`` is BUFx16f) and, for the gates, that of the ICG.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Sizes
     - Register pins through it
     - Cell (ps)
     - Wire (ps)
     - Share (ps)
   * - port and trunk level 0
     - 1
     - x16f
     - 15,600
     - 35.0
     - 22.2
     - 57.1
   * - trunk level 1
     - 2
     - x16f 2
     - 15,600
     - 32.6
     - 11.6
     - 44.2
   * - trunk level 2
     - 4
     - x16f 4
     - 15,600
     - 25.3
     - 4.3
     - 29.6
   * - tap pads
     - 11
     - x4 11
     - 9,455
     - 41.6
     - 1.3
     - 26.0
   * - taps (trunk level 3)
     - 8
     - x4 3, x12f 2, x16f 2, x8 1
     - 15,600
     - 23.1
     - 0.7
     - 23.8
   * - tree level 1 below the taps
     - 8
     - x16f 8
     - 15,600
     - 29.0
     - 1.2
     - 30.2
   * - tree level 2
     - 52
     - x12f 19, x16f 13, x6f 13, x8 5, x4 2
     - 12,582
     - 26.7
     - 4.9
     - 25.5
   * - tree level 3
     - 58
     - x16f 23, x12f 18, x6f 9, x4 4, x8 4
     - 9,047
     - 26.3
     - 1.4
     - 16.0
   * - tree level 4
     - 35
     - x12f 15, x8 11, x6f 5, x4 3, x16f 1
     - 4,529
     - 31.7
     - 2.1
     - 9.8
   * - register clock gates
     - 103
     - x8DC 103
     - 5,189
     - 21.3
     - 1.4
     - 7.5
   * - tree level 1 behind the gates
     - 93
     - x12f 59, x16f 28, x24 6
     - 4,861
     - 28.1
     - 3.4
     - 9.8
   * - tree level 2 behind the gates
     - 20
     - x12f 20
     - 426
     - 24.9
     - 4.4
     - 0.8
   * - leaf buffers
     - 1,100
     - x12f 584, x6f 279, x8 211, x16f 16, x4 10
     - 15,600
     - 40.3
     - 3.8
     - 44.2
   * - register pins
     -
     -
     - 15,600
     -
     - 0.8
     - 0.8
   * - mean insertion
     -
     -
     - 15,600
     -
     -
     - 325.4

The port's wire delay of 22.2 ps holds the driver that the constraints put on every input (a BUFx4) and 51 um of wire from the pin on the die's lower edge to the first trunk buffer at mid-height. The routed taps' inputs arrive between 134.0 ps (taps 2 and 3, no pads) and 210.7 ps (tap 0, three pads), and the means of their registers lie between 318.4 and 328.3 ps.

clk_axi reaches its 115 registers at 335.7 ps. Nine BUFx4 pads in front of its root take 249.8 ps of that, and the tree behind them, two levels and ten leaves, takes 85.9 ps. clk_seed reaches its 827 registers at 91.5 ps through a root BUFx16f, four buffers and 44 BUFx6f leaves, with no trunk and no pads.

The 44 SRAM clock pins of clk_core arrive at 326.9 ps on average. Their paths share the trunk and the upper tree, then pass their own clock gate, sized from x4 to x8DC, at 49.4 ps of cell delay. Three of them have an SRAM gate pad of 31.2 ps in front of the gate.

What serves skew and what only adds delay
-----------------------------------------

The trunk's three levels above the taps take 130.9 ps of the 325.4 ps, two fifths of the insertion. They carry the clock along the 395 um strip on branches of equal length, so every column starts from the same point, and they serve skew between the columns. Their seven buffers and the eight taps draw 0.15 mW.

The 11 tap pads serve skew alone. At the clock stage the taps' own trees reached their registers between 270.2 and 342.7 ps at SS (stage log ``7_cts.log``), and the pads, with a trimmed size for each tap, bring six taps to the latest, tap 2, while tap 3 needed its trimmed size alone. Everything a pad adds is delay, 41.6 ps on the 9,455 registers below a padded tap and 26.0 ps of the mean. The whole clock's insertion is set by the latest tap. A faster tree below taps 2 and 3 would let the pads and that delay go, but it would save almost no power, for the pads draw 0.05 mW with the other balancing pads.

The four tree levels below the taps, the gates and the trees behind them, and the leaves, 143.8 ps of the mean together, are the fan-out to 15,600 pins within the tree builder's skew bound of 30 ps. The trees behind the register clock gates were built first, so that the taps' trees allow for the gates' delay, and they keep the gated registers in line with the free-running ones. The leaves take 40.3 ps of cell delay, more than the 26 to 32 ps of the levels above them, since each drives its registers' pins and wire.

The SRAM clock gates take the place of a leaf. Their choice of input net and size, and the three SRAM gate pads, serve the balance of the SRAM pins against the registers' mean and add no other delay. The port registers' balance moved three leaf buffers to other nets of the tree at the clock stage (stage log) and added no cell.

clk_axi's nine root pads serve only the balance of clk_axi against clk_core, which the clock report gives as 10.3 ps. They are 250 ps of pure delay on a tree of 86 ps.

Where savings can come from
---------------------------

Release 1.3 needs 3.3 mW and 517 um2 less. Each size below is an estimate made from the tables above, and none was tried on a layout.

1. Register clock-pin load. The 10,411 free-running registers of clk_core spend an estimated 11.0 mW in their clock pins and about 2.1 mW in the leaves' switching for their pin capacitance. The 3,013 quiet ones among them account for an estimated 3.3 mW of clock pin power, 0.6 mW of pin load and 0.6 mW of their leaves' internal power. Clock gates in front of them would save up to about 4.5 mW (estimate, an upper bound), less the gates' own power and their enable logic, and only where the design offers an enable. The 826 quiet registers of clk_seed could save up to about 0.85 mW more (estimate) in the same way, their clock pins and their tree.

2. Clock tree buffers' sizes and count. The free-running tree of clk_core takes 6.8 mW, 2.8 mW of it internal. If its 305 leaves of BUFx8, BUFx12f and BUFx16f drew the internal power of a BUFx6f leaf, they would save about 0.5 mW (estimate, an upper bound, since the larger leaves carry larger loads). Fewer leaves, nearer the 28 registers that the setting allows, would save part of the same internal power. Behind the gates, the 506 BUFx12f leaves of about ten registers each would take about 81 um2 less as BUFx4 (estimate), with no change in power worth counting.

3. LVT cells with slack. Outside the clock network 31,674 LVT cells have more than 50 ps of setup slack at SS. They leak 0.337 mW, and their RVT twins would leak about 0.049 mW, a saving of about 0.29 mW (estimate, leakage alone). The slack of a cell is that of its worst path, so the swaps along one path share it, and a swap leaves the area as it is. The clock network is LVT by the approved list and stays so.

4. Hold and repair buffers. The 5,577 hold cells draw 0.584 mW on 450.22 um2. The hold report of R20 that run S10 wrote counts 2,683 of them at endpoints that meet its margin of 5 ps without any, which is about 0.28 mW and 217 um2 in proportion (estimate). The 6,391 other repair buffers draw 1.637 mW on 519.59 um2, and the flow's power recovery after repair is off at placement and after routing (``place_recover_power`` and ``route_recover_power`` are 0). What it would take back was not estimated, and the class's figures are its ceiling. The 103 register clock gates stand as ICGx8DC where the clock stage set ICGx4, and at that size would take about 40 um2 less (estimate) where their enables' timing allows.

5. Macros. The macros' Liberty power of 60.78 mW follows the toggles of their clock pins. Every tenth of the enabled cycles that the design could leave out on the 16 clock pins of the track buffer's register files would save about 2.8 mW (estimate). The enables come from the design, outside the layout. The limits' 22.40 mW is fixed by their ``macro_mw`` figures and the count of macros.

Items 1 to 4 reach an estimated 6.4 mW, about twice the 3.3 mW needed, with item 1 the largest. For area they reach about 340 um2 (hold cells, gated leaves and gate sizes) against the 517 um2 needed, so the rest must come from the logic or the repair buffers.
