Sign-off run S12
================

Sign-off run S12 is ``make signoff`` from a fresh clone of the repository with an empty ``build/`` (a link to an empty folder) and an empty HOME, on 2026-12-23 from 12:44 UTC. The clone was made at commit 33d30b0 and built every result from the committed files: release 1.0 (synthesis, the layout flow to GDS, the hand-off set), release 1.1 (the patched sources, the ECO stage, its hand-off set), release 1.2 (the derivative's sources, synthesis Y3, layout R20, its hand-off set, crossbar and hold reports) and release 1.3 (layout L4 from the same netlist, its hand-off set with its manifest, its crossbar report). Before its sign-off runs began, the clone was brought forward to commit 53a9dd5, which adds only release 1.3's rows in ``runs/signoff.csv`` and the text of the pending rows, and the summary names that commit. The run took 8,034 s and exited 0, 5,612 s of it in the four sign-off runs and the checks. A ``.ci/run`` on another fresh clone of 33d30b0, with an empty HOME, ran beside it and passed in 2,573 s.

Releases 1.0 to 1.2 rebuilt as before: the synthesized netlists of release 1.0 and the derivative, release 1.0's routed DEF and netlist, release 1.1's ECO DEF and release 1.2's routed DEF were byte-identical to those of run S10, and the three GDS files equal to S10's but for their date records (``scripts/gds_same.py``: 208, 209 and 213). The ECO's frozen check passed. Release 1.3's routed DEF was byte-identical to layout L4 in the working build, on which run S11 recorded its figures.

The summary, ``build/signoff/summary.txt``, abridged: every line not shown reads pass, as in run S10::

   sign-off of commit 53a9dd5, 2026-12-23 13:24 UTC
   full: signoff run                SIGNOFF PASS
   eco1: signoff run                SIGNOFF PASS
   s8: signoff run                  SIGNOFF PASS
   s8: test-handoff-identity        pass
   s8_lp: signoff run               SIGNOFF OPEN
   s8_lp: s8-lp-scan-sim            pass
   s8_lp: s8-lp-four-state          pass
   s8_lp: s8-lp-check-cell-list-saved pass
   s8_lp: s8-lp-utilization-final   pass
   s8_lp: s8-lp-check-floorplan     pass
   s8_lp: s8-lp-clock-report-final  pass
   s8_lp: s8-lp-equiv-final         pass
   s8_lp: s8-lp-hold-check          pass
   s8_lp: s8-lp-handoff-check       pass
   s8_lp: test-handoff-manifest-s8-lp pass
   checks took 5612 s

The verdicts of the command::

   SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Release 1.3 failed only its two goals, both on the pending list: ``power_mw`` 118.69 (at most 116) and ``cell_area_um2`` 16,770 (at most 16,500). Its ``record`` check passed 18 of 18 items against run S11's rows, its frozen check held ports, pins, pin order and outline against release 1.2's routed DEF, and its figures were those of S11: setup +0.6 ps at SS, hold +1.4 ps at FF, drop 1.77%, 109,130 cells, coverage 100% and 100%, mutants 100% and 100%. Its hold-cell check counted 2,420 against 2,800. Its hand-off views lay within 2.2 ps of flat timing at every port and corner (setup of ``axi_rdata[14]`` at SS, view lower), against a tolerance of 8 ps, and the set's 13 views matched its manifest. ``test-handoff-manifest-s8-lp`` passed the set as delivered and rejected release 1.2's netlist beside release 1.3's GDS, a changed GDS byte, a set without its manifest and a set with an extra file, each for its own reason.
