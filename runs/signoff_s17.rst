Sign-off run S17
================

Sign-off run S17 is ``make signoff`` from a fresh clone of commit 66f156d with an empty ``build/`` (a link to an empty folder) and an empty HOME, on 2026-12-24 from 10:42 to 13:38 UTC (10,544 s; the recipe's own clock, from the end of the rebuild to the last check, gave 7,536 s). Commit 66f156d holds the same build inputs as 1a1976c, where layout C6 was taken back, and the later commits change records and documents only. It rebuilt releases 1.0 to 1.4 from the committed files, release 1.4 as layout C5, and ran the command's full run and the project's checks on each. It exited 0.

The verdicts of the command::

   SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-cg (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The record check of each configuration passed 18 of 18 items against the rows in ``runs/signoff.csv``. Release 1.3 is open on its power and cell-area goals, release 1.4 on its cell-area goal alone, all on the pending list.

Project checks (``build/signoff/summary.txt``): every check of the five releases passed, 51 in all, among them each release's hand-off check, the mixed-set cases (``test-handoff-identity``, ``test-handoff-manifest-s8-lp``, ``test-handoff-manifest-s8-cg``), the hold-cell checks of releases 1.3 and 1.4 (release 1.4's miss of 3,387 against 2,800 passes as listed on the pending list), release 1.4's floorplan and clock balance checks, its unit benches and ``test-region-ends``.

Rebuilt byte for byte: the SHA-256 sums of the synthesized netlists of releases 1.0, 1.2 (Y3) and 1.4 (Y5) and of the routed DEFs of R10, E1, R20, L4 and C5 in S17's build equal those recorded in Sign-off run S16, which were taken on another machine.

A ``.ci/run`` on a fresh clone of aa5aa20 (records only on top of 66f156d), with an empty HOME, ran beside S17 and passed in 2,786 s, within the 2,900 s aimed at. Its release 1.0, release 1.1 and release 1.4 DEFs and release 1.4 netlist have the same SHA-256 sums.
