Sign-off run S16
================

Sign-off run S16 is ``make signoff`` from a fresh clone of commit a524eb7 with an empty ``build/`` (a link to an empty folder) and an empty HOME, on 2026-12-24 from 03:35 UTC, on a new machine that held no earlier build. It rebuilt releases 1.0 to 1.4 from the committed files, release 1.4 as layout C5, and ran the command's full run and the project's checks on each. It took 12,086 s, 8,947 s of them in the five sign-off runs and the checks, and exited 2, because one project check of release 1.4 failed: ``s8-cg-handoff-check`` stopped at its pin table check with ``no die_size``.

Cause and repair. Release 1.4's new ``flow/settings_s8_cg/floorplan.tcl`` (commit b1e0b33) takes the derivative's outline from the settings it sources, and the pin table checks read the outline from the nearest ``floorplan.tcl`` of a configuration without following its ``source`` line. Commit 786b50f makes them follow it (``scripts/pin_order.py``) and adds ``make test-die-size`` to ``make test``: the derivative's case passes, and a file that sources no outline and one that sources a missing file fail. The layout and every other check are untouched by that commit. In S16's clone, fast-forwarded to 786b50f with S16's build and HOME, ``make s8-cg-handoff-check`` then passed in 52 s: the timing views lie within 2.7 ps of flat timing (tolerance 8 ps), the netlist matches the layout (111,157 instances), the views agree on name, outline and pins, and the manifest check accepts release 1.4's set. All 51 project checks of the five releases, as ``make signoff`` lists them, then ran again on S16's build at commit adcd882 (786b50f with records only on top), without its five sign-off runs, whose inputs those commits do not change: all 51 passed, in 858 s, and no layout stage ran again (the five routed DEFs unchanged).

The verdicts of the command::

   SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vertex_selector_s8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN vertex_selector_s8-cg (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The record check of each configuration passed 18 of 18 items against the rows in ``runs/signoff.csv``: releases 1.0 to 1.3 against the rows that their earlier ``--record`` runs wrote on earlier machines (release 1.3's from S11), release 1.4 against run S15's. Release 1.3 is open on its power and cell-area goals, release 1.4 on its cell-area goal alone, all on the pending list.

Project checks (``build/signoff/summary.txt``): all checks of releases 1.0 to 1.3 passed, the hand-off checks, the mixed-set cases (``test-handoff-identity``, ``test-handoff-manifest-s8-lp``) and release 1.3's hold-cell check (2,420) included. Of release 1.4's 14, all passed but ``s8-cg-handoff-check`` (above): scan shift, four-state, cell list, utilization, floorplan (11 of 11), clock report, clock balance, equivalence of the routed netlist, the hold-cell check (3,387, missed and listed as ``s8_cg_hold_cells``), the manifest cases against release 1.3, the unit benches with their broken copies, and the region cases (4 of 4 refused).

Rebuilt as in the working build: the synthesized netlists and routed DEFs below were byte-identical between S16's build and the working build on the same machine, whose release 1.2 and 1.3 layouts gave R20's and L4's cell counts and flow slacks. The GDS files of all five were equal but for their date records (``scripts/gds_same.py``: 208, 209, 213, 215 and 214). The SHA-256 sums, for comparison by later builds::

   a2c7e6c165d367743765b53190eaee88e042998efbff5329a5a548e167d37ec9  synth/vertex_selector.v (release 1.0)
   fd1fb56def47b90a70cef752ed76403959704781f4b00a17e8dbe15a85d24475  s8/synth/vertex_selector.v (Y3)
   61fc27108c712bca90d069dd970d7a7d813bcae0b6419bd21441ac84f80ad196  s8_cg/synth/vertex_selector.v (Y5)
   17b7db0b1cedd73c489346031999b373f6a6d1c2208c48b85cc1ebcbae1e3a2a  pnr/final.def (R10)
   7463ac023e940e5ca7b11a556fc764a4f51b6c4d6ca0eea28d8c43151b1bc11c  eco1/pnr/final.def (E1)
   c09c3b7c5e672af3f7ea59ff9494358c03f9c3f830f2031867961448bb4954cb  s8/pnr/final.def (R20)
   8a0f8a1071f17285c33bc2591ecf3c89fc2ec8ec27c740f4b94ca3d882928bac  s8_lp/pnr/final.def (L4)
   07899df16c6b0d3fd9930267e1ca7f9559361d135b03856ee8be1a3f81fcf9e5  s8_cg/pnr/final.def (C5)

Earlier builds kept no sums, so the byte-for-byte comparison with the builds of earlier machines rests on the figures: the record checks above and the cell counts and slacks of R20 and L4.

A ``.ci/run`` on a fresh clone of a524eb7, with an empty HOME, ran beside S16 and the equivalence run of the closure record, and passed in 2,978 s, over the 2,900 s aimed at. Its release 1.4 netlist and DEF were byte-identical to the working build's. A second ``.ci/run`` on a fresh clone of 786b50f, with an empty HOME and only the rerun of the project checks beside it for its first 15 minutes, passed in 2,901 s, one second over that aim; it ran ``make test-die-size`` (3 cases as expected) and release 1.4's floorplan check and region cases.
