Runs
====

One row for each run that decided something. Synthesis runs are named Y, placement runs P, routed layouts R, ECO layouts E, whole sign-off runs S, the verification runs of the second table V, and the eight-slot derivative's function runs F. Y3's slack is synthesis's own report, with ideal clocks and wires by fan-out before any repair. Setup slack is at SS in ``func`` with 5% OCV and 26 ps uncertainty, hold at FF with 8 ps. Before the clock tree the clocks are ideal. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - Y1
     - 487380d
     - synthesis, SEED_SLOTS = 8
     - 98,636
     - 14,300
     - -137.8
     - -4,059
     - not run
     - not run
     - not run
     - first_synthesis
   * - Y2
     - 1abc048
     - synthesis, SEED_SLOTS = 7, 6 and 5
     - 86,170 / 81,217 / 68,344
     - 12,532 / 11,831 / 10,035
     - not read
     - not read
     - not run
     - not run
     - not run
     - first_synthesis
   * - P1
     - c91e78d
     - placement, SEED_SLOTS = 8
     - 104,255
     - 15,986
     - -526.3 (+12.2 without scan ports)
     - -1,003.3
     - not run
     - not run
     - not run
     - first_placement
   * - P2
     - f312b8a
     - placement, SEED_SLOTS = 5
     - 72,705
     - 11,324
     - +26.6
     - 0
     - not run
     - not run
     - not run
     - first_placement
   * - R1
     - 07b601d
     - routed, GDS, SEED_SLOTS = 5
     - 79,393
     - see record
     - +22.7
     - 0
     - +4.7
     - 0
     - 0
     - first_route
   * - R2
     - 10eac79
     - routed, GDS; every port buffered
     - 79,393
     - 12,086
     - +27.4 (sign-off S1)
     - 0
     - +4.9 (sign-off S1)
     - 0
     - 168 (M7.W.2)
     - signoff_s1
   * - R4
     - uncommitted grid setting, before fe444b9
     - routed; 1.6 um M9 straps, bump pads
     - not read
     - not read
     - +12.0
     - 0
     - +6.1
     - 0
     - 0
     - ir_drop
   * - R5
     - uncommitted grid setting, before fe444b9
     - routed; M8 at half pitch
     - not read
     - not read
     - +10.9
     - 0
     - +6.3
     - 0
     - 0
     - ir_drop
   * - R6
     - uncommitted grid setting, before fe444b9
     - routed; full via arrays to macros
     - not read
     - not read
     - +23.3
     - 0
     - +4.9
     - 0
     - 810 (M5.W.3)
     - ir_drop
   * - R7
     - fe444b9
     - routed, GDS; 456 nm M8 straps
     - 79,718
     - 12,106
     - +15.0 (+23.2 in sign-off S2)
     - 0
     - +7.9 (+6.6 in sign-off S2)
     - 0
     - 0
     - ir_drop, signoff_s2
   * - R8
     - 94769fd
     - routed, GDS; SRAM clock gates
     - 79,647
     - not read
     - +13.1
     - 0
     - +8.7
     - 0
     - 0
     - closure, ir_drop
   * - R9
     - 51f73aa
     - routed, GDS; pins from the pin order table
     - 80,168
     - not read
     - +19.0 (+24.7 in sign-off S3)
     - 0
     - +6.0 (+6.2 in sign-off S3)
     - 0
     - 0
     - closure
   * - S3
     - 51f73aa (working tree)
     - whole sign-off on layout R9; failed only ``record``, since re-recorded
     - 80,168
     - not read
     - +24.7
     - 0
     - +6.2
     - 0
     - 0
     - closure
   * - R10, S4
     - 152d978
     - ``make signoff`` from a fresh clone: layout rebuilt, SIGNOFF PASS and every project check
     - 80,168
     - 12,161
     - +19.0 (+24.7 in sign-off S4)
     - 0
     - +6.0 (+6.2 in sign-off S4)
     - 0
     - 0
     - signoff_s4
   * - E1
     - 80efe60
     - release 1.1: the ECO stage on R10's routed database, 358 cells added, none moved
     - 80,526
     - 12,205
     - +11.6 (+22.7 in sign-off S5)
     - 0
     - +6.0 (+6.2 in sign-off S5)
     - 0
     - 0
     - eco_e1
   * - S5
     - 80efe60
     - ``make signoff`` from a fresh clone: R10 and E1 rebuilt with their figures, SIGNOFF PASS for both configurations and every project check on each
     - 80,168 and 80,526
     - 12,161 and 12,205
     - +24.7 and +22.7
     - 0
     - +6.2 and +6.2
     - 0
     - 0
     - signoff_s5
   * - Y3
     - 8793bd2
     - synthesis of the eight-slot derivative (release 1.1 RTL, SEED_SLOTS = 8)
     - 98,604
     - 14,330
     - -143.9
     - -51,325
     - not run
     - not run
     - not run
     - s8_first_pass
   * - P3
     - 8793bd2
     - placement of the derivative on its own outline
     - 105,718
     - 16,175
     - +26.2
     - 0
     - not run
     - not run
     - not run
     - s8_first_pass
   * - R11
     - 8793bd2
     - the derivative routed to GDS, first full pass
     - 113,443
     - 17,072
     - +13.7 (+20.7 in sign-off S6)
     - 0
     - +6.3 (+5.7 in sign-off S6)
     - 0
     - 0
     - s8_first_pass
   * - S6
     - 8793bd2
     - whole sign-off of the derivative on R11, every mode: 28 checks pass, ``record`` fails for want of a recorded row
     - 113,443
     - 17,072
     - +20.7
     - 0
     - +5.7
     - 0
     - 0
     - s8_signoff_s6
   * - S7
     - 751bad9
     - whole sign-off of the derivative on R11 with ``--record``: SIGNOFF PASS, 28 checks pass, its figures written to ``runs/signoff.csv``
     - 113,443
     - 17,072
     - +20.7
     - 0
     - +5.7
     - 0
     - 0
     - s8_signoff_s6
   * - S8
     - e767594
     - ``make signoff`` from a fresh clone: R10, E1 and R11 rebuilt with their figures, SIGNOFF PASS for all three configurations and every project check on each
     - 80,168, 80,526 and 113,443
     - 12,161, 12,205 and 17,072
     - +24.7, +22.7 and +20.7
     - 0
     - +6.2, +6.2 and +5.7
     - 0
     - 0
     - signoff_s8
   * - R12
     - 5aebcaa
     - the derivative to GDS, SRAM gates balanced against the clock's mean
     - 113,567
     - not measured
     - +11.6
     - 0
     - +5.5
     - 0
     - 0
     - s8_closure
   * - R13
     - 626f69a with a margin of 5 ps
     - R12 with hold repaired on the global routes only
     - 112,297
     - not measured
     - +15.7
     - 0
     - +1.9
     - 0
     - 0
     - s8_closure
   * - R14
     - 626f69a
     - R13 at a margin of 8 ps; hand-off views 8.42 ps from flat timing, over the 8 ps allowed
     - 112,982
     - not measured
     - +13.6
     - 0
     - +6.1
     - 0
     - 0
     - s8_closure
   * - R15
     - 131764c
     - R12 with the far inputs buffered at their pins; views within 2.3 ps
     - 113,325
     - not measured
     - +14.3
     - 0
     - +6.4
     - 0
     - 0
     - s8_closure
   * - R16
     - 131764c with hold on the global routes
     - R15 with hold repaired on the global routes, margin 8 ps
     - 112,759
     - not measured
     - +14.4
     - 0
     - +5.4
     - 0
     - 0
     - s8_closure
   * - R17
     - not committed
     - R15 with a near-net search for every SRAM gate: stopped in the clock stage at about a minute a gate
     - not reached
     - 
     - 
     - 
     - 
     - 
     - 
     - s8_closure
   * - R18
     - not committed
     - R15 with the nearest nets for far SRAM gates and port-register leaves balanced
     - 113,382
     - not measured
     - +13.1
     - 0
     - +4.3
     - 0
     - 0
     - s8_closure
   * - R19
     - a0bb638
     - R18 with the port leaves first, pad buffers for far gates and a second sweep
     - 113,245
     - 17,120
     - +12.3
     - 0
     - +4.8
     - 0
     - 0
     - s8_closure
   * - R20
     - 110543e
     - R19 with hold repaired on the global routes, margin 8 ps; the released layout
     - 112,626
     - 17,017
     - +11.9
     - 0
     - +4.4
     - 0
     - 0
     - s8_closure
   * - S9
     - 110543e
     - whole sign-off of the derivative on R20 with ``--record``: SIGNOFF PASS, 28 checks pass, its figures written to ``runs/signoff.csv``
     - 112,626
     - 17,017
     - +19.7
     - 0
     - +4.7
     - 0
     - 0
     - s8_closure
   * - S10
     - 8aabd53
     - ``make signoff`` from a fresh clone, release 1.2: R10, E1 and R20 rebuilt with their figures, SIGNOFF PASS for all three configurations and every project check on each, the three hand-off checks and the mixed-set cases included
     - 80,168, 80,526 and 112,626
     - 12,161, 12,205 and 17,017
     - +24.7, +22.7 and +19.7
     - 0
     - +6.2, +6.2 and +4.7
     - 0
     - 0
     - signoff_s10
   * - L1a
     - a90b762
     - release 1.3 from the derivative netlist: three inputs timed in balancing, no padding by hold repair, the router's power recovery (changed nothing); flow figures
     - 110,425
     - 16,851
     - +13.4
     - 0
     - +0.5
     - 0
     - 0
     - s8_lp_closure
   * - L1b
     - f35a6e8
     - L1a with the chains stitched again after the tree, threshold swaps after routing and smaller gated trees; flow figures, sign-off of slack, power, ir, electrical and clocks passing at 118.73 mW
     - 109,732
     - 16,794
     - +8.0
     - 0
     - +2.5
     - 0
     - 0
     - s8_lp_closure
   * - L2
     - 1ee5e93 with all candidates at once
     - L1b with the hold-cell ECO taking out 1,156 cells at once; hold -12.6 ps after routing again, 2,000 cells to mend
     - 110,576
     - 16,860
     - +8.0
     - 0
     - +4.2
     - 0
     - 0
     - s8_lp_closure
   * - L3
     - ef97eef with the ECO on
     - gated trees as in release 1.2, slack given to area at placement, the ECO in trials (711 out, 7 mended); sign-off failed the slew limit at 32 pins and hold at FF by 1.4 ps
     - 109,138
     - 16,745
     - +10.5
     - 0
     - +1.4
     - 0
     - 0
     - s8_lp_closure
   * - L3e
     - ef97eef
     - L3 without the ECO; sign-off failed the slew limit at the same 32 pins, 118.63 mW
     - 109,842
     - 16,802
     - +12.1
     - 0
     - +2.2
     - 0
     - 0
     - s8_lp_closure
   * - L4
     - b2a371c
     - L3e with release 1.2's setup repair at placement; the released layout of release 1.3
     - 109,130
     - 16,770
     - +10.3
     - 0
     - +1.5
     - 0
     - 0
     - s8_lp_closure
   * - S11
     - 33d30b0
     - whole sign-off of release 1.3 on L4 with ``--record``: SIGNOFF OPEN, 28 checks pass, only the power (118.69 mW) and cell-area goals open, its figures written to ``runs/signoff.csv``
     - 109,130
     - 16,770
     - +0.6
     - 0
     - +1.4
     - 0
     - 0
     - s8_lp_closure
   * - S12
     - 53a9dd5, built at 33d30b0
     - ``make signoff`` from a fresh clone, releases 1.0 to 1.3: R10, E1, R20 and L4 rebuilt, SIGNOFF PASS for releases 1.0 to 1.2 and SIGNOFF OPEN for release 1.3 (its two goals pending), every project check passing on each
     - 80,168, 80,526, 112,626 and 109,130
     - 12,161, 12,205, 17,017 and 16,770
     - +24.7, +22.7, +19.7 and +0.6
     - 0
     - +6.2, +6.2, +4.7 and +1.4
     - 0
     - 0
     - signoff_s12
   * - G1
     - 0f2fbb5
     - register survey of release 1.3's power window (S12) and the 60 planned gates of release 1.4
     - 10,411 and 827 free-running registers
     - estimate -55.5
     - not run
     - not run
     - not run
     - not run
     - not run
     - s8_cg_gating_survey
   * - Y4
     - 7f3429f
     - synthesis of the release 1.4 RTL with 60 new gates
     - 98,581
     - 14,307
     - -313.2
     - -98,703
     - not run
     - not run
     - not run
     - s8_cg_closure
   * - C1
     - 7f3429f
     - routed layout of Y4 with release 1.3's settings; sign-off power 112.29 mW, 3,507 hold cells
     - 110,053
     - 16,889
     - +15.3
     - 0
     - +2.7
     - 0
     - 0
     - s8_cg_closure
   * - Y5
     - 8ea7ade
     - synthesis of the release 1.4 RTL with 48 new gates, the lanes' dropped
     - 98,765
     - 14,341
     - not read
     - not read
     - not run
     - not run
     - not run
     - s8_cg_closure
   * - C2
     - 8ea7ade
     - routed layout of Y5, final timing on sign-off's extraction; sign-off power 112.65 mW, electrical failed on one scan enable pin
     - 110,103
     - 16,933
     - +4.5
     - 0
     - +2.8
     - 0
     - 0
     - s8_cg_closure
   * - C3
     - db6c7b2
     - C2's clock stage, routed with a 5% slew and load margin; the pin still failed
     - 110,210
     - not read
     - +2.4 (flow)
     - 0
     - +0.8 (flow)
     - 0
     - 0
     - s8_cg_closure
   * - C4
     - cafa31b
     - C2's clock stage, routed with the scan enable repaired on the routes; released until C5 (its floorplan check failed)
     - 110,243
     - 16,943
     - +4.3 (flow)
     - 0
     - +2.2 (flow)
     - 0
     - 0
     - s8_cg_closure
   * - S13
     - cafa31b
     - whole sign-off of release 1.4 on C4 with ``--record``: SIGNOFF OPEN, 28 checks pass, only the cell-area goal open, its figures written to ``runs/signoff.csv``
     - 110,243
     - 16,943
     - +4.2
     - 0
     - +2.0
     - 0
     - 0
     - s8_cg_closure
   * - S14
     - deae15d
     - ``make signoff`` from a fresh clone, releases 1.0 to 1.4: all rebuilt byte for byte; SIGNOFF PASS for 1.0 to 1.2, SIGNOFF OPEN for 1.3 and 1.4 (goals pending); release 1.4's floorplan check failed
     - 80,168, 80,526, 112,626, 109,130 and 110,243
     - 12,161, 12,205, 17,017, 16,770 and 16,943
     - +24.7, +22.7, +19.7, +0.6 and +4.2
     - 0
     - +6.2, +6.2, +4.7, +1.4 and +2.0
     - 0
     - 0
     - signoff_s14
   * - C5
     - b1e0b33
     - C4's settings with release 1.2's region boxes; the floorplan check passes; the released layout of release 1.4
     - 111,129
     - 17,040
     - +11.2 (flow)
     - 0
     - +0.9 (flow)
     - 0
     - 0
     - s8_cg_closure
   * - C6
     - 260a5c0
     - C5 with the track inputs' port registers on leaves of their own, aimed 15 ps before the clock's mean at SS: 2,917 hold cells, but the clock balance check fails (port registers 39.5 ps from the mean at SS, bound 30 ps); not adopted, taken back in 0768c7d
     - 111,939
     - 17,142
     - +9.1 (flow)
     - 0
     - +2.4 (flow)
     - 0
     - 0
     - s8_cg_closure
   * - S15
     - b1e0b33
     - whole sign-off of release 1.4 on C5 with ``--record``: SIGNOFF OPEN, 28 checks pass, only the cell-area goal open, its figures written to ``runs/signoff.csv``
     - 111,129
     - 17,040
     - +11.8
     - 0
     - +0.3
     - 0
     - 0
     - s8_cg_closure
   * - S16
     - a524eb7
     - ``make signoff`` from a fresh clone on a new machine, releases 1.0 to 1.4: all rebuilt with their recorded figures; SIGNOFF PASS for 1.0 to 1.2, SIGNOFF OPEN for 1.3 and 1.4 (goals pending); release 1.4's hand-off check failed on reading its outline, passed on 786b50f
     - 80,168, 80,526, 112,626, 109,130 and 111,129
     - 12,161, 12,205, 17,017, 16,770 and 17,040
     - +24.7, +22.7, +19.7, +0.6 and +11.8
     - 0
     - +6.2, +6.2, +4.7, +1.4 and +0.3
     - 0
     - 0
     - signoff_s16
   * - S17
     - 66f156d
     - ``make signoff`` from a fresh clone, releases 1.0 to 1.4: all rebuilt byte for byte against S16's sums; SIGNOFF PASS for 1.0 to 1.2, SIGNOFF OPEN for 1.3 and 1.4 (goals pending); all 51 project checks pass, exit 0
     - 80,168, 80,526, 112,626, 109,130 and 111,129
     - 12,161, 12,205, 17,017, 16,770 and 17,040
     - +24.7, +22.7, +19.7, +0.6 and +11.8
     - 0
     - +6.2, +6.2, +4.7, +1.4 and +0.3
     - 0
     - 0
     - signoff_s17
   * - Y6
     - 4a84f91
     - synthesis of the release 1.4 RTL at ``clk_core`` 800 ps with release 1.4's script, for release 1.5; the estimate misses 800 ps by 4 ps
     - 100,178
     - 14,484
     - not read
     - not read
     - not read
     -
     -
     - s8_1250_closure
   * - H0
     - 4a84f91
     - Y6 placed at 800 ps without spares, starting utilization 63.4%; the clock stage stopped (ODB-0368: the SLVT swap reached a dont_touch trunk buffer)
     - 107,187
     - 16,370
     - +22.3 (placement)
     - 0
     - not read
     -
     -
     - s8_1250_closure
   * - H1
     - d06ab3c
     - release 1.5 with spare cells routed at 800 ps; 672 SLVT cells after the tree, 422 after recovery; sign-off failed one hold end at FF by 0.68 ps
     - 113,349
     - 17,307
     - +5.3 (flow), +5.5 (sign-off)
     - 0
     - +0.1 (flow), -0.7 (sign-off)
     - 0
     - 0
     - s8_1250_closure
   * - H2
     - 9b5a800
     - H1 with hold repair on the router's extraction after routing, margin 3 ps: 1,550 cells more, not kept
     - 114,899
     - not read
     - +6.2 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - 0
     - s8_1250_closure
   * - H3
     - 3eb929c
     - the same on sign-off's extraction: 1,776 cells more, not kept
     - 115,125
     - not read
     - +7.0 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - 0
     - s8_1250_closure
   * - H4
     - c1f436d
     - H1 with one buffer in front of each of the 5 ends within 3 ps of hold at FF; two clock gates on SLVT (review row P15-8)
     - 113,354
     - 17,307
     - +5.3 (flow)
     - 0
     - +3.3 (flow)
     - 0
     - 0
     - s8_1250_closure
   * - S18
     - 0b1a600
     - whole sign-off of release 1.5 on H4 with ``--record``: SIGNOFF PASS, 29 checks pass; its rows in ``runs/signoff.csv`` were replaced by S19's
     - 113,354
     - 17,307
     - +5.5
     - 0
     - +3.2
     - 0
     - 0
     - s8_1250_closure
   * - H5
     - c0f7736
     - H4's flow with the SLVT swap keeping every clock gate (review row P15-8): 670 SLVT cells after the tree and no gate, 408 after recovery, 4 mend buffers; the released layout of release 1.5
     - 113,292
     - 17,336.2
     - +8.5 (flow)
     - 0
     - +3.8 (flow)
     - 0
     - 0
     - s8_1250_closure
   * - S19
     - c0f7736
     - whole sign-off of release 1.5 on H5 with ``--record``, in place of S18's rows: SIGNOFF PASS, 29 checks pass
     - 113,292
     - 17,336.2
     - +8.5
     - 0
     - +3.8
     - 0
     - 0
     - s8_1250_closure
   * - Y7
     - 03102a4
     - synthesis of release 1.5's RTL with the three port mends at 800 ps; 102,017 cells with only the selector's mend (gatherer 41,726 against Y6's 39,759 for the same RTL)
     - 102,419
     - 14,669
     - not read
     - not read
     - not read
     -
     -
     - s8_1250_closure
   * - H6
     - 6421438
     - the port mends laid out from synthesis with H5's flow, ``dec_vetoed`` also held through the reset (the locked bench-mutant list no longer applied); 1,600 SLVT after the tree, 982 after recovery, 4 mend buffers; not released
     - 115,650
     - not read
     - +4.3 (flow)
     - 0
     - +3.6 (flow)
     - 0
     - 0
     - s8_1250_closure
   * - H7
     - 03102a4
     - the port mends with ``dec_vetoed`` as in release 1.4; placement +3.7 ps, 1,689 SLVT after the tree, 1,130 after recovery, 3 mend buffers; the released layout of release 1.5
     - 115,154
     - not read
     - +13.0 (flow)
     - 0
     - +1.8 (flow)
     - 0
     - 0
     - s8_1250_closure
   * - S20
     - 03102a4
     - whole sign-off of release 1.5 on H7 with ``--record``, in place of S19's rows: SIGNOFF PASS, 29 checks pass
     - 115,154
     - 17,457.1
     - +14.8
     - 0
     - +1.3
     - 0
     - 0
     - s8_1250_closure
   * - S21
     - 84485bb
     - ``make signoff`` from a fresh clone, releases 1.0 to 1.5: 1.0 to 1.4 byte for byte against S16's sums, 1.5 as H7; SIGNOFF PASS for 1.0 to 1.2 and 1.5, SIGNOFF OPEN for 1.3 and 1.4 (goals pending); all 68 project checks pass, exit 0, 13,646 s
     - 80,168, 80,526, 112,626, 109,130, 111,129 and 115,154
     - 12,161, 12,205, 17,017, 16,770, 17,040 and 17,457
     - +24.7, +22.7, +19.7, +0.6, +11.8 and +14.8
     - 0
     - +6.2, +6.2, +4.7, +1.4, +0.3 and +1.3
     - 0
     - 0
     - signoff_s21

The verification runs V below were made on the release 1.0 sources, the F runs on the eight-slot derivative's. The Verification plan records them in its sections Scan shift and reset simulation and Not covered.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Target and input
     - Result
     - Record
   * - V1
     - 1b207a8
     - ``make scan-sim`` on the routed netlist, 80,168 cells as in R10
     - pass, 20 chains and 38 SRAM clock pins at every one of 1,718 shift edges
     - verification
   * - V2
     - 1b207a8
     - ``make test-scan-sim`` on copies of the V1 netlist
     - 6 passed, 0 failed
     - verification
   * - V3
     - b403508
     - ``make equiv-mutant``, survivor 23 at SEED_SLOTS = 5
     - undecided after 714 s
     - verification
   * - V4
     - 86467b2
     - ``make equiv-mutant``, survivor 23, longer search
     - undecided after 3,739 s
     - verification
   * - V5
     - 1b207a8
     - ``make equiv-mutant`` on the ``identifier`` case
     - different after 21 s, as it must be
     - verification
   * - F8
     - 8793bd2
     - ``make bench-s8`` and ``signoff run --only lock,design,bench,coverage,mutants`` on the eight-slot derivative
     - 11 of 11 runs pass, 112 cycles per event, latency 180; 100% of lines, 99.7% of branches; mutants 30 of 30 and 20 of 20, survivor 23 caught
     - s8_function
   * - F9
     - b59bb11
     - as F8, with the ``LATENCY_MAX`` clears of ``axi`` at both starts of the second event, and ``make bench-mutants-s8``
     - 11 of 11 runs pass; 100% of lines and branches; mutants 30 of 30 and 20 of 20; bench-mutant list 5 of 5 caught
     - s8_function
   * - F10
     - 8596526
     - as F9, with the three ``ACCEPT_VETO`` cases of ``s8/bench_accept_veto.patch`` and the list ``s8/bench_mutants.txt``
     - 11 of 11 runs pass; 100% of lines and branches; mutants 30 of 30 and 20 of 20; bench-mutant lists 5 of 5 and 3 of 3 caught
     - s8_function
   * - F11
     - 4a84f91
     - release 1.5's RTL (release 1.4's) at 0.8 ns: ``make bench-s8-1250``, ``make bench-mutants-s8-1250``, ``make unit-s8-1250`` and ``-bad``, sign-off's function, coverage and mutant groups
     - 11 of 11 runs pass, latency 180, 112 cycles per event; 100% of lines and branches; mutants 29 of 30 (survivor 6) and 20 of 20; bench-mutant list 3 of 3; unit benches pass, 6 of 6 broken copies caught
     - verification
   * - F12
     - 03102a4
     - as F11 on release 1.5's RTL with the port mends, and ``make port-tests-s8-1250``, ``-unmended`` and ``-bad``
     - 11 of 11 runs pass, latency 180, 112 cycles per event; 100% of 903 lines and 347 branches; mutants 29 of 30 (survivor 6) and 20 of 20; bench-mutant list 3 of 3; port benches pass, fail on release 1.4's RTL for their reasons, and catch a macro gate held open
     - verification
