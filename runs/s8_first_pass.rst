Eight-slot derivative: trial netlist and first full pass
========================================================

The derivative is release 1.1's RTL at ``SEED_SLOTS`` = 8 (``s8/slots.patch`` on top of ``eco/``), synthesized, placed and routed by release 1.0's flow with the settings of ``flow/settings_s8`` (``make s8-route``, 8 threads). Synthesis run Y3, placement run P3 and routed layout R11 were all made from the sources of commit 8793bd2. The floorplan is the plan of the floorplan document, section Eight-slot derivative, with the outline of 399.816 x 101.520 um that the plan derived from the Y3 netlist at 63%.

Trial netlist
-------------

Y3 (``make s8-synth``, RVT and LVT at SS, approved list in force) gave 98,604 standard cells, 16,542 flops, 147 clock gates and 28 macros, with 14,330 um2 of standard cells. The synthesis estimate of the layout met the clock by 9 ps. The plan's estimates are of placed cells, repair and clock buffers included, so the synthesized counts sit below them where the plan is right.

.. list-table::
   :header-rows: 1

   * - Unit at SEED_SLOTS = 8
     - Cells
     - Flops
     - Clock gates
     - Macros
     - Plan estimate, placed cells
   * - four lanes
     - 14,576
     - 2,844
     - 12
     - 12
     - 15,000
   * - track buffer control
     - 1,464
     - 679
     - 16
     - 8
     - 4,700
   * - seed link and store
     - 3,022
     - 1,520
     - 16
     - 0
     - 3,000
   * - cone gatherer
     - 38,520
     - 6,018
     - 67
     - 0
     - 30,000
   * - bundle memories and crossbar
     - 2,500
     - 394
     - 16
     - 8
     - 5,800
   * - four fit engines
     - 28,504
     - 3,521
     - 4
     - 0
     - 21,600
   * - pair selector
     - 6,626
     - 913
     - 6
     - 0
     - 8,000
   * - AXI slave, registers, table loader
     - 2,477
     - 643
     - 10
     - 0
     - 4,000
   * - top level and reset synchronisers
     - 915
     - 10
     - 0
     - 0
     -
   * - total
     - 98,604
     - 16,542
     - 147
     - 28
     - about 92,000

The gatherer is 28% and the engines 32% over the plan, as the first synthesis record found at eight slots (run Y1: 98,636 cells, 16,502 flops, 102 clock gates). Y3 adds the accept veto's 40 registers and clock gate and the 44 per-access SRAM clock gates of release 1.0. The clock gates were counted by instance name in the netlist, the rest comes from ``build/s8/synth/summary.txt``.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - placement P3 (6_place)
     - clock trees (7_cts)
     - routed R11 (9_final)
   * - setup WNS at SS (ps)
     - +26.2
     - +13.7
     - +13.7
   * - hold WNS at FF (ps)
     - not timed
     - +5.4
     - +6.3
   * - cells, no taps or fill
     - 105,718
     - 111,700
     - 113,443
   * - clock tree cells
     -
     - 1,377
     -
   * - hold cells
     -
     - 4,981
     - 4,981 and 1,743 repair cells after routing
   * - SLVT share
     - 0.0%
     - 0.0%
     - 0.0%
   * - global-route overflow
     -
     -
     - 0
   * - router and checker violations
     -
     -
     - 0 and 0

The figures come from the flow's own timing reports. Placement was timed with ideal clocks, scan flops, clock gates, OCV and uncertainty in, and met the 43 ps bound of the plan on its first run, so the derivative needed no RTL change for timing. The stages took 14 s (global placement), 10 s (scan stitching), 13 s (detailed placement), 117 s (clock trees), 132 s (routing) and 8 s (final reports).

The plan's two timing risks were timed separately in the layout (static timing at SS of ``6_place`` with estimated wires and of ``9_final`` with extracted wires). The worst crossbar path, from slot 0's bundle memory to engine 0's input register, had +130.9 ps placed and +67.6 ps routed. The read output drives about 49 fF there, and the first select gate after it takes 329 ps. The select from the gatherer's ``fit_step``, which missed by 138 ps in Y1's synthesis estimate, had +37.2 ps placed and +42.5 ps routed, buffered by placement. The worst path at SS after routing runs inside the gatherer, from a momentum sum to a bundle queue register.

Placed utilization was 64.7% of the core (cells and macros), the centre at 63.0% and the lane regions at 68.7% and 70.0% (``build/s8/pnr/6_place.utilization``). After routing it is 67.0%. The 18 ``clk_core`` chains hold 866 or 867 flops, the ``clk_seed`` chain 827 and the ``clk_axi`` chain 115.

The clock report of the routed trees gives ``clk_core`` at SS a skew of 51.4 ps over 15,600 registers with a mean insertion of 337.2 ps, the SRAM clock pins within 41.7 ps and the port registers within 7.4 ps of the mean, and ``clk_axi`` 5.4 ps later than ``clk_core``. At FF the skew is 30.2 ps, the mean 203.4 ps, the SRAM pins lie within 24.0 ps and the port registers within 9.2 ps, and ``clk_axi`` is 6.2 ps earlier. An earlier version of this record gave the FF figures as those at SS.

One fault was found and mended on the way. Repair put a clock inverter (CKINVDCx16) into the scan-enable tree, and the check in the clock-tree stage that every SRAM clock gate's test enable comes from ``scan_en`` stopped the first run, because it followed only BUF and INV cells. It now follows clock inverters too. Release 1.0's clock-tree stage gave a byte-identical database with the change.

Project checks on R11
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - floorplan, with the derivative's settings and its die-area goal of 40,590 um2
     - ``make s8-check-floorplan``
     - 11 of 11 passed, 20 chains, longest 867 flops
   * - utilization
     - ``make s8-utilization-final``
     - 67.0% of the core, centre 65.8%, lanes 70.8% and 71.2%
   * - cell list on every saved database
     - ``make s8-check-cell-list-saved``
     - 12 files pass, no off-list instance, SLVT 0 of 113,443
   * - clock report
     - ``make s8-clock-report-final``
     - as above
   * - scan shift
     - ``make s8-scan-sim``
     - every chain shifts with its length and polarity, an edge at all 44 SRAM clock pins of the 28 macros in every shift cycle
   * - four-state reset
     - ``make s8-four-state``
     - pass on the RTL and on the routed netlist
   * - equivalence of the routed netlist with its RTL
     - ``make s8-equiv-final``
     - proved, 44 s

Release 1.0 and 1.1 unchanged
-----------------------------

The derivative's build changed shared scripts in commit b73c217: every layout script now finds its settings through ``settings_file``, the stage inputs and the floorplan check take a derivative's settings folder, and the clock-tree stage's trace of the SRAM clock gates' test enable follows clock inverters. Before the change, the working build held release 1.0 and 1.1 as built from the sources before it, with the same synthesized netlist and routed DEF as sign-off run S5. After it, ``make all`` and ``make eco`` rebuilt them in the same build folder, 8 threads as before, and the results were compared with copies taken before the change:

.. list-table::
   :header-rows: 1

   * - Result
     - Comparison
     - Outcome
   * - release 1.0 synthesized netlist ``build/synth/vertex_selector.v``
     - SHA-256
     - identical
   * - release 1.0 routed DEF ``build/pnr/final.def`` and netlist ``final.v``
     - SHA-256
     - identical
   * - release 1.0 clock-tree database ``build/pnr/7_cts.odb``, rebuilt with the changed stage script
     - SHA-256 against the checksum that the routing stage's inputs hold
     - identical, so routing did not run again
   * - release 1.0 GDS ``build/pnr/final.gds``
     - ``scripts/gds_same.py``, every record
     - equal, 15,597,907 records, 208 of them differing only in the library and structure dates
   * - release 1.1 ECO DEF ``build/eco1/pnr/10_eco.def`` and netlist ``final.v``
     - SHA-256
     - identical
   * - release 1.1 GDS ``build/eco1/pnr/final.gds``
     - ``scripts/gds_same.py``
     - equal, 15,701,476 records, 209 differing only in their dates
   * - release 1.1 frozen check on the rebuilt release 1.0 database
     - ``signoff run signoff/vertex_selector_eco1.toml --only frozen``
     - PASS, 5 of 5 items

The GDS merge writes the time of the merge into the file, so two merges of the same layout are never byte-identical. ``make test-gds-same`` shows the comparison finding a moved corner and a cut file.
