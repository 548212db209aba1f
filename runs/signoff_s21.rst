Sign-off run S21
================

Sign-off run S21 is ``make signoff`` from a fresh clone of commit 84485bb with an empty ``build/`` and an empty HOME, on 2026-12-25 from 06:57 to 10:44 UTC (13,646 s; the recipe's own clock, from the end of the rebuild to the last check, gave 10,175 s). It ran at a niceness of 5 beside a CI run during its first 43 minutes. It rebuilt releases 1.0 to 1.5 from the committed files, release 1.5 as layout H7, ran the command's full run and the project's checks on each, and exited 0.

The verdicts of the command::

   SIGNOFF PASS vertex_selector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-lp (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-cg (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check found no locked copy beside the clone and compared nothing, so it is not applicable here; it passed in the working build (run S20). The record check of each configuration passed 18 of 18 items against the rows in ``runs/signoff.csv``, release 1.5's against S20's. Release 1.3 is open on its power and cell-area goals and release 1.4 on its cell-area goal, all on the pending list.

Project checks (``build/signoff/summary.txt``): all 68 checks of the six releases passed, among them release 1.5's clock balance, floorplan, scan shift, equivalence, four-state, hold report, hand-off check, the manifest cases against release 1.4's set, its unit benches, bench-mutant list and the three port benches with their runs on release 1.4's RTL and the stuck gate.

Rebuilt byte for byte: the SHA-256 sums of the synthesized netlists of releases 1.0, 1.2 (Y3) and 1.4 (Y5) and of the routed DEFs of R10, E1, R20, L4 and C5 equal those recorded in Sign-off run S16. Release 1.5's synthesized netlist (Y7) and routed DEF (H7) equal the working build's that S20 read::

   2abd7cfb65507ee2648a10b5d7086fc94fa15116dcc8ce7ba1d116a362846639  s8_1250/synth/vertex_selector.v (Y7)
   26da545bd83b647e8ac77c32092a6eeb9f653a3b5db4494f96be77b2bd5fc522  s8_1250/pnr/final.def (H7)

A ``.ci/run`` on another fresh clone of 84485bb, with an empty HOME, ran beside the rebuild and passed in 2,605 s.
