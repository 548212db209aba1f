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

Macro clock gates
-----------------

Gating each SRAM clock pin by its own access (``regfile_32x46``, ``regfile_128x64``, ``sram_256x32`` and ``sram_256x64``) changed the clock structure after the RTL freeze, so it was reviewed in the same way before the RTL was written. The review was given the specification, the interface and the change, and worked the cases below through it with the RTL, the kit's Liberty views, a prototype of the change run on the bench, and static timing of the synthesized netlist with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - MCG-1
     - Enable setup at the gate. The gate's clock pin sees the edge one gate delay (about 60 ps at SS for ICGx4 and x5) before the SRAM pin, and its enable setup is 50 to 86 ps. Each enable therefore loses about 60 to 86 ps against today's check at the SRAM pin. The bundle read enable, six gates deep from ``fit_step`` and ``fit_round``, is the tightest at 175 ps of slack before the change and about 110 ps after.
     - risk
     - none needed if the layout confirms it
     - setup of the 38 gate enables at SS after the clock tree and in ``signoff run --only timing``
     - Routed layout R9: worst enable setup at SS +104.3 ps (``g_slot[4]`` bundle read gate), read in a timing session with the extracted parasitics; sign-off run S3 ``slack`` passes.
   * - MCG-2
     - Gate sizes against the clock slew limit. Driving the 25 fF SRAM pin alone, ICGx1 to x3 give 202, 103 and 71 ps at TT against the 60 ps that the clock slew limit allows, and ICGx1 breaks the SRAM pin's 227 ps transition limit at SS.
     - high
     - The flow tries only ICGx4, ICGx5 and the x4 to x8 DC sizes for an SRAM gate.
     - CTS log, ``signoff run`` checks ``clocks`` and ``electrical``
     - The flow tries ICGx4 and up only. Sign-off run S3 passes ``clocks`` and ``electrical``.
   * - MCG-3
     - The clock-tree stage of the freeze would have resized the 38 new gates to ICGx4 and hung them on the register tree as ordinary sinks, so every SRAM would arrive at least 61 ps late at SS and 32 ps late at FF, adding that much hold need on 1,562 SRAM inputs.
     - high
     - Each SRAM gate leaves ``clk_core`` before tree building, moves beside its SRAM and takes the input and size that bring the SRAM pin closest to its leaf's registers at both corners, as the SRAM leaf buffers did before.
     - CTS log (distance of each gate from its leaf), routed clock report, hold cell count
     - R9's clock-tree stage places all 38 gates within 1.2 to 9.9 ps of their leaf's mean at SS and FF. The routed clock report puts every SRAM pin within 21.2 ps (SS) and 11.1 ps (FF) of ``clk_core``'s mean.
   * - MCG-4
     - Hold at the SRAM inputs. Every SRAM input has a flat 50 ps hold, plus 8 ps of uncertainty at FF, against data from leaf registers, so each ps that an SRAM lands late of its leaf adds a ps of hold need on its 40 to 80 inputs. The enables gain about 95 ps of hold margin at the gate.
     - medium
     - as MCG-3
     - hold at FF in the routed timing and in ``signoff run``
     - R9 routed hold at FF +6.0 ps in the flow with 3,813 hold cells (3,507 on R8); sign-off run S3 ``slack`` passes.
   * - MCG-5
     - Scan shift. With ``scan_en`` at 1 every gate passes the tester clock, the SRAMs are clocked as before, and their outputs reach only functional inputs of scan flops, so no X from an SRAM enters a chain.
     - none
     - none
     - scan shift simulation of the routed netlist
     - The scan shift simulation of the routed R9 netlist passes through all 20 chains in 1,718 shift cycles, and the four-state reset check passes on it.
   * - MCG-6
     - First access after each reset. The enables are cleared by ``rst_core_n`` within three core edges, and the gate's latch is refreshed while the clock is low, so its state is always defined and the first enabled edge after release passes. ``rst_axi_n`` reaches a lane table's enable only through the loader's pending request, and ``rst_seed_n`` reaches none.
     - none
     - none
     - bench runs ``reset_core``, ``reset_seed`` and ``reset_axi``, four-state reset check
     - Sign-off run S3 ``bench`` and ``gatesim`` pass, the three reset runs included.
   * - MCG-7
     - An AXI table load against a lane lookup. A table access is granted only in a cycle without a lookup, so the two enable terms never meet, and a load one cycle before a lookup is read by that lookup.
     - none
     - none
     - bench runs ``axi`` and ``reset_axi``
     - Sign-off run S3 ``bench`` passes ``axi`` and ``reset_axi``.
   * - MCG-8
     - Without an edge, an SRAM output now holds its last word, where the fakeram view went unknown after an edge without ``ce_in``. No consumer reads an SRAM output without a preceding enable, so no decision word changes.
     - none
     - none
     - the bench in both simulators
     - The eleven bench runs pass on the gated RTL in the project bench and in sign-off run S3 (``bench``, ``gatesim``).
   * - MCG-9
     - The equivalence check runs with glitches on clocks not looked for, so a plain AND in place of a gate would pass it.
     - medium
     - The clock-tree stage stops on an SRAM clock pin not driven by a clock gate, on a gate whose clock is not ``clk_core``, and on a gate whose test enable is not ``scan_en``.
     - the clock-tree stage's checks, equivalence of the routed netlist
     - The R8 and R9 clock-tree stages pass these checks, and the stage was seen to stop on a gate whose test enable reached ``scan_en`` through inverters it did not then follow. Equivalence of the routed R8 netlist passes.
   * - MCG-10
     - Power over the whole ``workload`` run credits the change with too much: the run spends its first 62% loading tables, so the gated SRAM clocks draw 19 mW averaged over it but 52 mW at sustained traffic.
     - medium
     - Power and drop are judged over the sustained traffic of ``workload``, from 8.7 to 13.3 us.
     - ``signoff run --only power,ir``
     - R8 with ``--only power,ir``: 104.8 mW and 1.32% / 1.45% over the traffic, 63.5 mW and 0.92% / 1.04% over the whole run (record Static IR drop).
   * - MCG-11
     - New mutants. An enable stuck at 1 changes nothing at the pins, because the SRAMs still see their enables, and a test enable stuck at 0 is invisible in functional runs.
     - medium
     - The wrappers assert that every gated edge carries an access.
     - ``signoff run --only mutants``, ``make bench-mutants``
     - Sign-off run S3's mutant check left survivor 8, the write gate of ``g_slot[4]``'s bundle memory with its enable at 1, because it compiles the wrappers' assertions out. The SRAM models now fail a run at a clock edge without an enable, and the next ``signoff run --only lock,design,bench,coverage,mutants`` (commit after 6bc387d) caught 29 of 30 mutants, survivor 23 alone left, and 20 of 20 in control logic. ``make bench-mutants`` shows ``workload`` failing with every write gate of ``regfile_32x46`` open. A test enable stuck at 0 was then seen by no bench. The scan shift simulation of the routed netlist now requires a shift edge at every SRAM clock pin, and fails on a netlist with one gate's test enable tied low (``make test-scan-sim``, verification run V2).

Accept veto
-----------

Release 1.1 adds ``ACCEPT_VETO`` and ``VETOES`` to the signed-off release 1.0 as an ECO on its routed database, so the change was reviewed in the same way. The review was given the release 1.1 specification and interface, the model, the RTL patch, the release 1.0 RTL and bench, and the ECO's hand-written logic with its tap and register tables as committed in 65ff5cf. It worked the cases below through the patched RTL and the ECO logic and ran the following to settle them. The release 1.1 bench ran on the patched RTL (``make bench-eco``, ``make bench-eco-wrong``) and on a copy of the release 1.0 RTL with the ECO logic joined at its taps, and release 1.0's bench ran on the patched RTL (``make bench-eco-on-1.0``). Yosys compared the joined copy with the patched RTL register by register. Synthesis mapped the ECO logic alone, and OpenSTA timed the mapped logic. Static timing in the router read the release 1.0 layout R10, rebuilt in the working build with R10's +19.0 ps setup at SS and +6.0 ps hold at FF, and the ECO layout E1 of the working build (80,560 cells, +15.1 ps and +6.0 ps). The scan shift simulation, the four-state reset check and a trace of the chains ran on E1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 14 16

   * - ID
     - Case
     - Severity
     - Fix or answer
     - Covered by
     - Status
   * - VR-1
     - Equivalence of the ECO logic with the patched RTL. Each function was worked through: the start of an access, the decode of 0x003C and 0x0040 from the held write or read address, byte strobe 0, the reset by ``rst_core_n`` alone ahead of a write, the flags of the half that ``result_half`` selects, the veto only at ``decide``, SLVERR only for a write to ``VETOES``, and read data OR-ed onto release 1.0's data, which is 0 at both addresses. No difference was found.
     - none
     - none needed
     - Yosys proof of the joined copy against the patched RTL; the release 1.1 bench on the joined copy; ``eco-equiv-final``
     - With every register cut, the next state of each register and every output, clock-gate pin and SRAM pin are equal in both (no counterexample). The joined copy brings out the old data inputs of ``dec_data[8]``, ``response_error`` and ``response_data`` in the mux-held form that R10 has, and the patched RTL's clock gate of ``ACCEPT_VETO`` was written as the enable it applies. Four one-line mutants of the ECO logic (halves swapped, strobe dropped, veto without ``decide``, no SLVERR at ``VETOES``) each gave a counterexample. The eleven release 1.1 runs pass on the joined copy. The equivalence checker's RTL-to-RTL run on the same pair ended without a verdict after 2,348 s (exit 2), and so did a direct proof of the routed ECO netlist against the patched RTL. ``make eco-equiv-final`` then proved it in two steps, the patched RTL's netlist against that RTL and the routed ECO netlist against that netlist, both equal, and the sign-off command's ``equiv`` and ``rtl`` checks of the ECO configuration passed (layout E1, run S5).
   * - VR-2
     - The two new addresses. In release 1.0, 0x003C lay in the register region with index 15 unmapped and 0x0040 outside every region, so both answered SLVERR with data 0 and a write changed nothing. In release 1.1 a read of either answers OKAY with the register's value, a write to 0x003C answers OKAY, and only a write to 0x0040 answers SLVERR. The request that every register read equal release 1.0's cannot hold at these two addresses, as the interface states.
     - none
     - none needed
     - bench run ``axi`` (release 1.1); VR-1
     - ``axi`` passes on the patched RTL and on the joined copy.
   * - VR-3
     - A write to ``ACCEPT_VETO`` performed at the edge that loads a decision into the output register. Both registers load at that edge, so the word is assembled with the old mask and the next decision takes the new one, as the interface's collision table states. The ECO logic does the same.
     - none
     - none needed
     - VR-1; a directed bench case with the write performed at a decision's edge
     - The ``axi`` run's write while an event is gathered passes, but it lets that event take either mask. The edge case is open: not yet run. The eight-slot derivative's ``axi`` runs it (Vertex selector verification, section ACCEPT_VETO cases, run F10) with seven mask writes around a decision, and a decision seen at most two core cycles after the write's handshake must take the old mask. It passes. The two decisions that came two cycles after the handshake, loaded at the edge that performed the write, took the old mask, and the bench mutant that gives the word the new mask at that edge fails them both.
   * - VR-4
     - A write to a release 1.0 register never reaches an event whose rounds have started, since the pair selector takes its cuts in the first cycle of the rounds and the other registers act earlier. ``ACCEPT_VETO`` is read at the decision, so it also reaches an event in the fit. The interface calls this allowed by the free order between a write and an event being gathered, which does not cover an event past its gathering.
     - low
     - The interface states that the order between an ``ACCEPT_VETO`` write and any event not yet decided is free.
     - bench run ``axi`` with a write during an event's rounds
     - open: not yet run. The eight-slot derivative's ``axi`` runs it (run F10) with four mask writes 100 and 130 cycles after an event's last track beat, with ``STATUS`` showing the fit busy after each response. It passes. Each of the four events took the new mask, and ``VETOES`` matched the decision words after every step. The bench mutant whose ``dec_vetoed`` takes the mask of the first round fails on ``VETOES``.
   * - VR-5
     - Mask bit 6 never clears ``accept``. An event decided with ``missing_seeds`` has no seeds and therefore no passing pair.
     - low
     - The interface says that bit 6 only keeps the mask in the order of the flags and never clears ``accept``.
     - bench run ``pairing`` (release 1.1)
     - ``pairing`` passes, with no accept and no veto for the event without its list under either mask.
   * - VR-6
     - ``rst_core_n`` alone clears ``ACCEPT_VETO`` and ``VETOES``, and in the ECO logic the reset takes priority over a write. A write to ``ACCEPT_VETO`` in flight is answered with SLVERR. If the loader performed it in the last cycle before the reset took hold, the reset clears it again, so nothing written remains. ``dec_vetoed`` has no reset, as ``dec_data`` has none, and is counted only with ``dec_valid``.
     - none
     - none needed
     - bench run ``reset_core`` (release 1.1); four-state reset check on the patched RTL and on E1's netlist
     - ``reset_core`` passes and reads both registers as 0 after the reset. Both four-state checks pass.
   * - VR-7
     - ``reset_error`` is set only on the first track event and the first seed list after ``rst_core_n``, power-on included, and the same reset clears ``ACCEPT_VETO``. Bit 4 therefore vetoes the first event after a core reset only if the control system writes ``ACCEPT_VETO`` again before that event is decided, about 152 cycles after the later of its last track and last seed.
     - medium
     - The interface states this order. Keeping the mask through ``rst_core_n`` would change the request, which resets it with the other registers.
     - bench run ``reset_core`` (release 1.1), which writes the mask before the first event
     - ``reset_core`` passes. A first event after a reset without the rewrite is in no run.
   * - VR-8
     - ``rst_axi_n`` alone leaves both registers. A write to ``ACCEPT_VETO`` whose response waits for ``axi_bready`` when the slave's reset takes hold has been performed, and its response is lost. A write sent in the AXI cycle in which the reset takes hold is cancelled by the loader. The interface's row for an access and ``rst_axi_n`` speaks of table accesses only, and release 1.0's registers behave in the same way.
     - low
     - The interface states that a register write left unanswered by ``rst_axi_n`` may or may not have been performed, so the control system reads ``ACCEPT_VETO`` back.
     - bench run ``reset_axi`` (release 1.1); a case with a write to ``ACCEPT_VETO`` across ``rst_axi_n``
     - ``reset_axi`` passes with nothing in flight. The case with a write in flight is open: not yet run. The eight-slot derivative's ``reset_axi`` runs it (run F10) with four writes and ``axi_bready`` low, and passes. The write accepted before the reset and the one accepted at the second core edge after ``rst_axi_n`` fell read back the new mask, those accepted at the fourth and sixth edges the old one. Each read, offered in the first cycle after the reset, was answered OKAY, no write got a response, and the next event took the mask read back. The bench mutant whose write response outlives ``rst_axi_n`` fails.
   * - VR-9
     - ``rst_seed_n`` alone leaves both registers. The event that it marks with ``seed_error`` is vetoed under bit 5 and counted in ``VETOES``.
     - none
     - none needed
     - bench run ``reset_seed`` (release 1.1)
     - ``reset_seed`` passes.
   * - VR-10
     - Release 1.0's bench on the patched RTL fails its ``axi`` run four times. The write and the read at 0x003C and the read at 0x0040 are answered OKAY where the run expects SLVERR. Its probe write of 0x12345678 to 0x003C leaves ``ACCEPT_VETO`` at 0x78, which then vetoes decision 0 (event 90), the first after reset and so marked with ``reset_error``. The target's note that release 1.0's cases leave ``ACCEPT_VETO`` at 0 does not hold for this run, and a control program written for release 1.0 that writes to 0x003C would meet the same veto.
     - medium
     - ``make bench-eco-on-1.0`` runs release 1.0's ``axi`` case without the probes of the two new addresses, or expects exactly these four failures, and its note is corrected. The release notes warn of writes to 0x003C.
     - ``make bench-eco-on-1.0``
     - Fails ``axi`` with the four failures above, a listed miss of release 1.1. The other ten runs pass, and CI runs them.
   * - VR-11
     - Scan. The 40 new registers are ``clk_core`` flops, each behind its reference register in that register's chain. Chains 12, 13 and 14 grow from 651, 650 and 651 flops to 659, 658 and 675, chain 0 (827 flops, ``clk_seed``) stays the longest, and no chain mixes domains. The RTL gives ``ACCEPT_VETO`` a clock gate with ``scan_en`` as test enable. The ECO first held it with a mux on the ungated leaf of ``LATENCY_MAX``, and in layout E1 it has the same clock gate as the RTL, on that leaf, with the scan enable of its neighbour. Both forms shift with ``scan_en`` at 1 and hold in capture unless written.
     - none
     - none needed
     - ``eco-scan-sim``; a trace of E1's chains
     - The scan shift simulation of E1's netlist passes through all 20 chains in 1,718 shift cycles, with a shift edge at every SRAM clock pin (``make eco-scan-sim``, run S5). In E1 every scan input of chains 12 to 14 is driven by the previous flop's QN through buffers or inverter pairs, 80 of these links at new registers.
   * - VR-12
     - ``eco-check-floorplan`` runs the floorplan script on the ECO's routed database, where release 1.0 ran it on the placed one. On R10's final database it already fails on chain 2, which the ECO does not touch, because repair drove a scan input there through a CKINVDCx20 that the script does not follow.
     - low
     - The script follows the clock inverters and buffers as it follows INV and BUF, or the target is held to R10's result.
     - ``eco-check-floorplan``
     - This review's run failed on chain 2 alone, on R10's final database and on the ECO database. The script now follows clock inverters, and ``make eco-check-floorplan`` passes on E1 (run S5); its 27 test cases still give their expected results.
   * - VR-13
     - Veto timing into the decision word's last stage. The path starts at ``result_half``, the 14 flag registers of the two halves, ``decide`` and the new ``ACCEPT_VETO`` flops, and ends at ``dec_data[8]``. The mapped ECO logic takes five cells from ``result_half`` (INV, AO221, two OA222, OA21), 195 ps at SS without wires, and four from ``ACCEPT_VETO``. In R10 ``dec_data[8]`` has +362.6 ps against the 869.5 ps period.
     - risk
     - none needed if the layout confirms it
     - ECO run record, setup at SS on ``dec_data[8]``
     - Layout E1 with its clock-gated ``ACCEPT_VETO``: ``dec_data[8]`` at +236.9 ps and ``dec_vetoed`` at +127.6 ps at SS, both from ``result_half``.
   * - VR-14
     - The ECO puts an AO221 in front of each ``response_data`` D pin, 37.7 ps at SS without wires in the mapped logic, and an AO21 in front of ``response_error``. The worst release 1.0 path into ``response_data`` starts at the slave's ``request_write`` in ``clk_axi`` and carries 46 ps of inter-clock setup uncertainty. In R10 ``response_data[0]`` has +85.7 ps and the worst bit, ``response_data[20]``, +74.5 ps.
     - risk
     - none needed if the layout confirms it
     - ECO run record, setup at SS on ``response_data`` and ``response_error``
     - Layout E1: ``response_data[1]`` at +17.3 ps from ``request_write``, below R10's worst path (+19.0 ps), and ``response_error`` at +71.6 ps. Sign-off run S5 gave the ECO +24.7 ps of setup at SS, as release 1.0.
   * - VR-15
     - The ECO logic's constraints give its clock no uncertainty and no derate, and time its flops as DFFHQNx1 where the layout has scan flops. Synthesis mapped the ``VETOES`` increment as a chain of 23 cells from ``dec_vetoed`` to ``vetoes[31]`` at -4.5 ps with ideal clocks. OpenSTA gives +0.6 ps for that netlist with the 26 ps uncertainty and the 5% derate and still no wires. ``ACCEPTS``, written alike, closes at +49.2 ps in R10.
     - low
     - The ECO logic's constraints carry the block's uncertainty and derates, so that its mapping closes without relying on repair in the layout.
     - ECO run record, setup at SS on ``vetoes``
     - In layout E1 the chain is the ECO's worst path, ``dec_vetoed`` to ``vetoes[31]`` at +11.6 ps in the flow's extracted timing, and it holds in sign-off run S5. The constraints were left as they are.
   * - VR-16
     - Hold at the new registers. ``ACCEPT_VETO`` takes its data from AXI-domain registers (``write_data``, ``write_strobe``, both held addresses, ``request_write``, ``request_toggle``). ``clk_axi`` launches at every second core edge, and hold is checked at the same edge with 8 ps of uncertainty and the 20 ps skew budget. In R10 the same kind of path, ``write_data[18]`` into ``CHI2_MAX``, holds by +32.1 ps at FF. ``VETOES`` counts ``dec_vetoed`` from an ungated leaf into the counters' gated leaf, as ``ACCEPTS`` counts ``dec_data[8]`` with +51.6 ps in R10.
     - risk
     - hold repair on the new nets in the ECO stage
     - ECO run record, hold at FF; sign-off with the ECO's configuration
     - Layout E1: ``ACCEPT_VETO`` +35.8 ps from ``write_data[0]``, ``VETOES`` +57.7 ps, ``dec_vetoed`` +78.7 ps, and the block +6.0 ps as in R10. Sign-off run S5 gave the ECO +6.2 ps of hold at FF.

Eight-slot derivative
---------------------

The eight-slot derivative (``vertex_selector_s8``, 28 macros) was reviewed in the same way before its layout is recorded. The review was given the Vertex selector specification and the Vertex selector floorplan with their sections Eight-slot derivative, the Vertex selector interface, the derivative's build (``flow/s8.mk``, ``s8/slots.patch`` and ``flow/settings_s8``) and its sign-off configuration with the locked limits. In the derivative's build folder it read the netlist of synthesis run Y3 and a trial layout that the derivative's flow had placed and routed from the layout files of commit 1870573 (113,443 cells, setup +13.7 ps at SS and hold +6.3 ps at FF in the flow), with its chain table and its utilization report. It also read a whole sign-off run on that trial layout, which failed only its record check, and run F8 of the derivative's bench. It ran OpenSTA on the Y3 netlist with the kit's SS Liberty and the functional constraints, with ideal clocks and pin loads only, and OpenROAD's timer on the trial layout, on its placed DEF with estimated wires and on its routed DEF with the extracted wires at SS and FF. Small scripts read the Liberty and LEF views, the platform's wire resistance and capacitance, the trial's DEF files and release 1.0's placement in the working build. The plan, the RTL and the settings were not changed, and a fix below that changes the plan is a proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 14 16

   * - ID
     - Case
     - Severity
     - Fix or answer
     - Covered by
     - Status
   * - S8-1
     - The crossbar read across the centre. The 32x46 view gives a read of 218 ps at every load and corner, 239.8 ps with the SRAM derate of 10%, where the floorplan derates 240 ps a second time to 264 ps. After the 26 ps uncertainty 603.7 ps remain of the 869.5 ps cycle, not 580 ps. The select (AO222 and OR3, 165.6 ps at SS in the trial) and the scan flop's setup (23.7 ps) leave 414.4 ps for the wire and the clock skew. A repeated wire on M4 to M6 at SS costs about 0.70 to 0.75 ps/um with BUFx8 or BUFx12 every 135 to 160 um, and 0.96 ps/um with BUFx4 every 170 um, with the 5% derate. The estimate takes each stage's delay from the kit's SS buffer tables and a distributed RC wire with the platform's mean M4 to M6 figures of 17.2 ohm and 0.179 fF per um, so 205 um would cost 143 to 196 ps. In the trial the crossbar registers gather at x 236 to 255 um (the median of each engine's port), 125 to 145 um east of the channel of slots 0 and 1, and each bit of those slots feeds a register of all four engines. Repair leaves all 368 read nets unbuffered, since the view's delay does not grow with its load. The longest is 238.9 um (slot 0, bit 13). The worst path, slot 0 bit 4 to ``engine_entry_a[4]``, runs 204.8 um with 101.5 um of it on M2 and M3, takes 252.1 ps on its wire and meets by +67.1 ps after 87.9 ps of clock skew (S8-8). The crossbar's worst path showed +295.1 ps at placement with ideal clocks and estimated wires, so the bound of -43 ps at placement cannot judge it.
     - risk
     - The floorplan takes 240 ps for the read and 603.7 ps for the rest, and judges the crossbar on routed timing at SS instead of at placement. Where margin is needed, the derivative's settings buffer the read nets of slots 0 to 3 (worth about 55 to 110 ps on the worst) or balance slots 0 and 1 as in S8-8.
     - OpenSTA on the routed layout at SS and FF; ``make s8-check-route``; ``make s8-crossbar-report``
     - This review's run on the routed trial layout gives +67.1 ps of setup at SS and +167.1 ps of hold at FF. The sign-off run on it finds the same path worst at TT (+179.8 ps) and FF (+225.7 ps), where the read keeps its typical delay, and passes. The floorplan's text now takes 240 ps for the read and judges the crossbar on routed timing at SS. Closed at closure: ``make s8-crossbar-report`` on layouts R12 to R19 gives the worst crossbar path at +88.2 to +136.5 ps at SS, +97.4 ps in the released layout R20, with none of the 368 read nets buffered and none needing it (record Eight-slot derivative: closure of the review findings).
   * - S8-2
     - The select from ``fit_step`` into the pair selector's sums. The Y3 netlist still has it. Synthesis's estimate, with wires by fan-out, gives -143.9 ps from ``u_cone_gather.fit_step[1]`` through an inverter, a BUFx2 with 12 loads, an AOI22 and an OR2 to an OR2x4 whose net drives 70 OA222 cells, one for each bit of the 70-bit operand of the sum-bank select, into ``momentum_y[11]``. OpenSTA on the same netlist with ideal clocks and pin loads gives +6.9 ps (``energy[17]``), so the whole miss is the estimate of the wires. In the trial placement the 70 loads lie at x 95 to 155 um and y 25 to 91 um, a box of 126 um half-perimeter around the sum banks of all eight slots, which the placer gathered at x 129 um (median). The driver sits at (155.1, 50.0) um beside ``fit_step``.
     - low
     - Buffering by placement suffices, as in run P1. Repair drives the 70 loads through a BUFx6f with 20 loads and two BUFx3 below it, and a BUFx4 with 26. A registered copy of the bank select, decoded a cycle ahead from the counters' next values, stays in reserve as a change of the RTL.
     - routed timing at SS of the paths from ``fit_step``
     - This review's run on the routed trial layout gives +42.8 ps at SS for the worst path from ``fit_step`` (into ``momentum_z[13]``).
   * - S8-3
     - Hold at the bundle memories and room in their channels. Every input of the 32x46 view needs 50 ps of hold at every corner, since the view is typical only, and 8 ps of uncertainty come on top at FF. On the worst hold paths of the trial the macro's clock lands 33.7 ps (slot 7) to 53.4 ps (slot 0) after the gatherer registers that launch its write data at FF, and a BUFx2 adds 13 to 17 ps there. A channel has 7.56 um of rows between the keep-outs over the macro's 16.8 um, 127 um2, of which the blockage of 60% keeps 50.8 um2 free, and the plan's five BUFx2 for each of a pair's 116 inputs take 42.3 um2. The trial has 561 hold cells in front of the 456 timed inputs (the eight ``waddr_in[3]`` are constant), 222 for slots 0 and 1, 204 for slots 2 and 3, 133 for slots 4 and 5 and 2 for slots 6 and 7. Seventeen inputs, all at slots 0 and 1, reach five and none goes beyond. The four channels end 64%, 63%, 44% and 39% full after routing, with at most 19.3 um2 of hold cells. The floorplan's figure of at most about two for each input, taken from run R1, does not hold at these macros. Of the trial's 6,949 hold cells only 1,073 stand in front of macro inputs.
     - low
     - The floorplan gives five buffers on an input as the measured maximum at slots 0 and 1, within the allowance. S8-8 would lower it.
     - hold at FF and SS on the bundle inputs, hold cells by channel
     - This review's run on the routed trial layout gives +15.1 ps of hold at FF and +81.3 ps at SS on the bundle inputs, +82.1 ps of setup at SS into them and +105.4 ps into their read and write gates' enables. The channel counts come from the routed DEF. The floorplan's text now gives five buffers as the measured maximum. At closure, with the clocks of slots 0 and 1 balanced (S8-8) and hold repaired on the global routes, the hold report counts 72 cells on the paths into the inputs of slots 0 and 1 in the released layout R20, against 245 in R11, and 368 for those of slots 0 to 5 against 590.
   * - S8-4
     - Static drop with 28 macros at full access on release 1.0's grid over the wider die. The sign-off run on the trial layout takes power over the workload's sustained traffic from 8.7 to 13.3 us, with the locked full-access figures added to the 28 SRAMs (22.4 mW), and gives 119.2 mW. The drop is 1.39% (8.78 mV) on VDD and 1.69% (10.6 mV) on VSS, both at ``clk_core`` clock buffers, the VSS one at (384.9, 96.1) um in the north-east, 35 um east of the last VSS bump. Release 1.0 read 1.50% on its worst rail at 105.0 mW in run S5, and its worst VSS point in layout R8 also lay at the east end. The power per area falls from 3.22 to 2.94 mW per 1,000 um2, so the rise comes from the east end, where engines 0 and 2 sit and the bump rows stop at x 350 um (VSS) and 375 um (VDD). The worst bundle memory reads 7.4 mV on VDD and 6.5 mV on VSS.
     - none
     - none needed. The drop keeps 0.81 points of margin against 2.5%. The figures rest on the kit's placeholder SRAM views and are estimates.
     - ``signoff run --only power,ir`` on the derivative's routed layout
     - The sign-off run on the trial layout passes ``power`` and ``ir`` with the figures above.
   * - S8-5
     - Latency at eight slots with events at the engines' spacing. The specification's table gives 77 cycles from L to round 1 (5, 1, 64, 6 and 1), 105 for the seven rounds and the last vertex and chi-square, and 3 for the selection, 185 in all. Round 1 of event n starts at max(L(n) + a(n), S(n-1) + Tf), so with every spacing of at least Tf = 100 cycles it never starts later than L(n) + a_max = L(n) + 77, because a wait only brings an event with its seeds last up to that point. The bound of 185 cycles therefore holds at any spacing of 100 cycles or more, 7 cycles inside 192, and the specification's 102 cycles is only the spacing at which waits vanish. Below Tf each event adds 100 less the spacing, so events 95 cycles apart with their tracks last are decided after 185, 190 and 195 cycles. The workload's successive L lie at least 101 cycles apart, inside the bound but below the 102 cycles that the specification gives for no wait at eight slots. The table's 77 cycles for a list that comes last also differ from the text's a_min of 75 (4 or 5 cycles and 71).
     - low
     - The specification states that the bound holds for every spacing of at least Tf, with a wait of at most a_max - a_min, and makes the table's step for a late list agree with a_min.
     - bench runs ``workload``, ``worst_latency`` and ``outside`` at eight slots
     - Run F8 gives 180 cycles in ``workload`` at 112.00 cycles per event, 179 in ``worst_latency`` and 270 in ``outside``, all passing. The specification's section Eight-slot derivative now states the bound of 185 cycles for every spacing of at least Tf and gives 77 cycles as the step with the tracks last and 75 with the seeds last.
   * - S8-6
     - Scan chains. The trial's chain table has chain 0 on ``clk_seed`` with 827 flops, chains 1 to 18 on ``clk_core`` with 866 or 867, and chain 19 on ``clk_axi`` with 115, 16,542 flops in all. The longest chain takes 867 shift cycles, 8.67 us a load at the 100 MHz shift against 8.27 us in release 1.0, and 4.8% above an even share over the 20 ports, because domains never mix. The seed link and the AXI slave fit one chain each with 173 and 885 flops to spare, as the shift constraints require when they time ``scan_in[0]`` against ``clk_seed`` and the last port against ``clk_axi``. ``clk_core`` can grow by 2,400 flops (15%) before its 18 chains pass 1,000.
     - none
     - none needed
     - chain table; sign-off timing in ``shift``; ``make s8-scan-sim``
     - The sign-off run on the trial layout passes shift timing (setup +4.50 ns at SS, hold +5.7 ps at FF). ``make s8-scan-sim`` on the routed layout R11 (the trial layout) shifts every chain with its length and polarity, with an edge at all 44 SRAM clock pins in every shift cycle.
   * - S8-7
     - Area by region. From west to east the regions are 12.366, 65.340, 245.268, 65.394 and 7.128 um wide, each planned at 63%. The trial's placed utilization is 55.0%, 68.7%, 63.0%, 70.0% and 52.4%, and 64.7% overall (65.0% with taps). The macro rows fit. A lane row spans 52.4 um of its region's 65.3 um, a track-buffer pair 26.4 um of each 61.3 um quarter of the centre and a bundle pair 21.9 um, and 21.0 um remain between the bundle row and the track buffer, 23.2 um below the row and 10.9 um between the two lane rows. The lanes' excess belongs to other units. By cell position lanes 0 and 1 hold 1,140.6 um2 of the gatherer, lanes 2 and 3 hold 1,323.7 um2 of engines 0 and 2 and the AXI end 327.8 um2 of engine 2, while 2,096 um2 of the lanes' own logic lies in the centre. Release 1.0's placement in the working build spreads its units in the same way.
     - none
     - none needed. The regions size the outline and do not fence the placer, so a region's figure measures what lies there, not its own units.
     - utilization by region after placement
     - Read from the trial's placed utilization report and its placed DEF.
   * - S8-8
     - The clock of the bundle memories of slots 0 and 1. The clock stage puts their four gates within 6.8 to 10.1 ps of their own leaf, which hangs on a late branch of the trunk's third tap. At SS their clock pins arrive at 410.5 and 411.3 ps (late), where slots 2 to 7 arrive at 359.1 to 373.5 ps and the crossbar registers at 304.6 to 319.9 ps early and 353.5 to 371.3 ps late. Midway between early and late, slot 0 lies 34.7 ps after the mean arrival of the ``clk_core`` port registers in the sign-off run (342.5 ps) and slots 2 to 7 within 7 ps of it, where release 1.0 kept every SRAM pin within 21.2 ps of the mean (MCG-3). These 40 to 50 ps cost setup on the crossbar (S8-1) and hold at the same macros' inputs, whose channel holds 222 hold cells where that of slots 6 and 7 holds 2 (S8-3).
     - low
     - The derivative's clock stage brings every SRAM gate to the mean of the ``clk_core`` registers once the taps are balanced, with a pad buffer or a nearby net of the tree where its own branch offers none close enough, and moves the clock cells of port registers far from that mean first.
     - routed clock report; crossbar report; hold report
     - Closed at closure. The SRAM pins lie within 8.6 ps of the mean at SS and 7.5 ps at FF in R12, and within 19.9 and 8.4 ps in the released layout R20, against 41.7 and 24.0 ps in R11 and release 1.0's 21.2 and 11.1 ps. The crossbar's worst path went from +67.6 to +97.4 ps at SS, and the hold cells serving slots 0 and 1 from 245 to 72 (record Eight-slot derivative: closure of the review findings).
   * - S8-9
     - The centre as placed. The floorplan lays the gatherer out in eight seed-slot columns with their sums, the engines south of the bundle row and the pair selector along the south edge. In the trial the sum banks of all eight slots lie at x 128.5 to 130.8 um (medians), in the second column. The engines' medians lie at x 283 to 387 um, engine 2 almost wholly in lanes 2 and 3 and the AXI end, and only engine 3 runs along the south edge. The pair selector's median lies at (175.8, 46.4) um. The crossbar and the mass select therefore take their lengths from the placer, and the run of about 110 um that the floorplan expects with the engines pulled toward the middle does not occur, since each read bit of slots 0 and 1 goes to all four engines.
     - low
     - The floorplan describes the centre as the trial placed it and gives the crossbar by its routed figures (S8-1). If the columns are wanted, the derivative's settings add placement guides, and the crossbar is timed again.
     - cell positions by unit after placement; crossbar report
     - Read from the trial's placed DEF. The floorplan's section Eight-slot derivative now describes the centre as placed. Closed at closure without guides: the read nets as placed span at most 156.4 um and 72.3 um on average, against about 110 to 205 um for the planned columns, and the crossbar meets by +97.4 ps at SS in R20 with no buffer.

Release 1.3
-----------

Release 1.3 lays the derivative's frozen netlist out again for power and area, as a drop-in for release 1.2. Its plan (Vertex selector floorplan, section Eight-slot derivative, Release 1.3: power and area) was reviewed by someone who had no part in it, against the requirements, the architecture plan and the records of release 1.2 (Eight-slot derivative: closure of the review findings, hold cells of layout R11, power and area of layout R20, sign-off run S10, the integration notes' section Eight-slot derivative and the constraints document). The review read the plan's text and its settings in ``flow/settings_s8_lp`` as of commit f35a6e8, with ``flow/scan_restitch.tcl``, ``flow/clock_balance.tcl``, ``flow/route.tcl``, ``flow/vt_recover.tcl``, ``flow/place.tcl``, ``flow/s8_lp.mk`` and the sign-off configuration ``vertex_selector_s8-lp`` with its locked limits. It read layout R20 with its clock-tree database, chain table, clock reports and hand-off set, sign-off run S10's report and power table, trial L1a (the plan without the re-stitch), trial L1b (all settings of the plan) and the re-stitch tried alone on R20's clock-tree database, with that trial's shift simulations. Commit 1ee5e93 changed the settings while the review ran, and its trial was read as far as it went.

In the router's timing engine with four threads the review timed the scan inputs of the re-stitch trial at FF on placement estimates, ran the routed clock report on L1a, and took the distributions of setup at SS and hold at FF on R20, L1a and L1b. The first run of trial L1b stopped in its routing stage (P13-10), so the review ran the routing stage again in a scratch folder from L1b's clock-tree database with the threshold recovery off, then ``flow/vt_recover.tcl`` on that routed database at the top level of a session of its own, and the final stage. This replay reproduced the counts of hold cells and resized cells in that run's log, and its power, cell area and hold cells equal those that commit 1ee5e93 gives for L1b. On the replay the review ran the routed clock report, the hold report, the hand-off timing views against flat timing and an estimate of power with run S10's workload activity by instance name. It ran ``signoff run --only power,ir`` and ``--only slack,clocks,electrical`` on the replay, each with its own output folder. Nothing in the plan, the settings or the scripts was changed, and a fix below that changes the plan is a proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 14 16

   * - ID
     - Case
     - Severity
     - Fix or answer
     - Covered by
     - Status
   * - P13-1
     - Hold at the scan hops after the re-stitch. On R20's clock-tree database the hops within one clock net go from 6,262 to 15,008 of 16,522, and the chains' 1,534 clock nets need at least 1,514 joins between nets, so no order does better. At FF on placement estimates the flop-fed SI ends below 8 ps fall from 1,212 to 198, those below 0 from 226 to 36, and the worst from -18.8 to -11.5 ps. All 198 lie at joins between nets, where the group that follows is chosen by its centroid and not by its clock. The longest hop grows from 55.2 to 104.2 um (chain 19, from ``write_data[4]`` to ``request_write`` of the AXI slave), and 61 hops exceed 20 um against 20 before.
     - low
     - None needed. Where the last cells count, the next group can be taken among the near ones with a clock no later than the present group's, so that a join launches late and captures early.
     - ``make s8-lp-hold-report``
     - On the replay of L1b the hold report counts 287 hold cells at SI pins, 230 behind flops and 57 behind the scan inputs, against 2,622 in R20 (2,569 and 53).
   * - P13-2
     - The first SI of each chain, now the flop nearest the scan input's pin. The inputs carry a minimum delay of 0 from the clock's mean arrival, which shares no clock path with these flops, so the wire from the pin is all that covers their late clock, and the nearest flop has the shortest wire. On R20's clock-tree database 16 of the 20 first SI ends missed hold at FF before the re-stitch and all 20 after it, with the worst going from -24.8 to -33.5 ps (``scan_in[11]``) and the shortfall below 8 ps from 334 to 555 ps.
     - low
     - None needed. Hold repair pads these 20 ends, and the plan should count them.
     - hold report, start group scan inputs
     - 57 hold cells follow the scan inputs in the replay, against 53 in R20.
   * - P13-3
     - Shift mode against functional mode. The library checks SI against the clock whatever ``scan_en`` says, and both modes time the scan inputs at a minimum delay of 0 from the same mean, so the SI checks are the same in both. Timed with either mode's constraints, R20's clock-tree database gives 1,229 SI ends below 8 ps and 6,031 ps of shortfall before the re-stitch and 218 and 1,428 ps after it.
     - none
     - None needed. The functional repair covers shift.
     - sign-off timing in ``shift``
     - Sign-off on the replay gives hold at FF of +2.8 ps in both ``func`` and ``shift``.
   * - P13-4
     - Whether the shift simulation and the hand-off follow the new order. ``flow/s8_lp.mk`` gives the shift simulation ``scan_chains_cts.tsv``. On the re-stitched database it passes every chain with the new list (827, 866 or 867 and 115 flops, no inverter between flops, the polarities of release 1.2) and fails every chain at position 0 or 1 with the old list. The order changes for 15,216 of 16,542 SI pins in L1b. The hand-off set carries no chain list, so the only record of the new order is the netlist, and scan patterns made on release 1.2's netlist do not load release 1.3. The floorplan check still reads the chain list of the placement stitch.
     - risk
     - The release 1.3 set carries the final chain list under its manifest, and the integration notes say that the chain order differs from release 1.2 while the scan ports, lengths and polarities stay. The floorplan check, or a check of its own, holds the final list to the rules on chain ends and domains.
     - ``make s8-lp-scan-sim``; ``make s8-lp-handoff-check``
     - The shift simulations were read from the re-stitch trial. The hand-off is open.
   * - P13-5
     - The spread of the ``clk_core`` port registers, limit 30 ps from the mean (R20: 17.6 ps at SS and 8.7 ps at FF). L1a gives 19.7 and 10.0 ps and the replay 17.1 and 13.9 ps in the routed clock report.
     - none
     - None needed.
     - routed clock report; sign-off ``clocks``
     - Sign-off on the replay passes ``clocks`` with 18.2 ps at SS and 14.8 ps at FF over the 505 port registers, against 15.9 ps at SS in run S9.
   * - P13-6
     - The SRAM clock balance, 21.2 ps at SS and 11.1 ps at FF from the ``clk_core`` mean (R20: 19.9 and 8.4 ps). The replay gives 9.6 and 8.6 ps. L1a gives 22.9 and 9.1 ps, over the bound at SS, although every choice that its clock stage logs equals R20's and its clock cells are R20's but for 18 drivers moved by legalization. The routing around a tree that did not change moved the SRAM pins by 3.0 ps, where R20 kept 1.3 ps to the bound. No check of the flow reads these figures.
     - risk
     - ``ci-s8-lp`` holds the routed clock report to 21.2 and 11.1 ps for the SRAM pins and 30 ps for the port registers, and the clock stage aims a few ps inside the SRAM bound.
     - routed clock report
     - Measured on L1a and the replay. The release layout is open.
   * - P13-7
     - Smaller trees behind the register clock gates. In L1b's clock-tree database the 763 buffers behind register gates are 709 BUFx12f and 54 BUFx16f, none of the BUFx4 and BUFx6f that the setting lists, and they take 203.4 um2 against 619 buffers and 165.1 um2 in R20, where six BUFx24 outside the list already showed that the tree's cells are resized after the builder. The item costs 38 um2 where the plan expected a saving of 81 um2.
     - fault
     - Drop the item, or keep those trees from later repair and check their masters when the stage ends.
     - clock-tree database, cells behind register gates by master
     - Commit 1ee5e93 dropped the setting. The plan's table still lists the item.
   * - P13-8
     - Balancing that times only three inputs. The clock stage took 302 s in L1a and 323 s in L1b, against 619 s for R20. In L1a every choice of the stage equals R20's, and in L1b the SRAM gates end within 10.7 ps of the mean at the stage's estimate (R20: 11.9 ps) and routed within 9.6 and 8.6 ps. L1b's tap 5 ends 11.6 ps from its target, where R20 kept every tap within 3.4 ps, but the taps' pads are sized without the screen.
     - none
     - None needed.
     - clock stage log and runtime; routed clock report
     - Measured on L1a, L1b and the replay.
   * - P13-9
     - The hand-off timing views against flat timing, tolerance 8 ps (release 1.2: 2.23 ps), with threshold swaps after routing. The swaps keep every footprint and wire, and the input buffers were RVT already (478 of 479 in R20).
     - none
     - None needed.
     - ``make s8-lp-handoff-check``
     - On the replay with 13,304 swaps the views differ from flat timing by at most 2.69 ps at SS (setup of ``axi_rdata[10]``) and 2.19 ps at FF over 1,334 port checks, and the check passes. The release layout is open.
   * - P13-10
     - Threshold recovery after routing cannot run. ``recover_power_routed`` sources ``flow/vt_recover.tcl`` inside the procedure, so the script's own variables are the procedure's and the flow's settings are out of its reach. The first run of L1b stopped in its routing stage after detailed routing with no violation, at ``can't read "approved_file"`` (``route.tcl`` line 89). ``vt_try`` reads ``::vt_margin`` and ``::vt_smallest_batch``, which the script sets as locals, and ``route_recover_margin`` and ``route_recover_levels`` are not visible either.
     - fault
     - Source the script at the top level.
     - ``make s8-lp-route``
     - L1b was finished with the script sourced at the top level, and commit 1ee5e93 sources it with ``uplevel #0``. That commit's trial swapped 14,483 cells, with setup going from 13.6 to 12.1 ps in the flow's timing.
   * - P13-11
     - What the swaps cost. Before any swap the replay's worst setup at SS is 7.97 ps in the flow's timing, so the margin is 8 ps and not the plan's 12 ps. The script swapped 13,304 of 41,389 LVT cells in 103 s. Endpoints below 12, 20 and 30 ps of setup went from 4, 72 and 369 to 213, 803 and 1,615 (R20: 2, 23 and 136). Hold at FF stayed at +2.50 ps with 124 ends below 10 ps against 126, and the timer found no slew, capacitance or fanout violator at SS or FF before or after. The script accepts a batch on the worst setup slack alone.
     - risk
     - The plan gives the margin as measured, not 12 ps. ``vt_try`` also takes back a batch that lowers hold at FF or adds an electrical violation, since these are not timed today.
     - sign-off ``slack`` and ``electrical``
     - Sign-off on the replay passes with setup +12.8 ps at SS, not the plan's 20 ps (R20: +19.7 ps), hold +2.8 ps at FF (R20: +4.7 ps), and 13 of 13 electrical items.
   * - P13-12
     - Hold repair that pads no end meeting the margin. L1a keeps 3,581 hold cells (294.1 um2) and the replay 2,860 (240.0 um2), against 5,577 (450.2 um2) in R20. Hold at FF in the flow falls from +4.41 ps (R20, no end below 4 ps) to +0.47 ps in L1a (5 ends below 2 ps) and +2.50 ps in the replay. The plan's own figure puts the global routes up to 15.8 ps above extracted hold at the worst end, and no repair follows detailed routing. ``make s8-lp-hold-check`` allows 2,800 hold cells, and L1b has 2,860.
     - risk
     - Set the hold-cell bound of ``ci-s8-lp`` from a layout that was made, and mend ends that miss on the extracted wires after detailed routing, as the ECO of commit 1ee5e93 intends.
     - ``make s8-lp-check-route``; ``make s8-lp-hold-check``; sign-off hold
     - The bound of 2,800 fails on L1b's 2,860. Sign-off on the replay passes hold at FF with +2.8 ps.
   * - P13-13
     - The hold-cell ECO of commit 1ee5e93. In its trial 1,851 hold cells would keep 4 ps without them and 711 came out, and the incremental global route then found 144 tracks of overflow on 117 gcell edges, all with free tracks, so ``route_globally`` stopped the stage (``flow/hold_eco.tcl`` line 73). The layer adjustments that keep vertical tracks free for pin access still apply to a design whose other nets are already routed in detail.
     - fault
     - Route the ECO's nets without the layer adjustments, or judge the ECO by detailed routing and its DRC count alone.
     - ``make s8-lp-route``
     - The trial of commit 1ee5e93 stopped in its routing stage. Open.
   * - P13-14
     - Static drop, limit 2.5% per rail (R20: 1.26% on VDD, 1.77% on VSS). The layout's power falls by less than 1 mW and the grid is release 1.2's.
     - none
     - None needed.
     - sign-off ``ir``
     - Sign-off on the replay gives 1.33% (8.39 mV) on VDD at the track buffer's bank 3 and 1.63% (10.3 mV) on VSS at the first buffer below the trunk's west tap.
   * - P13-15
     - The power goal. Sign-off's ``power_mw`` is the power table over 8,700 to 13,300 ns of the workload at SS, plus 22.4 mW of full-access macro power from the limits, and the macros take 83.2 mW that the layout does not change. The plan must find 3.3 mW in the other 36.1 mW, and its own items come to about 0.7 mW (0.2 for the scan order, 0.2 for hold, 0.3 of leakage) with the rest not estimated, while the quiet registers' gating of up to 4.5 mW is left out because the RTL stays frozen. With run S10's activity by name, the replay's table falls from 97.33 to 97.03 mW with the swaps, where R20 reads 97.46 mW by the same method.
     - fault
     - The layout alone cannot reach 116.0 mW. Either the release takes an RTL change as an ECO with its own patch and sign-off (clock gates for the quiet registers, estimated at up to 4.5 mW), or its power goal is set from a layout that was made.
     - sign-off ``power``; the goal in ``vertex_selector_s8-lp``
     - Sign-off on the replay gives 118.73 mW (internal 78.12, switching 14.07, leakage 4.15, macros 83.17 mW), against 119.3 mW for R20 and the goal of 116.0 mW.
   * - P13-16
     - The area goal of 16,500 um2 (R20: 17,017.3 um2). The replay has 16,794.1 um2. Sizing after placement changed no cell: the placed components of L1a and L1b are R20's, and the repair's log shows nothing resized at margins of 30 and 15 ps. The plan's estimated items add up to 431 um2 against the 517 um2 needed, and the trees behind the gates added area (P13-7).
     - fault
     - As P13-15, the goal is set from a layout that was made, or the release finds area outside the layout's settings.
     - sign-off ``placement`` (``cell_area_um2``)
     - Commit 1ee5e93 lets setup repair at placement spend slack. Its trial placed 16,189.0 um2 against 16,194.9 um2 for R20 and left the clock stage at 16,604.7 um2 against 16,565.0 um2 in L1b. The plan's table still lists sizing at placement.
   * - P13-17
     - Margin given away. The layout and sign-off read the same constraints, corners, derates, uncertainties, port budgets and minimum input delays as release 1.2, and the configuration includes the same locked limits. What shrinks is the flow's own slack, setup from +11.9 to +8.0 ps and hold from +4.4 to +2.5 ps (R20 against the replay), and sign-off's from +19.7 to +12.8 ps and from +4.7 to +2.8 ps.
     - low
     - None in the constraints. The plan states the slack it keeps (P13-11, P13-12).
     - sign-off ``sdc`` and ``slack``
     - Read from the settings and the configurations, slack from the replay.
   * - P13-18
     - What a drop-in must keep. The cell name is release 1.2's, the frozen check keeps ports, pins, pin order and outline against release 1.2's routed DEF, and equivalence with ``scan_en`` at 0 keeps the function. The scan order changes (P13-4). The insertion delays that the integration notes give for the chip's clock plan also move, ``clk_core`` from 325.4 to 334.8 ps at SS and from 195.2 to 202.7 ps at FF, ``clk_axi`` from 335.7 to 341.2 ps and ``clk_seed`` from 91.5 to 95.3 ps at SS in the replay.
     - risk
     - The integration notes of release 1.3 give its insertion delays beside release 1.2's and say what the chip top must time again, and the plan sets a bound on the change of ``clk_core``'s mean insertion.
     - routed clock report; sign-off ``frozen`` and ``equiv``
     - Insertion delays from the replay, where sign-off's own mean for ``clk_core`` is 336.7 ps at SS. ``frozen`` and ``equiv`` were not run.
   * - P13-19
     - The clock stage's inputs in ``flow/pnr.mk`` leave out ``flow/scan_restitch.tcl``, so a change of the re-stitch does not run the stage again, and L1b's stamp of the stage has no line for it.
     - low
     - Add the script to the stage's inputs.
     - the stage's stamp of inputs
     - Read from ``flow/pnr.mk`` at commit 1ee5e93 and L1b's stamp.

After the review, release 1.3 was laid out as L4 and signed off in run S11 (record Release 1.3: power and area recovery). The rows then stand as follows. P13-4: the hand-off set carries the chain order as ``scan_chains.tsv``, and the integration notes state that release 1.2's patterns do not load. P13-6: L4's SRAM pins lie 20.8 ps from the mean at SS and 7.8 ps at FF, inside 21.2 and 11.1 ps, and the bound is still held by no check (an open item). P13-7: the smaller gated trees were dropped. P13-10, P13-13 and P13-19 are mended in the scripts; the ECO of P13-13 then failed sign-off in L3 and stays off. P13-11 and P13-17: L4 signs off with +0.6 ps of setup at SS, on the seed FIFO's crossing, and +1.4 ps of hold at FF (open items). P13-12: L4 holds 2,420 hold cells against the bound of 2,800. P13-15 and P13-16: the power and area goals stay missed after three attempts, at 118.69 mW and 16,769.7 um2, and are pending with their figures. P13-18: sign-off's frozen check passes in S11, and the integration notes give the new insertion delays.

Release 1.4: clock gates
------------------------

Release 1.4 puts clock gates in front of idle pipeline registers of the eight-slot derivative, as a drop-in for releases 1.2 and 1.3. Its plan and RTL were reviewed by someone who had no part in them. The review read the Vertex selector specification (sections Clock gates of release 1.4, Resets, Test and Eight-slot derivative), the Vertex selector floorplan (section Eight-slot derivative with Clock, Release 1.3: power and area and Release 1.4: clock gates), the records Eight-slot derivative: closure of the review findings, Release 1.3: power and area recovery, Eight-slot derivative: power and area of layout R20 and Release 1.4: register groups and clock gates, the constraints in ``constraints/`` and the sign-off configuration ``vertex_selector_s8-cg``. It read ``s8/cg/clock_enables.patch`` of commit 7f3429f against release 1.2's source, with the patched ``fit_engine``, ``track_lane``, ``seed_link`` and ``vertex_selector`` and the unchanged ``fit_crossbar``, ``track_buffer``, ``table_loader``, ``cone_gather``, ``bundle_memory`` and ``clock_gate``. The plan was read as of commit b7a2be8 and the survey record as of commit 0f2fbb5.

The review worked each gated group cycle by cycle (the fit engines' entry, square, weighted, second-sum and vertex stages, the lanes' read, product and record stages and the FIFO words), each reset alone in mid-traffic, scan shift and capture, four-state behaviour after reset, the enables' setup and hold, the FIFO crossing, rounds that start in the cycle of the previous round's ``end_delay[7]``, table reads and writes through the read stage, and the method of the savings estimate.

It ran these simulations and checks, each in a folder of its own.

* Release 1.2's bench, built as ``make bench-s8-cg`` builds it, passes its eleven runs on the release 1.4 RTL, and no assertion fires.
* A scratch bench outside the repository ran releases 1.2 and 1.4 side by side in Verilator on the same random traffic of tracks, seeds and AXI accesses to registers, tables and unmapped addresses, with single resets at random times, and compared every output in every core cycle. Four runs of 1,000,000 core cycles (two with a reset every 1,500 cycles on average, two every 200) gave 28,583 decisions, 130,406 writes, 69,906 table reads, 3,553 core, 2,296 seed and 1,647 AXI resets, and no difference. Two broken copies of release 1.4, one without the table access in the read gate's enable and one with vertex stage 4 enabled by ``end_delay[5]``, each gave differences.
* A scratch bench ran one fit engine of each release side by side with rounds 13 to 15 cycles apart and a reset every 4,000 cycles on average. Two runs of 2,000,000 cycles gave 300,323 rounds, 232,873 of them starting in the cycle of the previous round's ``end_delay[7]``, 976 resets, and no difference. A copy whose entry gate leaves out ``round_start`` fired ``entries_in_window``, and the copy with vertex stage 4 enabled early gave differences.
* The project's four-state check of the RTL (``scripts/four_state.py``) passes on release 1.4 in the simulator. The side-by-side bench ran once in the simulator from unknown for 400,000 core cycles (P14-4).
* ``signoff run --only crossings`` on the placed database of release 1.4, once with the configuration as committed and once with a scratch copy that names the words as P14-1 proposes.
* The router's timing engine on the first routed database of release 1.4, with its extracted wires and the functional constraints, at SS for the enables and the crossing and at FF for hold. That layout was made by ``make s8-cg-route`` while the review ran, with layout settings still in progress, and it is not a recorded run. The flow's own report for it gives setup +12.0 ps at SS and hold +2.8 ps at FF.

No file of the design, the plan, the flow or the configuration was changed, and a fix below is a proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 14 16

   * - ID
     - Case
     - Severity
     - Fix or answer
     - Covered by
     - Status
   * - P14-1
     - The sign-off entry for the FIFO words. The configuration's ``[[crossing]]`` entry of scheme ``qualified`` names ``u_seed_link.memory_word``, which is neither a register nor a bus, since the words are now ``u_seed_link.memory_word[i].value``. On the placed database of release 1.4 the check fails. The entry matches no crossing, and 11,472 crossings from the words into ``clk_core`` have no entry.
     - fault
     - Name the words ``u_seed_link.memory_word[*].value``. With that change alone, made in a scratch copy of the configuration, the same run passes all five items of ``crossings``, the ``qualified`` entry included.
     - sign-off ``crossings``, which ``ci-s8-cg`` does not run today
     - closed: the entry names ``u_seed_link.memory_word[*].value`` (commit 8ea7ade); sign-off's crossings passed 5 of 5 on layouts C2, C4 and C5, and ``ci-s8-cg`` runs it (``signoff-s8-cg-crossings``)
   * - P14-2
     - Hold cells. The routed layout of the review holds 3,507 hold cells, against 2,420 in release 1.3's layout L4 and the bound of 2,800 in ``make s8-cg-hold-check``. Following each chain of hold cells to its end, the added cells sit before inputs of logic (658), data pins of flops (226), macro pins (152) and scan inputs (47). At FF the gated registers' clocks arrive later than those of the free-running registers that feed them, by 40.7 ps on the worst path, ``macro_z0`` into ``read_z0`` of lane 1.
     - risk
     - The clock stage aims the gated registers' arrival at the mean of the registers that feed them, and the bound of ``ci-s8-cg`` is set from a layout of release 1.4 that was made.
     - ``make s8-cg-hold-check``
     - open, listed: without the lanes' gates (layout C2) the hold cells fell from 3,507 to 2,839, C4 had 2,843, and the released layout C5, with release 1.2's region boxes, has 3,387, still over 2,800 (pending row ``s8_cg_hold_cells``); the track inputs and the track buffer's register files take 1,872 of them. The third attempt, C6, put the track inputs' registers on earlier leaves: 2,917 cells, but a port register group 39.5 ps from the clock's mean at SS against the bound of 30 ps, so it was not adopted (record Release 1.4: clock gates in layout)
   * - P14-3
     - The savings estimate against sign-off's power check. The survey reads each enable's duty in the same window of the workload (8,700 to 13,300 ns) that the power check will read, from release 1.3's activity, so the window matches. The estimate counts 0.70 um2 and 0.9 uW for each gate and nothing for the trees behind the gates or for hold cells. In the routed layout of the review the trees behind the 60 new gates hold 519 buffers and inverters of 138.8 um2, the hold cells grow by 1,087 (P14-2), and the flow's design area after routing is 25,697 um2 against 25,578 um2 for L4. The area thus grows by 119 um2 where the plan expects 55.5 um2 less, and the goal of 16,500 um2 moves further away. The review did not run the power check, so the power saving is not measured.
     - fault
     - The plan takes the trees behind the gates and the hold cells from a layout of release 1.4, and the goals stay open until sign-off's power and area figures on that layout are known.
     - sign-off ``power`` and ``placement`` (``cell_area_um2``) on release 1.4
     - measured: sign-off's power check gave 112.29 mW on C1 and 112.65 mW on C2, against 116.0; cell area 16,889.4 um2 on C1 and 16,933.2 um2 on C2, so the area goal stays open and is listed; on the released layout C5 (run S15) 112.86 mW and 17,040.1 um2
   * - P14-4
     - Four-state after reset. Every new enable is a register cleared by its reset or a function of such registers, so no gate has an unknown enable once its reset has acted. All 6,096 registers behind the new gates are plain flops without reset or enable in the placed netlist, so their values stay unknown until their first load. The project's four-state check runs 411 core cycles without track, seed or table traffic, so no gated register is ever loaded or read in it and a held unknown could not reach an output there. In the simulator's run from unknown (400,000 core cycles, 191 core, 149 seed and 167 AXI resets), no output bit of release 1.4 was unknown where release 1.2's was known, and none differed. The copy without the table access in the read gate's enable gave 11,200 such unknown bits.
     - low
     - The four-state check gets traffic that loads and reads the gated stages (events through the fit and a table read), or the side-by-side run of releases 1.2 and 1.4 becomes a check of release 1.4.
     - ``make s8-cg-four-state``
     - open, listed: the four-state check still runs without traffic; not changed
   * - P14-5
     - The fit engine, cycle by cycle. With ``round_start`` in cycle 0 and ``round_end`` in cycle 5, the entry stage loads at the ends of cycles 0 to 5, the square stage 1 to 6, ``weighted_a`` and ``weighted_b`` 2 to 7 and ``second_sum`` 3 to 8. Vertex stages 1 to 4 load at the ends of cycles 9 to 12 and the result registers at 13. Each stage is read after its last load and before its next, and a held value equals what release 1.2 holds, since its ungated stages add zero weights outside the window. A round may start in cycle 13, which ``sums_in_use`` allows, and the result registers then take vertex stage 4 and the leading tracks at the same edge at which the new round's first entry loads. ``entries_in_window`` holds for every input, since the crossbar's valid bits, ``round_start`` and ``round_end`` come from the same six read steps of a round through the same two registers, and ``rst_core_n`` clears all of them together.
     - none
     - None needed.
     - assertions ``entries_in_window`` and ``sums_in_use``; bench
     - no change needed
   * - P14-6
     - The lanes and the tables. A lookup in cycle L loads the read stage at the end of L+1, the product stage at L+2 and ``record`` at L+3, and the track buffer writes it at L+4 (``write_store[3]``). A table access performed in cycle t, never together with a lookup, loads the read stage at the end of t+1, and the loader's return register takes it at the end of t+2. A lookup in t+1 reloads the read stage only at that same edge. A table write loads the read stage as well, and nothing reads that value before the next lookup replaces it.
     - none
     - None needed.
     - bench runs ``axi`` and ``workload``
     - no longer applies: the lanes' gates were dropped after layout C1
   * - P14-7
     - Each reset alone in mid-traffic. No gated register has a reset, so none needs its gate open during a reset. ``rst_core_n`` clears the lookup and access delays, the entry window and its delays, ``end_delay`` and the crossbar's strobes at one edge, so a cut round or lookup leaves values that no later stage takes. The word gates follow ``in_valid`` and the write pointer, which either reset clears in ``clk_seed``, and the words carried no reset in release 1.2 either. After ``rst_axi_n`` the read gate may open once more for a cancelled access, and nothing reads that load. The side-by-side runs above cover single resets of each kind with accesses in the cycles after them. ``make s8-cg-equiv-rtl`` reports the RTL equivalent to release 1.2's after a common reset, which the review read and did not run.
     - none
     - None needed.
     - bench runs ``reset_core``, ``reset_seed`` and ``reset_axi``
     - corrected: ``make s8-cg-equiv-rtl`` did not prove the RTL equal. On the RTL with the lanes' gates it ended NOT-EQUIVALENT at a register file's write data pin, and on the released RTL INCONCLUSIVE after 3,388 s, and again after 5,625 s with twice the budget. Both are listed; the fit engines rest on their assertions and unit bench, the FIFO words on their unit bench
   * - P14-8
     - Scan. In mode ``shift``, ``scan_en`` opens all 60 gates, so the chains shift through the gated flops. In capture a gated flop takes its data only if its enable, computed from scan-loaded registers, is high, as behind the 147 gates that were there before. At FF the worst hold at the SI pins of gated flops is +7.6 ps (``deviation[17]`` of engine 1) and +7.8 ps at a FIFO word. The review did not simulate shift on release 1.4.
     - low
     - None in the design. The pattern generator models the gates as it models the existing ones.
     - ``make s8-cg-scan-sim``
     - ``make s8-cg-scan-sim`` passed on layouts C4 and C5 (1,800 shift cycles through every chain)
   * - P14-9
     - Enable setup at SS across the strip. Every gate stands within 18 um of its enable registers, except the entry gates, whose enable includes ``round_start``. The four ``round_start`` registers lie together at about x = 240 um, 17 to 170 um from the entry gates (engine 2's at x = 368 um) in the placed database. On the routed database the entry gate of engine 0 takes its clock 119.8 ps before the launching register and needs 87.2 ps of setup, and still has +277.9 ps, the worst of the 60 enables. The lanes' read gates have +459.6 ps and the FIFO word gates +778.8 ps.
     - none
     - None needed.
     - sign-off ``slack`` (gating checks)
     - sign-off slack on C4 (run S13) and C5 (run S15)
   * - P14-10
     - Hold at FF on the gated clocks and the enables. The worst enable has +59.3 ps (engine 0's second-sum gate), the worst data pin behind a new gate +11.9 ps (P14-2) and the FIFO words +36.1 ps from ``in_data``.
     - none
     - None needed beyond P14-2.
     - sign-off ``slack``
     - sign-off slack on C4 (run S13) and C5 (run S15)
   * - P14-11
     - The FIFO crossing's exception. The pattern ``u_seed_link?memory*`` of the crossing constraints matches the 752 word registers under their new names. The word gates are enabled from ``clk_seed`` registers alone. The bounded path from the words into ``clk_core`` has +229.5 ps at SS, into ``complete[0]`` of the seed store.
     - none
     - None needed.
     - sign-off ``exceptions`` and ``slack``
     - sign-off crossings and slack on C4 (run S13) and C5 (run S15)
   * - P14-12
     - Regions against pins. Found by ``make s8-cg-check-floorplan`` on layout C4, after this review: the floorplan sizes its regions from the synthesized units, and release 1.4's seed link lost 104 um2 of hold multiplexers, so ``seed_end`` ended 1.73 um further west and ``lanes_01`` with it, while the pins keep release 1.2's places. ``trk_data[188]`` to ``[191]`` lay 0.16 to 1.17 um east of ``lanes_01``.
     - fault
     - Release 1.4 keeps release 1.2's region boxes as fixed east edges (``region_ends``); the floorplan stage refuses fixed edges that do not fit the regions.
     - ``make s8-cg-check-floorplan``, ``make test-region-ends``
     - closed: layout C5 (commit b1e0b33) has release 1.2's five boxes, the floorplan check passes 11 of 11 and CI runs it again; sign-off run S15 on C5

Release 1.5: 1.25 GHz speed grade
---------------------------------

Release 1.5 is release 1.4's RTL closed at ``clk_core`` 800 ps, ``clk_axi`` 1,600 ps and ``clk_seed`` 1,280 ps, with spare cells, under the cell name ``vertex_selector_s8``. Its plan and its released layout H4 were reviewed by someone who had no part in them. The review read the Vertex selector specification (section 1.25 GHz speed grade), the Vertex selector constraints (section 1.25 GHz speed grade, with ``constraints/s8_1250``), the Vertex selector floorplan (sections Release 1.5: timing at 800 ps and Release 1.5: spare cells) and the verification plan (section 1.25 GHz speed grade), all as of commit 0b1a600. It read ``flow/s8_1250.mk``, ``flow/settings_s8_1250``, ``flow/spare_cells.tcl``, ``flow/slvt_swap.tcl``, ``flow/vt_recover.tcl``, the hold mend of ``flow/route.tcl`` (commit c1f436d), ``signoff/vertex_selector_s8_1250.toml`` with its locked limits and ``s8/design_1250.json``. It read release 1.4's records (Release 1.4: clock gates in layout, sign-off runs S15 and S17, the integration notes and the release notes), the period screen's tables in ``build/s8_1250/screen``, sign-off's reports on H1 and on H4 (run S18, SIGNOFF PASS) and the record Release 1.5: closure at 800 ps as of commit de606c8. Sign-off was not run by the review.

The review worked the port budgets, the fit engines and running sums, the crossbar, AXI4-Lite and the paths between ``clk_core`` and ``clk_axi``, the seed FIFO at the new clock ratio, release 1.4's clock gates, hold at FF after the SLVT swaps, power and drop, the spare cells against scan, the clock tree, ties, the cell list and equivalence, and the resets. It ran these checks, each in a folder of its own.

* The router's timing engine on a copy of H4's final database with its extracted wires (``final.spef``) and release 1.5's functional constraints, one corner a session, at SS for setup and at FF for hold. The wires were read before the constraints, as the final stage reads them. The port paths were timed again with the constraints read first, as the period screen reads them (P15-13).
* The same engine on release 1.4's layout C5 at both sets of functional constraints, for the AXI4-Lite path of P15-5.
* A power report at SS on H4 with its 422 SLVT cells, and again with each of them replaced by its LVT twin in the session alone.
* A query of H4's database for every instance and net named ``spare_``, with its master, placement status, dont_touch flag and connections.
* The cell list check on H4's netlist and DEF, the floorplan check on its placement, and the scan shift simulation and four-state run of its netlist in the simulator, on copies outside the build.
* The locked testbench's eleven runs at ``+period_ns=0.8``, built in Verilator with the bench's own command from a copy of ``build/s8_1250/src``.
* A comparison of ``build/s8_1250/rtl.sha256`` with ``build/s8_cg/rtl.sha256`` and of both source trees, RTL and testbench.

No file of the design, the plan, the flow or the configuration was changed, and a fix below is a proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 14 16

   * - ID
     - Case
     - Severity
     - Fix or answer
     - Covered by
     - Status
   * - P15-1
     - ``trk_last`` into the register of ``trk_ready``. The budget table gives 424 ps before the clock spread and about 389 ps with it, taking the spread as 5% OCV on about 350 ps of insertion. On H4 at SS the inputs' reference register is clocked at 363.6 ps with the late derate and the ``trk_ready`` register at 306.9 ps with the early one, a spread of 56.7 ps, so the row leaves about 367 ps (C5 in the screen: 55.9 ps). The 35 ps counts OCV alone. The register's own offset from the clock's mean, up to the 30 ps port-register bound, comes on top, so the spread can reach about 65 ps and the row 359 ps. The path holds on H4 with +92.2 ps, and ``trk_ready`` at its half-period budget with +150.7 ps.
     - fault
     - The specification gives the spread as OCV plus the port register's offset from the mean, so the track input row is 359 to 389 ps.
     - sign-off ``slack`` and port skew; the review's timing of H4
     - closed in the plan: the specification gives the spread as OCV and the port register's offset, 359 to 389 ps, 367 ps on H4 (commit 49eb518); the path keeps +92.2 ps on H4
   * - P15-2
     - The fit multipliers and the running sums at 774 ps. On H4 at SS the worst fit engine end has +11.6 ps (``moment_square_cross[20]`` of engine 1), the product registers +12.8 ps and the chi-square partials +11.8 ps. The sums S0, S1 and S2 take their worst paths from the entry stage, with +13.5, +12.1 and +13.9 ps, and their own loops from sum to sum keep +182.4, +32.4 and +31.5 ps. The gatherer's four-momentum banks have +12.2 ps, their loop +77.3 ps. Each sum closes in one cycle.
     - none
     - None needed.
     - sign-off ``slack``
     - holds on H4
   * - P15-3
     - The crossbar across the centre. On H4 at SS the bundle memories' read nets reach the engines' entry registers with +93.1 ps, on read nets of up to 158.2 um. The worst entry register end is +25.6 ps, from the schedule's ``fit_round[1]`` through the select, where C5 read -26.3 ps at 800 ps.
     - none
     - None needed.
     - ``make s8-1250-crossbar-report``, sign-off ``slack``
     - holds on H4
   * - P15-4
     - The decision outputs, 384 ps before the spread and about 349 ps with it. On H4 the worst output (``dec_data[33]``) is launched at 354.5 ps and the reference is clocked at 310.7 ps, less 7.5 ps of reconvergence credit, which leaves 348 ps as planned. Setup at SS is +13.6 ps and hold at FF +37.1 ps.
     - none
     - None needed.
     - sign-off ``slack``
     - holds on H4
   * - P15-5
     - AXI4-Lite at 1,600 ps and the paths between ``clk_core`` and ``clk_axi``, which keep 754 ps with 46 ps of uncertainty. On H4 at SS the worst ``clk_axi`` end has +42.8 ps (``axi_arvalid`` into ``axi_rdata[27]``), the AXI4-Lite outputs +258.6 ps, ``clk_core`` into ``clk_axi`` +79.0 ps and ``clk_axi`` into ``clk_core`` +13.6 ps (``write_address[4]`` into the loader's ``response_data[18]``). The screen lists the end at ``axi_arready`` with +135.2 ps at 869.5 ps and +20.6 ps at 800 ps, a loss of 114.6 ps where 139 ps is due. The two figures belong to different paths. Timed path by path on C5, ``axi_wvalid`` into ``axi_arready`` goes from +159.6 to +20.6 ps, a loss of 139.0 ps, and the worst path at 869.5 ps comes from the core reset register and loses one core period's 69.5 ps.
     - none
     - The screen compares ends, not paths. The closure record can say why this end lost less.
     - the review's timing of C5 at both sets of constraints
     - closed: the closure record says the 114.6 ps compares two paths, and gives 139.0 ps path by path
   * - P15-6
     - The seed FIFO at 800 against 1,280 ps. The pointers and the words are bounded by the shorter period, 800 ps, the reset pins by the period of the domain they enter. On H4 at SS the write pointer reaches its synchroniser in 113.4 ps (+650.8 ps), the read pointer in 159.4 ps (+600.3 ps), and the words reach the seed store with +200.5 ps. The worst reset pin has +623.5 ps and the seed inputs +465.3 ps. The read pointer can change every 800 ps, so ``clk_seed`` may see it move by two between its edges, which the Gray code and the full count allow, since every bit of one value arrives inside the 800 ps of the clock that launches it. In latency, the write pointer leaves one ``clk_seed`` cycle after the last seed is accepted, 1.6 core cycles at 800 ps against 1.47, and reaches the synchroniser at one of two core edges as before. The list therefore still reaches the store 4 or 5 cycles after L, and a stays at 75 or 76 against a_max = 77.
     - none
     - None needed.
     - sign-off ``crossings``, ``exceptions`` and ``slack``; ``make unit-s8-1250``
     - holds on H4 and in run S18
   * - P15-7
     - Release 1.4's clock-gate enables at 800 ps. On H4 the 36 gates of the fit engines keep +299.1 ps of setup at SS at worst (engine 0's entry gate), the 16 gates of the FIFO words +781.3 ps. The worst of all 195 gates is a gatherer bank gate with +15.4 ps. Hold at FF is +62.5 ps at worst (engine 1's second-sum gate).
     - none
     - None needed.
     - sign-off ``slack`` (gating checks)
     - holds on H4
   * - P15-8
     - The SLVT swap after the clock tree is meant to leave the clock network alone, but it skips only cells that drive a net marked as a clock, and a clock gate's output net is not marked. On H4 two clock gates of release 1.4 are SLVT (``ICGx8DC_ASAP7_75t_SL``), engine 1's entry gate and engine 3's square gate, picked as pins on the launch clock of failing paths. Their branches had already been balanced. Engine 1's gated registers are now clocked 4.3 ps before engine 0's at SS and 0.3 ps at FF, and engine 3's within 0.9 ps of engine 2's. The threshold recovery after routing excludes every ICG master by name.
     - fault
     - ``flow/slvt_swap.tcl`` skips ICG masters as ``flow/vt_recover.tcl`` does, or scores only the pins after a path's startpoint.
     - a count of SLVT cells in the clock network, which no check makes today; the clock balance check
     - closed: the swap keeps every clock gate by its master and looks kept cells up by their database names (commits 32d51e5 and c0f7736); H5 had no SLVT clock gate and signed off in run S19, and H7, the released layout with the port mends, has none of its 195 gates on SLVT and signed off in run S20
   * - P15-9
     - Hold at FF after the SLVT swaps. On H4 at FF the worst hold is +3.3 ps (``lead_d0_b[1]`` of engine 0), 15 ends lie within 5 ps and none within 3 ps, and none of those 15 paths passes through an SLVT cell. Of 191 ends within 30 ps whose path holds an SLVT cell, the worst has +10.9 ps. The five ends that the mend buffered now have +8.6 to +15.2 ps, H1's failing end (``wdata_in[48]`` of bank 1's register file) +8.6 ps. The mend leaves any end with less than 40 ps of setup and only prints it, and the route check holds the flow's hold to 0 ps, not to the 0.78 ps by which sign-off read H1 below the flow. H4 left no such end.
     - risk
     - The route stage fails, or lists its end as pending, when the mend leaves an end within its margin.
     - sign-off ``slack``; ``make s8-1250-check-route``
     - closed in the flow: the mend stops the routing stage on an end that misses hold and lacks the setup for a buffer (commit 32d51e5)
   * - P15-10
     - Leakage and drop with SLVT. Sign-off gives 121.72 mW, 4.37 mW of leakage and 1.86% of drop on H1 and H4, against 112.86 mW, 4.23 mW and 1.75% for release 1.4. Release 1.4's power less its leakage, scaled by 869.5/800, gives 122.4 mW, close to the measured figure. In a power report at SS on H4, the 422 SLVT cells leak 0.02 mW more than their LVT twins would, and the twins leave setup at -41.5 ps. The rise in leakage therefore comes mostly from the 2,225 more cells. The drop leaves the chip 0.64% (4.0 mV) of a 2.5% rail budget on the worst rail, 0.11 points less than release 1.4 does.
     - none
     - None in the design. The integration notes give release 1.5's drop.
     - sign-off ``power`` and ``ir``
     - measured in run S18 on H4 and on H1
   * - P15-11
     - Spare cells against scan, the clock tree, ties, the cell list and equivalence. H4 holds 80 groups, 560 spares and 80 tie cells, every one RVT and locked. The gates and ties are dont_touch and the flops free. Every input, the flops' clock and data included, is on its group's own tie net, every output is open, the supplies are connected, and no other net is named ``spare_``. The flops are no sink of any tree, since their clock is tied, and the chain table names no spare. The scan shift simulation passes on H4's netlist (1,800 shift cycles, 16,558 listed flops), and so do the four-state run and the cell list check on its netlist and DEF (no off-list instance, 422 SLVT of 113,354 cells, 0.4%). Equivalence passed in run S18 and in the closure record, which the review read. A spare flop used in a later change is outside every chain and takes its clock from a leaf balanced without it.
     - none
     - None needed. A metal-only change that uses a spare flop reports the lost scan coverage and times the leaf it joins.
     - scan shift, four-state and cell list checks; sign-off ``equiv`` and ``rtl``
     - holds on H4
   * - P15-12
     - Starting utilization. The plan keeps release 1.4's mapping unless the trial names a group that needs more. The screen named none beyond the others, but release 1.5 takes synthesis run Y6 at 800 ps, whose floorplan starts at 63.4% (63.5% by the floorplan check) against 63.0% for release 1.4's Y5 and the 63% target. The floorplan check bounds utilization only from below (61.5%). Y5 was not laid out at 800 ps, so the gain from Y6 is not shown.
     - risk
     - Lay out Y5 at 800 ps and keep Y6 only if Y5 misses, or give the reason for Y6 in the floorplan document. The floorplan check bounds the starting utilization from above as well.
     - the floorplan check
     - open, listed: the floorplan document says that release 1.4's netlist was not laid out at 800 ps, so Y6's 0.4 points were not shown to be needed; the floorplan check keeps its lower bound only
   * - P15-13
     - The period screen reads the constraints before the extracted wires. The port delays then count from a reference register chosen on clocks without wires. On H4 the port figures move by up to 6.4 ps between the two orders: hold at FF on ``trk_data[105]`` is +0.4 ps with the screen's order and +6.8 ps with the final stage's, and the worst decision output +17.0 against +13.6 ps. Sign-off agrees with the final stage's order (hold +3.2 ps). The screen's port groups on C5 carry an error of this size. Its conclusion does not change.
     - risk
     - ``scripts/period_screen.tcl`` reads the wires first, as ``flow/final.tcl`` does.
     - ``make s8-1250-period-screen``
     - closed: the screen reads the wires first (commit 32d51e5); on C5 the port rows moved to -56.5 ps (``trk_last``), -14.6 ps (decision outputs) and -18.4 ps (``trk_ready``), and the floorplan document gives these
   * - P15-14
     - Resets in mid-traffic and accesses right after a reset. The RTL and testbench of release 1.5 are byte for byte release 1.4's, so no RTL change touches reset logic and no new case arises. The reset bounds hold at the new periods (P15-6), and the bench's ``reset_core``, ``reset_seed`` and ``reset_axi`` pass at 0.8 ns.
     - none
     - None needed.
     - bench runs ``reset_core``, ``reset_seed`` and ``reset_axi`` (run F11)
     - holds; rerun by the review

The cases found when the speed grade was planned stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 22 14 16

   * - ID
     - Case
     - Severity
     - Fix or answer
     - Covered by
     - Status
   * - SG-1
     - A pipeline stage that lengthens the 14-cycle fit round makes Tf 107 cycles. At the workload's closest spacing of 102 cycles (a seeds-last event with a = 75, then a tracks-last one with a = 77) the second event waits 3 cycles, and its decision comes 195 cycles after L, while the bench would measure about 190.
     - fault
     - No stage may lengthen the round, and Tf stays 100. Stages go only before round 1 or after the sums, at most 7 cycles in all.
     - the latency account of the specification; bench runs ``workload`` and ``worst_latency`` on the release 1.5 RTL (run F11)
     - closed: release 1.5 adds no stage, the account gives 185 cycles, and F11 measured 180 and 178 at 0.8 ns; the review's rerun gave the same
   * - SG-2
     - The spare group named a multiplexer, and the kit has no multiplexer master in any flavour.
     - fault
     - An AO22 with the group's inverter on the select serves as one.
     - the cell list check on the saved databases
     - closed: H4 holds 80 ``AO22x1_ASAP7_75t_R`` with their inverters, and the check passes (P15-11)
   * - SG-3
     - A loss of 69.5 ps holds only for ``clk_core`` paths. ``clk_axi`` paths and the AXI4-Lite ports lose 139 ps, the readies 34.75 ps and ``clk_seed`` paths nothing, and paths between ``clk_core`` and ``clk_axi`` keep 754 ps with 46 ps of uncertainty.
     - fault
     - Each path is screened by its own clock's loss.
     - the period screen by clock and group
     - closed: the screen gives 69.5 and 34.7 ps, and the one exception is two different paths (P15-5)
   * - SG-4
     - The budget table left out the clock spread at the port register, so 424 and 384 ps are nearer 389 and 349 ps, and the placement milestone stood at 43 ps.
     - fault
     - The table is given before the spread and the text gives the spread. The milestone is 40 ps.
     - the port paths at SS; ``make s8-1250-check-place-timing``
     - closed in the plan: the specification states the spread with the port register's offset and the rows as 359 to 389 and about 349 ps (P15-1)
   * - SG-5
     - Release 1.4's netlist already fills the frozen outline to 63.03% at the floorplan, and synthesis at 800 ps would raise the starting utilization further.
     - risk
     - Synthesis keeps release 1.4's mapping unless the trial names a group that needs more, and both utilizations are reported against 63%.
     - the floorplan check and utilization report
     - open: Y6 was taken without such a group, 63.4% at the floorplan (P15-12)
   * - SG-6
     - Keeping every port's cycle behaviour contradicted the stages allowed on the latency path, each of which moves ``dec_valid`` by a cycle.
     - fault
     - ``dec_valid`` and the latency field may move within 192 cycles, and every other port keeps release 1.4's cycle behaviour.
     - the locked testbench on the release 1.5 RTL
     - closed: no stage was added, and the bench passes 11 of 11 at 0.8 ns (run F11 and the review's rerun)

Not run by the review: sign-off (runs S18 and H1's were read), the period screen, any layout stage, equivalence of H4's netlist, the unit benches, the bench mutants, coverage, and a simulation of a spare cell used in a metal-only change. The timing figures above come from the router's timing engine on H4's extraction, which came within 0.2 ps of run S18's worst setup at SS and worst hold at FF. Figures that touch an SRAM rest on its typical-only view and are estimates.
