Runs
====

One row for each run that decided something. Setup slack is at SS in ``func`` with 5% OCV and 26 ps uncertainty, hold at FF with 8 ps. Before the clock tree the clocks are ideal. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - S1
     - 487380d
     - synthesis, SEED_SLOTS = 8
     - 98,636
     - 14,300
     - -137.8
     - -4,059
     - not run
     - not run
     - not run
     - first_synthesis
   * - S2
     - 1abc048
     - synthesis, SEED_SLOTS = 7, 6 and 5
     - 86,170 / 81,217 / 68,344
     - 12,532 / 11,831 / 10,035
     - not read
     - not read
     - not run
     - not run
     - not run
     - first_synthesis
   * - P1
     - c91e78d
     - placement, SEED_SLOTS = 8
     - 104,255
     - 15,986
     - -526.3 (+12.2 without scan ports)
     - -1,003.3
     - not run
     - not run
     - not run
     - first_placement
   * - P2
     - f312b8a
     - placement, SEED_SLOTS = 5
     - 72,705
     - 11,324
     - +26.6
     - 0
     - not run
     - not run
     - not run
     - first_placement
   * - R1
     - 07b601d
     - routed, GDS, SEED_SLOTS = 5
     - 79,393
     - see record
     - +22.7
     - 0
     - +4.7
     - 0
     - 0
     - first_route
