First routed run
================

Run R1 took the SEED_SLOTS = 5 block of run P2 through the clock trees, timing and hold repair, global and detailed routing, fill and the GDS merge (``make pnr-final``, 8 threads, commit 07b601d). It is the first run to reach GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement (6_place)
     - clock trees (7_cts)
     - routed (9_final)
   * - setup WNS at SS (ps)
     - +26.6
     - +10.5
     - +22.7
   * - hold WNS at FF (ps)
     - not timed
     - +5.3
     - +4.7
   * - cells, no taps or fill
     - 72,705
     - 77,839
     - 79,393
   * - clock tree cells
     -
     - 1,069
     -
   * - hold cells
     -
     - 3,322
     - 3,322 and 1,554 repair cells after routing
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

The figures come from the flow's own timing, with the slow and fast views loaded together. The clock report of the tree at SS gives ``clk_core`` a skew of 28.9 ps over 11,708 registers with a mean insertion of 323.5 ps, port registers within 10.7 ps of the mean, and ``clk_axi`` 5.3 ps later than ``clk_core`` (7.8 ps earlier at FF), inside the 20 ps balance.

Two faults were found and mended on the way. The first route left 917 markers at the pin edges of three track-buffer register files, whose pins end 24 nm from the macro's own supply stripes, so a via dropped on a pin broke spacing. An M5 keep-out along every SRAM pin edge during routing, taken off before the database is saved, removed them all. Global routing at the stock layer adjustments left 1 to 2 tracks of overflow in the gap at mid-height of the west lane region, where all the congestion is horizontal (M4 at 30% and M6 at 35% used, against 11 to 22% on the vertical layers). M2, M4 and M6 now keep their full capacity and M3, M5 and M7 give up 20%, 10% and 10%.

A first whole sign-off run on this layout (see the sign-off record) showed 38 AXI input ports that met logic without a buffer, and nets of the clock balance buffers named like their cells, which the netlist reader refused. Every port now gets a buffer at placement, and the balance nets have names of their own.

The placed cell count after routing is 79,393, against the plan's 82,000. This confirms the SEED_SLOTS setting of the first synthesis record.
