Vertex selector verification
============================

The testbench drives the vertex selector through its pins alone and checks every decision word, every AXI4-Lite response and the handshakes against the reference model and the Vertex selector specification. It was written from the specification and the Vertex selector interface, without reference to the RTL. Each run reads its stimulus and expected results from case files that ``tests/cases/gen_cases.py`` generates with the reference model. Verilator builds the testbench with ``--binary --timing``, sign-off runs it as described in section Running, and the four-state simulator runs the same files.

Testbench
---------

``tb/vertex_selector_tb.sv`` holds the top module ``vertex_selector_tb``. It instantiates the block as ``dut`` with its default parameters and includes the body of the testbench from ``tb/vertex_selector_bench.svh``. ``tb/vertex_selector_sizes_tb.sv`` includes the same body and passes its own ``SEED_SLOTS`` to the block. It serves only the runs at other sizes, so the sign-off testbench overrides no parameter.

.. list-table::
   :header-rows: 1

   * - Clock
     - Generated as
   * - ``clk_core``
     - period from ``+period_ns`` (0.8695 ns in every run, 0.870 ns at Verilator's 1 ps resolution)
   * - ``clk_axi``
     - toggled at every rising edge of ``clk_core``, in the same time step, so it is ``clk_core``/2 in phase
   * - ``clk_seed``
     - 1.28 ns, with its first edge 0.3137 ns after time 0 so that its edges sweep the core edges

All three resets are asserted from time 0 and released at 11.1 (``rst_seed_n``), 12.3 (``rst_core_n``) and 13.7 (``rst_axi_n``) core periods. A reset within a run is asserted 0.37 core periods after the point the script has reached and released 0.29 core periods after its last counted edge, so neither change meets a clock edge.

Outputs are sampled at the rising edge of their clock and inputs change 0.1 ns later, with blocking assignments. Verilator turns a nonblocking assignment in an initial block into a blocking one, so a testbench that drove its inputs with nonblocking assignments at the edge would race the design in Verilator and not in other simulators.

Each stream driver offers its beats in order. A beat carries an earliest core cycle, counted from the last mark of the script, and a number of idle cycles before it. A hold stops a stream before a given beat. A release made between edges offers the held beat in the very next cycle, which gives the transfers in the first cycle after a reset ends. The track driver keeps its beat offered through ``rst_core_n``, as a sender that is not reset would.

The AXI4-Lite master sends the address and data of a write together, or either one first with one idle cycle before the other. ``axi_bready`` and ``axi_rready`` stay high, and every response is queued with the cycle it came in. The protection inputs carry fixed values, which the block ignores.

Case files
----------

``python3 tests/cases/gen_cases.py`` writes a folder per run under ``tests/cases``. Each file begins with a comment line that names the command that generated it. The testbench reads them with ``$readmemh`` from ``+cases`` (default ``tests/cases``) and ``+test``.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - ``run.hex``
     - 32 bits
     - numbers of track beats, seed beats, expected decisions and script operations, figure flags, watchdog limit in core cycles
   * - ``trk.hex``
     - 448 bits
     - ``trk_data``, ``trk_keep`` (384), ``trk_last`` (388), ``trk_event`` (399:392), idle cycles (415:400), earliest cycle (447:416)
   * - ``seed.hex``
     - 128 bits
     - ``seed_data``, ``seed_keep`` (64), ``seed_last`` (65), ``seed_event`` (79:72), idle seed cycles (95:80), earliest core cycle (127:96)
   * - ``dec.hex``
     - 256 bits
     - expected decision word, index of the event's last track beat (159:128) and of the last seed beat it is timed from (191:160), latency rule flags (192 to 194 and 244), choice by resume beat (243:195), choice of words after a register write (245, with the count and place in 211:196)
   * - ``ops.hex``
     - 192 bits
     - the script: AXI4-Lite accesses with expected response and read data under a mask, waits, holds, resets, marks and the end
   * - ``tables.hex``
     - 32 bits
     - table contents in the layout of one lane (1,024 words, loaded by broadcast) or of four lanes (4,096 words, loaded lane by lane)

The generator pairs track events and seed lists as the specification's pairing table does and checks the result against the model's ``pair_streams``. It calls the model's ``decide`` for each pair with the registers and table contents that the script has set by then, and with ``reset_error`` and ``seed_error`` where a reset calls for them. The power-on reset counts as an ``rst_core_n``, so the first track event and the first seed list of every run carry ``reset_error``. ``--seed-slots`` writes the cases for another ``SEED_SLOTS``, ``--out`` another folder, and ``--wrong`` inverts bit 19 of the first expected decision of each run it writes, and of every word of its first decision with a choice of words.

After ``rst_core_n`` the track stream resumes at a beat that depends on when the block lowered ``trk_ready``. For the event cut by that reset the generator therefore writes one expected decision for each of 24 resume beats, and the testbench takes the one for the beat at which the stream actually resumed.

A register write that meets an event in flight may take effect for it or not. The generator then writes the decision under the old registers and under the new ones, and the testbench accepts either word. An event decided partly under each setting matches neither and fails.

Checks
------

Every decision word is compared in order and bit for bit with its expected word, apart from ``latency`` and ``late``. A mismatch is reported with the run, the decision's place, the event number and each field that differs, with both values. A decision that nothing expects fails, and so does an expected decision that never comes.

The testbench measures latency at the pins. A track beat belongs to the core cycle whose rising edge accepts it, and a seed beat to the core cycle that ends at the first core edge after its acceptance. L is the later of the two for the event, and the latency at the pins is the cycle of ``dec_valid`` minus L. The ``latency`` field is then checked as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - ``latency`` field
   * - last seed beat accepted at least 7 cycles before the last track beat
     - equal to the latency at the pins, saturated at 1023
   * - last seed beat later
     - from the latency at the pins minus 6 to the latency at the pins
   * - decided with ``missing_seeds``
     - from the latency at the pins, timed from the list that retired the event, minus 6, to the cycles since the last track beat
   * - list that may wait for a seed store half (runs ``outside`` and the late lists of ``pairing``)
     - from 0 to the latency at the pins

In every case ``late`` must equal ``latency`` > 192. In the runs that keep the latency condition the latency at the pins must be at most 192.

.. list-table::
   :header-rows: 1

   * - Item
     - Check
   * - readies in reset
     - ``trk_ready`` (``rst_core_n``), ``seed_ready`` (``rst_seed_n`` or ``rst_core_n``) and ``axi_awready``, ``axi_wready`` and ``axi_arready`` (``rst_axi_n`` or ``rst_core_n``) are low from the fourth edge of their clock after the reset asserts and at the first two edges after it ends
   * - AXI4-Lite responses
     - response code and read data under a mask as the script gives them. A response with no access open fails, so an access given up at ``rst_axi_n`` must get none, and no access may be open at the end
   * - table access behind lookups
     - at most 28 core cycles from the handshake to the response (20 in the core and four AXI cycles for the slave), and exactly one cycle of ``trk_ready`` low on a stream that offers a beat in every cycle
   * - write and read together
     - both accepted at the same edge, and the read returns the written value
   * - counters
     - ``EVENTS``, ``ACCEPTS``, ``ERRORS``, ``LATE`` and ``LATENCY_MAX`` equal the testbench's own counts since the last ``rst_core_n`` or clear
   * - ``LATENCY_MAX`` clear near a decision
     - a decision after the clear's handshake and no later than its response may come before the clear in the core, in its cycle or after it, so ``LATENCY_MAX`` must hold either the count without it or the count with it and every later decision
   * - unknown values
     - none on the handshake outputs after cycle 8, on ``dec_data`` with ``dec_valid`` or on a response
   * - watchdog
     - a run ends with a failure after three times its estimated length plus 20,000 core cycles, and every AXI4-Lite handshake and response has its own limit

A failure prints ``BENCH FAIL`` with the reason and calls ``$error`` at the end of the run. After ten failures the run stops. A run prints ``BENCH PASS`` as its last line only when every check has passed.

The SRAM models in ``rtl/macro_models`` call ``$error``, which fails the run, at the first clean rising edge of a clock pin whose enable (``ce_in``, ``ren_in`` or ``wen_in``) is 0. The kit's views charge clock energy on every edge, so a macro clock gate must pass only edges with an access. An enable stuck at 1 changes no pin of the block, and sign-off's mutant benches compile the wrappers' assertions out, so only this check sees it there. It runs wherever the models do, on the RTL and on netlists alike. An unknown enable, as before reset, does not trip it. The scan shift simulation clocks every SRAM with its enables idle and turns the check off with ``+macro_idle_clocks``. There it requires instead that every shift edge reaches every SRAM clock pin, which is where a gate's test enable stuck at 0 shows (section Scan shift). ``make bench-mutants`` holds every write gate of ``regfile_32x46`` open and requires ``workload`` to fail.

Release 1.5's copies of the models (``s8/s8_1250/macro_gate_mode.patch``) skip an edge that the wrapper's clock gate passes through its test enable. A ``bind`` into each wrapper hands the model that enable, so an RTL simulation in ``shift`` runs without the plusarg, while a gate enable stuck at 1 still stops a run in ``func`` (``make port-tests-s8-1250-bad``). A netlist has no wrapper, and sign-off's mutant benches flatten the design, so there the enable keeps its declared 0 and the check holds in ``func`` as above. The models of releases 1.0 to 1.4 stop an RTL simulation in ``shift`` unless it is given ``+macro_idle_clocks``.

Runs
----

Every run loads the tables over AXI4-Lite and reads ``ID`` and ``CONFIG`` first. The geometric tables of the model are loaded by broadcast writes to 0x8000 to 0x8FFF, except in ``random``, which loads random contents that differ by lane.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - Run
     - Contents
     - Covers
     - Figures
   * - ``workload``
     - 48 events of 256 tracks and 8 seeds, one every 112 cycles, with taus near a common vertex and pile-up in the cones, and cuts that accept about half. The seed lag runs through -40, -12, 4, 8, -3, 0, 6 and -20 cycles, so successive L lie at least 101 cycles apart. Counters at the end.
     - DR-7 (inside), DR-8
     - ``cycles_per_event``, ``latency_cycles``
   * - ``random``
     - 36 events in three register settings, 0 to 257 tracks with every track field random, 0 to 9 seeds, cones aimed at the seeds so that bundles overflow, partial and empty closing beats, empty events and idle cycles on both streams. Then 120 events whose 2 to 5 seeds each get six aimed tracks that pass quality, so that nearly every decision carries a best pair with large momenta. Random per-lane tables throughout.
     - record arithmetic, flags, per-lane tables
     - ``latency_cycles``
   * - ``reset_core``
     - ``rst_core_n`` with event 14 complete, event 15 cut after 24 or more beats, its list cut after 3 seeds, and a table write and read waiting behind lookups. Then the tail of event 15 with ``reset_error``, registers back at their defaults, SLVERR for both accesses with read data 0, and traffic. A second reset cuts tracks whose list is complete (review case 1). Last, a register write whose address (then, the second time, whose data) is accepted before an idle ``rst_core_n`` and whose other half follows it: SLVERR, nothing written, and the next write answered OKAY.
     - DR-4, DR-5, DR-6, R2-1, interface section AXI4-Lite port
     -
   * - ``reset_seed``
     - ``rst_seed_n`` cutting a list after 4 seeds while its tracks run and a table write waits, giving ``seed_error`` for that event, and a second reset with two complete lists in the store and the next complete in the FIFO, giving ``missing_seeds`` and ``seed_error`` (review case 1)
     - DR-4, R2-1
     -
   * - ``reset_axi``
     - ``rst_axi_n`` with a table write and read accepted together and waiting behind lookups, while a seed list goes out slowly: no response, the write cancelled, the register read in the first cycle after the reset correct, registers and traffic untouched. A second pulse while idle, with a write in the first cycle after it.
     - DR-5
     -
   * - ``axi``
     - ``ID``, ``CONFIG``, defaults, address bits 1:0, byte strobes, widths, either order of address and data, SLVERR for read-only and unmapped addresses with nothing written (address and data in each order), table writes with a partial strobe refused, per-lane and broadcast writes with read-back of the reserved bits, polar-slope staging, a write and a read together (also a refused write with a read), table accesses behind full track traffic, ``LATENCY_MAX`` clear, ``STATUS`` idle. Last, ``CHI2_MAX`` writes, alternately 0 and its default, 60 to 140 cycles after the last track beat of five single events and of the first of three pairs of events back to back. Every such event has five active seeds and all ten pairs valid, and must be decided wholly under the old cut or wholly under the new one. Then eight ``LATENCY_MAX`` clears, each after a pair of events whose first has its tracks last and whose second has its seeds 12 cycles after its tracks, so that the second's ``latency`` field lies below the register's value. The clear comes one core cycle later from step to step against the second decision, so that some step meets it in its cycle.
     - interface sections AXI4-Lite port, Tables, Collisions and orders
     - ``latency_cycles``
   * - ``worst_latency``
     - 8 events of 8 seeds whose bundles each take six matches from the last two beats, one of them in the last lane of the last beat, with the last seed 1 to 11 cycles after the last track
     - DR-1
     - ``latency_cycles``
   * - ``far_vertex``
     - 19 events with vertices from -4096 to 4095 (up to 205 mm from z = 0): first the design review's twelve unit-weight tracks at 99.0 and 101.0 mm (``chi2`` 4799, ``z_vertex`` 1999), then tracks in 0.1 mm steps at weights 1 to 15, ``chi2`` below and at its saturation, ``z_vertex`` clamped at both ends, cuts on ``chi2``, ``d0``, mass and seed E\ :sub:`T`, and a bundle whose leading track is a later entry with a large ``d0``. Four more events at ``D0_MAX`` = 150 give the leading tracks of their four bundles ``d0`` values from -256 to 150, negative values within 128 of the cut among them, so that some pairs pass and others are refused by one bundle's ``d0`` alone. No bundle overflows, and the other tracks lie outside every cone.
     - DR-2, DR-9
     - ``latency_cycles``
   * - ``outside``
     - 23 events with successive L as close as 52 cycles, so that waits for the fit engines build up and decisions turn late, then spacing that lets them recover. Then three pairs of track events sent back to back with their lists ahead, a single event between the pairs, so that the second event of a pair finishes gathering while the fit engines still work on the first, once in each bundle half
     - DR-7 (outside)
     - ``latency_outside_cycles``
   * - ``pairing``
     - missing lists, lists without tracks, a list older than the waiting track event, event numbers wrapping through 255 to 6, two events decided without seeds in a row, review case 2 (events 7 and 8 fill the buffer, event 9 waits with ``trk_ready`` low, then three lists back to back) and both forms of review case 1
     - R2-1, R2-2
     -
   * - ``keep_format``
     - review case 4: 80 beats of three tracks (240 tracks, 192 stored) with ``track_format`` and ``track_overflow``, and 12 other keep patterns, among them a middle beat 0101, closing beats 0010, 1011 and 0000, a middle beat 0000, 65 full beats and a lone lane 3 in beat 64
     - R2-4
     - ``latency_cycles``

``FIGURE latency_cycles`` is the largest latency at the pins in a run that keeps the latency condition, and ``FIGURE latency_outside_cycles`` the largest in ``outside``. ``FIGURE cycles_per_event`` is the mean interval between the decisions of events 4 to 44 of ``workload``, whose first and last have the same seed lag.

Running
-------

``flow/bench.mk`` holds the targets. Build outputs and logs go to ``build/bench``.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make cases``
     - regenerates ``tests/cases``
   * - ``make bench``
     - builds with Verilator (``--binary --timing``, 1 ns/1 ps, ``--x-initial unique``, two build jobs) and runs every run from the project's root as ``bench +test=RUN +period_ns=0.8695``, then prints each verdict, time and figure
   * - ``make bench-wrong``
     - runs ``far_vertex`` and ``axi`` against cases with one wrong expected bit and passes only if the testbench reports that field, and for ``axi`` also that no word of a decision with a choice matched
   * - ``make bench-mutants``
     - builds a copy of the RTL for each line of ``tests/cases/bench_mutants/mutations.txt``, with one change and with the assertions compiled out, and passes only if the named run fails on every copy
   * - ``make bench-sizes``
     - regenerates the cases for ``SEED_SLOTS`` of 4, 5, 7 and 8 under ``build/bench/sizes`` and runs every run on ``vertex_selector_sizes_tb`` built with ``-GSEED_SLOTS``
   * - ``make bench-$(SIM_TOOL)``
     - runs every run in the four-state simulator named in ``tools/tools.mk`` (tools/README.rst)

The bench entry of ``design.json`` lists ``tb/vertex_selector_tb.sv``, the include folder ``tb``, the data folder ``tests/cases`` and one ``+test=RUN`` for each run above. The sign-off checks of the testbench's form (at most twelve runs, no parameter override, nothing reached inside the design, no DPI and no file written) pass on it. A pass-through parameter in the sign-off testbench is reported as an override, which is why the runs at other sizes have their own top module.

Results
-------

Every run passes on the RTL in Verilator, at ``SEED_SLOTS`` of 4, 5, 7 and 8, and in the four-state simulator. The eleven runs take about 2 s together in Verilator, much of it in the table loads, against 40 s allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Decisions
     - Figures at SEED_SLOTS = 8
   * - ``workload``
     - 15,805
     - 48
     - ``cycles_per_event`` 112.00, ``latency_cycles`` 180
   * - ``random``
     - 58,569
     - 156
     - ``latency_cycles`` 180
   * - ``reset_core``
     - 12,465
     - 11
     -
   * - ``reset_seed``
     - 12,239
     - 12
     -
   * - ``reset_axi``
     - 11,529
     - 8
     -
   * - ``axi``
     - 19,005
     - 36
     - ``latency_cycles`` 180
   * - ``worst_latency``
     - 11,365
     - 8
     - ``latency_cycles`` 179
   * - ``far_vertex``
     - 13,973
     - 19
     - ``latency_cycles`` 180
   * - ``outside``
     - 14,661
     - 31
     - ``latency_outside_cycles`` 270
   * - ``pairing``
     - 15,231
     - 27
     -
   * - ``keep_format``
     - 12,413
     - 13
     - ``latency_cycles`` 180

The worst latency inside the condition is 180 cycles at ``SEED_SLOTS`` of 7 and 8, 152 at 5 and 124 at 4. The table accesses behind full track traffic were answered 24 (write) and 26 (read) cycles after their handshake, each with one cycle of ``trk_ready`` low.

At the pins an event whose last beat is a track beat is decided 180 cycles later, and one whose last beat is a seed beat 178 or 179 cycles later, the spread coming from the seed clock's phase. The unwaited latencies therefore differ by at most 2 cycles, a\ :sub:`max` is that of the tracks-last event, a\ :sub:`max` - a\ :sub:`min` is at most 2 cycles, and no event waits for the fit engines when successive L are at least 102 cycles apart. The smallest spacing in ``workload`` was 102 cycles, and no decision there came later than 180 cycles.

In ``axi`` the ``CHI2_MAX`` write 60 cycles after the last beat took effect for its event, and the later writes to single events did not. In each pair the first event kept the old cut and the second took the new one, so the last round of an event is still judged with its own cut when the next event's fit has begun.

Of the eight ``LATENCY_MAX`` clears in ``axi`` at ``SEED_SLOTS`` = 5, five met a decision between their handshake and their response, and each read back that decision's field (147) and not the 152 held before the clear. The other three came after the decision and read 0. At 4, 7 and 8 slots four clears met a decision. In ``reset_core`` both halves of a split write were answered SLVERR, the register kept its default, and the next write was answered OKAY.

The runs also pass from random and all-ones starting values (``+verilator+rand+reset``), with the design's assertions compiled out. With every run listed at ``SEED_SLOTS`` = 5, sign-off's coverage check reached 100% of the RTL's lines and branches (``signoff run --only bench,coverage`` after the clock gates at the macro clock pins were added). Before the ``LATENCY_MAX`` and split-write cases it had reached 99.2% and 99.1%, and its mutant check had caught 28 of 30 mutants over all modules and 20 of 20 in control logic.

The testbench fails on a wrong expected value. In a copy of the ``far_vertex`` case outside the repository, bit 0 of the ``chi2`` field of the third expected decision was inverted, and the run printed::

   BENCH FAIL test=far_vertex cycle 10292: decision 2 event 0xa2: chi2 expected 0x7f got 0x7e
   BENCH FAIL test=far_vertex: 1 failures
   %Error: tb/vertex_selector_bench.svh:968: Verilog $stop

with exit status 1. ``make bench-wrong`` repeats the demonstration on a case that the generator writes with one wrong bit.

Not covered
-----------

The testbench reaches only the pins, so the assertions that no bundle entry is read before it is written and that a gather takes only a free bundle half belong in the RTL. A difference of exactly 128 between the numbers of a track event and a seed list is not driven, because both numbers then count as older and the interface asks for increasing numbers. ``STATUS`` is checked for 0 when idle and for non-zero slot and seed store bits when they are full, because the interface does not fix how two full slots are encoded.

The cycle in which the core performs a ``LATENCY_MAX`` clear is not visible at the pins, so a decision between the clear's handshake and its response may be counted or not. The testbench therefore cannot tell a design that drops such a decision from one in which the decision came a cycle earlier. It does see a design that keeps the old maximum, or the larger of the old value and the decision's field, in the clear's cycle.

At ``SEED_SLOTS`` = 5 the gatherer finishes an event every 71 cycles at the fastest and a fit lasts 72, so an event that finishes gathering while the fit engines are busy waits exactly one cycle. A fault that keeps the bundle half of such an event for only that one cycle therefore changes no output at this size and survives the mutant check. ``outside`` catches it at ``SEED_SLOTS`` = 8, where the fit lasts 100 cycles and such an event waits longer.

``make bench-mutants`` runs ``outside`` at ``SEED_SLOTS`` = 8 on this mutant and sees it fail. The claim that it reaches no pin at 5 is not proved. ``make equiv-rtl`` (tests/cases/equiv) puts it to an equivalence run of the changed RTL against the RTL after a common reset, at ``SEED_SLOTS`` = 5, beside a case that changes nothing and one that must differ. Run at commit 152d978 with a budget of 3,000 s for each proof, the unchanged copy was proved equal, but both other proofs ended undecided: ``pending_half`` found no relation between the registers within its share of the budget, and ``identifier``, which changes an output, was neither shown to differ nor proved equal. An undecided proof counts as a failure, so ``make equiv-rtl`` fails and survivor 23 stays an open weakness of the bench at ``SEED_SLOTS`` = 5.

A second attempt compared netlists instead of RTL. ``make equiv-mutant`` (``flow/verify.mk``) synthesizes the mutated RTL of ``tests/cases/equiv/pending_half`` with the release synthesis script at the default ``SEED_SLOTS`` = 5, and puts the release netlist of ``build/synth`` and the mutant's netlist to the equivalence checker. They are compared at the top's pins after all three resets, with ``scan_en`` at 0 and the registers of both sides free to power up anywhere. Both netlists keep the RTL's 12,650 registers under their own names, in 69,006 and 68,091 cells. The two proofs of survivor 23 each had a budget of 5,400 s of wall time on three threads, and took 76 minutes together with their synthesis, within the two hours set for the attempt. The control case V5 had 1,800 s on one thread. ``EQUIV_MUTANT_CASE`` names another case.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Search for a register relation
     - Proof time
     - Result
   * - V3
     - ``pending_half`` (survivor 23)
     - the checker's own share of the budget
     - 714 s
     - undecided
   * - V4
     - ``pending_half`` (survivor 23)
     - allowed the budget less 300 s, ended at 3,738 s
     - 3,739 s
     - undecided
   * - V5
     - ``identifier``, which must differ
     - not needed
     - 21 s
     - different, at ``axi_rdata[0]`` 27 frames after the start

In V3 and V4 the checker paired the registers by name and found exactly one whose next value differs, the gatherer's ``pending_half``. Its own simulation runs made that register differ, but no pin showed it, and no trace that reaches a pin was produced. Nor did it find, before its search ended, a relation between the registers that shows the difference never matters. By the argument above such a relation has to say that a pending event always launches in the next cycle, which ties the gather counters to the fit sequence's round and step. V5 shows that the method does find a difference that reaches a pin, which ``make equiv-rtl`` had not for the same change. Synthesis warns that two reads in the fit crossbar can pass the end of their arrays, where two syntheses may give different values, so a difference found there would not be the mutant's. None was reported.

Both proofs of survivor 23 ended undecided, so ``make equiv-mutant`` fails. The survivor is neither shown equivalent nor shown to differ, and stays an open weakness of the bench at ``SEED_SLOTS`` = 5.

Release 1.1 cases
-----------------

Release 1.1 adds ``ACCEPT_VETO`` and ``VETOES`` (Vertex selector interface, section Registers). Its testbench and generator are those of release 1.0 with ``eco/bench.patch`` applied in the source copy under ``ECO_DIR`` (default ``build/eco1``), and the cases are generated there, so ``tb/`` and ``tests/cases`` keep release 1.0. No run is added. Each run keeps its release 1.0 stimulus and expected decisions, with ``ACCEPT_VETO`` at 0, and its register and counter checks also read the new registers. ``axi`` checks the register access among its other register checks and no longer expects SLVERR at 0x003C and 0x0040. The other new cases follow at the end of six runs. The generator decides every event with the model's veto, which also tells it which decisions are vetoed.

The testbench counts a decision with ``accept`` at 0 and ``pass_pairs`` above 0 as vetoed, because the specification sends every other field as computed. Every counter check of every run compares ``VETOES`` with that count, which ``rst_core_n`` clears as it clears the others. The default of ``+cases`` is ``build/eco1/src/tests/cases``, where ``eco/design.json``, the description of release 1.1, takes its bench data. Its other entries are those of ``design.json``, with the RTL and testbench taken from ``build/eco1/src``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Case
     - Run
     - Check
   * - ``track_overflow``, ``seed_overflow``, ``bundle_overflow``, ``track_format``
     - ``keep_format``
     - for each flag, an event whose only flag it is and that passes without a mask (65 beats, 9 seeds, 7 or 8 matches, a middle beat 0101). Under a mask of its own bit it must be sent with ``accept`` at 0 and every other field as computed, and under the other six bits it must be accepted. An event without flags follows in each setting and is accepted.
   * - a mask that vetoes nothing
     - ``keep_format``
     - ``ACCEPT_VETO`` = 0x7F with two events without flags, both accepted
   * - ``reset_error``
     - ``reset_core``
     - the first event after an idle ``rst_core_n``, under 0x10 (vetoed) and under 0x6F (accepted)
   * - ``seed_error``
     - ``reset_seed``
     - a list cut after four seeds by ``rst_seed_n``, its taus among the last four, under 0x20 (vetoed) and 0x5F (accepted)
   * - ``missing_seeds``
     - ``pairing``
     - an event without its list under 0x40 and 0x3F. It has no pair to pass, so it is sent with ``accept`` at 0 either way and ``VETOES`` does not count it.
   * - counters
     - ``keep_format``, ``reset_core``, ``reset_seed``, ``pairing``
     - ``ACCEPTS`` and ``VETOES`` equal the model's counts since the last ``rst_core_n`` (4 vetoes in ``keep_format``, 1 and 0 in ``reset_core``, 1 in ``reset_seed``, 0 in ``pairing``)
   * - ``rst_core_n``
     - ``reset_core``
     - ``ACCEPT_VETO`` and ``VETOES`` read 0 after each of two resets, the first taken with ``VETOES`` at 1
   * - ``rst_axi_n``
     - ``reset_axi``
     - ``ACCEPT_VETO`` keeps 0x2A through the reset
   * - register access
     - ``axi``
     - both registers 0 after reset, 0xFFFFFFFF read back as 0x7F, a write with strobe 1110 ignored, 0xFFFFFF80 with strobe 0001 clearing the mask, address bits 1:0 ignored, a write to ``VETOES`` answered SLVERR with the counter kept, and 0x0044, 0x0048 and 0x007C unmapped
   * - mask write in traffic
     - ``axi``
     - two rounds of three events with ``seed_overflow`` that pass without a mask, the mask going from 0 to 0x02 and back. The first event is decided before the write and must keep the old mask. The write is issued 10 cycles after the second event's last track beat, so that event is in gathering and may take either mask. The third event's tracks are held until the write has been answered, so it must take the new mask.

``flow/eco_bench.mk`` holds the targets. Each builds from the source copy that ``make eco-source`` writes, and runs from the project's root.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make eco-cases``
     - generates the release 1.1 cases in ``ECO_DIR/src/tests/cases``
   * - ``make bench-eco``
     - builds the patched testbench on the patched RTL in ``ECO_DIR/bench`` and runs every run through the loop of ``make bench``
   * - ``make bench-eco-on-1.0``
     - builds release 1.0's testbench on the patched RTL in ``ECO_DIR/bench_1.0`` and runs every run on release 1.0's cases
   * - ``make bench-eco-wrong``
     - runs ``keep_format`` on a case with one wrong veto and one wrong ``VETOES`` value (``gen_cases.py --wrong-veto``), and on release 1.0's RTL, and passes only if both fail with the expected reports

All four were run at commit 66dbf67, with the RTL patch of ab90c1c and ``ECO_DIR`` set to a folder outside ``build/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Decisions
     - Vetoed
     - ``bench-eco``
     - ``bench-eco-on-1.0``
   * - ``workload``
     - 15,785
     - 48
     - 0
     - pass
     - pass
   * - ``random``
     - 58,465
     - 156
     - 0
     - pass
     - pass
   * - ``reset_core``
     - 13,473
     - 15
     - 1
     - pass
     - pass
   * - ``reset_seed``
     - 12,979
     - 16
     - 1
     - pass
     - pass
   * - ``reset_axi``
     - 11,529
     - 8
     - 0
     - pass
     - pass
   * - ``axi``
     - 20,201
     - 42
     - 3
     - pass
     - fail
   * - ``worst_latency``
     - 11,345
     - 8
     - 0
     - pass
     - pass
   * - ``far_vertex``
     - 13,785
     - 19
     - 0
     - pass
     - pass
   * - ``outside``
     - 14,449
     - 31
     - 0
     - pass
     - pass
   * - ``pairing``
     - 15,885
     - 31
     - 0
     - pass
     - pass
   * - ``keep_format``
     - 16,489
     - 31
     - 4
     - pass
     - pass

The eleven runs of ``bench-eco`` took about 4 s together in Verilator. The figures equal those of release 1.0 (``cycles_per_event`` 112.00, ``latency_cycles`` 152). Both events in gathering at a mask write in ``axi`` took the new mask.

In ``bench-eco-on-1.0``, ``axi`` fails. Its release 1.0 script writes 0x12345678 to 0x003C and expects SLVERR, but that write now sets ``ACCEPT_VETO`` to 0x78, so the register is no longer at 0 for the rest of the run::

   BENCH FAIL test=axi cycle 10481: op 82 (0x01 at 0x003c) answered 0x0, expected 0x2
   BENCH FAIL test=axi cycle 10489: op 83 (0x02 at 0x003c) answered 0x0, expected 0x2
   BENCH FAIL test=axi cycle 10509: op 85 (0x02 at 0x0040) answered 0x0, expected 0x2
   BENCH FAIL test=axi cycle 11361: decision 0 event 0x5a: accept expected 0x1 got 0x0

Event 90 carries ``reset_error``, one of the flags under 0x78. The Vertex selector interface, section Registers, makes both addresses OKAY from release 1.1, so this run stays a listed failure of the target. The release 1.0 part of the release 1.1 ``axi`` run, which leaves the new addresses alone, passes.

``make bench-eco-wrong`` passed. On the wrong case the testbench printed::

   BENCH FAIL test=keep_format cycle 12257: decision 13 event 0x96: accept expected 0x1 got 0x0
   BENCH FAIL test=keep_format cycle 16089: op 64 (0x02 at 0x0040) read 0x00000004, expected 0x00000005 under mask 0xffffffff

and on release 1.0's RTL every write to ``ACCEPT_VETO`` was answered SLVERR and decisions 13, 17 and 21, which must be vetoed, came with ``accept`` at 1. Run by hand, the patched testbench also passed all eleven runs of release 1.0's cases on release 1.0's RTL.

The cycle in which the core performs a mask write is not visible at the pins, so the rule that a decision loaded at that edge uses the old mask is not driven cycle by cycle. The testbench accepts either mask only for the event in gathering. The release 1.1 runs were not run in the four-state simulator or at other ``SEED_SLOTS``, and sign-off's coverage and mutant checks were not run on them.

Unit benches
------------

``make unit`` runs the unit benches of ``tests/unit``. ``run_unit.py`` runs the front half (``front_tb``, ``track_lane_tb`` and ``seed_link_tb``) in Verilator, and ``run_back.py`` runs ``fit_engine_tb``, ``back_tb`` at ``SEED_SLOTS`` of 4, 5, 7 and 8 and ``latency_tb`` at 5 and 8 in Verilator and in the four-state simulator. Unlike the top-level testbench, they may reach inside the design.

Besides its decisions, ``back_tb`` checks every clock gate of the gatherer, the bundle memories, the fit engines and the pair selector. A gated clock must rise only while ``clk`` is high, so that the registers and macro ports behind the gate take their values at the rising edge of ``clk`` and never half a cycle early. A gate whose cell sees an inverted clock still writes the right values in the right order, and only this check sees it.

``make unit-back-bad`` applies each line of ``tests/cases/unit_back/mutations.txt`` to a copy of the RTL and passes only if the named bench fails in the four-state simulator in at least one of its configurations. The line that inverts the clock of the gate in front of entry 5 of slot 2 of the gatherer's queues makes ``back_tb`` fail at every size::

   BENCH FAIL queue gate of slot 2 entry 5 rose at 959610 ps with clk low
   BENCH FAIL 21 rises of gated clocks with clk low

Scan shift and reset simulation
-------------------------------

Two short simulations cover what sign-off does not trace: the scan chains of a netlist, and the state of the control outputs once the resets have acted. Both run in the four-state simulator named in ``tools/tools.mk`` with four threads. ``flow/verify.mk`` holds the targets, and their files go to ``build/scan_sim``, or to ``VERIFY_DIR`` where it is given.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make scan-sim``
     - copies the netlist and chain list (``SCAN_NETLIST`` and ``SCAN_CHAINS``, by default ``final.v`` and ``scan_chains.tsv`` of the layout folder) to ``build/scan_sim/input`` and runs ``scripts/scan_shift.py`` on the copies
   * - ``make four-state``
     - runs ``scripts/four_state.py`` on the RTL of ``design.json`` with ``rtl/sim_models.f``, then on the copied netlist
   * - ``make test-scan-sim``
     - runs the scan check on the cases in ``tests/cases/scan`` and passes only if each fails with its expected findings
   * - ``make test-four-state``
     - runs the four-state check on the cases in ``tests/cases/four_state`` in the same way

The routed netlist is checked by default. Another one, such as the placed netlist or that of a later release, is checked with ``make scan-sim four-state-netlist SCAN_NETLIST=... SCAN_CHAINS=...``. The copies are taken because the layout flow can rewrite its folder while a check runs.

Scan shift
~~~~~~~~~~

The script first traces every chain in the netlist, from ``scan_out[k]`` back through buffers, inverters and ``SI`` pins to ``scan_in[k]``. The traced chain must hold exactly the flops of the list in the listed order, and every scan flop must lie on a chain. Each link between two flops is searched for inverters, so the polarity of every flop against its chain's input bit comes from the netlist and is written to ``polarity.tsv``. SDFH flops have only an inverted output, so with no inverter in the links a chain of odd length delivers the complement of its input.

The testbench ``tests/scan/scan_shift_tb.sv`` then holds ``scan_en`` at 1, the resets inactive and every functional input at 0, and gives all three clock pins one 10 ns tester clock. Every scan input receives 78 fixed bits (the toggle pattern 0011, a lone one and a lone zero) followed by random bits from ``SCAN_SEED``, for twice the longest chain plus 64 cycles. After edge m a chain of L flops must show input bit m - L at its output, inverted where its polarity says so. An unknown value is allowed only before edge L, while the chain still holds its power-up state.

Every SRAM clock pin sits behind a clock gate of its own access, whose test enable is ``scan_en``. While the chains shift, each gate must pass every tester edge, whatever access enable the shifted flops happen to give it. The script finds the SRAMs in the netlist as the instances of the cells modelled in ``rtl/macro_models``, and takes as their clock pins the inputs that each model samples at a rising edge, so no list of instances is kept. It writes a top module around the testbench that counts the clean rising edges at each of these pins, and every pin must see exactly one edge per shift cycle. The counts go to ``macro_clocks.tsv``. A netlist in which no SRAM is found fails, so that a later netlist whose macros are not recognized cannot pass with nothing to count.

The check fails on a wrong or unknown bit after the flush, on a traced chain that differs from the list, on a missing scan port or unchained flop, on an SRAM clock pin that misses a shift edge or has no count, on a netlist without SRAMs, and when the simulator exits with an error or the testbench gives no verdict. For a wrong stream it reports the delay and polarity at which the input does appear at the output, which gives the real chain length.

The simulator runs the routed netlist (80,168 cells and 25 macros) for 1,718 shift cycles in about 2 s on one thread, so no faster two-state simulator is needed. The kit's cell models cover the RVT cells only. The run-time copy of the netlist therefore names every LVT and SLVT cell after its RVT twin, which has the same function. The macros use the models in ``rtl/macro_models``. The specify blocks of the cell models stay in, and their path delays and timing limits are all zero. A race in this zero-delay simulation, where a flop on a deeper clock branch captured its neighbour's new value, would show as a chain one flop short, so it could not pass unseen.

Four-state reset
~~~~~~~~~~~~~~~~

``tests/scan/four_state_tb.sv`` starts the block from unknown with every input at a known value and ``scan_en`` at 0. The clocks run as in the top-level testbench. All three resets are held low for 16 core cycles and released. After 64 idle core cycles ``rst_axi_n`` is pulsed alone for 8 of its cycles, then ``rst_seed_n`` for 16 and ``rst_core_n`` for 16, each followed by 64 idle core cycles. A write of ``CONE_R2``, its read-back and a read of ``ID`` come last, each answered OKAY with the expected data within 64 AXI cycles. The run lasts 411 core cycles.

From the fourth edge of each clock on, every output is sampled half a period after each rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Output
     - Sampled
     - Unknown value
   * - ``trk_ready``, ``dec_valid``, ``seed_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - always
     - fails
   * - ``axi_bresp``, ``axi_rresp`` and ``axi_rdata``, ``dec_data``
     - while their valid is high
     - fails
   * - ``axi_bresp``, ``axi_rresp``, ``axi_rdata``, ``dec_data``, ``scan_out``
     - always
     - listed

Results
~~~~~~~

The routed netlist of release 1.0 passes the scan shift check (run V1, ``make scan-sim`` at commit 1b207a8 with one simulator thread). It was ``build/pnr/final.v`` with its ``scan_chains.tsv`` as the layout flow rebuilt them from the release sources, with 80,168 cells as in layout R10. Its chains are those of the list, no bit was wrong or unknown after the flush, and every SRAM clock pin saw all 1,718 shift edges.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Bits checked at the output
   * - 0
     - ``clk_seed``
     - 827
     - 892
   * - 1 to 18
     - ``clk_core``
     - 650 or 651
     - 1,068 or 1,069
   * - 19
     - ``clk_axi``
     - 115
     - 1,604

Placement buffered 260 of the 12,670 links (12,650 into ``SI`` pins and 20 to the outputs), 128 of them with 258 inverters in pairs, so every link keeps its polarity. In the routed netlist the links hold 308 inverters, again all in pairs. The outputs of chains 0, 3, 5, 7, 9, 12, 14, 16, 18 and 19 are the complements of their inputs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instances
     - Clock pins
     - Rising edges at each pin
   * - ``fakeram7_256x32``
     - 8
     - ``clk``
     - 1,718
   * - ``fakeram_256x64``
     - 4
     - ``clk``
     - 1,718
   * - ``fakeregfile_128x64``
     - 8
     - ``rclk``, ``wclk``
     - 1,718
   * - ``fakeregfile_32x46``
     - 5
     - ``rclk``, ``wclk``
     - 1,718

The check found these 38 pins on 25 macros and printed::

   SRAM clock pins: 38 on 25 macros (8 fakeram7_256x32, 4 fakeram_256x64, 8 fakeregfile_128x64, 5 fakeregfile_32x46), 38 with an edge at every shift cycle
   1718 shift cycles of 12650 listed flops; read 3 s, simulated 2 s
   PASS  scan shift through every chain, shift clock at every SRAM clock pin

No control output is unknown once its reset has acted, in the RTL or in the placed netlist. The outputs below were unknown and are only listed, because a master reads them only with their valid.

.. list-table::
   :header-rows: 1

   * - Output
     - Unknown
   * - ``axi_bresp``
     - from power-up until the first write response, because the register has no reset
   * - ``axi_rresp``, ``axi_rdata``
     - from power-up until the first read response, for the same reason
   * - ``dec_data``
     - from power-up until the first decision (none in this run)
   * - ``scan_out``
     - in the netlist, throughout, since the chains end on datapath flops without reset

.. list-table::
   :header-rows: 1

   * - Target
     - Time
   * - ``make scan-sim``
     - 5.3 s (run V1, one simulator thread)
   * - ``make test-scan-sim``
     - 30 s (run V2, six cases, one simulator thread)
   * - ``make four-state``
     - 1.6 s
   * - ``make test-four-state``
     - 1.7 s

Both checks were seen to fail. Each case of ``tests/cases/scan`` names one edit that ``make_case.py`` makes to copies of the real netlist and chain list under ``build/scan_sim/cases``, and each case of ``tests/cases/four_state`` one line that ``make_case.py`` removes from a copy of an RTL file.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Findings
   * - ``swapped_scan_inputs``
     - the ``SI`` connections of positions 100 and 101 of chain 5 exchanged
     - 650 flops traced against 651 listed, one flop on no chain, the stream arriving after 650 edges
   * - ``short_list``
     - position 300 of chain 12 taken out of the list
     - 651 flops traced against 650 listed, the stream arriving after 651 edges
   * - ``cut_output``
     - ``scan_out[9]`` tied to 0, with the buffer that drove it in the routed netlist cut off
     - the path of chain 9 ending at a constant, 651 flops on no chain, wrong bits at the output
   * - ``test_enable_low``
     - the test enable of the read clock gate of ``g_slot[2]``'s bundle memory tied to 0
     - every chain shifts and the testbench passes, but ``rclk`` of that macro saw 101 of 1,718 edges, those at which the shifted flops happened to give the gate an access enable
   * - ``no_macros``
     - every SRAM instance removed
     - no SRAM found in the netlist, although every chain shifts
   * - ``no_bvalid_reset``
     - the reset of ``axi_bvalid`` removed
     - ``axi_bvalid`` unknown from 6.5 ns, the AXI readies unknown from 18.7 ns, and no response to the access
   * - ``no_trk_ready_reset``
     - the reset of ``trk_ready`` removed
     - ``trk_ready`` unknown through the power-up reset

The unedited copies (case ``good`` in each folder) pass. Run V2, ``make test-scan-sim`` at commit 1b207a8 on copies of the routed netlist of run V1, ended in 6 passed, 0 failed. Before the routed form was added to ``make_case.py``, ``cut_output`` left ``scan_out[9]`` undriven in the routed netlist instead of tied to 0, and failed for that reason rather than the expected one.

The capture and the functional paths in scan mode are not simulated. The simulation has no delays, so an SRAM clock pin is seen to receive each shift edge, but not the edge's width or its timing against the gate.

Eight-slot derivative
---------------------

The eight-slot derivative (Vertex selector specification, section Eight-slot derivative) is verified with release 1.1's testbench and generator and ``s8/slots.patch`` on top, in the source copy that ``make s8-source`` writes under ``build/s8/src``. The patch sets the default of ``SEED_SLOTS`` to 8 in the RTL and of ``--seed-slots`` in the generator, and points the default of ``+cases`` at ``build/s8/src/tests/cases``. The other patches of ``s8/`` follow it in name order. ``s8/bench_accept_veto.patch`` adds three ``ACCEPT_VETO`` cases to ``axi`` and ``reset_axi`` and the testbench operations they need (section ACCEPT_VETO cases below), and ``s8/bench_latency_clear.patch`` changes only the ``LATENCY_MAX`` clears that the generator writes into ``axi`` (section Coverage and mutants below). Neither changes the RTL. The runs keep their names, stimulus and checks, and their expected decisions come from the model at eight slots. ``s8/design.json`` gives sign-off the same eleven runs, and ``signoff/vertex_selector_s8.toml`` is the derivative's configuration.

Run F8 was made from the derivative's files of commit 8793bd2, before the second patch. Run F9 was made at commit 8f3fb2d with the second patch and the ``make bench-mutants-s8`` target added, and repeated the bench, sign-off's function groups and the list of ``make bench-mutants``. Run F10 was made at commit 32bebf5 with ``s8/bench_accept_veto.patch``, the derivative's own bench-mutant list ``s8/bench_mutants.txt`` and its command in ``make bench-mutants-s8`` added, in the folder ``build/s8_bench``. It repeated the bench, both mutant lists and sign-off's function groups.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
     - Run
     - Time
   * - ``make bench-s8``
     - the eleven runs in Verilator, with the cases generated for eight slots
     - F8
     - 56 s with the build, 3.3 s for the runs
   * - ``make bench-s8``
     - the same, after a new source copy
     - F9
     - 63 s with the copy, cases and build, 5.1 s for the runs
   * - ``signoff run signoff/vertex_selector_s8.toml --only lock,design,bench,coverage,mutants -j 4``
     - sign-off's function groups, except gate-level simulation
     - F8
     - 464 s
   * - the same sign-off command
     - the same groups
     - F9
     - 493 s
   * - ``scripts/four_state.py --design s8/design.json``, with the simulator command of ``FOUR_STATE`` in ``flow/verify.mk``
     - the four-state reset simulation of the derivative's RTL
     - F8
     - 0.4 s
   * - ``scripts/bench_mutants.py tests/cases/bench_mutants/mutations.txt``, from ``build/s8/src``
     - the list of ``make bench-mutants`` on the derivative's RTL and cases
     - F8
     - 264 s
   * - ``make bench-mutants-s8``
     - the same list, by a target of ``flow/s8.mk`` with its output in ``build/s8/bench_mutants``
     - F9
     - 138 s
   * - ``make bench-mutants-s8`` with ``S8_PATCHES`` set to release 1.1's patches and ``s8/slots.patch``, in a folder of its own
     - the same list on a copy without ``s8/bench_latency_clear.patch``
     - F9
     - 200 s, with the copy and cases
   * - ``make bench-s8 S8_DIR=build/s8_bench``
     - the eleven runs with the ``ACCEPT_VETO`` cases
     - F10
     - 91 s with the copy, cases and build, 4.7 s for the runs
   * - ``make bench-mutants-s8 S8_DIR=build/s8_bench``
     - the list of ``make bench-mutants``, then ``s8/bench_mutants.txt``
     - F10
     - 267 s
   * - the same target with ``S8_PATCHES`` set to release 1.1's patches, ``s8/slots.patch`` and ``s8/bench_latency_clear.patch``, in ``build/s8_bench/before``
     - both lists on a copy without ``s8/bench_accept_veto.patch``
     - F10
     - 155 s, on a copy made earlier from the same patches
   * - the sign-off command with ``--out build/s8_bench/signoff_function``, after ``make s8-source`` and ``make s8-cases`` had refreshed ``build/s8/src``
     - sign-off's function groups
     - F10
     - 507 s

Bench
~~~~~

Every run passes in F8, F9 and F10. The table gives F8's figures. F9 gave the same for every run but ``axi``, and F10 for every run but ``axi`` and ``reset_axi``.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Decisions
     - Vetoed
     - Figures
   * - ``workload``
     - 15,813
     - 48
     - 0
     - ``cycles_per_event`` 112.00, ``latency_cycles`` 180
   * - ``random``
     - 58,577
     - 156
     - 0
     - ``latency_cycles`` 180
   * - ``reset_core``
     - 13,667
     - 15
     - 1
     -
   * - ``reset_seed``
     - 13,119
     - 16
     - 1
     -
   * - ``reset_axi``
     - 11,585, in F10 13,377
     - 8, in F10 12
     - 0, in F10 2
     -
   * - ``axi``
     - 20,845, in F9 24,197, in F10 31,237
     - 42, in F9 58, in F10 80
     - 4, in F10 14
     - ``latency_cycles`` 180
   * - ``worst_latency``
     - 11,373
     - 8
     - 0
     - ``latency_cycles`` 179
   * - ``far_vertex``
     - 13,981
     - 19
     - 0
     - ``latency_cycles`` 180
   * - ``outside``
     - 14,669
     - 31
     - 0
     - ``latency_outside_cycles`` 270
   * - ``pairing``
     - 16,291
     - 31
     - 0
     -
   * - ``keep_format``
     - 16,769
     - 31
     - 4
     - ``latency_cycles`` 180

The worst latency inside the condition is 180 cycles against the bound of 192, and ``worst_latency`` gives 179. The 180 cycles are 28 above the 152 of release 1.1 at five slots, which is the difference between Tf = 100 and Tf = 72 in the Vertex selector specification, section Latency and throughput. The smallest spacing of successive L in ``workload`` was 102 cycles, or Tf + 2, and no decision there waited for the fit engines. The table write and read behind full track traffic in ``axi`` were answered 24 and 26 cycles after their handshakes, each with one cycle of ``trk_ready`` low, in both runs. F9's ``axi`` has eight more pairs of events, one for each added ``LATENCY_MAX`` clear.

F10's vetoed decisions were counted from its logs, taking for each decision with a choice the word that came. The 4 given for ``axi`` in F8 is the generator's count of vetoed expected words, which counts every word of a choice. In F10 the first 58 decisions of ``axi``, those of F9's script, hold 3 vetoed decisions, and the generator's count for the whole run is 21.

ACCEPT_VETO cases
~~~~~~~~~~~~~~~~~

Release 1.1's runs leave out three orders of ``ACCEPT_VETO`` that the Vertex selector interface states: a write performed at the edge that loads a decision (Design review, VR-3), a write while an event's fit rounds run (VR-4), and a write left unanswered by ``rst_axi_n`` (VR-8). ``s8/bench_accept_veto.patch`` adds a case for each, the first two at the end of ``axi`` and the third at the end of ``reset_axi``, so the derivative keeps its eleven runs. Every event in these cases has ``seed_overflow`` as its only flag and passes without a mask, so mask bit 1 alone decides whether it is vetoed. The generator writes the decision of the event that meets the write under the old and under the new mask, and the testbench keeps which of the two words came and judges it.

The patch gives the testbench five script operations.

.. list-table::
   :header-rows: 1

   * - Operation
     - Action
   * - ``b_ready``
     - sets ``axi_bready``. A B response is taken only while it is high.
   * - ``write_noted``
     - a write whose handshake and response cycles the testbench keeps
   * - ``reset_write``
     - an ``rst_axi_n`` pulse, with a write offered a given number of core cycles after the operation begins
   * - ``read_either``
     - a read that must return one of two values, and the testbench keeps which
   * - ``check_choice``
     - judges the word that a decision with a choice took, against the noted write or against the last ``read_either``

An ``rst_axi_n`` pulse now also gives up an access accepted while the reset takes hold, and not only one open when it asserts.

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Case
     - Run
     - Stimulus
     - Check
   * - write during the rounds (VR-4)
     - ``axi``
     - four events, each with a mask write 100 or 130 core cycles after its last track beat, the mask going from 0 to 0x02 and back at each delay, and ``STATUS`` read after the write's response. The next event's tracks are held until that response.
     - ``STATUS`` bit 5, fit busy, is set. The event may take either mask and the next event must take the new one. After each step ``VETOES`` and the other counters must equal the testbench's counts from the words.
   * - write at the decision's edge (VR-3)
     - ``axi``
     - seven events, each with a mask write 174 to 178 core cycles after its last track beat and the event's start moved by one cycle, so that the decision comes from 4 core cycles after the write's handshake to 1 cycle before it. The mask alternates between 0 and 0x02, and the next event is held as in VR-4.
     - A decision seen at most two core cycles after the handshake must take the old mask. Later decisions may take either, and the next event must take the new one. The counters are checked as in VR-4.
   * - write across ``rst_axi_n`` (VR-8)
     - ``reset_axi``
     - four mask writes, the mask going from 0x0A to 0x21 or back, each with ``axi_bready`` low: one accepted about six core cycles before an ``rst_axi_n`` pulse, and three offered 0, 2 and 4 core cycles after the pulse's operation begins. ``axi_bready`` rises as the reset ends, and a read of ``ACCEPT_VETO`` is offered in the first cycle after it. An event with ``seed_overflow`` follows.
     - No B response comes. The read is answered OKAY with the old or the new mask, ``CHI2_MAX`` and ``VETOES`` keep their values, and the event is decided with the mask that was read back.

The rule of VR-3 needs no knowledge of the loader's timing. The testbench sees a decision one core cycle after the edge that loaded it, and the first core edge after the handshake is the earliest that can perform the write, since every input is registered at its pin. A decision seen two cycles after the handshake was therefore loaded at that edge or before it, and the interface's collision table gives it the old mask in either case. In the RTL the loader performs a register write at exactly that edge, so the two steps whose decision came two cycles after the handshake met the write in the decision's own cycle.

Every step passed in F10.

.. list-table::
   :header-rows: 1

   * - Case
     - Write
     - Decision after the write's handshake
     - Mask taken
   * - VR-4
     - 100 cycles after the last track beat, to 0x02 and to 0
     - 77 cycles, 73 after the response
     - new, in both steps
   * - VR-4
     - 130 cycles after the last track beat, to 0x02 and to 0
     - 47 cycles, 43 after the response
     - new, in both steps
   * - VR-3
     - 174 to 178 cycles after the last track beat
     - 4 and 3 cycles
     - new
   * - VR-3
     - the same
     - 2 cycles (two steps), 1, 0 and -1 cycles
     - old

.. list-table::
   :header-rows: 1

   * - VR-8 write
     - Handshake
     - ``ACCEPT_VETO`` read back
   * - 0x0A to 0x21
     - before the reset, its response waiting for ``axi_bready``
     - 0x21, new
   * - 0x21 to 0x0A
     - at the second core edge after ``rst_axi_n`` fell
     - 0x0A, new
   * - 0x0A to 0x21
     - at the fourth
     - 0x0A, old
   * - 0x21 to 0x0A
     - at the sixth
     - 0x21, old

In all eight steps of VR-3 and VR-4 the next event took the new mask, and in all four of VR-8 the event took the mask read back. No response came to any of the four writes. The VR-8 steps thus give both outcomes that the interface allows, a write performed with its response lost and a write not performed.

Each case has a line in ``s8/bench_mutants.txt``, which ``make bench-mutants-s8`` runs after release 1.0's list. F10 caught all three, and the same target on a copy without the patch missed all three and failed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 46 12

   * - Line of ``s8/bench_mutants.txt``
     - Case
     - Result in F10
     - Without the patch
   * - the decision word loaded at the edge of a mask write takes the new mask (``register_file.sv``)
     - VR-3
     - caught by ``axi``, ``op 522 (0x23 at 0x0000): decision 70 came 2 cycles after the handshake of the mask write with the new mask``
     - ``axi`` passed
   * - ``dec_vetoed`` takes the mask of the event's first round and the word that of its decision (``pair_selector.sv``)
     - VR-4
     - caught by ``axi``, ``op 423 (0x0b at 0x0040) read 0x00000004, expected 0x00000005 under mask 0xffffffff``
     - ``axi`` passed
   * - a write response waiting for ``axi_bready`` outlives ``rst_axi_n`` (``axi_lite_slave.sv``)
     - VR-8
     - caught by ``reset_axi``, ``B response 0x0 with no write open``
     - ``reset_axi`` passed

The first mutant failed exactly the two steps whose decision came two cycles after the handshake, the second the ``VETOES`` reads after the first and third steps of VR-4 and after the first step of VR-3, and the third the two steps in which the write had been performed. After a step that clears the mask, the second mutant counts a veto that the word does not show, which cancels the earlier difference, so its failures follow the steps that set the mask.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The three sign-off runs ended in ``SIGNOFF PARTIAL`` with all five groups passed. Their bench groups gave the figures of section Bench.

.. list-table::
   :header-rows: 1

   * - Check
     - F8
     - F9
     - F10
   * - lines
     - 100% (881 of 881)
     - 100% (881 of 881)
     - 100% (881 of 881)
   * - branches
     - 99.7% (338 of 339)
     - 100% (339 of 339)
     - 100% (339 of 339)
   * - mutants over all modules
     - 30 of 30 caught, one set aside as an address bit of a curvature table
     - 30 of 30 caught, the same one set aside
     - 30 of 30 caught, the same one set aside
   * - mutants in control logic
     - 20 of 20 caught, one more proved equivalent
     - 20 of 20 caught, the same one proved equivalent
     - 20 of 20 caught, the same one proved equivalent

F10 drew the same 50 mutants as F9. The new cases add no line or branch to the count, since F9 already reached every one.

The branch that F8 did not reach is the clear of ``LATENCY_MAX`` in the very cycle of a decision (``register_file.sv``, line 259). A clear reaches the core only in every other core cycle, since the AXI4-Lite slave runs on ``clk_axi``, and in these runs always in an odd one. The eight clears of ``axi`` step one cycle at a time, and the second event's start alternates by one cycle to move its decision between the two parities, but the seed clock's phase moves that decision by a cycle too. A probe outside the repository printed the core cycle of each clear. At eight slots the clears came 3, 2, 2 and 1 cycles before the decision and 1, 1, 2 and 4 cycles after it, so none met it. On release 1.0 at five slots two of them did. For the same reason, ``axi`` in F8 did not catch the first line of the ``make bench-mutants`` list, which keeps the larger of the old maximum and the decision's field in the clear's cycle.

``s8/bench_latency_clear.patch`` therefore runs each of the eight delays once with each start of the second event, which gives sixteen clears in ``axi``. In F9 nine of them met a decision between their handshake and their response and read back its field (175), and the other seven read 0. Two of the nine, the eighth and the tenth, met the decision in its own cycle, as the mutant run below shows. Sign-off's coverage check then reached every branch, and ``make bench-mutants-s8`` caught every line of the list.

.. list-table::
   :header-rows: 1

   * - Line of the list
     - Run
     - Result in F9
   * - ``LATENCY_MAX`` clear keeps the larger value
     - ``axi``
     - caught, ``op 321 (0x0b at 0x0034) read 0x000000b4, expected 0x00000000 or one of '{'haf}``
   * - a split write cut by ``rst_core_n`` left unanswered
     - ``reset_core``
     - caught, ``op 70 (0x06 at 0x0000) answered 0x0, expected 0x2``
   * - every answered write marking the next one as failed
     - ``reset_core``
     - caught, ``op 72 (0x01 at 0x0010) answered 0x2, expected 0x0``
   * - pending half held for one cycle
     - ``outside``
     - caught, decision 1 with the fields of the next event
   * - bundle write gates open
     - ``workload``
     - caught by the SRAM model at the first clock edge without a write

F8 caught the last four lines with the same reports and missed the first. In F9 ``make bench-mutants-s8`` also ran on a source copy without the second patch, in a folder of its own, where it caught four of the five lines, missed the first again and failed. With the patch the mutant fails ``axi`` at the eighth and tenth clears, which read back the 180 held before the clear where 0 or the decision's 175 was expected::

   BENCH FAIL test=axi cycle 18761: op 321 (0x0b at 0x0034) read 0x000000b4, expected 0x00000000 or one of '{'haf}
   BENCH FAIL test=axi cycle 19601: op 337 (0x0b at 0x0034) read 0x000000b4, expected 0x00000000 or one of '{'haf}

In F10 the five lines were caught again with the same reports, since the new cases come after the steps at which those runs fail.

Survivor 23 at eight slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw at eight slots holds the same mutant under the same number, and ``reset_core`` catches it in F8 and again in F9::

   23,all,caught,test=reset_core,"../../var/cache/glassfish/build/s8/src/rtl/cone_gather.sv:514: u_cone_gather.pending_half stuck at 0 in 'if (last_queued && !fit_free) begin', in the logic of u_cone_gather.pending_half"

In F10 sign-off named ``outside``, another of the four runs that fail with it.

Sign-off names one run that failed. In F8 every run was then repeated on sign-off's mutant build with this mutant switched on (``+signoff_mutant=23``), and without it, where all eleven passed.

.. list-table::
   :header-rows: 1

   * - Run
     - With mutant 23
     - First report
   * - ``reset_core``
     - fails
     - decision 9 came with event 0x20 in place of 0x1f, then a latency of 260 cycles at the pins
   * - ``axi``
     - fails
     - decision 15 came with event 0x69 in place of 0x6a, then the watchdog
   * - ``outside``
     - fails
     - decision 1 came with event 0x0c in place of 0x0b, then the watchdog
   * - ``pairing``
     - fails
     - decision 1 came with event 0x16 in place of 0x15, then the watchdog
   * - the other seven
     - pass
     -

At eight slots an event that finishes gathering while the fit engines are busy waits more than one cycle, and a fit that should read bundle half 1 then reads half 0. This confirms the claim of section Not covered that the mutant is caught at eight slots. It says nothing new about five slots.

Four-state reset
~~~~~~~~~~~~~~~~

The derivative's RTL passes in F8. No control output is unknown once its reset has acted, in the 411 core cycles of the run. The listed outputs are those of release 1.0, unknown until their first response or decision.

.. list-table::
   :header-rows: 1

   * - Output
     - Unknown samples
     - First at
   * - ``axi_bresp``
     - 161
     - 6.525 ns
   * - ``axi_rdata``, ``axi_rresp``
     - 165
     - 6.525 ns
   * - ``dec_data``
     - 408
     - 3.480 ns

Not run
~~~~~~~

Run F8 left out gate-level simulation, equivalence and every check of a layout, and with them the scan shift simulation and the four-state run of a netlist. The bench was not run in the four-state simulator at eight slots, and ``make bench-wrong`` was not repeated on the derivative's cases. The four-state cases of ``tests/cases/four_state`` were not run on the derivative. Run F9 repeated only the bench, sign-off's function groups and the list of ``make bench-mutants``, so the four-state reset run and the repetition of every run with mutant 23 are F8's alone. Run F10 repeated the same and added the derivative's list. The ``ACCEPT_VETO`` cases were not run in the four-state simulator, and they are not in the benches of release 1.0 or 1.1. ``four_state.py --replace`` compares a source's resolved path with the unresolved paths of the design description, so it cannot replace a file under ``build/``, which is a link.

1.25 GHz speed grade
--------------------

Release 1.5 is the eight-slot derivative with ``clk_core`` at 800 ps and ``clk_axi`` at 1,600 ps. Its RTL is release 1.4's patched copy, which ``make s8-1250-source`` copies to ``build/s8_1250/src`` with the patches of ``s8/s8_1250`` on top. The three patches mend release 1.4's departures from the specification at the ports (section Port mends of release 1.5), and the testbench is release 1.4's. It is verified with release 1.2's locked testbench, cases and bench-mutant list, unchanged, at the speed grade's clocks, and with the port benches of ``tests/unit``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Testbench runs
     - Unit benches of the seed link and FIFO
   * - ``clk_core``
     - 0.8 ns (``+period_ns=0.8``)
     - 800 ps (``--core-period-ps 800``)
   * - ``clk_axi``
     - 1.6 ns, ``clk_core``/2 in phase
     - not used
   * - ``clk_seed``
     - 1.28 ns, fixed in the testbench
     - 1,280 ps in the nominal phases, other periods where the bench sweeps them

Run F11 was made at commit 4a84f91 with the period option of the unit runner added. Release 1.4's bench was run beside it at 0.8695 ns for comparison.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
     - Result
     - Time
   * - ``make bench-s8-1250``
     - the eleven runs on the release 1.5 RTL at 0.8 ns
     - 11 of 11 pass
     - 31 s with the build, 7.1 s for the runs
   * - ``make bench-s8-cg``
     - the eleven runs on the release 1.4 RTL at 0.8695 ns
     - 11 of 11 pass
     - 31 s with the build
   * - ``make bench-mutants-s8-1250``
     - every line of ``s8/bench_mutants.txt`` applied to the release 1.5 RTL, at 0.8 ns
     - 3 of 3 caught
     - 79 s
   * - ``make signoff-s8-1250-function``
     - sign-off's lock, design and bench groups on release 1.5
     - SIGNOFF PARTIAL, lock 3 of 3, design 14 of 14 and bench 16 of 16 items passed
     - 31 s
   * - ``signoff run signoff/vertex_selector_s8_1250.toml --only coverage,mutants --out build/signoff/s8_1250_cov -j 4``
     - coverage and mutants on release 1.5
     - SIGNOFF PARTIAL, both groups passed
     - 547 s
   * - ``make unit-s8-1250``
     - ``seed_link_tb`` (three seeds) and ``seed_fifo_tb`` (two seeds) at 800 ps in Verilator, ``fit_engine_tb`` (two seeds) in the four-state simulator
     - all pass
     - 12 s
   * - ``make unit-s8-1250-bad``
     - the six broken copies of ``tests/cases/unit/mutations_s8_cg.txt`` on the release 1.5 RTL, the seed FIFO's at 800 ps
     - 6 of 6 caught
     - 23 s
   * - ``make unit-s8-cg``, ``make unit-s8-cg-bad`` and ``run_unit.py`` as ``make unit`` runs it
     - release 1.4's and release 1.0's unit runs after the option was added
     - all pass and 6 of 6 caught, with output identical to that of the runner before the change
     - 16 s and 22 s for release 1.4's

Bench
~~~~~

Sign-off's bench check confirmed that the runs applied 0.8, 1.6 and 1.28 ns, and its figures are ``bench_latency_cycles`` 180 (``bench_min_latency_cycles`` 178, ``bench_max_latency_cycles`` 180), ``bench_cycles_per_event`` 112 and ``bench_latency_outside_cycles`` 270.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 at 0.8695 ns
     - Release 1.5 at 0.8 ns
   * - ``workload``
     - 15,813 cycles, latency 178 to 180, ``cycles_per_event`` 112.00, ``latency_cycles`` 180
     - the same
   * - ``random``
     - 58,577 cycles, latency 178 to 180
     - the same
   * - ``reset_core``
     - 13,667 cycles
     - the same
   * - ``reset_seed``
     - 13,119 cycles
     - 13,123 cycles
   * - ``reset_axi``
     - 13,377 cycles
     - the same
   * - ``axi``
     - 31,237 cycles, latency 178 to 180
     - 31,239 cycles, latency 178 to 180
   * - ``worst_latency``
     - 11,373 cycles, latency 178 to 179, ``latency_cycles`` 179
     - 11,375 cycles, latency 178, ``latency_cycles`` 178
   * - ``far_vertex``
     - 13,981 cycles, latency 180
     - the same
   * - ``outside``
     - 14,669 cycles, ``latency_outside_cycles`` 270
     - the same
   * - ``pairing``
     - 16,291 cycles
     - 16,299 cycles
   * - ``keep_format``
     - 16,769 cycles, latency 180
     - the same

Both bounds still hold at 0.8 ns. The worst latency inside the condition is 180 cycles, 12 below the bound of 192 as in release 1.4, and ``workload`` decides its 48 events at 112.00 cycles per event, the rate at which it offers them. In time, 180 cycles are 144.0 ns against a bound of 153.6 ns, and 112 cycles are 89.6 ns of the slice's 100 ns. The smallest spacing of successive L in ``workload`` stays 102 cycles.

Only the runs that depend on the phase of ``clk_seed`` changed. The testbench keeps ``clk_seed`` at 1.28 ns, and at 0.8 ns the two clocks stand in the exact ratio 8 to 5. A rising edge of ``clk_seed`` then comes only 74, 234, 394, 554 or 714 ps after a core edge, where at 0.8695 ns (870 ps at Verilator's 1 ps resolution) it steps through 87 phases 10 ps apart. The crossing of an event's last seed into the core depends on that phase, and in ``worst_latency`` the events that took 179 cycles took 178. ``reset_seed`` and ``pairing`` reach their resets 2 to 4 cycles later, and one more of the sixteen ``LATENCY_MAX`` clears of ``axi`` met a decision (10 against 9). Every decision word and every AXI4-Lite response was checked as before.

Each line of ``s8/bench_mutants.txt`` still applies to the release 1.5 RTL, and each fails its run at 0.8 ns with the report that run F10 gave.

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - First report in F11
   * - decision loaded at the edge of a mask write takes the new mask (``register_file.sv``)
     - ``axi``
     - ``op 522 (0x23 at 0x0000): decision 70 came 2 cycles after the handshake of the mask write with the new mask``
   * - ``dec_vetoed`` takes the mask of the first round (``pair_selector.sv``)
     - ``axi``
     - ``op 423 (0x0b at 0x0040) read 0x00000004, expected 0x00000005 under mask 0xffffffff``
   * - a write response waiting for ``axi_bready`` outlives ``rst_axi_n`` (``axi_lite_slave.sv``)
     - ``reset_axi``
     - ``B response 0x0 with no write open``

Unit benches at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

``seed_link_tb`` and ``seed_fifo_tb`` take their core half period from the parameter ``CORE_HALF`` (0.43475 ns by default, a period of 870 ps at the 1 ps resolution) and their seed half period from the variable ``seed_half`` of ``seed_link_harness.svh`` (0.64 ns, changed by the benches in their swept phases). ``run_unit.py --core-period-ps P`` builds them with ``CORE_HALF`` at P/2. It refuses any other bench and the four-state simulator, and a bench without the parameter fails its build. Without the option the Verilator command and every line of output are those of the runner before the change. A probe outside the repository, built with the runner's Verilator command, counted 1,250 core edges of ``seed_link_tb`` in 1,000 ns with ``CORE_HALF`` at 0.4 ns and 1,149 with its default.

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.4, 869.5 ps
     - Release 1.5, 800 ps
   * - ``seed_link_tb``, seeds 1, 2 and 3
     - pass, 1,084, 1,077 and 1,081 lists checked
     - pass, 1,095, 1,081 and 1,095 lists checked
   * - ``seed_link_tb``, crossing from the last beat to the store in the nominal phase
     - 3 to 4 core cycles
     - 3 to 4 core cycles
   * - ``seed_fifo_tb``, seeds 1 and 2
     - pass, 1,583 words read and 192 lists checked
     - the same
   * - ``fit_engine_tb`` four-state, seeds 1 and 2
     - pass, 400 rounds
     - the same, at the bench's own clock

The four broken copies of the seed FIFO fail at 800 ps at the same words as at 869.5 ps, word 151 for the survivor of sign-off's mutant check and words 12, 16 and 9 for the other three, and the two copies of the fit engine fail at both seeds (295 and 304 errors, and 9 at each seed). The fit engine has one clock, so its period only scales time in a simulation without delays, and it keeps its own.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - F11
   * - lines
     - 100% (889 of 889)
   * - branches
     - 100% (339 of 339)
   * - mutants over all modules
     - 29 of 30 caught, one more set aside as an address bit of a curvature table
   * - mutants in control logic
     - 20 of 20 caught, one more proved equivalent

The survivor is release 1.4's, ``u_seed_link.write_pointer[2]`` stuck at 1 in the enable of word 7's clock gate (``seed_link.sv``, line 75). The locked bench lets it through, and ``seed_fifo_tb`` catches it at 800 ps as the first line of ``make unit-s8-1250-bad``.

Not run
~~~~~~~

At F11 release 1.5's RTL was release 1.4's, so no equivalence run was needed. Run F11 left out gate-level simulation, the netlist and layout checks (equivalence of the netlist, the four-state reset run, the scan shift simulation), ``make bench-wrong``, the bench in the four-state simulator and release 1.0's list of ``make bench-mutants``, which ``make bench-mutants-s8-1250`` does not run. ``fit_engine_tb`` was not run in Verilator by the targets. Run once by hand on the release 1.5 RTL (``run_unit.py --rtl build/s8_1250/src/rtl --bench fit_engine_tb``), it fails as on release 1.4, at the assertion ``entries_in_window`` of ``fit_engine.sv`` after 11 ns, since it drives its inputs at the clock edge. Its four-state runs stand for it.

The misses of F11 are the mutant survivor named above, which the locked bench does not catch, and ``fit_engine_tb`` in Verilator. Every other run passed.

Port mends of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's RTL, which release 1.5 took over, departs from the specification at the ports in two cases, and its macro models in one. Each has a patch of its own in ``s8/s8_1250``, and each has a bench in ``tests/unit`` that drives the block at its pins only and fails on release 1.4's RTL.

.. list-table::
   :header-rows: 1

   * - Patch
     - Rule
     - Bench and its case
   * - ``decision_hold.patch``
     - ``dec_data`` holds its last value while ``dec_valid`` is low (interface, section Decision output)
     - ``decision_hold_tb``: a decided event, then ``rst_core_n`` asserted at 13 offsets from 9 cycles before to 3 cycles after the edge that would load the next decision, each with its own reset and a fresh event; ``dec_data`` may change only with ``dec_valid``, and the first event after each reset carries ``reset_error``
   * - ``latency_wait.patch``
     - ``latency`` counts from the later half and saturates at 1023 (specification, sections Decision word and Latency and throughput), for a wait of any length
     - ``latency_wait_tb``: the list first by 1,000 to 12,300 cycles (18 waits), the tracks first by 1,000 to 9,000 (12 waits), each equal to its 100-cycle reference; an event without a list for 500 to 9,000 cycles (10 waits), 1023 with ``late`` past 1,023 cycles; ``LATE`` and ``LATENCY_MAX`` against the expected counts
   * - ``macro_gate_mode.patch``
     - in ``shift`` every clock gate passes its clock through its test enable (specification, sections Clocks and modes and Test)
     - ``shift_clocks_tb``: power-up with the three resets, then every clock at 10 ns with ``scan_en`` at 1 for 400 cycles and no plusarg

The stamps of the track slots and seed store halves are 12 bits and free running. Each stamp is now marked aged once it is 1,024 cycles old. The gatherer takes the stamp that is not aged as the later one and orders two fresh stamps by their difference, and the selector saturates the field on the aged flag. A fresh stamp is under 1,025 cycles old when gathering starts, and no event spends more than a few hundred cycles from there to its decision, so the difference at the decision stays below 4,096. ``dec_data`` now loads only outside reset. ``dec_vetoed``, the other register that loads on the same strobe, keeps its load, because only the ``VETOES`` counter reads it and that counter's gate opens with ``dec_valid``.

Run F12 was made at commit 03102a4 with ``make port-tests-s8-1250``, ``make port-tests-s8-1250-unmended``, ``make port-tests-s8-1250-bad``, ``make bench-s8-1250``, ``make bench-mutants-s8-1250``, ``make unit-s8-1250`` and ``signoff run signoff/vertex_selector_s8_1250.toml --only lock,design,bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Check
     - F12
   * - port benches on release 1.5's RTL
     - 3 of 3 pass: every case (a) gives 180, every case (b) 175, every case (c) past 1,023 cycles 1023 with ``late``; the reset sweep drops 7 events and decides 6 with ``dec_data`` steady while ``dec_valid`` is low; 400 shift cycles without an error
   * - port benches on release 1.4's RTL
     - 3 of 3 fail for their reasons: ``dec_data`` changed at offset -3, a register file model's ``wclk rose with wen_in low`` at the first shift edges, and a latency field of 1023 where 180 was expected for a list 2,101 cycles ahead
   * - a macro clock gate's enable tied to 1 in ``func``
     - caught by the model's own check (``clk rose with ce_in low``), while the shift bench's ``func`` run on the RTL passes
   * - the eleven runs of the locked bench at 0.8 ns
     - 11 of 11 pass, latency 180, 112 cycles per event, figures as in F11
   * - ``s8/bench_mutants.txt`` on the release 1.5 RTL
     - 3 of 3 caught
   * - unit benches at 800 ps
     - all pass
   * - lines and branches
     - 100% (903 of 903) and 100% (347 of 347)
   * - mutants over all modules, in control logic
     - 29 of 30 caught (survivor 6, as in F11), 20 of 20 caught

A first version of the models' patch left the enable undriven where no wrapper binds it. Sign-off's mutant benches flatten the design and start from all ones, so the model read its gates as in test mode, and a write gate of a bundle register file held open (mutant 8) survived. With the enable declared 0 it is caught again.

Release 1.5's RTL is not proved equivalent to release 1.4's, from which it now differs by design at ``dec_data`` under ``rst_core_n`` and in the ``latency`` field after long waits. The equivalence of its routed netlist with its own RTL is a project check. The port benches run in Verilator only, not in the four-state simulator. ``shift_clocks_tb`` checks that the shift edges run clean and that ``scan_out`` stays 0, as the RTL ties it before the chains are stitched, not the chain contents, which the scan shift simulation of the netlist checks. The gate-level scan shift simulation keeps ``+macro_idle_clocks``, because a netlist has no wrapper to hand the models the test enable.
