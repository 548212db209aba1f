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
