First placement
===============

Runs P1 (SEED_SLOTS = 8) and P2 (SEED_SLOTS = 5) went through the floorplan, grid, scan swap, global placement, scan stitch and detailed placement with repair (``make pnr-place``, 8 threads).

P1 met every functional path with +12.2 ps, but two scan-port paths failed by up to 526 ps. All scan ports were timed against ``clk_core``, while the stitch had given chain 0 to ``clk_seed`` and chain 17 to ``clk_axi``:

::

  Startpoint: scan_in[1] (input port clocked by clk_core)
  Endpoint: u_seed_link.memory[5][39]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_seed)
  -481.9   slack (VIOLATED)

The stitch now gives the seed link's chain the lowest scan port and the AXI chain the highest, stops if either domain needs more than one chain, and gives every spare port to ``clk_core``. The constraints time each scan port against its own chain's clock.

P2, at SEED_SLOTS = 5, meets setup at placement with +26.6 ps and no negative slack, against the bound of -43 ps. The worst paths are logic depth in the cone comparators (phi distance to match, 18 stages) and the fit engines' products, with little wire delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (8 slots)
     - P2 (5 slots)
   * - die (um)
     - 399.3 x 101.5
     - 350.8 x 92.9
   * - utilization after placement
     - 64.3%
     - 64.2%
   * - placed cells (no taps)
     - 104,255
     - 72,705
   * - WNS (ps)
     - -526.3 (+12.2 functional)
     - +26.6
   * - SLVT share
     - 0.0%
     - 0.0%
   * - off-list instances
     - 0
     - 0

The floorplan check passed all eleven checks on P2, and ``signoff run --early`` on its DEF gave SIGNOFF PARTIAL with lock, taps, sdc, constrained and exceptions passing. Not run: clock trees, hold, routing.
