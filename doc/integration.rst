Integration notes
=================

The vertex selector is delivered as a hard block for the chip top, one copy for each of the four trigger slices. This page lists what the chip must provide and what the block assumes of it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - File
   * - layout
     - ``make handoff``
     - ``build/handoff/vertex_selector.gds``
   * - abstract
     - ``make handoff``
     - ``build/handoff/vertex_selector.lef``
   * - timing views, SS and FF
     - ``make handoff``
     - ``build/handoff/vertex_selector_SS.lib``, ``vertex_selector_FF.lib``
   * - netlist
     - ``make handoff``
     - ``build/handoff/vertex_selector.v``
   * - parasitics
     - ``make handoff``
     - ``build/handoff/vertex_selector.spef``
   * - constraints, func and shift
     - ``make handoff``
     - ``build/handoff/constraints/vertex_selector_func.sdc``, ``vertex_selector_shift.sdc``
   * - approved cell list
     - ``make handoff``
     - ``build/handoff/cell_list/approved.txt``, ``removed.txt``, ``counts.txt``, ``physical.txt``
   * - cell list generator
     - committed
     - ``scripts/cell_list.py``

The timing views are written one corner per session from the constraints without the driving-cell lines, so that the fast view carries fast clock-to-output delays and no port arc counts a driver twice. Their checks include the block's derates and their clock-to-output delays include none, so the chip's own cell derate applies to those.

Each delivered SDC stands alone: it sources no file and reads no variable of the flow. ``flow/handoff_sdc.tcl`` reads the committed constraints of the mode on the routed block once the clock tree is built, and writes back every command with its values resolved and with the comments of its source, the reasons of the exceptions among them. The file holds the clocks, ``clk_axi`` as the generated clock of ``clk_core`` divided by 2, the propagated clocks, the uncertainties (46 ps for setup and 28 ps for hold between ``clk_core`` and ``clk_axi``, the 20 ps of divider skew included), the case analysis on ``scan_en``, the driving cell and load, the derates, the port delays and the crossing bounds. No path in the block leads from ``clk_core`` to the ``clk_axi`` pin, so the source latency of ``clk_axi`` is stated as 0.

The port delays are plain numbers. Each is the budget moved by the clock's arrival at the register nearest the mean arrival of its registers, as the flow's own timing resolves it: maximum delays at SS and minimum delays at FF, the corners at which setup and hold are signed off. Timing at the other two pairings of check and corner does not follow the flow. An output delay also holds the credit that the flow gives for the clock path that the launching register shares with that register, up to 40 ps at SS and 22 ps at FF, so that each port keeps the flow's slack.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Fails on
   * - ``make check-handoff-sdc``
     - each SDC read in a fresh session on the delivered netlist and parasitics, SS for setup and FF for hold
     - any warning or unmatched object, or a worst slack of the block or of a port more than 1 ps from the flow's own timing of the mode
   * - ``make check-timing-views``
     - each view instanced at a top that takes the func SDC on its ports, against flat timing of the same SDC
     - a missing port or arc, a line that cannot be parsed, or a port slack more than 8 ps from flat timing
   * - ``make check-handoff-netlist``
     - the netlist against the routed ``build/pnr/final.v`` by content hash, against the routed DEF by instances and net connections, and against the approved list
     - any difference or an off-list cell
   * - ``make test-handoff-checks``
     - each check on its bad input in ``tests/cases/handoff``
     - a check that passes

A view may differ from flat timing by 8 ps, the block's hold uncertainty, because an error within it is still covered by the margin that the block keeps for its clocks. The view lumps each pin's internal net into one capacitance and gives its checks as tables over the pin slews, where flat timing drives the RC net itself. The reset pins are bounded inside the block by delays that ignore clock latency, which the views' checks include, so such a bound cannot be carried to the top: the views time the reset pins as plain inputs, and the view check names them and leaves them out.

The database from commit 94769fd gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - worst setup slack at SS, flow's timing and delivered SDC
     - 13.079 ps, 13.079 ps
     - 4,495.906 ps, 4,495.906 ps
   * - worst hold slack at FF, flow's timing and delivered SDC
     - 8.690 ps, 8.690 ps
     - 8.690 ps, 8.690 ps
   * - largest difference of a port's worst slack, 670 setup and 667 hold
     - 0.001 ps
     - 0.001 ps
   * - largest view difference from flat, SS
     - 5.8 ps (setup of ``axi_wdata[3]``, view lower)
     -
   * - largest view difference from flat, FF
     - 4.6 ps (setup of ``axi_wdata[1]``, view lower)
     -

The views' hold slack was at most 4.9 ps above flat timing (``axi_wdata[24]`` at SS), and no output differed by more than 2.0 ps. The delivered netlist had the content hash of the routed netlist and matched the routed DEF in all 79,672 instances and 86,910 nets. OpenSTA 3.1 on its own read the func SDC with one warning, 1062, on the source path of ``clk_axi``, and gave a worst setup slack of 13.235 ps at SS.

Release 1.1
-----------

Release 1.1 adds two registers for the accept veto (Vertex selector specification, section Decision word) and is re-delivered as a whole hand-off set. It is made as an ECO on the routed block of release 1.0, so ports, pins, pin order, outline and the place of every release 1.0 cell are unchanged, and the frozen check of its sign-off holds them to release 1.0's. ``make eco-handoff`` writes the set into ``build/eco1/handoff/`` with the same files as in the table above, and ``make eco-handoff-check`` loads it as the chip top would.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Function
   * - 0x003C
     - ``ACCEPT_VETO``
     - RW
     - 0
     - bits 6:0 mask the error flags in decision bits 113 to 119. A decision with a flag set under its mask bit is sent with ``accept`` at 0.
   * - 0x0040
     - ``VETOES``
     - RO
     - 0
     - decisions whose ``accept`` the mask cleared, wrapping at 2^32

Both registers are reset by ``rst_core_n`` alone. Release 1.0 answered both addresses with SLVERR. A control program written for release 1.0 that writes 0x003C now sets the mask and vetoes accepts, so such writes must be removed. After ``rst_core_n`` the mask is 0 and must be written again before the first event is decided if that event, marked with ``reset_error``, is to be vetoed.

Every file of the set changes, since the layout changes. The abstract keeps its pins and obstructions. Scan chains 12, 13 and 14 grow from 651, 650 and 651 flops to 659, 658 and 675, each with the output polarity of release 1.0, and the other chains are as in the table of section Scan. The timing views of release 1.1 were held to flat timing by ``make eco-handoff-check``, with the same tolerance of 8 ps. The largest difference was 7.05 ps (setup at SS into ``axi_wdata[18]``), as in release 1.0, since the ECO touches no port path.

Clocks
------

``clk_core`` enters at the middle of the south edge, ``clk_axi`` on the east edge and ``clk_seed`` on the west edge. ``clk_axi`` must be the chip divider's ``clk_core``/2, in phase with ``clk_core`` at the block's pins within 20 ps of either sign at every corner. The block's constraints add these 20 ps to the setup and hold uncertainty of every path between the two clocks, so a larger skew at the pins is not covered by the block's sign-off and would fail hold or setup on register and table accesses. The chip's timing must check the pin-to-pin skew of the two clocks against this figure.

``clk_seed`` is asynchronous to both and needs no relation to them.

Resets
------

Each reset is active low and asynchronous at its pin, and is synchronised inside the block by two flops without an asynchronous reset. A reset must therefore be held for at least three cycles of every clock that it reaches while that clock runs: ``rst_core_n`` of ``clk_core`` and ``clk_seed``, ``rst_seed_n`` of ``clk_seed`` and ``clk_core``, and ``rst_axi_n`` of ``clk_axi``. Each reset may be applied alone, with the outcome given in the Vertex selector specification, section Resets.

Power
-----

Static IR drop is analysed at SS with each rail fed at the chip's bump sites, assumed on a 50 um pitch for each rail, the ground grid offset from the supply grid by half a pitch in both directions. The feed points are the M9 straps nearest to each bump site (``signoff/power_sources.toml``, generated by ``scripts/power_sources.py``). The SRAM macros are counted at full access: 1.4 mW for each 256x64, 0.9 mW for each 256x32 or 128x64 and 0.3 mW for each 32x46. The block's limit is 2.5% per rail, and the chip's own drop from its bumps to the block's straps comes on top, so the chip budget must leave that share to the block.

The power grid uses M1 and M2 rails and M8 and M9 straps. Signals use M1 to M7 only. The abstract view obstructs every layer over the whole block, straps included, so the chip does not route over the block as delivered. Routing over it on M8 and M9 clear of the straps is possible in principle but needs an abstract with those layers opened.

Scan
----

There are 20 chains, from ``scan_in[k]`` to ``scan_out[k]``, each clocked by one clock and none longer than 1,000 flops. In shift mode every clock pin is a 100 MHz tester clock and ``scan_en`` is 1. ASAP7's scan flop has only an inverted output, so every flop inverts the bit that it passes on. A bit shifted in at ``scan_in[k]`` therefore leaves at ``scan_out[k]`` after as many rising edges as the chain has flops, inverted when that number is odd.

The table is generated by ``make scan-table`` from the chain list of the scan stitch (``build/pnr/scan_chains.tsv``). The generator writes it only when the shift simulation of the routed netlist, run on the same list, measures the same length and output polarity for every chain.

.. scan chain table, generated by make scan-table from the chain list and the shift simulation: do not edit

.. list-table:: Chains of the list with sha256 d0ed5c516de7, measured over 1,718 shift cycles
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Scan input
     - Scan output
     - Output
   * - 0
     - ``clk_seed``
     - 827
     - ``scan_in[0]``
     - ``scan_out[0]``
     - inverted
   * - 1
     - ``clk_core``
     - 650
     - ``scan_in[1]``
     - ``scan_out[1]``
     - true
   * - 2
     - ``clk_core``
     - 650
     - ``scan_in[2]``
     - ``scan_out[2]``
     - true
   * - 3
     - ``clk_core``
     - 651
     - ``scan_in[3]``
     - ``scan_out[3]``
     - inverted
   * - 4
     - ``clk_core``
     - 650
     - ``scan_in[4]``
     - ``scan_out[4]``
     - true
   * - 5
     - ``clk_core``
     - 651
     - ``scan_in[5]``
     - ``scan_out[5]``
     - inverted
   * - 6
     - ``clk_core``
     - 650
     - ``scan_in[6]``
     - ``scan_out[6]``
     - true
   * - 7
     - ``clk_core``
     - 651
     - ``scan_in[7]``
     - ``scan_out[7]``
     - inverted
   * - 8
     - ``clk_core``
     - 650
     - ``scan_in[8]``
     - ``scan_out[8]``
     - true
   * - 9
     - ``clk_core``
     - 651
     - ``scan_in[9]``
     - ``scan_out[9]``
     - inverted
   * - 10
     - ``clk_core``
     - 650
     - ``scan_in[10]``
     - ``scan_out[10]``
     - true
   * - 11
     - ``clk_core``
     - 650
     - ``scan_in[11]``
     - ``scan_out[11]``
     - true
   * - 12
     - ``clk_core``
     - 651
     - ``scan_in[12]``
     - ``scan_out[12]``
     - inverted
   * - 13
     - ``clk_core``
     - 650
     - ``scan_in[13]``
     - ``scan_out[13]``
     - true
   * - 14
     - ``clk_core``
     - 651
     - ``scan_in[14]``
     - ``scan_out[14]``
     - inverted
   * - 15
     - ``clk_core``
     - 650
     - ``scan_in[15]``
     - ``scan_out[15]``
     - true
   * - 16
     - ``clk_core``
     - 651
     - ``scan_in[16]``
     - ``scan_out[16]``
     - inverted
   * - 17
     - ``clk_core``
     - 650
     - ``scan_in[17]``
     - ``scan_out[17]``
     - true
   * - 18
     - ``clk_core``
     - 651
     - ``scan_in[18]``
     - ``scan_out[18]``
     - inverted
   * - 19
     - ``clk_axi``
     - 115
     - ``scan_in[19]``
     - ``scan_out[19]``
     - inverted

.. end of the generated scan chain table

Ports
-----

Every input and output is registered next to its pin. Port budgets count from the mean clock arrival at the block's registers. They are the specification's: track inputs 350 ps, decision outputs 390 ps, seed inputs 640 ps and AXI4-Lite 955 ps each way, and half a period for the readies and scan ports.

Pin order
---------

The floorplan places every signal pin from the table ``flow/settings/pin_order.tsv``, and ``make check-pin-order`` holds the abstract view to it. Each row below is a group of pins on one layer at a regular pitch, in order along its edge: west to east on the north and south edges, south to north on the west and east edges. Positions are pin centres in um from the south-west corner of the die, and every one lies on a routing track of its layer. ``name[a:b]`` stands for bits a to b in that order. The scan pins run on M7 along the whole south edge, over and between the M5 pins. The supply pins are the M9 straps (section Power). The tables below are generated from ``pin_order.tsv`` by ``make pin-order-doc``.

.. pin order tables, generated by make pin-order-doc from flow/settings/pin_order.tsv: do not edit
   table sha256 dda1f03d0a12

.. list-table:: North edge, 399 pins, west to east
   :header-rows: 1
   :widths: 20 50 8 10 10

   * - Interface
     - Pins in order
     - Layer
     - First (um)
     - Pitch (um)
   * - track words, lane 0
     - ``trk_data[0:95]``
     - M5
     - 16.140
     - 0.336
   * - track words, lane 1
     - ``trk_data[96:191]``
     - M5
     - 51.948
     - 0.336
   * - track control
     - ``trk_valid``, ``trk_ready``, ``trk_last``, ``trk_keep[0:3]``, ``trk_event[0:7]``
     - M5
     - 172.044
     - 0.480
   * - track words, lane 2
     - ``trk_data[192:287]``
     - M5
     - 271.596
     - 0.336
   * - track words, lane 3
     - ``trk_data[288:383]``
     - M5
     - 307.404
     - 0.336

.. list-table:: South edge, 172 pins, west to east
   :header-rows: 1
   :widths: 20 50 8 10 10

   * - Interface
     - Pins in order
     - Layer
     - First (um)
     - Pitch (um)
   * - scan
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 19
     - M7
     - 6.928
     - 8.640
   * - decision
     - ``dec_valid``, ``dec_data[0:62]``
     - M5
     - 119.628
     - 0.864
   * - core clock, reset and scan enable
     - ``rst_core_n``, ``clk_core``, ``scan_en``
     - M5
     - 174.924
     - 0.480
   * - decision
     - ``dec_data[63:127]``
     - M5
     - 176.268
     - 0.864

.. list-table:: West edge, 78 pins, south to north
   :header-rows: 1
   :widths: 20 50 8 10 10

   * - Interface
     - Pins in order
     - Layer
     - First (um)
     - Pitch (um)
   * - seed link
     - ``seed_data[0:31]``, ``seed_valid``, ``seed_keep``, ``seed_last``, ``seed_ready``, ``clk_seed``, ``rst_seed_n``, ``seed_event[0:7]``, ``seed_data[32:63]``
     - M4
     - 9.468
     - 0.960

.. list-table:: East edge, 122 pins, south to north
   :header-rows: 1
   :widths: 20 50 8 10 10

   * - Interface
     - Pins in order
     - Layer
     - First (um)
     - Pitch (um)
   * - AXI4-Lite
     - ``axi_araddr[0:15]``, ``axi_arprot[0:2]``, ``axi_arready``, ``axi_arvalid``, ``axi_awaddr[0:15]``, ``axi_awprot[0:2]``, ``axi_awready``, ``axi_awvalid``, ``axi_bready``, ``axi_bresp[0:1]``, ``axi_bvalid``, ``axi_rdata[0:13]``, ``clk_axi``, ``rst_axi_n``, ``axi_rdata[14:31]``, ``axi_rready``, ``axi_rresp[0:1]``, ``axi_rvalid``, ``axi_wdata[0:31]``, ``axi_wready``, ``axi_wstrb[0:3]``, ``axi_wvalid``
     - M4
     - 8.700
     - 0.624

.. end of the generated pin order tables

Eight-slot derivative
---------------------

The eight-slot derivative is release 1.1's block at ``SEED_SLOTS`` = 8 with 28 macros (Vertex selector specification, section Eight-slot derivative). It keeps the ports, clocks, modes, port budgets and pin edges of release 1.0, but its outline is larger and most pins sit elsewhere, so the chip top must treat it as another block. ``make s8-handoff`` writes its hand-off set into ``build/s8/handoff/`` with the files of section Hand-off views, and ``make s8-handoff-check`` loads that set in fresh sessions with the same checks as release 1.0's. The figures below come from the released layout R20 (record Eight-slot derivative: closure of the review findings), its hand-off set and the sign-off runs S9 and S10 on it.

Cell name
~~~~~~~~~

The derivative's set names its cell ``vertex_selector_s8`` in every view and file name, so that a chip top built for ``vertex_selector`` cannot load one of its views by mistake. Release 1.0's and 1.1's sets keep the name ``vertex_selector`` and are unchanged. The layout flow itself and the sign-off configuration of the derivative keep the routed design's name, and only the copies in the hand-off set are renamed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Where the name stands
     - How it is written
   * - layout
     - ``vertex_selector_s8.gds``
     - top structure
     - the one structure name record of the merged layout is rewritten, every other record is copied
   * - abstract
     - ``vertex_selector_s8.lef``
     - ``MACRO``, ``FOREIGN`` and ``END`` lines
     - rewritten in the file that the router writes, which takes the routed design's name
   * - timing views
     - ``vertex_selector_s8_SS.lib``, ``vertex_selector_s8_FF.lib``
     - library ``vertex_selector_s8_SS`` or ``_FF`` and its one cell
     - written under the set's name by the router
   * - netlist
     - ``vertex_selector_s8.v``
     - the one module
     - module line rewritten, the rest copied
   * - parasitics
     - ``vertex_selector_s8.spef``
     - ``*DESIGN``
     - header line rewritten, the rest copied
   * - constraints
     - ``constraints/vertex_selector_s8_func.sdc``, ``vertex_selector_s8_shift.sdc``
     - file name only
     - the files set no ``current_design``

``scripts/rename_cell.py`` does each rewrite, and stops unless it finds the old name exactly once where it belongs. The delivered netlist is held to the routed netlist by the content hash of the routed netlist with its module renamed.

``make handoff-check`` of every configuration ends with ``check-handoff-identity`` (``scripts/check_handoff_identity.py``), which reads every view of a set and fails when they disagree. It compares the cell name of each view with the set's, the LEF size with the GDS boundary and extent, the area of each timing view with the cells of the netlist at the kit's areas and with the outline, and the signal pins by name in every view and by position between the LEF and the GDS labels and pin shapes. The timing view's area is the area of the block's cells, not of its outline, which is why it is compared with the netlist. ``make test-handoff-identity`` builds mixed sets from the two real sets and expects each to fail. It needs both routed layouts, so it runs in ``make signoff`` and not in CI.

.. list-table::
   :header-rows: 1

   * - Case
     - Set
     - Result
   * - ``good``
     - the derivative's set as delivered
     - pass
   * - ``lef_of_release``
     - the derivative's set with release 1.0's LEF
     - fail, macro and ``FOREIGN`` name ``vertex_selector``, boundary 399.816 x 101.520 um against a LEF of 350.838 x 92.880 um, 731 pins elsewhere
   * - ``liberty_renamed_to_release``
     - the derivative's set with its SS view renamed to ``vertex_selector_SS`` and ``vertex_selector``
     - fail, library and cell name
   * - ``gds_of_unrenamed_layout``
     - release 1.0's set with the derivative's layout as the flow writes it, top cell ``vertex_selector``
     - fail, boundary and 731 pins elsewhere, although every name agrees

The whole acceptance check, run once on the set of ``lef_of_release``, failed in the pin order, GDS against LEF, LEF against netlist and timing views, view timing and identity checks, and passed only the constraint and netlist checks, which do not read the LEF.

Software tells the blocks apart by ``CONFIG``, since both answer ``ID`` with 0x47464456. The register map is that of release 1.1 (section Release 1.1 and the Vertex selector interface, section Registers), and ``CONFIG`` reads 0x48 (eight seed slots, four fit engines), where release 1.0 and 1.1 read 0x25.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Eight-slot derivative
   * - outline (LEF ``SIZE``, GDS boundary)
     - 350.838 x 92.880 um
     - 399.816 x 101.520 um
   * - die area
     - 32,585.8 um2
     - 40,589.3 um2
   * - cell area in the timing views
     - 20,278.184 um2
     - 25,381.889 um2
   * - signal pins, supply pins
     - 771, 2
     - 771, 2
   * - instances and nets of the netlist
     - 80,193 and 87,432
     - 112,654 and 122,945

The pins keep their edges, layers, pitches and order, and are placed from the derivative's own table ``flow/settings_s8/pin_order.tsv``. Its groups, with their first and last positions beside release 1.0's, are listed in the Floorplan document, section Eight-slot derivative, Pins. Only the 40 scan pins on M7 keep release 1.0's positions, and the other 731 signal pins have moved. ``make s8-handoff-check`` held the abstract to that table and found all 771 signal pins on their track, edge, layer and position, and the GDS carried a label and pin shape over each of the 773 LEF pins. The supply pins are the M9 straps as in release 1.0.

Timing at the boundary
~~~~~~~~~~~~~~~~~~~~~~

The set made from R20 gave these figures in ``make s8-handoff-check`` (``build/s8/handoff_checks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - worst setup slack at SS, flow's timing and delivered SDC
     - 11.930 ps, 11.930 ps
     - 4,471.346 ps, 4,471.347 ps
   * - worst hold slack at FF, flow's timing and delivered SDC
     - 4.413 ps, 4.413 ps
     - 4.413 ps, 4.413 ps
   * - largest difference of a port's worst slack, 670 setup and 667 hold
     - 0.001 ps
     - 0.001 ps
   * - largest view difference from flat, SS
     - 2.23 ps (setup of ``axi_rdata[20]``, view lower)
     -
   * - largest view difference from flat, FF
     - 1.90 ps (setup of ``dec_data[8]``, view lower)
     -

The views' hold slack was at most 1.2 ps above flat timing (``scan_out[19]`` at SS). In R11 the SS view had come within 0.03 ps of the 8 ps tolerance of ``check-timing-views``, at the AXI write data, whose pins drove up to 116 um of wire to buffers inside the block that the view lumps into the pin. The released layout buffers each of those 36 inputs beside its pin, and its views lie within 2.3 ps of flat timing at every port.

Clocks
~~~~~~

The clock pins and the relation of ``clk_axi`` to ``clk_core`` are those of section Clocks. The insertion delays below are the mean arrival at the registers from the clock pin in the routed trees with extracted wires (``build/s8/pnr/9_final_clock.rpt``), and the chip's clock plan must balance the derivative's pins for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk_core`` insertion delay, mean (range), 15,600 registers
     - 325.4 ps (309.4 to 356.0 ps)
     - 195.2 ps (185.8 to 209.6 ps)
   * - ``clk_core`` port registers, largest distance from the mean, 505 registers
     - 17.6 ps
     - 8.7 ps
   * - ``clk_core`` SRAM clock pins, largest distance from the mean, 28 macros
     - 19.9 ps
     - 8.4 ps
   * - ``clk_axi`` insertion delay, mean, and its port registers
     - 335.7 ps, 1.2 ps
     - 195.7 ps, 3.1 ps
   * - ``clk_axi`` against ``clk_core``
     - 10.3 ps later
     - 0.5 ps later
   * - ``clk_seed`` insertion delay, mean, and its port registers
     - 91.5 ps, 1.6 ps
     - 54.6 ps, 1.2 ps

At both corners the port registers lie within the clock report's limit for them, the smaller of 30 ps and 5% of the period. At SS the spread of the ``clk_core`` port registers is 17.6 ps, where R11 had 7.4 ps, since the tree changed with the buffered inputs; the clock stage moves any group of them that its estimate before routing puts farther than 10 ps from the mean.

Power
~~~~~

The grid, the feed points and the rule of section Power apply. The derivative's bump sites are written from its own grid into ``signoff/power_sources_s8.toml``, 48 VDD and 42 VSS points. Static drop is analysed at SS with each of the 28 SRAMs at its full-access power, 22.4 mW in all (Floorplan document, section Eight-slot derivative, Power grid).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static drop, VDD
     - 1.263% (7.96 mV), at the track buffer's bank 3
     - S9
   * - static drop, VSS, the worst rail
     - 1.770% (11.2 mV), at the first buffer below the trunk's west tap
     - S9
   * - power at SS over the sustained traffic of the workload run
     - 119.3 mW, of which the macros 83.2 mW
     - S9

The block's drop takes 71% of a 2.5% limit on VSS and 51% on VDD, where release 1.0 takes 1.50% on its worst rail. If the chip holds each rail to 2.5% from its bumps to the cells, at most 0.73% (4.6 mV) on VSS and 1.24% (7.8 mV) on VDD remain for the chip's own drop to the derivative's straps. R11 read 1.69% on VSS and 1.39% on VDD at 119.2 mW in runs S7 and S8.

The SRAM macros have typical timing views only, which serve both corners. The power and drop above are therefore estimates, as are the timing of paths that start or end at a macro and the insertion delay of the SRAM clock pins. The port figures of section Timing at the boundary do not rest on them, because every port is registered next to its pin.

Scan
~~~~

The 20 chains keep their ports and clocks. The 18 ``clk_core`` chains hold 866 or 867 flops, the ``clk_seed`` chain 827 and the ``clk_axi`` chain 115, so a full load takes 867 shift cycles (Floorplan document, section Eight-slot derivative, Scan). ``make s8-scan-sim`` measures the length and polarity of every chain in the routed netlist.

Release 1.3
-----------

Release 1.3 is the eight-slot derivative laid out again for less power and area, and replaces release 1.2 at the chip top without a change of the top's netlist. It keeps the cell name ``vertex_selector_s8``, the outline of 399.816 x 101.520 um, the ports, the pins and their order, the register map and the function, and sign-off's frozen check holds its ports, pins, pin order and outline against release 1.2's routed DEF. ``make s8-lp-handoff`` writes its set into ``build/s8_lp/handoff/`` and ``make s8-lp-handoff-check`` loads it as the chip top would. The figures below come from its released layout L4 and its sign-off run S11 (record Release 1.3: power and area recovery).

Telling the two sets apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2 and 1.3 share the cell name, outline and pins, so the identity check cannot tell their views apart. Release 1.3's set therefore carries ``manifest.tsv``, which names the release, the cell and the commit and gives the size and SHA-256 of every view in the set. ``make check-handoff-manifest``, part of ``make s8-lp-handoff-check``, rejects a set whose manifest is missing or names another release or cell, whose views differ from it, or that holds a view it does not list. ``make test-handoff-manifest-s8-lp`` builds mixed sets from both releases' real sets and sees each rejected, among them release 1.2's netlist beside release 1.3's GDS. The chip team should keep the manifest with the set and run the same check on what it receives.

What changes for the chip top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (R20)
     - Release 1.3 (L4)
   * - timing views, netlist, parasitics, GDS
     - their own
     - new, from L4; load them together with the manifest
   * - ``clk_core`` insertion at SS, mean (range)
     - 325.4 ps (309.4 to 356.0 ps)
     - 325.4 ps (309.3 to 356.8 ps)
   * - ``clk_core`` insertion at FF, mean
     - 195.2 ps
     - 195.6 ps
   * - ``clk_core`` SRAM clock pins from the mean, SS and FF
     - 19.9 and 8.4 ps
     - 20.8 and 7.8 ps
   * - ``clk_core`` port registers from the mean, SS and FF
     - 17.6 and 8.7 ps
     - 18.4 and 6.8 ps
   * - ``clk_axi`` insertion at SS, mean
     - 335.7 ps
     - 333.7 ps
   * - ``clk_seed`` insertion at SS, mean
     - 91.5 ps
     - 91.3 ps
   * - scan chains
     - stitched after placement
     - the same 20 chains with the same flops, ports and lengths, in a new order within each chain; the set carries the order as ``scan_chains.tsv``, and test patterns made for release 1.2 do not load release 1.3

The insertion delays are read from the routed trees with extracted wires (``build/s8_lp/pnr/9_final_clock.rpt``). The SRAM figures rest on the kit's typical-only views and are estimates. Power, drop and the boundary timing follow in the record of run S11 and in the release notes.

Release 1.4
-----------

Release 1.4 is the eight-slot derivative with clock gates in front of the fit engines' sum and vertex stages and of the seed FIFO's words, and replaces release 1.2 or 1.3 at the chip top without a change of the top's netlist. It keeps the cell name ``vertex_selector_s8``, the outline, the ports, the pins and their order, the register map and the function at the pins, and sign-off's frozen check holds its ports, pins, pin order and outline against release 1.2's routed DEF. ``make s8-cg-handoff`` writes its set into ``build/s8_cg/handoff/`` with a manifest of release 1.4, and ``make s8-cg-handoff-check`` loads it as the chip top would. ``make test-handoff-manifest-s8-cg`` builds mixed sets from release 1.3's and release 1.4's real sets and sees each rejected. The figures below come from its released layout C5 (record Release 1.4: clock gates in layout).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (L4)
     - Release 1.4 (C5)
   * - timing views, netlist, parasitics, GDS
     - their own
     - new, from C5; load them together with the manifest
   * - ``clk_core`` insertion at SS, mean (range)
     - 325.4 ps (309.3 to 356.8 ps)
     - 351.0 ps (331.5 to 369.2 ps)
   * - ``clk_core`` insertion at FF, mean
     - 195.6 ps
     - 212.6 ps
   * - ``clk_core`` SRAM clock pins from the mean, SS and FF
     - 20.8 and 7.8 ps
     - 7.7 and 8.9 ps
   * - ``clk_core`` port registers from the mean, SS and FF
     - 18.4 and 6.8 ps
     - 18.2 and 14.7 ps
   * - ``clk_axi`` insertion at SS, mean
     - 333.7 ps
     - 363.2 ps
   * - ``clk_seed`` insertion at SS, mean
     - 91.3 ps
     - 156.1 ps, through the seed FIFO's 16 word gates and their trees
   * - scan chains
     - release 1.3's order
     - the same 20 chains and lengths with release 1.4's flops, in a new order; the set carries it as ``scan_chains.tsv``, and patterns made for releases 1.2 or 1.3 do not load release 1.4

The ``clk_core`` insertion grows by 25.6 ps and the ``clk_seed`` insertion by 65 ps. The port registers stay within 18.2 ps of their clock's mean (the seed link's within 1.7 ps), and the ports' budgets count from it as before, so the top's timing of the block's ports follows the new views without a change of its constraints. The insertion delays are read from the routed trees with sign-off's extraction (``build/s8_cg/pnr/9_final_clock.rpt``). The SRAM figures rest on the kit's typical-only views and are estimates, and so do power and drop at full SRAM access, which the release notes give from sign-off run S15.

Release 1.5
-----------

Release 1.5 is release 1.4 closed at the 1.25 GHz speed grade, and replaces releases 1.2 to 1.4 at the chip top without a change of the top's netlist or floorplan. It keeps the cell name ``vertex_selector_s8``, the outline, the ports, the pins and their order, the register map and the cycle behaviour at every port, except that ``dec_data`` holds through a ``rst_core_n`` that acts at a decision and the ``latency`` field stays right after long waits (release notes, release 1.5), and sign-off's frozen check holds its ports, pins, pin order and outline against release 1.2's routed DEF. ``make s8-1250-handoff`` writes its set into ``build/s8_1250/handoff/`` with a manifest of release 1.5 and timing views at its own clocks, ``make s8-1250-handoff-check`` loads it as the chip top would, and ``make test-handoff-manifest-s8-1250`` builds mixed sets from release 1.4's and release 1.5's real sets and sees each rejected. The figures below come from its released layout H7 (record Release 1.5: closure at 800 ps).

The chip must supply the clocks below. The divider that makes ``clk_axi`` must keep it in phase with ``clk_core`` at the pins within 20 ps, as before.

.. list-table::
   :header-rows: 1

   * - Clock
     - Releases 1.2 to 1.4
     - Release 1.5
   * - ``clk_core``
     - 869.5 ps (1.15 GHz)
     - 800 ps (1.25 GHz)
   * - ``clk_axi``
     - 1,739 ps, ``clk_core``/2
     - 1,600 ps (625 MHz), ``clk_core``/2
   * - ``clk_seed``
     - 1,280 ps
     - 1,280 ps
   * - every clock in ``shift``
     - 10 ns
     - 10 ns

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (C5)
     - Release 1.5 (H7)
   * - timing views, netlist, parasitics, GDS
     - their own, at 869.5 ps
     - new, from H7, views at 800 ps; load them together with the manifest
   * - port budgets in ps
     - track input 350, decision output 390, seed input 640, AXI4-Lite 955
     - the same; the readies and scan ports at half their clock's new period
   * - ``clk_core`` insertion at SS, mean (range)
     - 351.0 ps (331.5 to 369.2 ps)
     - 325.7 ps (309.8 to 349.0 ps)
   * - ``clk_core`` insertion at FF, mean
     - 212.6 ps
     - 197.3 ps
   * - ``clk_core`` SRAM clock pins from the mean, SS and FF
     - 7.7 and 8.9 ps
     - 12.4 and 6.9 ps
   * - ``clk_core`` port registers from the mean, SS and FF
     - 18.2 and 14.7 ps
     - 20.1 and 11.6 ps
   * - ``clk_axi`` insertion at SS, mean
     - 363.2 ps
     - 337.3 ps
   * - ``clk_seed`` insertion at SS, mean
     - 156.1 ps
     - 167.8 ps
   * - scan chains
     - release 1.4's order
     - the same 20 chains with release 1.5's order, carried as ``scan_chains.tsv``; patterns of earlier releases and of layout H5 do not load release 1.5
   * - power at SS, sustained traffic, and leakage (estimates)
     - 112.86 and 4.23 mW
     - 121.82 and 4.42 mW
   * - static drop, worst rail, at the chip's bump points (estimate)
     - 1.75%
     - 1.64%
   * - spare cells
     - none
     - 80 groups on a 27.0 x 10.8 um lattice, named ``spare_N_`` and the role (floorplan, section Release 1.5: spare cells), in the set's netlist and layout

The insertion delays are read from the routed trees with sign-off's extraction (``build/s8_1250/pnr/9_final_clock.rpt``), and power, leakage and drop come from sign-off run S20. The ``clk_core`` tree is 25 ps shallower than release 1.4's, so a top balanced to release 1.4's views must take the new ones. The SRAM figures rest on the kit's typical-only views and are estimates, and so do power and drop at full SRAM access.
