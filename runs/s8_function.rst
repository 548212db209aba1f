Eight-slot derivative: bench, coverage and mutants
==================================================

Run F8 checks the function of the eight-slot derivative on its RTL. It was made on 2026-12-23 from about 00:14 UTC with the derivative's files of commit 8793bd2. At the time of the sign-off command its configuration still included release 1.0's feed points, which no function check reads. Every output went to ``build/s8``. The results and their discussion are in the Vertex selector verification, section Eight-slot derivative.

Commands
--------

::

   make bench-s8
   signoff run signoff/vertex_selector_s8.toml --only lock,design,bench,coverage,mutants -j 4 \
     --out build/s8/signoff_function
   python3 scripts/four_state.py --simulator "$(VERIFY_SIM)" --design s8/design.json \
     --out build/s8/verify_h/four_state_rtl
   cd build/s8/src && python3 $ROOT/scripts/bench_mutants.py $ROOT/tests/cases/bench_mutants/mutations.txt \
     --out ../verify_h/bench_mutants --verilator "$(BENCH_VERILATOR)" --period +period_ns=0.8695

``VERIFY_SIM`` is the simulator command of ``flow/verify.mk`` with four threads, ``BENCH_VERILATOR`` the Verilator command of ``flow/bench.mk``, and ``ROOT`` the project's root. The last command runs the list of ``make bench-mutants`` on the derivative's source copy and its cases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bench runs passed
     - 11 of 11
   * - ``cycles_per_event`` (``workload``)
     - 112.00
   * - ``latency_cycles``, worst inside the condition
     - 180, against 192
   * - ``latency_cycles`` of ``worst_latency``
     - 179
   * - ``latency_outside_cycles`` (``outside``)
     - 270
   * - line and branch coverage
     - 100% (881 of 881) and 99.7% (338 of 339)
   * - mutants caught, all and control
     - 30 of 30 and 20 of 20
   * - survivor 23 of release 1.0
     - caught, by ``reset_core``, ``axi``, ``outside`` and ``pairing``
   * - ``make bench-mutants`` list
     - 4 of 5 caught, the ``LATENCY_MAX`` clear line missed by ``axi``
   * - four-state reset simulation of the RTL
     - pass
   * - time of the sign-off command
     - 464 s

Output
------

``make bench-s8`` printed::

   workload       BENCH PASS    270 ms  FIGURE latency_cycles 180 FIGURE cycles_per_event 112.00
   random         BENCH PASS    875 ms  FIGURE latency_cycles 180
   reset_core     BENCH PASS    213 ms
   reset_seed     BENCH PASS    224 ms
   reset_axi      BENCH PASS    191 ms
   axi            BENCH PASS    351 ms  FIGURE latency_cycles 180
   worst_latency  BENCH PASS    207 ms  FIGURE latency_cycles 179
   far_vertex     BENCH PASS    219 ms  FIGURE latency_cycles 180
   outside        BENCH PASS    258 ms  FIGURE latency_outside_cycles 270
   pairing        BENCH PASS    262 ms
   keep_format    BENCH PASS    260 ms  FIGURE latency_cycles 180

The sign-off command printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 40 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 463 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   figures: bench_latency_cycles=180 bench_cycles_per_event=112 bench_latency_outside_cycles=270
   SIGNOFF PARTIAL vertex_selector_s8 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

From its report, the branch item and the two mutant items::

   branches: 99.705 % (at least 90), 338 of 339 covered; not /var/cache/glassfish/build/s8/src/rtl/register_file.sv:259 (cond_then)
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 23 in ``mutants/mutants.csv``::

   23,all,caught,test=reset_core,"../../var/cache/glassfish/build/s8/src/rtl/cone_gather.sv:514: u_cone_gather.pending_half stuck at 0 in 'if (last_queued && !fit_free) begin', in the logic of u_cone_gather.pending_half"

The four-state run printed::

   PASS  every control output known after reset

and the list of ``make bench-mutants`` ended with::

   NOT CAUGHT 0 rtl/register_file.sv: axi passed
   4 caught, 1 not caught

Run F9
------

Run F9 repeats the bench, sign-off's function groups and the list of ``make bench-mutants`` after ``s8/bench_latency_clear.patch``, which runs the ``LATENCY_MAX`` clears of ``axi`` with both starts of the second event. It was made on 2026-12-23 from about 00:39 UTC at commit 8f3fb2d, with that patch and the ``bench-mutants-s8`` target of ``flow/s8.mk`` added. Every output went to ``build/s8``.

Commands
~~~~~~~~

::

   make bench-s8
   make bench-mutants-s8
   make bench-mutants-s8 S8_DIR=build/s8/verify_h2/f8 S8_PATCHES="eco/bench.patch eco/rtl.patch s8/slots.patch"
   signoff run signoff/vertex_selector_s8.toml --only lock,design,bench,coverage,mutants \
     --out build/s8/signoff_function2 -j 4

The third command builds a source copy without ``s8/bench_latency_clear.patch`` in a folder of its own and runs the same list there, to see the target fail where the clears of F8 miss the decision's cycle.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bench runs passed
     - 11 of 11
   * - ``axi`` core cycles and decisions
     - 24,197 and 58
   * - ``LATENCY_MAX`` clears in ``axi``
     - 16, of which 9 met a decision between their handshake and their response
   * - ``cycles_per_event`` (``workload``)
     - 112.00
   * - ``latency_cycles``, worst inside the condition
     - 180, against 192
   * - ``latency_cycles`` of ``worst_latency``
     - 179
   * - ``latency_outside_cycles`` (``outside``)
     - 270
   * - line and branch coverage
     - 100% (881 of 881) and 100% (339 of 339)
   * - mutants caught, all and control
     - 30 of 30 and 20 of 20
   * - ``make bench-mutants-s8`` list
     - 5 of 5 caught
   * - the same list without the patch
     - 4 of 5 caught, the target failed
   * - time of ``make bench-mutants-s8``
     - 138 s
   * - time of the sign-off command
     - 493 s

Output
~~~~~~

``make bench-s8`` printed::

   workload       BENCH PASS    379 ms  FIGURE latency_cycles 180 FIGURE cycles_per_event 112.00
   random         BENCH PASS   1476 ms  FIGURE latency_cycles 180
   reset_core     BENCH PASS    348 ms
   reset_seed     BENCH PASS    380 ms
   reset_axi      BENCH PASS    298 ms
   axi            BENCH PASS    625 ms  FIGURE latency_cycles 180
   worst_latency  BENCH PASS    321 ms  FIGURE latency_cycles 179
   far_vertex     BENCH PASS    327 ms  FIGURE latency_cycles 180
   outside        BENCH PASS    365 ms  FIGURE latency_outside_cycles 270
   pairing        BENCH PASS    291 ms
   keep_format    BENCH PASS    261 ms  FIGURE latency_cycles 180

and the ``axi`` log ended with::

   run test=axi: 58 decisions, 71 of 71 expected entries used, 3712 track beats, 470 seed beats, 24197 cycles

``make bench-mutants-s8`` printed::

   caught     0 rtl/register_file.sv: axi: BENCH FAIL test=axi cycle 18761: op 321 (0x0b at 0x0034) read 0x000000b4, expected 0x00000000 or one of '{'haf}
   caught     1 rtl/axi_lite_slave.sv: reset_core: BENCH FAIL test=reset_core cycle 12019: op 70 (0x06 at 0x0000) answered 0x0, expected 0x2
   caught     2 rtl/axi_lite_slave.sv: reset_core: BENCH FAIL test=reset_core cycle 12031: op 72 (0x01 at 0x0010) answered 0x2, expected 0x0
   caught     3 rtl/cone_gather.sv: outside at SEED_SLOTS 8: BENCH FAIL test=outside cycle 10152: decision 1 event 0x0b: event expected 0xb got 0xc seed_a expected 0x3 got 0x0 seed_b expected 0x5 got 0x4 pass_pairs expected 0x1c got 0x10 chi2 expected 0x67eca1 got 0x1e689 z_vertex expected 0x6a got 0x214 mass2 expected 0x143 got 0x4b bundle_overflow expected 0x1 got 0x0 entries expected 0x28 got 0x1a
   caught     4 rtl/regfile_32x46.sv: workload: exit 1, no verdict
   5 caught, 0 not caught

The ``axi`` log of the first line failed twice::

   BENCH FAIL test=axi cycle 18761: op 321 (0x0b at 0x0034) read 0x000000b4, expected 0x00000000 or one of '{'haf}
   BENCH FAIL test=axi cycle 19601: op 337 (0x0b at 0x0034) read 0x000000b4, expected 0x00000000 or one of '{'haf}

and the ``workload`` log of the last line began with::

   [0] %Error: fakeregfile_32x46.v:48: Assertion failed in vertex_selector_tb.dut.g_slot[0].u_bundle_memory.u_regfile.u_macro: vertex_selector_tb.dut.g_slot[0].u_bundle_memory.u_regfile.u_macro: wclk rose with wen_in low, a clock edge without a write

Without the patch the same target ended with::

   NOT CAUGHT 0 rtl/register_file.sv: axi passed
   caught     1 rtl/axi_lite_slave.sv: reset_core: BENCH FAIL test=reset_core cycle 12019: op 70 (0x06 at 0x0000) answered 0x0, expected 0x2
   caught     2 rtl/axi_lite_slave.sv: reset_core: BENCH FAIL test=reset_core cycle 12031: op 72 (0x01 at 0x0010) answered 0x2, expected 0x0
   caught     3 rtl/cone_gather.sv: outside at SEED_SLOTS 8: BENCH FAIL test=outside cycle 10152: decision 1 event 0x0b: event expected 0xb got 0xc seed_a expected 0x3 got 0x0 seed_b expected 0x5 got 0x4 pass_pairs expected 0x1c got 0x10 chi2 expected 0x67eca1 got 0x1e689 z_vertex expected 0x6a got 0x214 mass2 expected 0x143 got 0x4b bundle_overflow expected 0x1 got 0x0 entries expected 0x28 got 0x1a
   caught     4 rtl/regfile_32x46.sv: workload: exit 1, no verdict
   4 caught, 1 not caught
   make: *** [flow/s8.mk:130: bench-mutants-s8] Error 1

The sign-off command printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 67 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 491 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   figures: bench_latency_cycles=180 bench_cycles_per_event=112 bench_latency_outside_cycles=270
   SIGNOFF PARTIAL vertex_selector_s8 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

From its report, the line, branch and mutant items::

   lines: 100 % (at least 90), 881 of 881 covered
   branches: 100 % (at least 90), 339 of 339 covered
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 23 in ``mutants/mutants.csv``::

   23,all,caught,test=reset_core,"../../var/cache/glassfish/build/s8/src/rtl/cone_gather.sv:514: u_cone_gather.pending_half stuck at 0 in 'if (last_queued && !fit_free) begin', in the logic of u_cone_gather.pending_half"
