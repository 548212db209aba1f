Sign-off run S10
================

Sign-off run S10 is ``make signoff`` at commit 8aabd53, release 1.2, run from a fresh clone of the repository with an empty ``build/`` (a link to an empty folder) and an empty HOME, on 2026-12-23 from 06:43 UTC. It rebuilt every result from the committed files: release 1.0 (synthesis, the layout flow to GDS as layout R10, the hand-off set), release 1.1 (the patched sources, their synthesis, the veto logic, the ECO stage as layout E1, its GDS and hand-off set) and the eight-slot derivative (its patched sources and cases, synthesis Y3, its layout to GDS as R20, its hand-off set, its crossbar and hold reports). It then ran the whole ``signoff run`` of each configuration, each followed by the project's own checks on that configuration's databases, the hand-off acceptance checks of all three and the mixed-set cases of the derivative included. It took 5,629 s in all and exited 0, of which 4,157 s went to the three sign-off runs and the checks. A ``.ci/run`` on another fresh clone of the same commit, with an empty HOME, ran beside it and passed in 2,900 s.

Release 1.0's synthesized netlist, routed DEF and routed netlist, and release 1.1's ECO DEF and routed netlist, were byte-identical to copies kept from before the shared scripts changed for the derivative, and both GDS files were equal to theirs but for their date records (``scripts/gds_same.py``: 208 and 209 such records). The ECO's frozen check passed, 5 of 5 items. The derivative's synthesized netlist and routed DEF were byte-identical to R20's in the working build, from which run S9 recorded its figures.

The summary that it wrote, ``build/signoff/summary.txt``::

   sign-off of commit 8aabd53, 2026-12-23 07:07 UTC
   full: signoff run                SIGNOFF PASS
   full: scan-sim                   pass
   full: four-state                 pass
   full: check-cell-list-saved      pass
   full: utilization-final          pass
   full: check-floorplan            pass
   full: clock-report-final         pass
   full: equiv-final                pass
   full: handoff-check              pass
   eco1: signoff run                SIGNOFF PASS
   eco1: eco-scan-sim               pass
   eco1: eco-four-state             pass
   eco1: eco-check-cell-list-saved  pass
   eco1: eco-utilization-final      pass
   eco1: eco-check-floorplan        pass
   eco1: eco-clock-report-final     pass
   eco1: eco-equiv-final            pass
   eco1: eco-handoff-check          pass
   s8: signoff run                  SIGNOFF PASS
   s8: s8-scan-sim                  pass
   s8: s8-four-state                pass
   s8: s8-check-cell-list-saved     pass
   s8: s8-utilization-final         pass
   s8: s8-check-floorplan           pass
   s8: s8-clock-report-final        pass
   s8: s8-equiv-final               pass
   s8: s8-handoff-check             pass
   s8: test-handoff-identity        pass
   checks took 4157 s

The verdicts of the command (``build/signoff/full.log``, ``eco1.log`` and ``s8.log``)::

   SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's ``record`` check passed 18 of 18 items against the rows that run S9 wrote in ``runs/signoff.csv``, and release 1.0's and 1.1's passed against theirs. ``test-handoff-identity`` passed its set as delivered and rejected the three mixed sets: release 1.0's LEF in the derivative's set (2 name, 2 outline and 1 pin problem), the derivative's SS view renamed to release 1.0's cell (2 name problems), and release 1.0's set with the derivative's layout under release 1.0's name (2 outline and 1 pin problem).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2, eight-slot derivative
   * - setup slack, SS, both modes
     - +24.7 ps
     - +22.7 ps
     - +19.7 ps
   * - hold slack, FF
     - +6.2 ps
     - +6.2 ps
     - +4.7 ps
   * - static drop, worst rail (estimate)
     - 1.50%
     - 1.50%
     - 1.77%
   * - power, SS, sustained traffic (estimate)
     - 105.0 mW
     - 105.0 mW
     - 119.3 mW
   * - placed cells, utilization
     - 80,168; 67.3%
     - 80,526; 67.4%
     - 112,626; 67.2%
   * - die
     - 32,585.8 um2
     - 32,585.8 um2
     - 40,589.3 um2
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
     - 100%, 100%
   * - worst latency, cycles per event
     - 152, 112
     - 152, 112
     - 180, 112
