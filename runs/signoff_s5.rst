Sign-off run S5
===============

Sign-off run S5 is ``make signoff`` at commit 80efe60, run from a fresh clone of the repository with an empty ``build/`` (a link to an empty folder) and an empty HOME, on 2026-12-22 from about 22:44 UTC. It rebuilt every result from the committed files: release 1.0 (synthesis, the layout flow to GDS as layout R10, the hand-off set) and release 1.1 (the patched sources, their synthesis, the veto logic, the ECO stage as layout E1, its GDS and hand-off set). It then ran the whole ``signoff run`` of each configuration, each followed by the project's own checks on that release's databases. It took 2,810 s in all and exited 0, of which 2,427 s went to the two sign-off runs and the checks. A ``.ci/run`` on another fresh clone of the same commit, with an empty HOME, ran beside it and passed in 1,357 s.

The summary that it wrote, ``build/signoff/summary.txt``::

   sign-off of commit 80efe60, 2026-12-22 22:50 UTC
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
   checks took 2427 s

The verdicts of the command (``build/signoff/full.log`` and ``build/signoff/eco1.log``)::

   SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check of the release 1.1 configuration, against release 1.0's routed DEF::

   PASS  frozen       5 of 5 items passed, 287 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   figures: cells_added=358 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=644

Figures of the run, from the two reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, SS (5% OCV, 26 ps uncertainty)
     - +24.7 ps
     - +22.7 ps
   * - hold slack, FF (8 ps)
     - +6.2 ps
     - +6.2 ps
   * - static IR drop over the sustained traffic of ``workload``, worst rail
     - 1.50%
     - 1.50%
   * - power over the same window, SS
     - 105.0 mW, of which the SRAMs 77.7 mW (estimate)
     - 105.0 mW, of which the SRAMs 77.7 mW (estimate)
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all and control
     - 29 of 30 (survivor 23) and 20 of 20
     - 29 of 30 (survivor 23) and 20 of 20
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - placed cells, standard-cell area, utilization
     - 80,168, 12,160.8 um2, 67.3%
     - 80,526, 12,205.2 um2, 67.4%
   * - die
     - 350.838 x 92.880 um, 32,585.8 um2
     - the same
   * - wire length, vias
     - 611,924 um, 835,604
     - 618,418 um, 843,537
   * - throughput, latency (bench)
     - 112 cycles per event, 152 cycles
     - 112 cycles per event, 152 cycles

The layouts repeated exactly at their fixed thread count. R10's flow timing (``9_final_timing.rpt``) was setup +19.0 ps at SS and hold +6.0 ps at FF, as in run S4, and E1's (``10_eco_timing.rpt``) +11.6 ps and +6.0 ps with 358 cells added, as in the run of the ECO record. The ECO's hand-off check found its delivered constraints equal to the flow's timing, and its timing views within 7.05 ps of flat timing against the tolerance of 8 ps (setup at SS into ``axi_wdata[18]``), where release 1.0's were within 7.07 ps. The scan shift simulation of the ECO's netlist saw a shift edge at every one of the 38 SRAM clock pins in every shift cycle.

Not run in S5: release 1.0's bench on the release 1.1 RTL, whose ``axi`` run is a listed miss (Release notes, Release 1.1), and the proofs of survivor 23.
