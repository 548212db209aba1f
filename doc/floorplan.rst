Vertex selector floorplan
=========================

The block is a 4:1 strip between the track finder on the north edge and the global decision block on the south edge. Tracks enter along the north edge, decisions leave along the south edge, seeds enter on the west edge and the AXI4-Lite port sits on the east edge. The die is fixed at 350.838 x 92.880 um (32,586 um2), the outline that the frozen netlist needed at the starting utilization of 63%. The strip is cut into five regions, west to east, which share the core width in proportion to their contents.

Outline
-------

The outline was derived once, from the netlist of the RTL freeze, and is now a setting of the floorplan (``die_size``), which no longer follows the netlist. The derivation below is the record of where the figure came from. Cells added after the freeze, such as clock gates and repair buffers, raise the utilization inside the fixed outline, and ``scripts/utilization.py`` reports the placed utilization, overall and per region, against it.

The core area at the freeze was the standard-cell area of the synthesized netlist, plus the growth of the scan swap, plus the macro area, all divided by 0.63. Taps, repair buffers and the clock tree come on top of that figure.

Every plain flop becomes a scan flop after the floorplan, so the outline already counts the scan flop's area. SDFHx1 covers 0.3645 um2 and DFFHQNx1 0.2916 um2, so each flop of the synthesis report adds 0.0729 um2.

The core height was the square root of a quarter of the core area, rounded to a multiple of 2.16 um. That step is eight rows of 0.27 um and 45 tracks of the M4 pitch of 0.048 um, so every macro origin on it lies on a row and puts the macro's M4 pins on track. The core width was the sum of the region widths, each rounded to the site width of 0.054 um. The core sits 2.16 um inside the die on every side, which keeps the rows and the M4 tracks in step with the die's origin.

.. list-table:: Outline derived for the frozen netlist of 68,344 cells at ``SEED_SLOTS`` = 5
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 10,035 um2
   * - scan growth, 12,650 flops x 0.0729 um2
     - 922 um2
   * - macros, 8 x 351 + 4 x 702 + 8 x 281 + 5 x 102
     - 8,376 um2
   * - core area at 63%
     - 30,688 um2
   * - core height, sqrt(30,688 / 4) = 87.59 um in steps of 2.16 um
     - 88.56 um
   * - core width, sum of the regions
     - 346.518 um (3.91:1)
   * - die
     - 350.838 x 92.880 um

Regions
-------

Each region takes a share of the fixed core width in proportion to the area of its own units, including their scan growth and macros. A region is never narrower than the row of its macros with their channels and keep-outs, and the other regions share what is left. The region boxes are written to ``build/pnr/regions.tsv`` with the area that sized each of them. A drop-in release that must keep an earlier release's pins may fix the regions' east edges instead (setting ``region_ends``, empty by default; section Release 1.4: clock gates).

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Macros
   * - seed end
     - ``u_seed_link``
     - none
   * - lanes 0 and 1
     - ``g_lane[0]``, ``g_lane[1]``
     - lane 0's tables on the north edge, lane 1's on the south edge
   * - centre
     - track buffer, gatherer, bundle memories, crossbar, engines, selector, top-level logic
     - eight track-buffer regfiles on the north edge, one bundle memory per seed-slot column (five at ``SEED_SLOTS`` = 5)
   * - lanes 2 and 3
     - ``g_lane[2]``, ``g_lane[3]``
     - mirror of lanes 0 and 1
   * - AXI end
     - ``u_axi_lite_slave``, ``u_register_file``, ``u_table_loader``
     - none

.. list-table:: Region widths for the same netlist
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Scan growth (um2)
     - Macros (um2)
     - Width (um)
   * - seed end
     - 579.8
     - 94.6
     - 0
     - 12.096
   * - lanes 0 and 1
     - 1,095.0
     - 103.7
     - 2,809.0
     - 71.820
   * - centre
     - 6,899.6
     - 576.2
     - 2,757.9
     - 183.438
   * - lanes 2 and 3
     - 1,092.1
     - 103.7
     - 2,809.0
     - 71.766
   * - AXI end
     - 368.2
     - 44.0
     - 0
     - 7.398

The regions size the outline and are measured after placement. They do not fence the placer, because the repair and clock-tree buffers that later steps add must be free to go anywhere.

Macros
------

The script finds every macro by its master and reads its lane, bank or slot from the instance name. The pins of every macro are on its west edge on M4, and the macros block M1 to M4. Each macro is turned so that its pin edge faces a channel, and mirrored pairs share one channel.

.. list-table::
   :header-rows: 1

   * - Macros
     - Placement
   * - lane tables
     - In each lane region, curvature (pins east) and azimuth (pins west) share a channel, and the polar slope table faces a channel of its own on the side of the centre. The row is centred in its region, flush with the north edge for lanes 0 and 2 and with the south edge for lanes 1 and 3. Lanes 2 and 3 are the mirror image.
   * - track buffer
     - Bank i's low half (pins east) and high half (pins west) share a channel centred on the i-th quarter of the centre, flush with the north edge.
   * - bundle memories
     - One per seed-slot column of the centre. Slots 2k and 2k+1 face each other across the boundary of their columns. The row splits the free height of the centre by the area of the gatherer and track buffer above it and that of the crossbar, engines and selector below it.

A channel is 8.64 um wide, 160 sites, and at least the 8 um that the input flops and hold buffers of a macro need. Every macro has a keep-out of 0.54 um on all sides. Rows are cut around the keep-outs, and rows left in a sliver of less than 2.16 um between a macro and the core edge are removed. During global placement each channel carries a partial blockage of 60% so that part of it stays free for hold buffers, and the blockages are removed before legalisation.

Macro origins lie on the site grid in x and on the 2.16 um grid in y. A macro flush with the north edge therefore sits up to 2.16 um below it.

Taps
----

Rows beside and between macros are too short for the usual tap pattern, so the script places the taps itself. Every row piece gets ``ceil(length / 40 um)`` taps, centred in equal parts of its length. No cell is then farther than 20 um from a tap in its own row, against the kit's 30 um, and every channel row has at least one tap.

Pins
----

The pins are placed from the pin order table (``flow/settings/pin_order.tsv``), which gives each group's edge, layer, first position and pitch on the layer's routing tracks. The table is the block's pin order for the chip, and the Integration notes, section Pin order, reproduce it edge by edge. Track words lie over their lanes at a pitch of 0.336 um, the track control in the middle of the north edge, the decision bits split around ``clk_core`` on the south edge with the scan pairs on M7 along the whole edge, the seed link on the west edge and AXI4-Lite on the east, each with its clock and reset in the middle.

Signals use M1 to M7 only, and global placement and repair route on M2 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - M1, M2
     - rails of 0.018 um on every row
   * - M8
     - straps of 0.456 um, north to south, VDD and VSS every 2.7 um
   * - M9
     - straps of 1.6 um, west to east, VDD and VSS every 5.4 um, and the block's supply pins
   * - M2 to M8
     - via stacks at every crossing of a rail and a strap of its net, one cut a level, minimum-width metal between
   * - M4 to M8
     - via stacks with full cut arrays from the straps to the macros' M4 supply pins

The grid builder wants the first strap layer above the rails to cross them, and M8 and M9 carry no signals, so M8 is taken as vertical while the grid is built and set back afterwards. An M8 pitch of 2.7 um puts several straps of each net over every macro and every channel, whose rows are 7.56 um long. The M8 width of 456 nm keeps the pads of a macro's stack within M7's largest width of 640 nm and M5's of 480 nm, and is an odd multiple of M5's 24 nm, as the deck requires. The widths follow from the static drop runs in the run record Static IR drop. Stacks of one cut a level block about two tracks of each signal layer at a strap. V6 and V8 cuts are spaced at 0.114 um, because the default pitch breaks the deck's via spacing. The platform gives M8 and M9 no resistance, so a drop analysis in the flow needs ``set_layer_rc`` on both (8.4e-3 and 8.9e-3).

Scan
----

After the power grid, every constant input gets a tie cell of its own, and every DFFHQNxN becomes the SDFHxN of the same flavour. Both flops give QN as the inverse of the captured data, so the function does not change, and in shift each flop inverts the chain. A flop with a true output, if synthesis leaves one, gets the scan flop and an inverter. SE joins ``scan_en``, and SI is held by one tie cell until stitching. Every clock gate's SE joins ``scan_en``.

After global placement the flops are stitched by location into as many chains as there are ``scan_in`` ports. Each clock domain gets one chain per 1,000 flops. The seed link and the AXI slave must fit in one chain each, and every remaining chain goes to ``clk_core``. The flops of a domain are ordered in a serpentine over 10.8 um columns, north in even columns and south in odd ones, and cut into chains of equal length. A flop whose data comes, a few gates back, from an asynchronous reset pin or from a register of another clock group is taken for a synchroniser's first stage, and is moved off both ends of its chain. The seed link's chain takes ``scan_in[0]``, the AXI chain the last port, and the ``clk_core`` chains the ports between in the order of their mean position along the south edge, so that the constraints can time each scan port against its own clock. Each chain starts at its end nearer to its port. ``build/pnr/scan_chains.tsv`` lists every chain in order with its domain.

Placement
---------

Global placement is timing driven at a target density of 0.68. Detailed placement repairs slew, load and fanout, then setup, with the cell list's removed masters and all SLVT masters barred. The scan enable's case analysis is lifted while its nets are buffered, because repair leaves the loads of a constant port alone.

A capped swap then moves the cells on failing paths to SLVT, those on the most and the worst paths first, in batches of 400, while the SLVT cells stay at or below 25% of the standard cells other than taps, fillers and decaps. A recovery pass returns every swapped cell whose output pins keep 25 ps of setup slack, batch by batch, and keeps a batch only if the worst slack does not fall.

Checks
------

``scripts/utilization.py`` gives the utilization of a DEF overall and in each region. ``scripts/check_floorplan.py`` holds the placed DEF and the flow settings to these rules:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - outline
     - die equal to the fixed outline and at most 32,586 um2, cells and macros at no less than 61.5% of the core after the scan swap
   * - keep-outs
     - every macro has a halo of at least the set keep-out
   * - macros
     - fixed, on the site and row grid, pins facing a channel of at least 8 um
   * - pins
     - every port on its interface's edge, track bits over their lanes, decision bits over the centre, on M7 or below
   * - wiring
     - signal wires on M7 or below, supply straps and rails only on M1, M2, M8 and M9
   * - scan chains
     - as many chains as scan inputs, at most 1,000 flops each, one clock domain each by tracing the clock in the layout, no first stage at either end, every scan flop in exactly one chain, each link present in the layout through buffers
   * - settings
     - die at most 32,586 um2, channel at least 8 um, chains of at most 1,000 flops, SLVT at most 25%, no signal layer above M7

``make test-floorplan-check`` runs the check on the inputs in ``tests/cases/floorplan``. The case ``good`` must pass, and every other case must fail with the message that its ``expect_fail`` names.

Eight-slot derivative
---------------------

The eight-slot derivative (``vertex_selector_s8``) is the block at ``SEED_SLOTS`` = 8 with 28 macros, described in the Vertex selector specification, section Eight-slot derivative. Its floorplan is that of release 1.0 with a wider centre, which holds eight seed-slot columns. The figures below were the plan before layout, derived from the netlist of synthesis run Y3, and Y3's netlist is the one frozen at the derivative's RTL freeze (record Eight-slot derivative: RTL freeze). The placed and routed figures are in the record Eight-slot derivative: trial netlist and first full pass.

Outline
~~~~~~~

The outline is derived by the method of section Outline from the Y3 netlist, which is the frozen netlist, so it is the derivative's fixed outline and the ``die_size`` of ``flow/settings_s8/floorplan.tcl``. Its die-area goal is 40,589 um2.

.. list-table:: Outline derived for the Y3 netlist of 98,604 cells at ``SEED_SLOTS`` = 8
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 14,330 um2
   * - scan growth, 16,542 flops x 0.0729 um2
     - 1,206 um2
   * - macros, 8 x 351 + 4 x 702 + 8 x 281 + 8 x 102
     - 8,682 um2
   * - core area at 63%
     - 38,442 um2
   * - core height, sqrt(38,442 / 4) = 98.03 um in steps of 2.16 um
     - 97.20 um
   * - core width, sum of the regions
     - 395.496 um (4.07:1)
   * - die
     - 399.816 x 101.520 um (40,589 um2)

The core height rounds down to the nearest step here, where release 1.0 rounded up, so the strip is slightly longer than 4:1.

.. list-table:: Region widths for the same netlist
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Scan growth (um2)
     - Macros (um2)
     - Width (um)
   * - seed end
     - 646.0
     - 110.8
     - 0
     - 12.366
   * - lanes 0 and 1
     - 1,088.3
     - 103.7
     - 2,809.0
     - 65.340
   * - centre
     - 11,114.3
     - 840.9
     - 3,064.3
     - 245.268
   * - lanes 2 and 3
     - 1,091.4
     - 103.7
     - 2,809.0
     - 65.394
   * - AXI end
     - 390.2
     - 46.9
     - 0
     - 7.128

The regions hold the same units as in release 1.0. The centre grows by about 62 um, and the seed end a little with the seed store of eight slots. Each lane region is about 6.4 um narrower than in release 1.0, because the core is 8.64 um taller.

Centre
~~~~~~

The centre follows the data flow from north to south. Tracks enter on the north edge over their lanes, and the track buffer lies along the north edge of the centre, eight 128x64 register files in four banks. Each bank's pair is centred on a quarter of the centre, so the banks lie about 61 um apart. Below the track buffer the gatherer is planned in eight seed-slot columns of about 30.7 um, each with its comparators, queue and sums.

The bundle row holds the eight 32x46 register files, one in each column. Slots 2k and 2k+1 face each other across the boundary of their columns and share one 8.64 um pin channel. The row splits the free height of the centre by the area above it (gatherer and track buffer, 6,165 um2 with scan growth) and the area below it (crossbar, engines, selector and top-level logic, 5,790 um2). Its lower edge then lies 25.92 um above the die's south edge, which leaves about 21 um for the gatherer between the row and the track buffer and about 23 um below the row. The four fit engines are planned south of the bundle row, and the pair selector along the south edge over the decision pins.

The regions do not fence the placer, and the first layout placed the centre by connection rather than by column (design review S8-9). The sum banks of all eight slots gathered near x = 129 um, in the second column, the engines' cells lie east of the middle with their medians at x = 283 to 387 um, engine 2 mostly in the region of lanes 2 and 3, and the pair selector's median lies at x = 176 um. Placement guides for the columns would be a setting of the derivative, and are not set: the read nets as placed span at most 156 um and 72 um on average, against the 110 to 205 um that the columns would give (design review S8-9).

The crossbar registers each engine's two 46-bit inputs at the engine, with an 8:1 select in front of each register. One cycle of the fit therefore holds the bundle memory's read from its clock, the wire across the centre, the select and the engine's input register. The read takes 218 ps in the register file's view, 240 ps with the SRAM derate of 10%, so with the setup uncertainty of 26 ps about 604 ps remain for the wire, the select and the register's setup, before clock skew (design review S8-1). Engine 0 reads all eight slots and the other engines slots 0 to 6, so every engine reads from both end channels, that of slots 0 and 1 and that of slots 6 and 7, which lie 184 um apart. An engine under an end pair of columns therefore has a wire of about 185 um across the centre and about 20 um down from the bundle row, some 205 um in all. The placer is free to pull the engines toward the middle, which would halve the run across. This wire is the derivative's main timing risk. Repair leaves the read nets unbuffered, because the view's read delay does not grow with its load, and placement timing with estimated wires showed the worst crossbar path 295 ps better than the routed layout did. The crossbar is therefore judged on routed timing at SS with extracted wires, not at placement. In the first routed layout R11 its worst path, from slot 0 to engine 0, meets by +67.6 ps over 205 um of wire, and the read nets run up to 239 um. With the bundle memories' clocks balanced (design review S8-8), ``make s8-crossbar-report`` gives the released layout's worst crossbar path with the figure in the record Eight-slot derivative: closure of the review findings, and no read net needs a buffer.

The select from the gatherer's ``fit_step`` into the pair selector's momentum sums is a path to watch as well. It runs through a net of 70 loads, which missed the clock by 138 ps at eight slots in run Y1 (record First synthesis and the SEED_SLOTS setting) until placement buffered it in run P1. In the Y3 netlist it is again the worst path before repair, 143.9 ps short with ideal clocks and no buffering, while the synthesis estimate of the buffered layout meets the clock.

Channels and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

Channels are 8.64 um wide (160 sites), every macro has a keep-out of 0.54 um, and each channel carries a partial blockage of 60% during global placement, all as in release 1.0. The bundle row has four shared channels, where release 1.0 had two and a fifth bundle memory facing into its own column.

A 32x46 register file has 106 input pins. Its 46 write-mask pins are tied high and its two clock pins are driven by their clock gates, so 58 take hold buffers, namely 46 write data, five write and five read address bits, and the two enables. A pair of bundle memories that shares a channel has 116 such inputs. At the plan's allowance of five BUFx2 for each macro input (0.0729 um2 each), they need 42.3 um2, a third of the channel's 127 um2 of rows (7.56 um between the keep-outs by the 16.8 um height of the macros). That is less than the 40% of the channel that the blockage keeps free. The 28 macros of the derivative have 1,736 such inputs, 174 more than release 1.0. In the first routed layout R11 the bundle memories of slots 0 and 1, whose clocks arrive 40 to 50 ps later than those of the other slots, needed up to five buffers on an input, the full allowance, and 222 hold cells in their channel, where slots 6 and 7 needed 2 (design review S8-3 and S8-8). The fullest channel ended 64% full.

Power grid
~~~~~~~~~~

The grid is that of section Power grid (M1 and M2 rails, M8 and M9 straps, and via stacks to the rails and to the macros' M4 supply pins), laid over the wider die. Static drop is judged at SS against the limit of 2.5% per rail, with each SRAM at its full-access power from the locked limits.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Full access, each (mW)
     - Together (mW)
   * - fakeram7_256x32
     - 8
     - 0.9
     - 7.2
   * - fakeram_256x64
     - 4
     - 1.4
     - 5.6
   * - fakeregfile_128x64
     - 8
     - 0.9
     - 7.2
   * - fakeregfile_32x46
     - 8
     - 0.3
     - 2.4
   * - all macros
     - 28
     -
     - 22.4

Release 1.0's 25 macros come to 21.5 mW at full access. At eight slots each bundle memory is read in all seven rounds, up to 42 cycles in 112 against 24 at five slots, so the bundle memories' clock current in the kit's view rises with that duty. The bumps stay on a 50 um pitch for each rail. Their sites are written again for the new die by ``scripts/power_sources.py`` from the derivative's grid into ``signoff/power_sources_s8.toml`` (``make s8-power-sources``), which gives eight VDD and seven VSS sites along each of the two bump rows, one of each more than release 1.0. The drop will be measured on the derivative's first routed layout.

Clock
~~~~~

The clock plan is that of release 1.0. ``clk_core`` enters at the middle of the south edge and feeds a trunk at mid-height along the strip, whose eight taps sit at the centres of eight equal columns of the core. The taps are 49.4 um apart (395.496 / 8), against 43.3 um in release 1.0, and each drives the subtree of its column. Every SRAM clock pin has its own access clock gate, placed beside it and first balanced against its register leaf as in release 1.0 (record Closure). The derivative has 44 such gates, one for each of the 12 lane tables and one for each read and write clock of the 16 register files, against 38 in release 1.0. ``clk_axi`` is balanced to the mean arrival of ``clk_core``.

In the first layout R11 the gates of slots 0 and 1 and of the track buffer's bank 0 hung on leaves deep in the third tap's tree, and their SRAM pins arrived about 40 ps after the clock's mean (design review S8-8). Once the taps are balanced, the derivative's clock stage therefore moves the clock cell above every group of port registers that lies more than 10 ps from the mean of the ``clk_core`` registers, and then brings each SRAM gate to that mean. A gate takes any net between its input and its tap, and where none comes within 8 ps, one of the eight nearest free nets of the tree within 40 um or a pad buffer in front of it. The record Eight-slot derivative: closure of the review findings gives the figures.

Scan
~~~~

The derivative keeps the 20 scan ports and the stitch of release 1.0. The flops of the Y3 netlist divide by clock as below, counted by tracing each flop's clock pin back to its port. The seed store lies on the ``clk_core`` side of the seed link, so the ``clk_seed`` chain keeps its 827 flops (pin registers, FIFO, pointers, synchronisers and reset synchronisers), and the ``clk_axi`` chain keeps its 115.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Chains
     - Flops in a chain
     - Release 1.0
   * - ``clk_seed``
     - 827
     - 1
     - 827
     - 827
   * - ``clk_core``
     - 15,600
     - 18
     - 866 or 867
     - 650 or 651
   * - ``clk_axi``
     - 115
     - 1
     - 115
     - 115

The longest chain holds 867 flops, under the limit of 1,000, and a load at the 100 MHz shift clock takes 8.67 us, against 8.27 us in release 1.0.

Pins
~~~~

The pins keep their edges, layers, pitches and order, and only their positions move for the wider die (``flow/settings_s8/pin_order.tsv``). Each group of track words lies over its lane region, the track control is centred on the north edge, the decision bits and the core clock group on the south edge, and the seed and AXI4-Lite groups on the west and east edges. The scan pins keep their positions on M7, so they end 56 um short of the east corner.

.. list-table:: Pin groups, first and last pin centre along the edge
   :header-rows: 1

   * - Group
     - Edge
     - Release 1.0, first (um)
     - First (um)
     - Last (um)
   * - track words, lane 0
     - north
     - 16.140
     - 14.748
     - 46.668
   * - track words, lane 1
     - north
     - 51.948
     - 47.388
     - 79.308
   * - track control
     - north
     - 172.044
     - 196.524
     - 203.244
   * - track words, lane 2
     - north
     - 271.596
     - 325.356
     - 357.276
   * - track words, lane 3
     - north
     - 307.404
     - 358.044
     - 389.964
   * - scan
     - south
     - 6.928
     - 6.928
     - 343.888
   * - decision, bits 0 to 62 and ``dec_valid``
     - south
     - 119.628
     - 144.108
     - 198.540
   * - core clock, reset and scan enable
     - south
     - 174.924
     - 199.404
     - 200.364
   * - decision, bits 63 to 127
     - south
     - 176.268
     - 200.748
     - 256.044
   * - seed link
     - west
     - 9.468
     - 13.788
     - 87.708
   * - AXI4-Lite
     - east
     - 8.700
     - 13.020
     - 88.524

Settings
~~~~~~~~

The settings that differ from release 1.0 lie in ``flow/settings_s8``. ``floorplan.tcl`` reads release 1.0's floorplan settings and sets the outline and the pin table, ``pin_order.tsv`` gives the pin positions, ``place.tcl`` buffers the far inputs at their pins, and ``cts.tcl`` balances the SRAM gates and the port registers against the clock's mean. Each of the last two reads release 1.0's file first and changes only the settings named here. Every other setting, script and constraint is that of release 1.0, and ``flow/s8.mk`` runs release 1.0's flow with them in ``build/s8``. The floorplan check takes its die-area bound from the configuration's locked limits, 40,590 um2 for the derivative.

Release 1.3: power and area
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 lays the derivative's frozen netlist out again, as a drop-in for release 1.2 with the same cell name, outline, ports, pins and pin order, and aims at 116.0 mW and 16,500 um2 of cells against release 1.2's 119.3 mW and 17,017.3 um2. Its settings lie in ``flow/settings_s8_lp``, each file reading the derivative's own first, and ``flow/s8_lp.mk`` lays it out in ``build/s8_lp``. The record Eight-slot derivative: power and area of layout R20 splits release 1.2's power and area by role, from sign-off run S10. Of the 119.3 mW, the macros take 83.2 mW, which the layout does not change. The rest is 36.1 mW: registers 16.2 mW, of which their clock pins take an estimated 11.7 mW, the clock tree 7.9 mW, logic 9.8 mW, repair buffers 1.6 mW and hold cells 0.6 mW. The plan below takes each item at its cause. Savings are estimates from that record and from trial runs on R20's databases, and each is judged on a layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Cause in release 1.2
     - Change
     - Expected saving (estimate)
   * - scan order
     - Chains are stitched after global placement, before the tree exists. Of 16,522 hops, 10,260 join flops on different clock nets, and 2,622 hold cells sit on scan hops.
     - The clock stage stitches each chain again once the tree stands (``flow/scan_restitch.tcl``). A chain keeps its flops, ports and length and orders them by the net at their clock pins. On R20's clock-tree database 15,008 hops then lie within one clock net, the most that the chains' 1,534 clock nets allow, the hops' length falls from 52.0 to 30.9 mm, and the shift-in ends below 8 ps of hold at FF fall from 1,229 to 218 on placement estimates.
     - most of the 2,622 cells, about 200 um2 and 0.2 mW
   * - hold repair
     - Repair on the global routes adds cells at ends that already meet its margin, to keep slack in hand.
     - Ends that meet the margin get no padding. The margin stays at 8 ps, since on R20 the global routes read hold at FF up to 7.95 ps better than the extracted wires at 99% of the ends within 20 ps of failing.
     - about 1,900 cells, 150 um2 and 0.2 mW
   * - clock stage run time
     - Each input that balancing tries is a netlist edit, and each edit costs a timing update of the whole block, 0.65 s on R20's clock-tree database. The stage tried about 900.
     - Inputs are ranked by the arrival that their drivers already have against the arrival needed, and only the three closest are timed.
     - half of the 619 s
   * - sizing at placement
     - Setup repair leaves slack beyond what routing needs on most paths.
     - Setup repair at placement gives slack beyond 15 ps to area and power.
     - area, not yet estimated
   * - hold cells that the routed wires do not need
     - Repair on the global routes cannot tell the routed wires, and some cells stand at ends that keep their margin without them.
     - After detailed routing, hold cells come out in trials that keep hold at FF above 4 ps on the extracted wires, their nets are routed again, and any end that then misses is mended.
     - some hundred cells
   * - threshold voltage after routing
     - 46,261 of 112,626 cells are LVT, many with slack to spare.
     - After detailed routing, LVT cells off the clock network take their RVT twin of the same footprint, in passes from the most slack down, while the flow's worst setup slack stays at 12 ps or more (about 20 ps at sign-off).
     - leakage 0.3 mW, and less internal power in swapped registers

What stays, and why:

* The ``clk_core`` insertion of 325.4 ps at SS is 130.9 ps of trunk, which keeps the eight columns in step, 26.0 ps of pads that bring six taps to the latest one for 0.05 mW, and 143.8 ps of tree, gates and leaves that fan out to 15,600 pins within the 30 ps skew bound. The delay lies in few cells, so a shorter insertion saves little power, and the SRAM and port-register balance of release 1.2 rests on this structure.
* The 305 free-running leaves of BUFx8 and larger would save at most about 0.5 mW as BUFx6f (estimate), but the tree builder sizes them to their loads, and smaller leaves slow their edges. They stay as built unless a layout shows the saving is needed and the skew holds.
* 3,013 free-running ``clk_core`` registers change their output in at most one cycle in ten of the workload, and their clock pins and leaves take an estimated 4.5 mW (an upper bound). Most of them are plain registers of the fit engines and track lanes without an enable in the RTL, so a clock gate in front of them is a change of the RTL, which stays frozen for this release.
* Smaller trees behind the register clock gates (BUFx4 and BUFx6f only) were tried in layout L1b and dropped: the tree builder needed 136 more buffers, for 42 um2 and 0.18 mW more.
* Uncertainty, derates, corners, port budgets and the minimum input delays stay as specified.

The first layouts of release 1.3 follow in the record Release 1.3: power and area recovery, with each change judged there.

Release 1.4: clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 ended at 118.69 mW and 16,769.7 um2 of cells (sign-off run S11), against targets of 116.0 mW and 16,500 um2, with the free-running registers' clock pins left as its largest item. Release 1.4 gates them at their cause, in the RTL (specification, section Clock gates of release 1.4), and keeps release 1.3's outline, ports, pins, pin order and layout settings. ``flow/s8_cg.mk`` applies ``s8/cg/clock_enables.patch`` to a copy of release 1.2's source in ``build/s8_cg``, synthesises it and lays it out with ``flow/settings_s8_cg`` on top of release 1.3's settings.

The record Release 1.4: register groups and clock gates surveys every register group of ``clk_core`` and ``clk_seed`` in sign-off's power window of release 1.3 and gives the estimate behind each line below. A free-running ``clk_core`` register costs an estimated 1.46 uW in its clock pin, its share of a leaf's load and its leaf, and a ``clk_seed`` register 1.03 uW with its share of that tree. A gate costs about 0.9 uW on its free clock and 0.70 um2 at the size the clock stage gives it.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Gates
     - Enable high (share of cycles)
     - Saving (mW, estimate)
     - Area (um2, estimate)
   * - fit engine entry, square, weighted and second-sum stages
     - 1,172
     - 16
     - 0.374
     - 1.05
     - +11.2
   * - fit engine vertex stages 1 to 4
     - 1,808
     - 16
     - 0.062
     - 2.46
     - +11.2
   * - track lane read, product and record stages
     - 2,364
     - 12
     - 0.563
     - 1.49
     - +8.4
   * - seed FIFO words
     - 752
     - 16
     - 0.007
     - 0.76
     - -98.0
   * - enable registers
     - 32 added
     -
     -
     - -0.05
     - +11.7
   * - sum
     - 6,096
     - 60
     -
     - 5.7
     - -55.5

The estimated 5.7 mW is about twice the 2.7 mW that release 1.3 misses by, and the estimate is an upper bound, since each gated branch's upper tree and the gates' own outputs still toggle. The area falls only where a hold multiplexer goes, that is at the seed FIFO's words. The 60 gates and 32 enable registers add about 43 um2, so the gates alone bring release 1.3's 16,769.7 um2 to about 16,714 um2. The remaining 214 um2 would need other items: the 877 other free-running register bits (773 of ``clk_core``, 104 of ``clk_axi``) whose RTL enable synthesis builds as a hold multiplexer, with 114 um2 of multiplexers, the trees behind the gates, and the hold cells.

Clock tree. The clock stage treats the 60 new gates as it treats the existing register clock gates: each takes the common gate size, and the trees behind all gates are built first, so that the taps' trees allow for their delay. The fit engines' vertex and sum stages then hang below 32 gates of four engines, the lanes' stages below 12, and the seed FIFO's words below 16 gates of ``clk_seed``. The free-running part of ``clk_core`` loses about 5,300 register pins of its 10,411, and its leaves shrink with them. The SRAM clock gates and the port registers are balanced against the mean of all ``clk_core`` registers as in releases 1.2 and 1.3. That mean now includes the gated registers, whose arrival carries the gate's delay but whose trees the builder keeps within its skew bound. The SRAM pins must stay within 21.2 ps at SS and 11.1 ps at FF of that mean, and the port registers within 30 ps, which a check now holds on every layout of the derivative.

Enable timing. Every enable comes from a register in the same unit as its gate: the entry window and stage delays beside the fit engine's stages, the lookup and table-access delays inside each lane, and the FIFO's ``in_valid`` and write pointer. ``round_start`` comes from the crossbar's output register and reaches the entry gates of all four engines, which stand in the centre, as the entries themselves do. The lanes' ``lookup`` already reaches all four lanes across the strip and now feeds only registers there. A gate's enable is checked against the gate's clock input, which arrives earlier than the registers' clock, so the enables lose the delay of the gate and its tree.

Scan. Every new gate has ``scan_en`` as its test enable, so the chains shift through the gated flops. The chains are stitched and re-stitched after the clock stage as in release 1.3, so their order changes and release 1.3's scan patterns do not load release 1.4.

Regions. Release 1.4 keeps release 1.2's five region boxes (section Regions), set as fixed east edges in ``flow/settings_s8_cg/floorplan.tcl`` (``region_ends``: 14.526, 79.866, 325.134, 390.528 and 397.656 um), in place of sizing them from its own units. Sized from the units, the seed link's region would end 1.73 um further west, since the seed FIFO lost its hold multiplexers (541.9 against 646.0 um2 of cells), and the lanes' region would move west with it, while the pins keep release 1.2's places: four track pins would then lie up to 1.2 um outside the lanes' region, which the floorplan check refuses. The floorplan stage stops on fixed edges that name other regions, lie off the site grid, leave a lane region narrower than its macro row or end short of the core's east edge (``make test-region-ends``, four failing cases). Every other release sizes its regions as before.

As laid out. The record Release 1.4: clock gates in layout follows layouts C1 to C4. With all 60 gates (C1), sign-off's power fell to 112.29 mW, but the lanes' record registers behind their gates needed most of the 1,188 hold cells in front of the track buffer's register files, and the lanes' three stages saved 0.36 mW of their estimated 1.49 mW. Release 1.4 therefore keeps the 48 gates of the fit engines and the seed FIFO and leaves the lanes free running. Its area is above release 1.3's, since the trees behind the gates (1,699 tree buffers in C1 against 1,431 in R20) and the hold cells grew by more than the seed FIFO's multiplexers saved. Repair on the routes lifts the scan enable's case analysis as placement does, which the first layouts lacked (``route_repair_scan_enable``).

Release 1.5: timing at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4's RTL laid out at ``clk_core`` 800 ps (Vertex selector specification, section 1.25 GHz speed grade) on release 1.2's outline, pins and region boxes, with ``flow/settings_s8_1250`` on top of release 1.4's settings. The levers are taken in order: SLVT on failing paths within the 25% cap, then sizing and placement, and an RTL change only for a path group that a trial layout shows beyond them.

Screen of release 1.4. Release 1.4's routed layout C5, timed at SS with its extracted wires at release 1.5's clocks (``make s8-1250-period-screen``), fails 4,210 setup ends, where it meets every end at 869.5 ps (+11.2 ps on that timing). Every end loses exactly its own clock's share: 69.5 ps on the ``clk_core`` paths and 34.7 ps on those that end at a half-period port, so the figures of the plan hold. The worst path of each group splits as below, in ps, with the capture clock counted from the edge and the OCV part estimated as 5% of the launch clock and data delays and of the capture clock, less the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Group
     - Failing ends
     - Launch clock
     - Capture clock
     - Clock to Q
     - Logic
     - Wire
     - Setup or budget
     - OCV
     - Levels
     - Slack
   * - gatherer comparators and queues
     - 2,041
     - 375.5
     - 330.8
     - 75.9
     - 669.8
     - 31.1
     - 24.5
     - 58.3
     - 16
     - -58.3
   * - fit multipliers
     - 627
     - 374.4
     - 320.0
     - 123.2
     - 608.7
     - 22.4
     - 35.8
     - 56.9
     - 15
     - -56.8
   * - selector
     - 256
     - 370.7
     - 322.6
     - 102.8
     - 651.7
     - 10.9
     - 30.9
     - 57.4
     - 17
     - -56.8
   * - lanes
     - 466
     - 370.7
     - 321.1
     - 87.2
     - 708.4
     - 3.5
     - 19.7
     - 33.8
     - 19
     - -55.8
   * - bundle memories (SRAM write data)
     - 85
     - 375.8
     - 326.5
     - 100.8
     - 638.1
     - 26.6
     - 50.0
     - 35.3
     - 10
     - -54.7
   * - AXI slave, registers, table loader
     - 84
     - 382.0
     - 320.6
     - 78.6
     - 587.1
     - 99.5
     - 29.9
     - 43.6
     - 10
     - -54.6
   * - vertex and chi-square
     - 458
     - 372.8
     - 324.5
     - 61.4
     - 720.5
     - 5.1
     - 32.9
     - 32.0
     - 17
     - -53.6
   * - track buffer
     - 15
     - 369.0
     - 320.9
     - 136.4
     - 605.6
     - 18.7
     - 36.1
     - 52.4
     - 14
     - -52.6
   * - track input ports (``trk_last`` to the register of ``trk_ready``)
     - 1
     - 378.1
     - 316.2
     - 350 (input delay)
     - 366.4
     - 15.6
     - 36.3
     - 69.5
     - 7
     - -56.5
   * - seed FIFO (read side)
     - 172
     - 383.2
     - 320.8
     - 125.5
     - 582.6
     - 33.2
     - 34.0
     - 56.4
     - 11
     - -49.7
   * - crossbar
     - 2
     - 377.0
     - 312.8
     - 64.5
     - 584.6
     - 46.6
     - 53.9
     - 53.8
     - 10
     - -26.3
   * - decision outputs
     - 2
     - 372.6
     - 0
     - 96.9
     - 233.3
     - 26.9
     - 390 (budget)
     - 27.5
     - 3
     - -14.6
   * - ``trk_ready``
     - 1
     - 370.9
     - 0
     - 115.0
     - 225.2
     - 12.5
     - 400 (half period)
     - 27.3
     - 3
     - -18.4

Every group fails by about the 69.5 ps it loses less the 10 to 20 ps that C5 kept, so the screen names no group as beyond the others. The register-to-register groups carry 600 to 720 ps of logic in 10 to 19 levels and 55 to 60 ps of clock spread between launch and capture (OCV and the real skew of the gated branches), against 774 ps. The port groups are short paths behind 350, 390 or 400 ps of budget, which the clock spread at the port register (62 ps on ``trk_last`` in C5) takes most from. The screen reads the wires before the constraints, since the port delays count from the clock's mean arrival on those wires (review row P15-13). Of the failing ends, 50 run from ``clk_axi`` registers into ``clk_core`` and lose one core period's 69.5 ps like the rest. No AXI4-Lite port, no seed input and no ``clk_seed`` path is among them. C5 was repaired for 869.5 ps with RVT and LVT alone and no SLVT, so each group has the threshold and sizing levers left.

Trial. Synthesis at 800 ps with release 1.4's script, libraries and threshold flavours (run Y6), the trial synthesis that the plan names, gave 100,178 cells and 14,483.5 um2 of standard cells, 1.4% and 1.0% above release 1.4's Y5 at 869.5 ps, and its estimate of the layout misses 800 ps by 4 ps. The floorplan starts at 63.4% of the frozen core (flow report; the floorplan check reads 63.5%), against release 1.4's 63.0% and the 63% that sized the outline, and the placed layout stands at 65.2% with cells and macros. Release 1.4's own netlist was not laid out at 800 ps, so the 0.4 points that the timing-driven synthesis added were not shown to be needed (review row P15-12). Placed without spares and before the tree (trial H0), the layout met 800 ps at SS with +22.3 ps and no SLVT: repair resized 70,461 instances, 50,189 of them to another threshold flavour. The placement milestone (WNS at SS within 40 ps) is met.

Layout H1 (the same, with the spare cells) reached +17.6 ps at placement. After the clock tree, timed on placement wires with the real clocks, repair left 73 ends at -11.7 ps, and the capped swap put 672 cells on SLVT to close them: 546 in the gatherer, 37 in the fit engines, 19 in the selector and 70 repair cells. Routed, H1 met setup at SS with +5.3 ps in the flow and +5.5 ps at sign-off, with 422 SLVT cells left after the threshold recovery (0.37% of 113,349), and missed hold at FF by 0.68 ps on one end at sign-off. H4 mended that end, and H5 also kept the clock gates off SLVT (review row P15-8): after the tree its swap took 670 cells, 546 of them in the gatherer, and 408 stayed SLVT after the recovery. H7, the released layout with the port mends, started at 63.9% and placed at +3.7 ps against H1's +17.6 ps with the same spares, on a gatherer path. Its swap after the tree took 2,086 cells, gave 400 back, and 1,130 stayed SLVT after the recovery, 0.98% of 115,154 cells (record Release 1.5: closure at 800 ps).

.. list-table::
   :header-rows: 1

   * - Group
     - Closed by
     - SLVT budget (instances)
     - SLVT in H1 after the tree
   * - gatherer comparators and queues
     - SLVT on the worst paths, sizing
     - 9,900 (25% of its 39,759 cells)
     - 546
   * - fit multipliers, vertex and chi-square
     - sizing, SLVT
     - 1,800 an engine
     - 37 in all
   * - selector
     - sizing, SLVT
     - 1,700
     - 19
   * - lanes, track buffer, seed FIFO, crossbar, bundle memories, AXI
     - sizing and placement
     - 25% of each unit's cells
     - 0
   * - track input and decision ports, ``trk_ready``
     - port buffers and placement, clock balance within 30 ps
     - none needed
     - 0
   * - repair cells
     - as placed by repair
     - within the block's cap
     - 70

The budget of each unit is a quarter of its own cells, so that the block's 25% holds whatever the mix. No group needs an RTL change, and release 1.5 keeps release 1.4's latency. Its RTL differs from release 1.4's only by the mends at the ports (Vertex selector verification, section Port mends of release 1.5).

Release 1.5: spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5, the derivative's 1.25 GHz speed grade, is laid out with ``flow/settings_s8_1250`` on top of release 1.4's settings, and its layout carries spare cells. A functional change after release can then be made in the metal layers alone, by connecting spare cells in place of new ones, while the base layers of the released layout stay as they are.

The spares come in groups. Each group holds one cell of each kind below and a tie cell. Every master is RVT and on the approved cell list, and the step stops on a master that is off the list or SLVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Use in a change
   * - ``flop``
     - DFFHQNx1_ASAP7_75t_R
     - a register, clocked from the nearest leaf of its tree
   * - ``nand``, ``nor``
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - two-input logic
   * - ``inverter``
     - INVx1_ASAP7_75t_R
     - an inversion, or the complement of a multiplexer's select
   * - ``buffer``
     - BUFx2_ASAP7_75t_R
     - a repeater or a delay
   * - ``xor``
     - XOR2x1_ASAP7_75t_R
     - comparison and parity
   * - ``and_or``
     - AO22x1_ASAP7_75t_R
     - with the group's inverter on the select, a two-input multiplexer, since the kit has no multiplexer master
   * - ``tie``
     - TIELOx1_ASAP7_75t_R
     - holds every input of the group low

A group is 3.456 um wide (64 sites) and covers 0.933 um2. Its cells are named ``spare_N_`` and the cell's name in the table, with N counted from 0, and its tie net ``spare_N_low``. Every input of the group, the flop's clock and data included, is on the tie net, and every output is left open. No other instance or net of the layout starts with ``spare_``.

Placement. The groups are inserted at the start of detailed placement (``flow/spare_cells.tcl``), after global placement and after the scan stitch, so no spare flop is ever swapped for a scan flop or stitched into a chain. They lie on a lattice of 27.0 um (500 sites) by 10.8 um (40 rows), whose first point is half a pitch inside the core's south-west corner. A group takes the row at its lattice point and is moved east past any tap in its way. A point whose group would overlap a macro, its 0.54 um keep-out or the 8.64 um pin channel beside it, or run past the end of its row piece, is left empty. The groups are locked where they are placed and legalisation moves the other cells around them, because a group placed next to a channel was pushed into it when it was left free, and a metal-only change needs every spare where the layout shows it. The default of ``spare_pitch`` is 0, which inserts no spare, so releases 1.0 to 1.4 build as before.

Protection. The gates, the tie cells and the tie nets are dont_touch, so repair never buffers a tie net or resizes a spare, and reports the 80 tie nets as left alone. The flops stay free, because the clock tree builder stops on a dont_touch flop, and with their clock on a tie net they are no sink of any tree. The supplies are connected before dont_touch is set, since the global connection skips dont_touch cells. No timing path passes through a spare, so setup and hold repair never meet one, and the SLVT swap and the threshold recovery after routing skip every name that starts with ``spare_``. Fill goes around the groups.

Checks. The cell list check reads the spares in every saved layout and netlist. The scan shift check fails when the chain table lists a cell whose name starts with ``spare_``, or when the netlist stitches one (case ``tests/cases/scan/spare_in_chain``). The four-state check watches the block's outputs only, which no spare drives. Equivalence needs no declaration of the spares, because a spare flop is a register that nothing reads and a spare gate reaches no output.

.. list-table:: Spare cells in a trial on release 1.4's database after the scan stitch, with the settings of release 1.5, at 869.5 ps
   :header-rows: 1

   * - Figure
     - Value
   * - lattice points
     - 135, of which 55 fall on a macro, a keep-out or a channel
   * - groups
     - 80
   * - spare cells
     - 560 (80 of each kind) and 80 tie cells
   * - area
     - 74.65 um2, of which 3.50 um2 are tie cells
   * - share of the standard cells
     - 0.53% of 105,324 at placement, 0.50% of 111,158 after routing

The trial ran the stages from detailed placement to the final database on a copy. Every spare ended where it was placed, on its own master, with every input on its tie net, every output open and its supplies connected, and none lay in a keep-out or a channel. Routing ended with no overflow and no DRC violation. The cell list, scan shift, four-state and equivalence checks passed on its routed netlist, the last against release 1.4's RTL with the scan outputs taken off as for every routed netlist. Its timing at the final stage read -8.0 ps of setup at SS and -12.2 ps of hold at FF (the track inputs' port registers), where release 1.4's own layout reads +11.2 and +0.9 ps. The locked groups displace the cells around them, and the trial did not separate that effect from the layout's ordinary variation between runs. Release 1.5's layout is judged at 800 ps on its own.
