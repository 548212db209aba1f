RTL freeze
==========

The RTL is frozen at commit 1abc048, the commit that added it with SEED_SLOTS = 5. No RTL file has changed since. Later RTL changes need a reason from a report, a review or a failing test, and come with a new record here.

The first whole sign-off run on the routed block (sign-off run S1 on layout R2, record ``signoff_s1``) called for no RTL change. Every check that reads the RTL or a netlist of it passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench
     - all eleven runs pass; 112 cycles per event, worst latency 152
   * - coverage
     - 99.2% of lines, 99.1% of branches
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic
   * - gatesim
     - every run passes on the synthesized and the final netlist, from three random starts and from all ones
   * - equiv, rtl
     - the final netlist is proved equal to the synthesized one and to the RTL
   * - structure, crossings
     - no latch, loop or badly driven net; every crossing has its scheme

Two mutants survive. Survivor 23 holds the gatherer's pending half at 0 one cycle after it is stored. At SEED_SLOTS = 5 a gathered event waits at most one cycle for the fit engines, because a fit (72 cycles) is one cycle longer than the fastest gather (71 cycles), so the fault cannot reach a pin; the bench's ``outside`` run catches it at SEED_SLOTS = 8 only. Survivor 12 inverts the clock of one clock gate's cell inside the gatherer. Neither is removed by a change of the design or of the draw, and both are listed as weaknesses of the bench in the Verification plan.

The four-state reset simulation found no control output unknown after any reset. ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` are unknown from power-up until the first response, while their valids are low, and ``dec_data`` until the first decision; those registers are datapath and carry no reset by design.
