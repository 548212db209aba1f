Release 1.4: register groups and clock gates
============================================

Release 1.3 of the eight-slot derivative signed off at 118.69 mW and 16,769.7 um2 of cells (run S11), against targets of 116.0 mW and 16,500 um2. Its power breakdown (record Eight-slot derivative: power and area of layout R20) put an estimated 11.0 mW in the clock pins of the 10,411 free-running ``clk_core`` registers and 0.58 mW in those of the 827 ``clk_seed`` registers, with 2.1 mW more in the leaves' load for them. This record, run G1, takes every register group of the two clocks outside the existing gates, reads its activity in sign-off's power window, and sizes the gates that release 1.4 puts in front of the groups that it chooses. No layout or RTL was changed for it.

Method
------

``scripts/gating_survey.py`` reads the activity file that sign-off's power check of release 1.3 applied in run S12 (``signoff/s8_lp/activity/activity.tcl``, the sustained-traffic window from 8,700 to 13,300 ns of the workload run, taken from a simulation of the routed netlist), the synthesis register record and netlist of release 1.2 (run Y3, which release 1.3 lays out), and the planned enables in ``s8/cg/enables.tsv``.

A register is free running when its clock pin toggles at the rate of a clock port. A group is a register of the RTL, all its bits, with the indices of generate loops joined (``g_engine[*]``). For each group the script gives the bits, the mean share of clock cycles in which a bit's output changes, the bits that synthesis records with an RTL enable (cells named ``$_DFFE_``), and the area of the hold multiplexers built for them, taken as the cell that drives the register's data pin alone. For a planned group the enable's duty comes from the same activity file. ``high NAME`` is the share of time a register's output is high, and ``pulses NAME xN`` counts N cycles of enable for each rising edge of a register.

The saving of a group is its bits times the share of cycles its enable is low, times the power of one free-running register, less the gates' own power. A free-running ``clk_core`` register costs an estimated 1.457 uW: 1.056 uW in its clock pin (11.0 mW over 10,411 registers), 0.202 uW for its pin's load on the leaf (2.1 mW) and 0.199 uW of the leaf's own internal power (2.07 mW). A ``clk_seed`` register costs 1.034 uW, 0.698 uW in its clock pin and 0.336 uW of its tree (0.278 mW). A gate costs 0.9 uW on its free clock (0.092 mW of internal power over the 103 register clock gates) and 0.70 um2 at the ICGx8DC size that the clock stage gives it (72.08 um2 over 103). The 32 enable registers are counted as free-running scan flops of 0.3645 um2. All these figures are estimates from the breakdown record.

::

   python3 scripts/gating_survey.py $S12/signoff/s8_lp/activity/activity.tcl \
     --registers $S12/s8/synth/registers.tsv --netlist $S12/s8/synth/vertex_selector.v --enables s8/cg/enables.tsv \
     --clock clk_core=1.15e9 --clock clk_seed=7.8125e8 --clock clk_axi=5.75e8 \
     --register-uw clk_core=1.457 --register-uw clk_seed=1.034 --gate-uw 0.9 --gate-area 0.70 \
     --flop-area 0.3645 --added-flops 32

It took 3 s. It exits non-zero when an input can't be read, and it was seen to fail on two bad inputs.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a copy of the activity file with ``n/a`` for a toggle rate on line 1,000
     - exit 1, ``bad_activity.tcl:1000: could not convert string to float: 'n/a'``
   * - a copy of the plan with a group ``g_lane[*].u_track_lane.recrd``
     - exit 1, ``planned group ... matches no free-running register group``

Register groups
---------------

Free-running registers in the window: 10,411 of ``clk_core``, 773 of them with an RTL enable and 101.8 um2 of hold multiplexers; 827 of ``clk_seed``, 754 with an enable and 109.4 um2; 115 of ``clk_axi``, 104 with an enable and 12.2 um2. The largest groups follow. Changes are a bit's output changes per clock cycle, averaged over the group.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Bits
     - Changes
     - RTL enable
     - Hold mux (um2)
     - Planned
   * - ``u_seed_link.memory``
     - clk_seed
     - 752
     - 0.001
     - 752
     - 109.20
     - yes
   * - ``g_lane[*].u_track_lane.record``
     - clk_core
     - 512
     - 0.123
     - 0
     - 0
     - yes
   * - ``u_track_buffer.g_bank[*].bank_data``
     - clk_core
     - 512
     - 0.124
     - 0
     - 0
     - no
   * - ``g_lane[*].u_track_lane.word`` (port registers)
     - clk_core
     - 324
     - 0.138
     - 0
     - 0
     - no
   * - ``u_cone_gather`` distances, 2 groups
     - clk_core
     - 576
     - 0.144
     - 0
     - 0
     - no
   * - ``u_cone_gather`` momenta, 4 groups
     - clk_core
     - 928
     - 0.120
     - 0
     - 0
     - no
   * - ``u_cone_gather`` entries, 3 groups
     - clk_core
     - 552
     - 0.120
     - 0
     - 0
     - no
   * - ``g_lane[*].u_track_lane.polar_entry``
     - clk_core
     - 256
     - 0.083
     - 0
     - 0
     - yes
   * - ``u_fit_crossbar.engine_entry_a``, ``_b``
     - clk_core
     - 368
     - 0.062
     - 0
     - 0
     - no
   * - fit engine chi-square partials and scaled sum, 4 groups
     - clk_core
     - 688
     - 0.072
     - 0
     - 0
     - yes
   * - ``u_pair_selector.dec_data``
     - clk_core
     - 128
     - 0.001
     - 128
     - 18.02
     - no
   * - fit engine leading tracks, 4 groups
     - clk_core
     - 232
     - 0.024
     - 232
     - 33.72
     - no

Every large free-running group changes its output in fewer than one cycle in six. Most of them are plain registers without an RTL enable, so a gate in front of them needs an enable written into the RTL, with a reason why the held value is never read. The groups chosen are those where that reason is short and local: the fit engines' stages, whose entries are valid in 6 of each round's 14 cycles and whose vertex stages are read once a round, the track lanes' stages behind a lookup, and the seed FIFO's words, which already hold their value. The gatherer's distances, momenta and entries, the track buffer's bank registers and the crossbar's entry registers are left. Their values feed comparisons and sums whose reading depends on the gatherer's state machine, and they were not analysed for this release.

Plan
----

Duty is the share of cycles in which the enable is high, in the same window. The entry window is read as six cycles for each rise of ``start_delay[0]``, the vertex stages as one cycle for each rise of ``end_delay[3]`` to ``end_delay[6]``, and the lanes' stages as the share of time that the track buffer's ``beat_valid`` (the lanes' ``lookup``) is high. A FIFO word is written in one sixteenth of the cycles in which ``in_valid`` is high. Area is the gates' area less the hold multiplexers that go.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Bits
     - Gates
     - Duty
     - Saving (mW, estimate)
     - Area (um2, estimate)
   * - seed FIFO words
     - clk_seed
     - 752
     - 16
     - 0.007
     - 0.758
     - -98.00
   * - fit entry stage
     - clk_core
     - 504
     - 4
     - 0.374
     - 0.456
     - 2.80
   * - fit square stage with ``moment_sum``
     - clk_core
     - 316
     - 4
     - 0.374
     - 0.284
     - 2.80
   * - fit ``weighted_a``, ``weighted_b``
     - clk_core
     - 224
     - 4
     - 0.374
     - 0.201
     - 2.80
   * - fit ``second_sum``
     - clk_core
     - 128
     - 4
     - 0.374
     - 0.113
     - 2.80
   * - fit vertex stage 1
     - clk_core
     - 588
     - 4
     - 0.063
     - 0.800
     - 2.80
   * - fit vertex stage 2
     - clk_core
     - 428
     - 4
     - 0.063
     - 0.581
     - 2.80
   * - fit vertex stage 3
     - clk_core
     - 576
     - 4
     - 0.062
     - 0.783
     - 2.80
   * - fit vertex stage 4
     - clk_core
     - 216
     - 4
     - 0.062
     - 0.291
     - 2.80
   * - lane read stage
     - clk_core
     - 924
     - 4
     - 0.563
     - 0.585
     - 2.80
   * - lane product stage
     - clk_core
     - 928
     - 4
     - 0.563
     - 0.587
     - 2.80
   * - lane record stage
     - clk_core
     - 512
     - 4
     - 0.563
     - 0.322
     - 2.80
   * - enable registers
     - clk_core
     - 32
     -
     -
     - -0.047
     - 11.66
   * - sum
     -
     - 6,096
     - 60
     -
     - 5.715
     - -55.54

The 5.7 mW estimated is about twice the 2.7 mW that release 1.3 misses its target by. It is an upper bound: the upper tree of each gated branch and the gates' outputs still toggle, and the leaves behind gates carry fewer registers than free ones. Area falls by an estimated 55.5 um2 only, since only the seed FIFO loses hold multiplexers. The cell-area target needs 270 um2, and the other 877 free-running bits with an RTL enable hold 114 um2 of multiplexers. The saving is judged on the layouts of release 1.4 by sign-off's power check in the same window.
