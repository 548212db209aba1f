Eight-slot derivative: first sign-off run
=========================================

Sign-off run S6 is ``signoff run signoff/vertex_selector_s8.toml`` in every mode (``func`` and ``shift``) on the derivative's first routed layout R11, run in the working build at the sources of commit 8793bd2 on 2026-12-23 from 00:25 UTC. It took 1,559 s. Every check that applies passed but ``record``, which had no row for ``vertex_selector_s8`` in ``runs/signoff.csv`` to compare with, because the derivative had never been recorded. The verdict was therefore SIGNOFF FAIL, with no miss in the design.

The command's verdicts, times left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL vertex_selector_s8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check's own line::

   error run: runs/signoff.csv has no row for vertex_selector_s8: run once with --record, and commit it

Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - Limit
   * - setup slack at SS, both modes
     - +20.7 ps
     - 0 or more
   * - hold slack at FF, both modes
     - +5.7 ps
     - 0 or more
   * - static drop, worst rail, at SS with each SRAM at its full-access power
     - 1.69% (10.6 mV)
     - 2.5%
   * - power at SS over the sustained traffic of the workload run
     - 119.2 mW (83.2 mW of it in the macros, an estimate)
     -
   * - placed cells
     - 113,443
     - 226,000 at most
   * - synthesized cells
     - 98,604
     -
   * - die
     - 399.816 x 101.520 um, 40,589 um2
     -
   * - utilization
     - 67.3%
     -
   * - wire length
     - 880,000 um
     -
   * - lines and branches covered
     - 100% and 99.7%
     - 90%
   * - mutants caught, all and control
     - 100% and 100%
     - 85% and 70%
   * - cycles per event, worst latency
     - 112, 180
     - 112, 192
   * - clock skew, slew
     - 47.6 ps, 25.1 ps
     -

The drop was taken with the bump sites of ``signoff/power_sources_s8.toml``, 48 for VDD and 42 for VSS on the derivative's M9 straps, written from its grid by ``make s8-power-sources``. The power window of release 1.0, 8,700 to 13,300 ns of the workload run, holds the sustained traffic at eight slots too: the bench's table load and traffic run at the same times at five and eight slots, and the fit engines are busy until 13,363 ns (run F8, record Eight-slot derivative: bench, coverage and mutants).

The one branch that coverage missed is the ``LATENCY_MAX`` clear in the cycle of a decision, which the ``axi`` run reaches at five slots and no longer at eight (run F8).

Run S7
------

Sign-off run S7 repeated S6 on the same layout R11 with ``--record``, at commit 751bad9, after the bench patch of run F9 and the review's corrections to the plan. It ended in SIGNOFF PASS with 28 checks passed and ``record`` not applicable, since a recording run writes the figures instead of comparing them. Every figure of the table above was the same but branch coverage, which reached 100%. Its 16 main figures for ``vertex_selector_s8`` are now rows of ``runs/signoff.csv``, which later runs' ``record`` check compares with. It took 1,457 s.
