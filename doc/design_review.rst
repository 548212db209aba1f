Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second review of the plan later added cases R2-1 to R2-4. Each row gives the failing case, its severity, the fix and the test or run that covers it. The status column says whether that test or run has been made and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The latency table left out the last round's accumulate pipeline and the vertex depth, giving 190 to 195 cycles against 192.
     - high
     - Engines read both bundles side by side in the first six cycles of a round, so the sums close inside it. Round 1 starts one cycle after the last matches enter the queues, with reads trailing the in-order drain. Budget 185.
     - bench run ``worst_latency``; RTL assertion that no bundle entry is read before it is written
     - bench ``worst_latency`` passes at 151 cycles (SEED_SLOTS = 5) and 179 (8). The assertion ``read_after_write`` in the gatherer holds in every run and was seen to fire with round 1 moved one cycle early.
   * - DR-2
     - chi-square as S2 - z_vertex S1 cancels. Twelve unit-weight tracks at 99.0 and 101.0 mm give an error of 6,000 against a true value of 1,200.
     - high
     - chi-square = (S0 S2 - S1^2) r(S0), with an exact subtraction.
     - bench run ``far_vertex``; model test against exact arithmetic
     - ``far_vertex`` passes bit-exactly (chi2 4799 against the exact 4800 for the twelve tracks at 99.0 and 101.0 mm). The model's tests hold 400 random bundles to the exact rational values.
   * - DR-3
     - The centre region was overfull, at about 107% before hold buffers.
     - high
     - Regions sized from their contents at 63%.
     - first placement: utilization per region, layout picture
     - first placement (run P2): 63.1% at the floorplan, centre 62.7% and lane regions 69% after placement.
   * - DR-4
     - ``seed_ready`` stayed high during ``rst_core_n``, so a whole seed list could be accepted and lost.
     - high
     - ``seed_ready`` is low while either reset is active. Both resets reach both seed FIFO domains, and either clears both pointers.
     - bench runs ``reset_core`` and ``reset_seed``
     - ``reset_core`` and ``reset_seed`` pass, with readies checked low during each reset.
   * - DR-5
     - An AXI table read pending across ``rst_axi_n`` returned table data for a later register read, and one pending across ``rst_core_n`` never completed.
     - high
     - SLVERR for accepted accesses on ``rst_core_n``. The loader cancels the slave's pending access on ``rst_axi_n``.
     - bench runs ``reset_axi`` and ``reset_core``
     - ``reset_axi`` and ``reset_core`` pass.
   * - DR-6
     - After ``rst_core_n`` the tail of an interrupted event was decided as a whole event without an error bit.
     - high
     - The first track event and the first seed list after the reset are taken as partial and carry ``reset_error``.
     - bench run ``reset_core``
     - ``reset_core`` passes.
   * - DR-7
     - With events 112 cycles apart a late seed list makes the next event wait for the engines, giving 205 to 215 cycles.
     - medium
     - The latency condition is stated on the spacing of successive L, and the decision word carries the measured latency.
     - bench runs ``workload`` (inside the condition) and ``outside``
     - ``workload`` passes (worst 152 cycles at 5 slots, 180 at 8) and ``outside`` prints 172 as ``latency_outside_cycles``.
   * - DR-8
     - One bank of four-momentum sums was overwritten by the next event's gather while rounds 4 to 7 still used it.
     - medium
     - Two banks of sums, selected with the bundle half.
     - bench run ``workload``, every decision compared with the model
     - ``workload`` passes with every decision equal to the model's.
   * - DR-9
     - The bundle entry's pT and d0 had no reader.
     - medium
     - The record carries pT, and the engine finds each bundle's leading track and its d0.
     - mutants in the leading-track logic; bench case with the leading track not first
     - ``far_vertex`` has the leading track away from entry 0. Leading-track mutants were not among those drawn.
   * - DR-10
     - SEED_SLOTS of 5 or 7 fitted only part of the pairs.
     - medium
     - floor(SEED_SLOTS/2) engines, and SEED_SLOTS rounds with a bye for an odd count.
     - ``make bench-sizes`` at 4, 5, 7 and 8
     - ``make bench-sizes`` passes every run at 4, 5, 7 and 8.
   * - DR-11
     - Hold buffers at macro inputs did not fit the 6 um channels, and channel rows got no taps.
     - medium
     - Write masks tied high, channels of at least 8 um, taps placed by script, SRAM clock pins on the register tree.
     - first placed and routed run: hold buffer count, channel utilization, tap check of the early sign-off run
     - first routed run: 3,686 hold cells at the fast corner and 0 router violations. The early sign-off run passes the tap check.
   * - R2-1
     - A reset that loses one half of an event leaves the other half waiting, and the track buffer can fill for good.
     - high
     - Pairing by event number retires the older half: a track event older than the next seed list is decided with ``missing_seeds``, and a seed list older than the next track event is discarded.
     - bench runs ``pairing`` and ``reset_seed``
     - ``pairing`` and ``reset_seed`` pass.
   * - R2-2
     - With late seeds the gatherer could write a bundle half and sum bank that the previous event's fit still read.
     - high
     - An event is gathered only when its half and sum bank are free, that is once the decision of the event that last used them has been sent, and the gatherer is idle.
     - bench run ``pairing``; RTL assertion on half allocation
     - ``pairing`` passes. The assertions ``half_free_at_start`` and ``write_to_own_half`` hold in every run.
   * - R2-3
     - Skew between the ``clk_core`` and ``clk_axi`` pins had no budget, so crossings between them could fail hold after a clean block sign-off.
     - medium
     - A 20 ps pin-to-pin skew budget is added to the setup and hold uncertainty between the two clocks, and the integration notes make it a chip requirement.
     - constraints; sign-off timing in ``func``
     - in the constraints. Whole sign-off timing in ``func`` is the test.
   * - R2-4
     - Partly filled beats below 256 tracks overflowed the 64 entries of a bank.
     - medium
     - Every beat but the last must have all four lanes, and the last is filled from lane 0. A violation sets ``track_format``, and the tracks of the first 64 beats are kept.
     - bench run ``keep_format``
     - ``keep_format`` passes (80 beats of three tracks give 192 stored tracks with ``track_format`` and ``track_overflow``).
