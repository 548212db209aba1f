Eight-slot derivative: RTL freeze
=================================

The derivative's RTL is frozen at commit 8793bd2: release 1.1's RTL (release 1.0's ``rtl/`` with ``eco/rtl.patch``) with ``s8/slots.patch``, which sets ``SEED_SLOTS`` to 8 and changes no other line of the RTL. Later RTL changes to the derivative need a reason from a report, a review or a failing test, come as patches of their own in ``s8/`` after ``s8/slots.patch``, and get a new record here. Patches that change only the bench or the case generator leave the freeze standing.

No RTL change was needed to reach the freeze. The placed WNS of run P3 was +26.2 ps, inside the 43 ps bound, on the first run, and the first whole sign-off run S6 on the routed layout R11 failed no check that reads the RTL or a netlist of it (record Eight-slot derivative: first sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench
     - all eleven runs pass; 112 cycles per event, worst latency 180 of 192
   * - coverage
     - 100% of lines, 99.7% of branches
   * - mutants
     - 100% over all modules, 100% in control logic, survivor 23 caught
   * - gatesim
     - every run passes on the synthesized and the final netlist
   * - size
     - 98,604 synthesized cells under the ceiling of the locked limits
   * - equiv, rtl
     - the final netlist is proved equal to the synthesized one and to the RTL
   * - structure, crossings
     - no latch, loop or badly driven net; every crossing has its scheme

Outline at the freeze
---------------------

The frozen netlist is that of synthesis run Y3, so the outline that the plan derived from Y3 stands: 399.816 x 101.520 um, 40,589 um2, from 14,330 um2 of standard cells, 1,206 um2 of scan growth and 8,682 um2 of macros at 63%. The derivation and the region widths are in the floorplan document, section Eight-slot derivative, and the outline is the ``die_size`` of ``flow/settings_s8/floorplan.tcl``. The die-area goal of the derivative is therefore 40,589 um2. The floorplan check holds the derivative to 40,590 um2 (``S8_MAX_DIE_AREA`` in ``flow/s8.mk``) until the goal joins its locked limits.
