Build and check targets
=======================

Every result of the project is made by ``make`` from the committed files, in ``build/``, which may be a link to a cache. The targets below are the ones used by hand. CI runs ``make ci``, and the whole sign-off runs ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - what CI runs (see the README)
   * - ``make bench``
     - the eleven top-level bench runs in Verilator
   * - ``make bench-sizes``
     - the bench at SEED_SLOTS = 4, 5, 7 and 8
   * - ``make bench-mutants``
     - the bench runs that must fail on broken copies of the RTL
   * - ``make unit``
     - the unit benches of both halves
   * - ``make unit-back-bad``
     - the back-half unit benches on broken copies of the RTL, which must fail
   * - ``make synth``
     - synthesis to ``build/synth/vertex_selector.v``
   * - ``make pnr-final``
     - floorplan, grid, scan, placement, clock trees, routing and GDS in ``build/pnr/``
   * - ``make handoff``
     - GDS, abstract LEF, SS and FF timing views, netlist, parasitics and constraints in ``build/handoff/``
   * - ``make equiv-final``
     - equivalence of the routed netlist with the RTL
   * - ``make equiv-rtl``
     - equivalence of changed copies of the RTL with the RTL, after a common reset
   * - ``make scan-sim four-state``
     - scan shift through every chain, and the four-state reset check
   * - ``make signoff``
     - rebuilds releases 1.0 to 1.5, runs the whole ``signoff run`` of each configuration and the project's checks on each, writes ``build/signoff/summary.txt``
   * - ``make handoff-check``
     - loads the hand-off set in fresh sessions as the chip top would
   * - ``make eco-source``
     - release 1.1 sources: a copy of the RTL, bench and model with the patches in ``eco/``
   * - ``make bench-eco``
     - the eleven bench runs of release 1.1 on its RTL
   * - ``make eco``
     - the ECO stage on release 1.0's routed database, with its GDS and pictures, in ``build/eco1/pnr/``
   * - ``make eco-handoff``
     - release 1.1's hand-off set in ``build/eco1/handoff/``
   * - ``make eco-equiv-final``
     - equivalence of the routed ECO netlist with the patched RTL, in two proofs
   * - ``make s8-source``
     - the eight-slot derivative's sources: release 1.1's copy with the patches in ``s8/``
   * - ``make bench-s8``
     - the eleven bench runs at eight slots on the derivative's RTL
   * - ``make bench-mutants-s8``
     - the bench runs that must fail on broken copies of the derivative's RTL
   * - ``make s8-synth``, ``make s8-place``, ``make s8``
     - the derivative's synthesis, placement, and layout to GDS in ``build/s8/``
   * - ``make s8-scan-sim s8-four-state s8-check-cell-list-saved s8-utilization-final s8-check-floorplan s8-clock-report-final s8-equiv-final``
     - the project's checks on the derivative's databases
   * - ``make s8-handoff``
     - the derivative's hand-off set, cell ``vertex_selector_s8``, in ``build/s8/handoff/``
   * - ``make s8-handoff-check``
     - loads that set in fresh sessions as the chip top would, and checks that its views name one cell with one outline and one set of pins
   * - ``make test-handoff-identity``
     - the identity check on sets that mix release 1.0 and the derivative, which must fail
   * - ``make s8-crossbar-report``, ``make s8-hold-report``
     - the crossbar's routed timing and the hold cells by endpoint group, from the derivative's layout
   * - ``make s8-lp``
     - release 1.3: the derivative's netlist laid out with ``flow/settings_s8_lp`` in ``build/s8_lp/``
   * - ``make s8-lp-handoff``, ``make s8-lp-handoff-check``
     - release 1.3's hand-off set, cell ``vertex_selector_s8``, with its manifest and chain order, and its acceptance check
   * - ``make test-handoff-manifest-s8-lp``
     - the manifest check on sets that mix releases 1.2 and 1.3, which must fail
   * - ``make s8-lp-hold-check``, ``make s8-lp-hold-report``, ``make s8-lp-crossbar-report``
     - release 1.3's hold cells against the bound of 2,800, by endpoint group, and its crossbar timing
   * - ``make s8-hold-wire-error``
     - hold on estimated against extracted wires of release 1.2's layout, which sets the hold repair's margin
   * - ``make s8-cg-source``, ``make bench-s8-cg``, ``make bench-mutants-s8-cg``
     - release 1.4's sources (release 1.2's with ``s8/cg/clock_enables.patch``), the locked bench on them, and the bench-mutant list
   * - ``make s8-cg-synth``, ``make s8-cg``
     - release 1.4's synthesis and layout in ``build/s8_cg/`` with ``flow/settings_s8_cg``
   * - ``make s8-cg-handoff``, ``make s8-cg-handoff-check``, ``make test-handoff-manifest-s8-cg``
     - release 1.4's hand-off set with its manifest, its acceptance check, and the sets mixed with release 1.3's that must fail
   * - ``make s8-cg-clock-balance-check``, ``make s8-cg-clock-levels``, ``make s8-cg-hold-check``
     - SRAM and port-register clock balance, insertion by level, and hold cells against 2,800
   * - ``make unit-s8-cg``, ``make unit-s8-cg-bad``
     - the seed FIFO and fit engine unit benches on release 1.4, and the broken copies that must fail
   * - ``make s8-cg-equiv-rtl``, ``make s8-cg-formal-fit``
     - release 1.4's RTL against release 1.2's, and the fit engine's unit proof; both undecided so far
   * - ``make s8-1250-source``, ``make bench-s8-1250``, ``make bench-mutants-s8-1250``
     - release 1.5's sources (release 1.4's with the patches of ``s8/s8_1250``, none so far), the locked bench on them at 0.8 ns, and the bench-mutant list
   * - ``make s8-1250-synth``, ``make s8-1250-place``, ``make s8-1250``
     - release 1.5's synthesis and layout at 800 ps in ``build/s8_1250/`` with ``flow/settings_s8_1250``, spare cells included
   * - ``make s8-1250-period-screen``
     - release 1.4's routed layout timed at release 1.4's and release 1.5's clocks, failing ends by path group
   * - ``make s8-1250-handoff``, ``make s8-1250-handoff-check``, ``make test-handoff-manifest-s8-1250``
     - release 1.5's hand-off set with its manifest and views at 800 ps, its acceptance check, and the sets mixed with release 1.4's that must fail
   * - ``make s8-1250-clock-balance-check``, ``make s8-1250-clock-levels``, ``make s8-1250-hold-report``
     - SRAM and port-register clock balance, insertion by level, and hold cells by endpoint group
   * - ``make unit-s8-1250``, ``make unit-s8-1250-bad``
     - the seed link and FIFO unit benches at 800 against 1,280 ps and the fit engine bench on release 1.5, and the broken copies that must fail
   * - ``make port-tests-s8-1250``, ``make port-tests-s8-1250-unmended``, ``make port-tests-s8-1250-bad``
     - the port benches on release 1.5 (the decision word under ``rst_core_n``, shift clocks, the latency field after long waits), the same on release 1.4's RTL where each must fail, and a macro clock gate held open in ``func`` that must be caught
