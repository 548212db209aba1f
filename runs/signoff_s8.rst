Sign-off run S8
===============

Sign-off run S8 is ``make signoff`` at commit e767594, run from a fresh clone of the repository with an empty ``build/`` (a link to an empty folder) and an empty HOME, on 2026-12-23 from 01:27 UTC. It rebuilt every result from the committed files: release 1.0 (synthesis, the layout flow to GDS as layout R10, the hand-off set), release 1.1 (the patched sources, their synthesis, the veto logic, the ECO stage as layout E1, its GDS and hand-off set) and the eight-slot derivative (its patched sources and cases, synthesis Y3, its layout to GDS as R11). It then ran the whole ``signoff run`` of each configuration, each followed by the project's own checks on that configuration's databases. It took 4,832 s in all and exited 0, of which 3,953 s went to the three sign-off runs and the checks. A ``.ci/run`` on another fresh clone of the same commit, with an empty HOME, ran beside it and passed in 2,054 s.

The rebuilt synthesized netlists and routed DEFs of all three configurations are byte-identical to those of the working build that made runs R10, E1, R11 and S7.

The summary that it wrote, ``build/signoff/summary.txt``::

   sign-off of commit e767594, 2026-12-23 01:41 UTC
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
   checks took 3953 s

The verdicts of the command (``build/signoff/full.log``, ``eco1.log`` and ``s8.log``)::

   SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's ``record`` check passed 18 of 18 items against the rows that run S7 wrote in ``runs/signoff.csv``, and release 1.0's and 1.1's passed against theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Eight-slot derivative
   * - setup slack, SS, both modes
     - +24.7 ps
     - +22.7 ps
     - +20.7 ps
   * - hold slack, FF
     - +6.2 ps
     - +6.2 ps
     - +5.7 ps
   * - static drop, worst rail (estimate)
     - 1.50%
     - 1.50%
     - 1.69%
   * - power, SS, sustained traffic (estimate)
     - 105.0 mW
     - 105.0 mW
     - 119.2 mW
   * - placed cells, utilization
     - 80,168; 67.3%
     - 80,526; 67.4%
     - 113,443; 67.3%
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
