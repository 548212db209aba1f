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

Run F10
-------

Run F10 adds the three ``ACCEPT_VETO`` cases of ``s8/bench_accept_veto.patch`` to ``axi`` and ``reset_axi``, and repeats the bench, both bench-mutant lists and sign-off's function groups. It was made on 2026-12-23 from about 04:11 UTC at commit 32bebf5, with that patch, the list ``s8/bench_mutants.txt`` and its command in the ``bench-mutants-s8`` target added. The bench and mutant outputs went to ``build/s8_bench``. The sign-off command read the source copy ``build/s8/src``, which ``make s8-source`` and ``make s8-cases`` had refreshed with the patch just before, and wrote to ``build/s8_bench/signoff_function``.

Commands
~~~~~~~~

::

   make bench-s8 S8_DIR=build/s8_bench
   make bench-mutants-s8 S8_DIR=build/s8_bench
   make s8-source
   make s8-cases
   signoff run signoff/vertex_selector_s8.toml --only lock,design,bench,coverage,mutants \
     --out build/s8_bench/signoff_function -j 4
   make bench-mutants-s8 S8_DIR=build/s8_bench/before \
     S8_PATCHES="eco/bench.patch eco/rtl.patch s8/slots.patch s8/bench_latency_clear.patch"

``make s8-source`` and ``make s8-cases`` rewrote only ``build/s8/src`` and the cases' log ``build/s8/cases.log``. The checksums of its RTL equalled those in ``build/s8/rtl.sha256``, which kept its time of 00:54:58, so synthesis was not due. The last command runs both lists on a source copy without the new patch, in a folder of its own. An earlier call of the target had made that copy and its cases from the same four patches, before the new patch was added to ``s8/``, so this call found them up to date.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bench runs passed
     - 11 of 11
   * - ``axi`` core cycles and decisions
     - 31,237 and 80
   * - ``reset_axi`` core cycles and decisions
     - 13,377 and 12
   * - mask writes noted in ``axi``
     - 11, 4 during the rounds and 7 around a decision
   * - decisions two cycles after a write's handshake
     - 2, both with the old mask
   * - writes across ``rst_axi_n`` in ``reset_axi``
     - 4, 2 read back new and 2 old, none answered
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
   * - ``make bench-mutants-s8`` lists
     - 5 of 5 and 3 of 3 caught
   * - the same lists without the patch
     - 5 of 5 and 0 of 3 caught, the target failed
   * - time of ``make bench-s8``
     - 91 s, with the copy, cases and build
   * - time of ``make bench-mutants-s8``
     - 267 s, and 155 s without the patch
   * - time of the sign-off command
     - 507 s

Output
~~~~~~

``make bench-s8`` printed::

   workload       BENCH PASS    286 ms  FIGURE latency_cycles 180 FIGURE cycles_per_event 112.00
   random         BENCH PASS    956 ms  FIGURE latency_cycles 180
   reset_core     BENCH PASS    254 ms
   reset_seed     BENCH PASS    253 ms
   reset_axi      BENCH PASS    228 ms
   axi            BENCH PASS    827 ms  FIGURE latency_cycles 180
   worst_latency  BENCH PASS    322 ms  FIGURE latency_cycles 179
   far_vertex     BENCH PASS    368 ms  FIGURE latency_cycles 180
   outside        BENCH PASS    367 ms  FIGURE latency_outside_cycles 270
   pairing        BENCH PASS    405 ms
   keep_format    BENCH PASS    403 ms  FIGURE latency_cycles 180

The ``axi`` log judged the eleven noted writes, the first four during the rounds and the other seven around a decision::

   op 417 (0x23 at 0x0000): decision 58 with the new mask, 77 cycles after the write's handshake and 73 after its response
   op 435 (0x23 at 0x0000): decision 60 with the new mask, 77 cycles after the write's handshake and 73 after its response
   op 453 (0x23 at 0x0000): decision 62 with the new mask, 47 cycles after the write's handshake and 43 after its response
   op 471 (0x23 at 0x0000): decision 64 with the new mask, 47 cycles after the write's handshake and 43 after its response
   op 488 (0x23 at 0x0000): decision 66 with the new mask, 4 cycles after the write's handshake and 0 after its response
   op 505 (0x23 at 0x0000): decision 68 with the new mask, 3 cycles after the write's handshake and -1 after its response
   op 522 (0x23 at 0x0000): decision 70 with the old mask, 2 cycles after the write's handshake and -2 after its response
   op 539 (0x23 at 0x0000): decision 72 with the old mask, 2 cycles after the write's handshake and -2 after its response
   op 556 (0x23 at 0x0000): decision 74 with the old mask, 1 cycles after the write's handshake and -3 after its response
   op 573 (0x23 at 0x0000): decision 76 with the old mask, 0 cycles after the write's handshake and -4 after its response
   op 590 (0x23 at 0x0000): decision 78 with the old mask, -1 cycles after the write's handshake and -5 after its response
   run test=axi: 80 decisions, 104 of 104 expected entries used, 5120 track beats, 668 seed beats, 31237 cycles

and the ``reset_axi`` log gave the four writes across ``rst_axi_n``, the first accepted before the reset::

   rst_axi_n asserted in cycle 11201 with 512 track and 64 seed beats accepted
   op 51 (0x22 at 0x003c) read 0x00000021, the new value, accepted in cycle 11225
   rst_axi_n asserted in cycle 11647 with 576 track and 73 seed beats accepted
   op 68 (0x21 at 0x003c) accepted in cycle 11649
   op 70 (0x22 at 0x003c) read 0x0000000a, the new value, accepted in cycle 11671
   rst_axi_n asserted in cycle 12093 with 640 track and 82 seed beats accepted
   op 87 (0x21 at 0x003c) accepted in cycle 12097
   op 89 (0x22 at 0x003c) read 0x0000000a, the old value, accepted in cycle 12117
   rst_axi_n asserted in cycle 12539 with 704 track and 91 seed beats accepted
   op 106 (0x21 at 0x003c) accepted in cycle 12545
   op 108 (0x22 at 0x003c) read 0x00000021, the old value, accepted in cycle 12563
   run test=reset_axi: 12 decisions, 16 of 16 expected entries used, 768 track beats, 100 seed beats, 13377 cycles

``make bench-mutants-s8`` printed the five lines of release 1.0's list as in F9, then::

   caught     0 rtl/register_file.sv: axi: BENCH FAIL test=axi cycle 28174: op 522 (0x23 at 0x0000): decision 70 came 2 cycles after the handshake of the mask write with the new mask
   caught     1 rtl/pair_selector.sv: axi: BENCH FAIL test=axi cycle 24381: op 423 (0x0b at 0x0040) read 0x00000004, expected 0x00000005 under mask 0xffffffff
   caught     2 rtl/axi_lite_slave.sv: reset_axi: BENCH FAIL test=reset_axi cycle 11219: B response 0x0 with no write open
   3 caught, 0 not caught

Their logs failed at::

   BENCH FAIL test=axi cycle 28174: op 522 (0x23 at 0x0000): decision 70 came 2 cycles after the handshake of the mask write with the new mask
   BENCH FAIL test=axi cycle 28814: op 539 (0x23 at 0x0000): decision 72 came 2 cycles after the handshake of the mask write with the new mask

   BENCH FAIL test=axi cycle 24381: op 423 (0x0b at 0x0040) read 0x00000004, expected 0x00000005 under mask 0xffffffff
   BENCH FAIL test=axi cycle 25661: op 459 (0x0b at 0x0040) read 0x00000006, expected 0x00000007 under mask 0xffffffff
   BENCH FAIL test=axi cycle 26941: op 494 (0x0b at 0x0040) read 0x00000008, expected 0x00000009 under mask 0xffffffff

   BENCH FAIL test=reset_axi cycle 11219: B response 0x0 with no write open
   BENCH FAIL test=reset_axi cycle 11665: B response 0x0 with no write open

Without the patch the same target caught release 1.0's five lines again and ended with::

   NOT CAUGHT 0 rtl/register_file.sv: axi passed
   NOT CAUGHT 1 rtl/pair_selector.sv: axi passed
   NOT CAUGHT 2 rtl/axi_lite_slave.sv: reset_axi passed
   0 caught, 3 not caught
   make: *** [flow/s8.mk:167: bench-mutants-s8] Error 1

The sign-off command printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 74 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 505 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   figures: bench_latency_cycles=180 bench_cycles_per_event=112 bench_latency_outside_cycles=270
   SIGNOFF PARTIAL vertex_selector_s8 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

From its report, the line, branch and mutant items::

   lines: 100 % (at least 90), 881 of 881 covered
   branches: 100 % (at least 90), 339 of 339 covered
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 23 in ``mutants/mutants.csv``::

   23,all,caught,test=outside,"../../var/cache/glassfish/build/s8/src/rtl/cone_gather.sv:514: u_cone_gather.pending_half stuck at 0 in 'if (last_queued && !fit_free) begin', in the logic of u_cone_gather.pending_half"
