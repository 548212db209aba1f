Sign-off run S14
================

Sign-off run S14 is ``make signoff`` from a fresh clone of commit deae15d with an empty ``build/`` (a link to an empty folder) and an empty HOME, on 2026-12-23 from 19:35 UTC. It rebuilt releases 1.0 to 1.4 from the committed files and ran the command's full run and the project's checks on each. It took 12,101 s, 8,652 s of them in the five sign-off runs and the checks, and exited 2, because one project check of release 1.4 failed.

Releases 1.0 to 1.4 rebuilt as in the working build: the synthesized netlists of release 1.0, the derivative (Y3) and release 1.4 (Y5), and the routed DEFs of release 1.0, the ECO, release 1.2 (R20), release 1.3 (L4) and release 1.4 (C4) were byte-identical to the working build's. The GDS files of releases 1.0, 1.1, 1.3 and 1.4 were equal to the working build's but for their date records (``scripts/gds_same.py``: 208, 209, 215 and 219). Release 1.2's GDS was not compared, since the working build held an older GDS beside R20's DEF and S10's and S12's builds were no longer kept.

The verdicts of the command::

   SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-cg (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Every project check of releases 1.0 to 1.3 passed, the new clock balance checks of releases 1.2 and 1.3 included. Release 1.3's record check passed 18 of 18 items against S11's rows. Release 1.4 failed only its cell-area goal in the command's run, on the pending list, and its record check passed 18 of 18 items against S13's rows. Of its project checks, ``s8-cg-check-floorplan`` failed on the four track pins past the lanes' region (record Release 1.4: clock gates in layout), and all others passed: scan shift, four-state, cell list, utilization, clock report, clock balance, equivalence of the routed netlist, the hold-cell check (2,843, missed and listed), the hand-off check, the manifest cases against release 1.3 and the unit benches with their broken copies.

A ``.ci/run`` on a fresh clone of 55f5762, with an empty HOME, ran beside it and passed in 3,420 s, over the 2,900 s aimed at; an earlier one on deae15d failed on the same floorplan check, which CI now leaves out.
