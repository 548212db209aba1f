Release notes
=============

Release 1.5
-----------

Release 1.5 is release 1.4 closed at the 1.25 GHz speed grade: ``clk_core`` at 800 ps and ``clk_axi`` at 1,600 ps from the chip's divider, with ``clk_seed`` at 1,280 ps as before. It replaces releases 1.2 to 1.4 at the chip top without a change of the top's netlist or floorplan: the cell name ``vertex_selector_s8``, the outline, ports, pins, pin order and register map stay, and sign-off's frozen check holds the ports, pins, pin order and outline against release 1.2's routed DEF. Its RTL is release 1.4's with three patches in ``s8/s8_1250`` that mend release 1.4's departures from the specification at the ports. No path group needed an RTL change for the period (floorplan, section Release 1.5: timing at 800 ps), and the layout carries spare cells for later metal-only changes. ``flow/s8_1250.mk`` builds it in ``build/s8_1250`` (``make s8-1250``) with ``flow/settings_s8_1250`` on top of release 1.4's settings, and its sign-off configuration is ``signoff/vertex_selector_s8_1250.toml`` with its own locked limits. The released layout is H7, and sign-off run S20 on it ended in SIGNOFF PASS (record Release 1.5: closure at 800 ps). Sign-off run S21, ``make signoff`` from a fresh clone of commit 84485bb, rebuilt all six releases, release 1.5 byte for byte as H7 and releases 1.0 to 1.4 byte for byte against the sums of run S16, and gave SIGNOFF PASS for releases 1.0 to 1.2 and 1.5 and SIGNOFF OPEN for releases 1.3 and 1.4 on their pending goals, with all 68 project checks passing (record Sign-off run S21).

What changed:

- ``dec_data`` holds its last word when ``rst_core_n`` first acts at the edge that would load a decision, where release 1.4 loaded the dropped event's word (``decision_hold.patch``).
- The ``latency`` field is right after a wait of any length between an event's two halves and saturates at 1023. Each stamp of a track slot or seed store half is marked aged at 1,024 cycles, and an aged stamp counts as the earlier one (``latency_wait.patch``).
- The macro models pass the edges that a clock gate's test enable lets through, so an RTL simulation in ``shift`` runs without ``+macro_idle_clocks``, and they still stop a ``func`` run at an edge without an access (``macro_gate_mode.patch``).
- Three port benches (``make port-tests-s8-1250``) hold these rules, and each fails on release 1.4's RTL (``make port-tests-s8-1250-unmended``).
- Functional constraints at the new periods in ``constraints/s8_1250/``, with every bound that derives from a period derived again (the readies, scan ports, seed FIFO and reset bounds). Releases 1.0 to 1.4 read the same files as before.
- 80 spare-cell groups (a flop, NAND2, NOR2, inverter, buffer, XOR2 and an AO22 that serves as a multiplexer, each group with one tie cell) on a 27.0 x 10.8 um lattice, locked in place, with checks that no spare stands in a scan chain or on an off-list master.
- 1,130 cells stay SLVT after the capped swap and the recovery (0.98%). The swap leaves the clock network and the clock gates alone.
- A hold mend after detailed routing buffers each end within 3 ps of hold at FF on sign-off's extraction (3 ends in H7).
- The hand-off set's timing views are written at the speed grade's clocks, and its manifest names release 1.5.

Against release 1.4
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (C5, S15)
     - Release 1.5 (H7, S20)
   * - ``clk_core``, ``clk_axi``
     - 869.5 ps, 1,739 ps
     - 800 ps, 1,600 ps
   * - latency bound of 192 cycles in time
     - 167.0 ns
     - 153.6 ns
   * - worst latency at the workload, cycles per event (bench)
     - 180, 112.00
     - 180 (144.0 ns), 112.00
   * - setup at SS, hold at FF
     - +11.8 ps, +0.3 ps
     - +14.8 ps, +1.3 ps
   * - power at SS, sustained traffic (estimate)
     - 112.86 mW
     - 121.82 mW
   * - leakage at SS (estimate)
     - 4.23 mW
     - 4.42 mW
   * - static drop, worst rail (estimate)
     - 1.75%
     - 1.64%
   * - SLVT share
     - 0%
     - 0.98%
   * - cell area
     - 17,040.1 um2
     - 17,457.1 um2
   * - placed cells
     - 111,129
     - 115,154
   * - hold cells
     - 3,387
     - 2,929, and 3 mend buffers
   * - spare cells
     - none
     - 560 and 80 tie cells
   * - ``clk_core`` insertion at SS, mean
     - 351.0 ps
     - 325.7 ps

Open items of release 1.5:

- Hold at FF is +1.3 ps at sign-off, from ``u_cone_gather.fit_step[0]`` into the read address of slot 2's bundle register file, which the mend did not take.
- Its cell area, power and hold cells have no targets of their own. Cell area is 417 um2 above release 1.4's, whose goal of 16,500 um2 it also misses. Synthesis moves the gatherer by a few percent for small edits elsewhere, and that, not the mends' own logic, is most of the growth over the layout before them (H5, 17,336.2 um2).
- The RTL is not proved equivalent to release 1.4's, from which it differs by design at ``dec_data`` under ``rst_core_n`` and in the ``latency`` field after long waits, nor to release 1.2's. Release 1.4's other RTL items stand: ``fit_engine_tb`` fails in Verilator, the four-state check runs without traffic, and sign-off's one mutant survivor (a stuck bit of a FIFO word's gate enable) is caught only by ``seed_fifo_tb``.
- The netlist's scan shift simulation still turns the models' idle-clock check off with ``+macro_idle_clocks``, since a netlist has no wrapper to hand the models the gates' test enable.
- At 800 against 1,280 ps the seed clock's edges land at five phases of the core clock instead of sweeping it, so the locked bench exercises fewer phases of the FIFO crossing. The unit benches sweep the seed phase.
- Test patterns of earlier releases, and those of layout H5 before the mends, do not load release 1.5, whose chains hold the same flops in another order.
- The SRAM figures are estimates, as in every release.

Release 1.4
-----------

Release 1.4 gates the clocks of the eight-slot derivative's idle registers, and replaces release 1.2 or 1.3 at the chip top without a change of the top's netlist: the cell name ``vertex_selector_s8``, the outline, ports, pins, pin order, register map and function at the pins stay, and sign-off's frozen check holds the ports, pins, pin order and outline against release 1.2's routed DEF. Its RTL is release 1.2's with ``s8/cg/clock_enables.patch``, which puts 48 clock gates of the existing kind in front of the fit engines' sum and vertex stages (32) and the seed FIFO's words (16), with enables from registers of their own clock. ``flow/s8_cg.mk`` builds it in ``build/s8_cg`` (``make s8-cg``) with ``flow/settings_s8_cg`` on top of release 1.3's settings, and its sign-off configuration is ``signoff/vertex_selector_s8_cg.toml`` with the name ``vertex_selector_s8-cg`` and the derivative's locked limits. Its survey and plan are in the records Release 1.4: register groups and clock gates (run G1) and in the Vertex selector specification, section Clock gates of release 1.4, and the floorplan, section Release 1.4: clock gates. Its review is in the Design review, rows P14-1 to P14-12, and its layouts C1 to C5 in the record Release 1.4: clock gates in layout. The released layout is C5, and sign-off run S15 on it ended in SIGNOFF OPEN with only the cell-area goal open. C4, the layout released before it, failed the project's floorplan check. Sign-off run S17, ``make signoff`` from a fresh clone of commit 66f156d, rebuilt releases 1.0 to 1.4 byte for byte against the sums of run S16 and gave SIGNOFF PASS for releases 1.0 to 1.2 and SIGNOFF OPEN for releases 1.3 and 1.4 on their pending goals, with all 51 project checks passing (record Sign-off run S17). Sign-off run S16, ``make signoff`` from a fresh clone of commit a524eb7 on a new machine, rebuilt releases 1.0 to 1.4 with their recorded figures and gave SIGNOFF PASS for releases 1.0 to 1.2 and SIGNOFF OPEN for releases 1.3 and 1.4 on their pending goals, with every project check passing but release 1.4's hand-off check, whose pin table check could not read the outline through release 1.4's new floorplan settings; mended in commit 786b50f, that check passed on S16's build (views within 2.7 ps of flat timing), and all 51 project checks of the five releases passed there again at commit adcd882, without the sign-off runs (record Sign-off run S16).

What changed:

- 48 clock gates, each an ICG whose test enable is ``scan_en``, so that 2,980 bits of the fit engines load only in their round's window or once a round and the FIFO's 752 bits only when written. The FIFO words lose their hold multiplexers and take the names ``u_seed_link.memory_word[*].value``.
- The lanes' read, product and record stages stay free running. Gated in layout C1, they saved 0.36 mW, and 1,188 hold cells stood at the track buffer's register files, whose write data their record registers drive.
- The final stage times on sign-off's extraction, which on release 1.3's layout gave sign-off's worst setup to 0.03 ps, where the router's own extraction had read 11.5 ps better.
- Repair on the routes lifts the scan enable's case analysis as placement does, which left a scan enable pin over the slew limit in layouts C2 and C3.
- The clock balance of the SRAM pins (21.2 ps at SS, 11.1 ps at FF) and port registers (30 ps) is a project check on releases 1.2 to 1.4 (``make s8-cg-clock-balance-check`` and the others).
- The hand-off set carries a manifest of release 1.4, which the manifest check tells from release 1.3's.
- The floorplan keeps release 1.2's five region boxes (setting ``region_ends``), where it sized them from the units before. Sized from release 1.4's smaller seed link, the lanes' region had moved 1.73 um west of four track pins that keep release 1.2's places, and the floorplan check failed on C4. The floorplan stage refuses fixed edges that do not fit the regions (``make test-region-ends``).

Against releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R20, S10)
     - Release 1.3 (L4, S11)
     - Release 1.4 (C5, S15)
   * - power at SS, sustained traffic (estimate; release 1.4's target 116.0 mW)
     - 119.3 mW
     - 118.7 mW
     - 112.86 mW
   * - cell area (target 16,500 um2)
     - 17,017.3 um2
     - 16,769.7 um2
     - 17,040.1 um2
   * - hold cells (target 2,800)
     - 5,577
     - 2,420
     - 3,387
   * - placed cells
     - 112,626
     - 109,130
     - 111,129
   * - clock gates in synthesis
     - 147
     - 147
     - 195
   * - setup at SS, hold at FF
     - +19.7 ps, +4.7 ps
     - +0.6 ps, +1.4 ps
     - +11.8 ps, +0.3 ps
   * - static drop, worst rail (estimate)
     - 1.77%
     - 1.77%
     - 1.75%
   * - ``clk_core`` insertion at SS, mean
     - 325.4 ps
     - 325.4 ps
     - 351.0 ps
   * - SRAM clock pins from the ``clk_core`` mean, SS and FF
     - 19.9 and 8.4 ps
     - 20.8 and 7.8 ps
     - 7.7 and 8.9 ps
   * - ``clk_seed`` insertion at SS, mean
     - 91.5 ps
     - 91.3 ps
     - 156.1 ps

Open items of release 1.4:

- Cell area is 17,040.1 um2 against 16,500 um2, 270 um2 above release 1.3 (best 16,889.4 um2 on C1), and is pending. The gates removed the FIFO's hold multiplexers, but the trees behind the gates and the hold cells grew by more. The other 877 free-running bits with an RTL enable, with 114 um2 of hold multiplexers, were not gated.
- Hold cells are 3,387 against 2,800 after three attempts (C1 3,507, C2 2,839, C6 2,917, and C4 2,843 before the region boxes moved), and are listed. C6 clocked the track inputs' port registers on leaves of their own, aimed 15 ps before the clock's mean, and cut their cells from 1,309 to 923, but one group landed 39.5 ps from the mean at SS, beyond the 30 ps that the port budgets allow, and the area grew by 102 um2, so it was not adopted. Most stand at the track inputs (1,309, about 25 ps of need each at FF against a minimum input delay of 0) and at the track buffer's register files (620), outside the new gates. C5's ``clk_core`` tree is 25.6 ps deeper than release 1.3's, where C4's was 2.9 ps deeper; the rise from C4 was not traced to one cause.
- Hold at FF is +0.31 ps in sign-off run S15, on a gatherer entry into the write data of slot 0's bundle memory: met, with almost no margin.
- The release 1.4 RTL is not proved equal to release 1.2's at the block's pins. ``make s8-cg-equiv-rtl`` ended INCONCLUSIVE after 3,388 s, and again after 5,625 s with twice the budget, and with the lanes' gates it had ended NOT-EQUIVALENT at a register file's write data pin, which the checker compares in every cycle. The fit engines rest on their RTL assertions in the locked bench and on ``fit_engine_tb`` in the four-state simulator, the FIFO words on ``seed_fifo_tb``. The unit proof ``make s8-cg-formal-fit`` stays undecided and fails by its time limit.
- ``fit_engine_tb`` fails on release 1.4 in Verilator, since it drives its inputs at the clock edge, which the registers behind the gates' latches see one step later. It passes in the four-state simulator.
- The four-state check runs without traffic, so it never loads a gated register (P14-4).
- Test patterns made for releases 1.2 or 1.3 do not load release 1.4, whose chains hold other flops in another order.
- The open items of release 1.2 that the gates do not touch stand: SRAM figures are estimates, VR-10, VR-7 and survivor 23 at five slots.
- Three defects at the ports, mended in release 1.5 and not here: ``dec_data`` takes the dropped event's word when ``rst_core_n`` first acts at the edge that would load a decision; the ``latency`` field takes the wrong half's stamp when an event's two halves arrive 2,048 cycles or more apart and wraps once 4,096 cycles have passed, reading 1023 with ``late`` or a small count without it; and the macro models stop an RTL simulation in ``shift`` unless it is given ``+macro_idle_clocks``.

Release 1.3
-----------

Release 1.3 lays release 1.2's frozen netlist out again for less power and area, and replaces release 1.2 at the chip top without a change of the top's netlist: the cell name ``vertex_selector_s8``, the outline, ports, pins, pin order, register map and function stay, and sign-off's frozen check holds the ports, pins, pin order and outline against release 1.2's routed DEF. Its settings are ``flow/settings_s8_lp`` on top of the derivative's, its build ``build/s8_lp`` (``make s8-lp``), and its sign-off configuration ``signoff/vertex_selector_s8_lp.toml`` with the name ``vertex_selector_s8-lp`` and the derivative's locked limits. Its plan is in the Vertex selector floorplan, section Eight-slot derivative, Release 1.3: power and area, its review in the Design review, rows P13-1 to P13-19, and its layouts L1a to L4 in the record Release 1.3: power and area recovery. The released layout is L4, and sign-off run S11 on it ended in SIGNOFF OPEN with only the power and cell-area goals open. Sign-off run S12, ``make signoff`` from a fresh clone of commit 53a9dd5, rebuilt releases 1.0 to 1.3, the first three exactly as before, and gave SIGNOFF PASS for releases 1.0 to 1.2 and SIGNOFF OPEN for release 1.3 with every project check passing (record Sign-off run S12). The hand-off views of release 1.3 lie within 2.2 ps of flat timing.

What changed in the layout:

- The scan chains are stitched again once the clock tree stands (``flow/scan_restitch.tcl``). Each chain keeps its flops, ports and length, in a new order by clock net, so that 15,008 of 16,522 hops join flops of one clock net. The hand-off set carries the order as ``scan_chains.tsv``.
- Hold repair on the global routes no longer pads ends that meet its margin of 8 ps, which stays: on release 1.2's layout the global routes read hold up to 7.95 ps better than the extracted wires at 99% of the ends near failing (``make s8-hold-wire-error``).
- Balancing times only the three clock inputs whose drivers' arrivals come closest to the need, since every input tried costs a timing update of the whole block.
- After detailed routing, 18,589 LVT cells off the clock network take their RVT twin of the same footprint while setup holds (``flow/vt_recover.tcl``).
- The hand-off set carries a manifest of its release, commit and views, and ``make check-handoff-manifest`` rejects a set mixed from two releases.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R20, S10)
     - Release 1.3 (L4, S11)
   * - power at SS, sustained traffic (estimate; target 116.0 mW)
     - 119.3 mW
     - 118.7 mW
   * - cell area (target 16,500 um2)
     - 17,017.3 um2
     - 16,769.7 um2
   * - hold cells (target 2,800)
     - 5,577
     - 2,420
   * - placed cells, of which LVT
     - 112,626, 46,261
     - 109,130, 28,783
   * - setup at SS, hold at FF
     - +19.7 ps, +4.7 ps
     - +0.6 ps, +1.4 ps
   * - static drop, worst rail (estimate)
     - 1.77%
     - 1.77%
   * - ``clk_core`` insertion at SS, mean
     - 325.4 ps
     - 325.4 ps
   * - SRAM clock pins from the ``clk_core`` mean, SS and FF
     - 19.9 and 8.4 ps
     - 20.8 and 7.8 ps
   * - clock stage of the layout flow
     - 604 s (619 s in S10)
     - 302 to 390 s, on a shared machine
   * - CI, ``.ci/run`` from a fresh clone with an empty HOME
     - 2,900 s beside run S10, laying out release 1.2
     - 2,573 s beside run S12 at commit 33d30b0, laying out release 1.3

Open items of release 1.3:

- Power is 118.7 mW against the target of 116.0 mW after three attempts (L1b 118.73 mW, L3e 118.63 mW, L4 118.69 mW), and is pending in ``signoff/pending``. The macros take 83.2 mW, and of the rest the registers' clock pins take an estimated 11.7 mW and the tree that drives them 7.3 mW, which no change of the layout moves while the frozen RTL clocks every free-running register in every cycle.
- Cell area is 16,769.7 um2 against 16,500 um2 after three attempts (best 16,744.8 um2 in L3 with an ECO that failed sign-off), and is pending. Registers and logic take 15,555 um2.
- Setup at SS is +0.6 ps, on the path from engine 2's ``chi2[2]`` into the pair selector's ``compared_ahead[0][2]``, which the threshold swaps slowed while the flow read its own worst setup at +10.3 ps on the router's extraction. Release 1.2 had +19.7 ps. An earlier version of these notes named the seed FIFO's crossing, which sign-off times at +203.9 ps.
- The hold-cell ECO after routing (``route_hold_eco``) stays switched off: in L3 its merged nets broke the slew limit and left 7 ends 1.4 ps short of hold in sign-off. 537 hold cells still stand at ends that meet the margin without them.
- The SRAM clock pins lie 20.8 ps from the mean at SS, inside release 1.0's 21.2 ps, but no check holds that bound.
- Three defects at the ports, mended in release 1.5 and not here: ``dec_data`` takes the dropped event's word when ``rst_core_n`` first acts at the edge that would load a decision; the ``latency`` field takes the wrong half's stamp when an event's two halves arrive 2,048 cycles or more apart and wraps once 4,096 cycles have passed, reading 1023 with ``late`` or a small count without it; and the macro models stop an RTL simulation in ``shift`` unless it is given ``+macro_idle_clocks``.
- Test patterns made for release 1.2 do not load release 1.3, whose chains hold the same flops in another order.
- The open items of release 1.2 that the layout does not touch stand: SRAM figures are estimates, VR-10, VR-7 and survivor 23 at five slots.

Release 1.2
-----------

Release 1.2 is the eight-slot derivative, the block at the planned ``SEED_SLOTS`` = 8 with 28 macros and the function of release 1.1, for running at higher pileup. It is a block of its own for the chip top, with the cell name ``vertex_selector_s8`` in every view of its hand-off set. Its sources are release 1.1's with the patches in ``s8/``, its layout settings those of ``flow/settings_s8`` where they differ from release 1.0's, and its build ``build/s8``. ``make s8`` builds it to GDS, ``make s8-handoff`` writes its hand-off set and ``make s8-handoff-check`` loads that set as the chip top would. Releases 1.0 and 1.1 are unchanged by it and rebuild exactly.

Its plan is in the Vertex selector specification and the Vertex selector floorplan, sections Eight-slot derivative, and its review in the Design review, rows S8-1 to S8-9, all closed. Its RTL is frozen at commit 8793bd2 (record Eight-slot derivative: RTL freeze). The first full pass, layout R11, ended in SIGNOFF PASS in runs S7 and S8 (records Eight-slot derivative: trial netlist and first full pass, and Sign-off run S8). Closure then balanced the SRAM and port-register clocks against the clock's mean, buffered the far inputs at their pins and moved hold repair onto the global routes, and gave the released layout R20 (record Eight-slot derivative: closure of the review findings). The bench gained the three ``ACCEPT_VETO`` cases that release 1.1 lacked (run F10, Verification plan). Release 1.2 is commit 8aabd53, and its sign-off run is S10, ``make signoff`` from a fresh clone, which signed off all three configurations in one summary (record Sign-off run S10).

What is new for the chip is in the Integration notes, section Eight-slot derivative: the cell name and the check that rejects a mixed set, the outline and pins, the boundary timing, the clock insertion, and the power and drop.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - seed slots, fit engines, macros
     - 5, 2, 25
     - 8, 4, 28
   * - ``CONFIG``
     - 0x25
     - 0x48
   * - cell name of the hand-off set
     - ``vertex_selector``
     - ``vertex_selector_s8``
   * - outline, die area
     - 350.838 x 92.880 um, 32,585.8 um2
     - 399.816 x 101.520 um, 40,589.3 um2
   * - signal pins, of which moved
     - 771
     - 771, 731 (the 40 scan pins keep their positions)
   * - placed cells
     - 80,526
     - 112,626
   * - power at SS, sustained traffic
     - 105.0 mW (estimate)
     - 119.3 mW (estimate)
   * - latency, worst of the bench
     - 152 cycles
     - 180 cycles

Figures
~~~~~~~

From sign-off run S10 at commit 8aabd53.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2
   * - setup slack, SS, both modes (5% OCV, 26 ps)
     - 0 ps or more
     - +19.7 ps
   * - hold slack, FF (8 ps)
     - 0 ps or more
     - +4.7 ps
   * - sustained throughput, latency
     - 112 cycles per event, 192 cycles
     - 112.00, 180
   * - static IR drop, worst rail, SS, SRAMs at full access
     - 2.5%
     - 1.77% (estimate)
   * - placed cells, utilization, die
     - 226,000 at most; 40,590 um2 at most
     - 112,626; 67.2%; 40,589.3 um2
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100% lines and branches; 100%, 100%
   * - DRC, LVS, router violations
     - clean
     - 0, clean, 0
   * - SRAM clock pins from the ``clk_core`` mean, SS and FF
     - release 1.0's 21.2 and 11.1 ps
     - 19.9 and 8.4 ps
   * - hold cells
     -
     - 5,577 (R11: 6,949)
   * - hand-off views against flat timing
     - 8 ps
     - 2.23 ps

Open items
~~~~~~~~~~

- Of the 5,577 hold cells, 2,683 stand at endpoints that meet the repair's margin without any cell on the extracted wires. Removing them needs an ECO on the routed database, and why the repair sees these endpoints as failing was not traced. The scan hops carry 2,622 cells because the chains are stitched before the clock tree; stitching them again leaf by leaf would remove most of them but changes the chain table, and is not done (record Eight-slot derivative: closure of the review findings, section Hold repair).
- The ``clk_core`` port registers lie within 17.6 ps of the clock's mean at SS, within the bound of 30 ps, where R11 had 7.4 ps.
- The derivative's clock stage takes 604 s, against 117 s in R11 before its balancing passes. CI's run grew with it from 2,054 s at run S8 to 2,900 s beside run S10, where that stage took 799 s.
- ``make s8-handoff-check`` and ``make test-handoff-identity`` run in ``make signoff`` only, not in CI.
- The SRAM views are typical only and their power is the kit's placeholder, so every figure that touches the SRAMs is an estimate.
- Release 1.0's bench on the release 1.1 RTL still fails its ``axi`` run at the two addresses that release 1.1 maps (VR-10), and the mask still resets with ``rst_core_n`` (VR-7). The three ``ACCEPT_VETO`` cases run in the derivative's bench, not in release 1.1's.
- Survivor 23 stays unproved at five slots; the derivative's bench catches it.
- Three defects at the ports, mended in release 1.5 and not here: ``dec_data`` takes the dropped event's word when ``rst_core_n`` first acts at the edge that would load a decision; the ``latency`` field takes the wrong half's stamp when an event's two halves arrive 2,048 cycles or more apart and wraps once 4,096 cycles have passed, reading 1023 with ``late`` or a small count without it; and the macro models stop an RTL simulation in ``shift`` unless it is given ``+macro_idle_clocks``.

Release 1.1
-----------

Release 1.1 adds the accept veto: the register ``ACCEPT_VETO`` masks the error flags of the decision word, a decision with a masked flag is sent with ``accept`` at 0, and ``VETOES`` counts those decisions (Vertex selector specification, section Decision word, and Interface, section Registers). It is made as an ECO on the routed database of release 1.0, which stays signed off and is rebuilt exactly by ``make``. The RTL and bench changes are patches in ``eco/``, applied to a copy under ``build/eco1/src``. The ECO stage, its sign-off configuration ``signoff/vertex_selector_eco1.toml`` and the figures of layout E1 are in the record ECO run E1. Release 1.1 is commit 80efe60, and its sign-off run is S5, ``make signoff`` from a fresh clone, which signed off both releases in one summary (record Sign-off run S5).

What changes for the chip is in the Integration notes, section Release 1.1: two registers, the two addresses that no longer answer SLVERR, the re-delivered hand-off set from ``make eco-handoff``, and three longer scan chains.

Figures
~~~~~~~

From sign-off run S5 at commit 80efe60, for both configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - setup slack, SS, both modes (5% OCV, 26 ps)
     - 0 ps or more
     - +24.7 ps
     - +22.7 ps
   * - hold slack, FF (8 ps)
     - 0 ps or more
     - +6.2 ps
     - +6.2 ps
   * - sustained throughput, latency
     - 112 cycles per event, 192 cycles
     - 112.00, 152
     - 112.00, 152
   * - static IR drop, worst rail, SS, sustained traffic
     - 2.5%
     - 1.50% (estimate)
     - 1.50% (estimate)
   * - power, SS, sustained traffic
     - 
     - 105.0 mW (estimate)
     - 105.0 mW (estimate)
   * - placed cells, utilization, die
     - about 82,000; 32,586 um2 at most
     - 80,168; 67.3%; 32,585.8 um2
     - 80,526; 67.4%; 32,585.8 um2
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100% lines and branches; 96.7%, 100%
     - 100% lines and branches; 96.7%, 100%
   * - DRC, LVS, router violations
     - clean
     - 0, clean, 0
     - 0, clean, 0
   * - frozen check: start cells moved, removed, resized; cells added; nets rerouted
     - 0, 0, 0; 237 to 474; 732 at most
     - 
     - 0, 0, 0; 358; 644

Open items
~~~~~~~~~~

- Release 1.0's bench on the release 1.1 RTL (``make bench-eco-on-1.0``) fails its ``axi`` run at exactly the two addresses that release 1.1 maps: the write and the read at 0x003C and the read at 0x0040 answer OKAY where release 1.0 answered SLVERR, and the run's probe write of 0x12345678 to 0x003C sets the mask, which then vetoes the first decision (design review VR-10). The request that every register read equal release 1.0's cannot hold at these two addresses. The other ten runs pass, and CI runs those ten. The release 1.1 ``axi`` run covers the same accesses with their new answers.
- The mask resets with ``rst_core_n``, the reset that marks the first event with ``reset_error``, so mask bit 4 vetoes that event only if the control system writes the mask again in time (VR-7).
- A mask write at the very edge of a decision, a mask write during an event's rounds, and a write in flight across ``rst_axi_n`` are in no bench run (VR-3, VR-4, VR-8).
- The veto logic was written by hand against the release 1.0 netlist and mapped by synthesis on its own. It is proved equal to the patched RTL by the sign-off command's ``equiv`` and ``rtl`` checks, and by ``make eco-equiv-final`` in two steps (the patched RTL's netlist against that RTL, and the routed ECO netlist against that netlist). A direct proof of the routed ECO netlist against the patched RTL by the equivalence checker found no relation between the registers within an hour and is not part of the checks.
- Release 1.0 has no spare cells, so the ECO changes the base layers (record ECO run E1, section Base layers).
- The open items of release 1.0 below stand for release 1.1 too, except that a clock gate's test enable stuck at 0 is now seen by the scan shift simulation, and survivor 23 has had a second undecided proof (Verification plan).
- Three defects at the ports, mended in release 1.5 and not here: ``dec_data`` takes the dropped event's word when ``rst_core_n`` first acts at the edge that would load a decision; the ``latency`` field takes the wrong half's stamp when an event's two halves arrive 2,048 cycles or more apart and wraps once 4,096 cycles have passed, reading 1023 with ``late`` or a small count without it; and the macro models stop an RTL simulation in ``shift`` unless it is given ``+macro_idle_clocks``.

Release 1.0
-----------

Release 1.0 is the vertex selector at ``SEED_SLOTS`` = 5, routed to GDS on ASAP7 at 1.15 GHz (869.5 ps) inside the fixed outline of 350.838 x 92.880 um. It is commit 152d978, and its sign-off run is S4 (``make signoff`` from a fresh clone with an empty ``build/``), which ended in SIGNOFF PASS, with every project check of the run passing (record Sign-off run S4).

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes the set into ``build/handoff/`` and ``make handoff-check`` loads it in fresh sessions as the chip top would.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vertex_selector.gds``
     - layout, the SRAMs as their abstract cells
   * - ``vertex_selector.lef``
     - abstract with the pin order of the Integration notes, section Pin order, and VDD and VSS on M9
   * - ``vertex_selector.v``
     - the routed netlist that LVS and equivalence read
   * - ``vertex_selector.spef``
     - parasitics of the routed block
   * - ``vertex_selector_SS.lib``, ``vertex_selector_FF.lib``
     - timing views for setup at SS and hold at FF, each written in a session of its own
   * - ``constraints/vertex_selector_func.sdc``, ``constraints/vertex_selector_shift.sdc``
     - standalone constraints with every value resolved to a number
   * - ``cell_list/``
     - the approved and removed cell lists with their counts for each rule and Vt flavour

Figures
~~~~~~~

All figures are from sign-off run S4 at commit 152d978.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - setup slack, SS, both modes (5% OCV, 26 ps)
     - 0 ps or more
     - +24.7 ps
   * - hold slack, FF (8 ps)
     - 0 ps or more
     - +6.2 ps
   * - sustained throughput, latency
     - 112 cycles per event, 192 cycles
     - 112.00, 152
   * - static IR drop per rail, SS, sustained traffic
     - 2.5%
     - 1.33% VDD, 1.50% VSS (estimate)
   * - power, SS, sustained traffic
     - 
     - 105.0 mW, SRAMs 77.7 mW (estimate)
   * - die
     - 32,586 um2 at most
     - 350.838 x 92.880 um, 32,585.8 um2
   * - placed cells, SLVT share, off-list instances
     - about 82,000; 25%; 0
     - 80,168; 0.0%; 0
   * - coverage, mutants (all, control)
     - 90%; 85%, 70%
     - 100% lines and branches; 96.7%, 100%
   * - DRC, LVS, router violations
     - clean
     - 0, clean, 0

Open items
~~~~~~~~~~

- Mutant survivor 23 (the gatherer's pending half held at 0) changes no pin at ``SEED_SLOTS`` = 5 by the argument of the Verification plan, section Not covered, and ``outside`` catches it at 8. Its proof at 5, ``make equiv-rtl``, ended undecided within 3,000 s, so the argument stays unproved and the target fails.
- A macro clock gate's test enable stuck at 0 was seen by no bench at release 1.0; only the clock-tree stage's check on the gates' test enable guarded the netlist (design review MCG-11). The scan shift simulation has since been made to require a shift edge at every SRAM clock pin, which catches it.
- The SRAMs' timing views are typical only and their power is the kit's placeholder: every timing, power and drop figure that touches them is an estimate.
- The block holds 25 macros, not the 28 of the 8-slot plan, because ``SEED_SLOTS`` = 5 comes nearest the planned cell count.
- Equivalence of the routed netlist is proved with ``scan_en`` at 0 and the scan outputs not compared; scan is checked by the shift simulation through all 20 chains.
- The timing views are held to flat timing within a stated tolerance of 8 ps (Integration notes); in run S4 the largest was 7.1 ps (setup at SS into ``axi_wdata[18]``), close to that bound. The reset pins are left out of the comparison, since the block bounds them internally.
- The tests of the pin checks (``make test-pin-checks``) edit copies of the scan shift results, so they need ``make scan-sim`` to have run first, as ``make ci`` orders it.
- A ``LATENCY_MAX`` clear in the cycle of a decision is driven by the bench, but the pins cannot tell whether that decision was counted (Verification plan, section Not covered).
- The abstract view obstructs every layer over the whole block, so the chip does not route over it as delivered (Integration notes).
- Three defects at the ports, mended in release 1.5 and not here: ``dec_data`` takes the dropped event's word when ``rst_core_n`` first acts at the edge that would load a decision; the ``latency`` field takes the wrong half's stamp when an event's two halves arrive 2,048 cycles or more apart and wraps once 4,096 cycles have passed, reading 1023 with ``late`` or a small count without it; and the macro models stop an RTL simulation in ``shift`` unless it is given ``+macro_idle_clocks``.
