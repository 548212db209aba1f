Sign-off on the kept layout
===========================

Sign-off run S2 ran every check on layout R7 (commit fe444b9), in both modes, with 8 cores and ``--record``, in 22 minutes. It ended in SIGNOFF FAIL with 27 checks passed and one failed, ``ir``, which stands in ``signoff/pending``. ``record`` wrote its 16 figures to ``runs/signoff.csv``.

::

  FAIL  ir     fail drop/VDD: 3.631 % (at most 2.5), 22.9 mV at g_slot[3].u_bundle_memory.u_regfile.u_macro (203.488, 27.984)
               fail drop/VSS: 3.2803 % (at most 2.5), 20.7 mV at g_slot[0].u_bundle_memory.u_regfile.u_macro (115.414, 27.216)
  PASS  drc    3 of 3 items passed
  PASS  slack  36 of 36 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (layout R2)
     - S2 (layout R7)
   * - setup slack, worst of both modes and three corners (ps)
     - +27.4
     - +23.2
   * - hold slack (ps)
     - +4.9
     - +6.6
   * - placed cells
     - 79,393
     - 79,718
   * - cell area (um2)
     - 12,086
     - 12,106
   * - power at SS (mW)
     - 163.3
     - 163.2
   * - static drop, VDD and VSS
     - 8.5% and 14.5%
     - 3.6% and 3.3%
   * - DRC rules beyond a stock block's
     - 1 (168 markers)
     - 0

The DRC deck ran on 72 of the die's 360 windows, as the command samples them. The ``rtl`` check rests 1,701 of its 40,464 compare points, in the fit engines' products, on 20,000 random cycles rather than a proof. Power and drop rest on the kit's single typical view of each macro, so they are estimates.
