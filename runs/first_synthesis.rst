First synthesis and the SEED_SLOTS setting
==========================================

Synthesis of the full design at SEED_SLOTS = 8 (run Y1, ``make synth``, RVT and LVT at SS, approved list in force) gave 98,636 standard cells, 16,502 flops, 102 clock gates and 28 macros, with 14,300 um2 of standard cells. The gatherer alone had 38,573 cells against 30,000 planned, and each fit engine about 7,100 against 5,400.

.. list-table::
   :header-rows: 1

   * - SEED_SLOTS
     - Synthesized cells
     - Flops
     - Macros
   * - 8
     - 98,636
     - 16,502
     - 28
   * - 7
     - 86,170
     - 14,880
     - 27
   * - 6
     - 81,217
     - 14,271
     - 26
   * - 5
     - 68,344
     - 12,650
     - 25

Run Y1 gave the figures at 8 slots and run Y2 those at 7, 6 and 5.

Placement of the SEED_SLOTS = 8 netlist (run P1) grew the count by 5.7%, to 104,255, from repair buffers and tie cells. Clock trees and hold repair at the macro inputs are expected to add about 9% more, from the macro input count and the hold figures in the design review (DR-11). With 15% growth in all, 8 slots would place about 113,000 cells, 7 about 99,000, 6 about 93,000 and 5 about 79,000. SEED_SLOTS = 5 comes nearest the planned 82,000 placed cells, and is set as the design's default. The function is unchanged: the fifth to eighth seeds of a list are dropped and flagged by ``seed_overflow``, as the specification states for any seeds beyond SEED_SLOTS. The macro count becomes 25.

The synthesis estimate at SEED_SLOTS = 8 missed the clock by 138 ps in OpenSTA on one path, a select from the gatherer's ``fit_step`` to the pair selector's momentum sums through a net of 70 loads. Placement buffered that net and closed it.

Not run here: hold, routing and any sign-off timing. The growth figure beyond placement is an estimate, to be replaced by the routed count.
