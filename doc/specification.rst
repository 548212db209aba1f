Vertex selector specification
=============================

The vertex selector is one slice of the Level-1 track trigger. The ASIC carries four slices, and each takes every fourth 40 MHz bunch crossing, so a slice has 100 ns per event. At the core clock of 869.5 ps that is 115 cycles, and the block sustains one event every 112 cycles.

For each event the block takes up to 256 tracks, four per cycle, and up to eight tau seeds. It gathers the tracks that lie inside a cone around each seed into a bundle, fits a common vertex for every pair of bundles, computes the visible mass of the pair, applies the cuts and sends one 128-bit decision word. Ports, registers and the table address map are given in the Vertex selector interface. The floorplan is derived in the Vertex selector floorplan, and the constraints in the Vertex selector constraints.

The block is one flat design on ASAP7 with 28 SRAM macros at the planned size. Its sizing parameter is ``SEED_SLOTS``, accepted from 4 to 8. Every count below that depends on it is written for the planned value of 8.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reset
   * - ``clk_core``
     - 869.5 ps (1.15 GHz rounded down)
     - chip clock
     - ``rst_core_n``
   * - ``clk_axi``
     - 1739 ps
     - the chip divider's ``clk_core``/2, in phase at the block's pins
     - ``rst_axi_n``
   * - ``clk_seed``
     - 1280 ps (781.25 MHz)
     - seed link, asynchronous to both
     - ``rst_seed_n``

``clk_axi`` is synchronous to ``clk_core``. Paths between them are ordinary timed paths of one ``clk_core`` period. The chip must deliver the two clock pins within 20 ps of each other at every corner, and that skew is added to the setup and hold uncertainty of the paths between them. The seed link is asynchronous and crosses into the core only through the seed FIFO. ``clk_seed`` may stop and restart between any two of its edges without loss, provided that every reset that reaches it still spans three of its cycles (Integration notes, section Resets). A beat accepted at the last edge before a stop enters the seed FIFO at the next edge, so its list reaches the seed store when the clock runs again.

There are two modes. In ``func`` the clocks run as above and ``scan_en`` is 0. In ``shift`` every clock pin is an independent 100 MHz tester clock and ``scan_en`` is 1.

Resets are active low and asynchronous at the pins. Each is synchronised in its own domain by a reset synchroniser, and the logic behind it uses synchronous reset. ``rst_core_n`` and ``rst_seed_n`` are also synchronised into each other's domain, because the seed FIFO has one pointer in each. Datapath registers carry no reset.

Clock gates of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 of the eight-slot derivative clocks its pipeline registers only in the cycles whose values are read later. Its ports, register map and cycle behaviour at the pins are those of releases 1.2 and 1.3. The registers that change are the fit engines' sum and vertex stages and the seed FIFO's words, and each group gets a clock gate of the existing kind (``clock_gate``, an ICG whose test enable is ``scan_en``). The enables come from registers of the gate's own clock. A gated register holds its value while its enable is low, and the table gives the reason why that held value is never read.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Enable, high in the cycle before the edge that loads
     - Why the held value is never read
   * - fit engine entry stage: ``weight_sum``, moments, square partials, ``weight_1``
     - 126 per engine
     - ``round_start``, or the entry window that ``round_start`` opens and ``round_end`` closes
     - Entries are valid only inside the window (assertion ``entries_in_window``). Outside it the ungated stage would load zero weights and moments, which add nothing to the sums, so holding the last entry's values gives the same totals.
   * - fit engine square stage: ``moment_sum``, ``square_a``, ``square_b``, ``weight_2``
     - 79
     - the entry window one cycle later
     - as above, one stage later
   * - fit engine ``weighted_a``, ``weighted_b``
     - 56
     - the entry window two cycles later
     - as above
   * - fit engine ``second_sum``
     - 32
     - the entry window three cycles later
     - as above; ``second_sum`` is complete three cycles after the round's last entry
   * - fit engine vertex stages 1 to 4
     - 147, 107, 144, 54
     - ``end_delay[3]`` to ``end_delay[6]``, one cycle each round
     - Each stage is read only by the next one, in the cycle after it loads, and the result registers take stage 4 at ``end_delay[7]``. The sums are complete when stage 1 loads.
   * - seed FIFO words (``clk_seed``)
     - 47 per word, 16 words
     - ``in_valid`` with the write pointer at the word
     - The words already held their value when not written: the gate takes the place of the hold multiplexer, and every register keeps the value that release 1.2 gives it.

The new enable registers (the entry window and its three delays in each engine) reset with ``rst_core_n``, so every gate is closed from the second cycle of a reset on and its enable is never unknown after it. The gated registers carry no reset, as before. A round cut by a reset leaves values that no later stage reads, since the result registers follow strobes that the reset clears. In ``shift`` mode ``scan_en`` opens every gate, so the chains shift through gated flops as through free ones.

The track lanes' read, product and record stages stay free running. Gated in the first layout of release 1.4, they saved little against the hold cells that the records' paths into the track buffer's register files then needed, and the register files' write data pins took other values in idle cycles than in release 1.2, where no proof at the block's pins can see that the register files ignore them (record Release 1.4: clock gates in layout).

Data formats
------------

All fields are two's complement where marked signed. Bit positions are inclusive, with bit 0 the least significant.

Track word
~~~~~~~~~~

Each track-finder word is 96 bits. Lane i of a beat occupies ``trk_data[96i+95:96i]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 14:0
     - ``curvature``
     - signed, LSB 0.6/2^14 per metre; bits 14:7 index the curvature table
   * - 26:15
     - ``phi``
     - signed, LSB pi/2048 rad; bits 11:4 of the field index the azimuth table
   * - 42:27
     - ``tanl``
     - signed, LSB 2^-12; bits 15:8 of the field index the polar-slope table
   * - 55:43
     - ``z0``
     - signed, LSB 0.05 mm
   * - 68:56
     - ``d0``
     - signed, LSB 0.01 mm
   * - 72:69
     - ``chi2rphi``
     - unsigned
   * - 76:73
     - ``chi2rz``
     - unsigned
   * - 79:77
     - ``bendchi2``
     - unsigned
   * - 86:80
     - ``hitpattern``
     - one bit per layer
   * - 89:87
     - ``mva``
     - unsigned
   * - 95:90
     - ``mva_other``
     - unsigned

The bits of ``curvature`` and ``tanl`` below the table index are finer than the tables resolve and are not read. A table index is the field's bits taken as an unsigned 8-bit number.

A track passes the quality test when ``chi2rphi``, ``chi2rz`` and ``bendchi2`` are each at most their maximum in the ``QUALITY`` register, the number of set bits in ``hitpattern`` is at least ``hits_min``, and ``mva`` and ``mva_other`` are each at least their minimum.

Seed word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - ``phi``
     - signed, LSB pi/2048 rad
   * - 23:12
     - ``eta``
     - signed, LSB pi/2048
   * - 36:24
     - ``et``
     - unsigned, LSB 0.25 GeV
   * - 63:37
     - reserved
     - not read

A stored seed is active when its ``et`` is at least ``SEED_ET_MIN``. An inactive seed keeps its slot and gathers nothing. A slot that holds no seed of the current list is inactive.

Tables
~~~~~~

Each lane has its own three tables, loaded over AXI4-Lite. The contents are data, generated by the reference model from the detector geometry, and the block only fixes their formats.

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Bits
     - Field
     - Format
   * - curvature
     - 256 x 32
     - 15:0
     - ``pt``
     - unsigned, LSB 1/64 GeV
   * -
     -
     - 31:16
     - reserved
     - stored and read back, not used
   * - azimuth
     - 256 x 32
     - 15:0
     - ``cos``
     - signed, LSB 2^-14
   * -
     -
     - 31:16
     - ``sin``
     - signed, LSB 2^-14
   * - polar slope
     - 256 x 64
     - 15:0
     - ``sinh``
     - signed sinh(eta), LSB 2^-12
   * -
     -
     - 31:16
     - ``cosh``
     - unsigned cosh(eta), LSB 2^-12
   * -
     -
     - 43:32
     - ``eta``
     - signed, LSB pi/2048
   * -
     -
     - 47:44
     - ``weight``
     - unsigned longitudinal weight, 1/sigma(z0)^2 in steps
   * -
     -
     - 63:48
     - reserved
     - stored and read back, not used

Track record
~~~~~~~~~~~~

A lane turns each track word into a 128-bit record. Let ``C``, ``A`` and ``P`` be the entries read from the curvature, azimuth and polar-slope tables. All shifts are arithmetic, so they round towards minus infinity, and ``sat13`` clamps to the range -4096 to 4095.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:0
     - ``pt``
     - ``C.pt``
   * - 28:16
     - ``px``
     - ``sat13((C.pt * A.cos) >>> 18)``, LSB 0.25 GeV
   * - 41:29
     - ``py``
     - ``sat13((C.pt * A.sin) >>> 18)``
   * - 57:42
     - ``pz``
     - ``(C.pt * P.sinh) >>> 16``, signed 16 bits
   * - 73:58
     - ``e``
     - ``(C.pt * P.cosh) >> 16``, unsigned 16 bits
   * - 85:74
     - ``phi``
     - the track word's ``phi``
   * - 97:86
     - ``eta``
     - ``P.eta``
   * - 110:98
     - ``z0``
     - the track word's ``z0``
   * - 123:111
     - ``d0``
     - the track word's ``d0``
   * - 127:124
     - ``weight``
     - ``P.weight`` when the lane's keep bit is set and the track passes the quality test, else 0

``pz`` and ``e`` cannot overflow their 16 bits for any table contents. A record of weight 0 is never gathered.

Bundle entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - ``z0``
   * - 16:13
     - ``weight``
   * - 32:17
     - ``pt``
   * - 45:33
     - ``d0``

Decision word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``event``
     - event number of the track event
   * - 8
     - ``accept``
     - at least one pair passes the cuts, and no error flag of the event is vetoed by ``ACCEPT_VETO``
   * - 11:9
     - ``seed_a``
     - lower seed slot of the best pair, 0 when none passes
   * - 14:12
     - ``seed_b``
     - higher seed slot of the best pair, 0 when none passes
   * - 18:15
     - ``seed_count``
     - seeds stored for the event
   * - 27:19
     - ``track_count``
     - tracks stored for the event (kept lanes of beats 0 to 63)
   * - 32:28
     - ``pass_pairs``
     - number of pairs that pass
   * - 57:33
     - ``chi2``
     - chi-square of the best pair
   * - 70:58
     - ``z_vertex``
     - common vertex of the best pair, format of ``z0``
   * - 102:71
     - ``mass2``
     - squared visible mass of the best pair, LSB 16 GeV^2
   * - 112:103
     - ``latency``
     - measured latency in core cycles, counted as in section Latency and throughput, saturating at 1023
   * - 113
     - ``track_overflow``
     - a kept lane arrived in beat 64 or later and was dropped
   * - 114
     - ``seed_overflow``
     - the list held more than ``SEED_SLOTS`` seeds, and the rest were dropped
   * - 115
     - ``bundle_overflow``
     - a seed matched more than six tracks, and the rest were dropped
   * - 116
     - ``track_format``
     - a beat other than the last had ``trk_keep`` other than 1111, or the last beat was not filled from lane 0
   * - 117
     - ``reset_error``
     - the track event or the seed list was the first of its stream after ``rst_core_n``
   * - 118
     - ``seed_error``
     - the event may have lost its seed list to ``rst_seed_n``
   * - 119
     - ``missing_seeds``
     - the event was decided without a seed list
   * - 120
     - ``late``
     - ``latency`` is over 192
   * - 127:121
     - ``entries``
     - bundle entries of the event over all seeds

``chi2``, ``z_vertex`` and ``mass2`` are 0 when no pair passes.

From release 1.1 the control system can keep an event with an error flag from firing the trigger. Bits 6 to 0 of the register ``ACCEPT_VETO`` mask the error flags in bits 113 to 119 in order, from ``track_overflow`` to ``missing_seeds``. When one of these flags is set and its mask bit is set, ``accept`` is sent as 0. Every other field, the best pair's fields, ``pass_pairs`` and the flags included, is sent as computed, so that the receiver sees what was vetoed. A vetoed decision therefore has ``accept`` at 0 and ``pass_pairs`` above 0. ``ACCEPT_VETO`` resets to 0, which vetoes nothing and leaves the word as in release 1.0.

Event flow
----------

Track lanes
~~~~~~~~~~~

A beat is accepted at the rising edge of ``clk_core`` where ``trk_valid`` and ``trk_ready`` are both high, and is registered next to the pins. Beat k of an event (counting from 0) writes lane i's record to entry k of bank i of the track buffer, so bank i holds tracks 4k+i. Each lane reads its three tables with the word's indices in one cycle, forms the products in two pipeline stages and writes the record. A lane whose keep bit is clear writes a record of weight 0.

Every beat but the last must have ``trk_keep`` = 1111, and the last must be one of 0000, 0001, 0011, 0111 and 1111. These rules apply to every beat of the event, including those from 64 on. Any other beat sets ``track_format``, and its kept lanes are still stored in their banks at their beat's entry. Beats from 64 on are accepted and not stored. A kept lane among them sets ``track_overflow``. A beat with ``trk_keep`` = 0000 and ``trk_last`` set closes the event, so an empty event is one such beat. The event number is the ``trk_event`` of the last beat.

Track buffer
~~~~~~~~~~~~

The buffer has four banks, each of two 128x64 register files side by side, giving 128-bit words of 64 entries for each of two event slots. A slot fills with one event and is full once the last beat's record is written. It is released once the gatherer has read all 64 entries. ``trk_ready`` is low while no slot is free for the next beat. For each slot the buffer keeps the event number, the number of beats stored, the track count, the flags and the time stamp of the last beat. Entries at or above the number of beats stored are read as weight 0.

Seed link
~~~~~~~~~

Seed beats are accepted on ``clk_seed``. A beat with ``seed_keep`` set carries one seed, and a beat with ``seed_last`` set ends the list. A beat with ``seed_keep`` low and ``seed_last`` set is an empty list. The list's event number is the ``seed_event`` of its last beat. Each beat is written, without its reserved bits, to a 16-word asynchronous FIFO whose pointers cross as Gray codes through two-flop synchronisers. ``seed_ready`` is low while the FIFO is full or either reset is active.

On the core side the words fill a double-buffered seed store of ``SEED_SLOTS`` seeds per list, in arrival order into slots 0 upwards. Seeds beyond ``SEED_SLOTS`` are dropped and set ``seed_overflow``. A list is complete when its last word is written, and the store then time-stamps it. The FIFO is read only while a store half is free.

Pairing by event number
~~~~~~~~~~~~~~~~~~~~~~~

Complete track events and complete seed lists are each kept in arrival order. Whenever the oldest complete track event T and the oldest complete seed list S both exist, the event control compares their numbers. An event number a is older than b when (b - a) mod 256 lies from 1 to 127. At a difference of exactly 128 the seed list is taken as the older, so it is discarded.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - T and S have the same number
     - they are paired and gathered
   * - S is older than T
     - S is discarded, since its tracks can no longer arrive
   * - T is older than S
     - T is gathered with no seeds and decided with ``missing_seeds``, since its list can no longer arrive

A track event without any later seed list waits. The numbering rule of the Vertex selector interface, section Decision output, keeps the two numbers of every comparison less than 128 apart, so the outcome does not depend on timing. A reset of one side can then never pair a list with another event's tracks, and a lost half of an event is retired as soon as the other stream moves on.

Cone gathering
~~~~~~~~~~~~~~

An event is gathered when it is paired, the gatherer is idle, and the bundle half and sum bank that it will use are free. Events use the two halves in turn, and a half is free once the decision of the event that last used it has been sent. At the normal event spacing this never delays an event. When seeds are late and events crowd in, it keeps a gather from overwriting a half that the fit or the selector still reads.

The gatherer latches the seeds, then reads one entry of all four banks per cycle, entries 0 to 63, and tests each of the four tracks against every seed. For a track of non-zero weight and an active seed:

- ``deta = track.eta - seed.eta``, exact in 13 bits
- ``dphi = (track.phi - seed.phi) mod 4096``, taken as signed 12 bits, so it wraps at pi
- the track matches when ``|deta| <= 511``, ``|dphi| <= 511`` and ``deta^2 + dphi^2 <= CONE_R2``

Tracks are taken in the order of their index 4k+i. For each seed the first six matches are accepted into bundle entries 0 to 5, and further matches set ``bundle_overflow``. A track can join several bundles. Accepted entries wait in a queue of six per seed and are written, one per cycle and in order, to that seed's bundle memory. Each bundle memory is a 32x46 register file in two halves of 16 entries, one for each event in flight, of which entries 0 to 5 are used. The gatherer also sums the four-momentum of each bundle's accepted tracks into the event's sum bank: ``SPX``, ``SPY`` and ``SPZ`` signed and ``SE`` unsigned, each wide enough for six tracks. The gatherer is idle again once the last matches have left the queues.

Fit
~~~

There are floor(``SEED_SLOTS``/2) fit engines. The pairs of seed slots run as a round-robin tournament by the circle method. With an even ``SEED_SLOTS`` there are ``SEED_SLOTS`` - 1 rounds, and with an odd one ``SEED_SLOTS`` rounds with one bundle idle in each. Each round connects every busy bundle memory to exactly one engine, so reads never collide. A round lasts 14 cycles, and seven rounds and two cycles of changeover keep the engines busy 100 cycles per event.

An engine reads its two bundles side by side, entry k of each in cycle k of the round for k from 0 to 5, so its sums close inside the round. Round 1 of an event starts one cycle after the last beat's matches have entered the queues. Each queue drains one entry per cycle in order, so a round reads entry k at least one cycle after the drain has written it. Entries at or above a bundle's count are read as weight 0.

A pair (a, b) with a < b is valid when both seeds are active and both bundles hold at least one entry. Over the entries of both bundles:

- ``S0 = sum(w)``, at most 180
- ``S1 = sum(w * z0)``, signed
- ``S2 = sum(w * z0^2)``
- ``r = R(S0)``, where ``R(n) = floor((131072 + n) / (2n))`` is round(65536/n), held in a table of 256 entries in logic with ``R(0) = 0``
- ``z_vertex = clamp((S1 * r) >>> 16)`` to the 13-bit range of ``z0``
- ``D = S0 * S2 - S1^2``, exact and never negative
- ``chi2 = min((D * r) >> 16, 2^25 - 1)``

Forming ``D`` exactly before the one scaling by ``r`` keeps the precision of a vertex far from z = 0. The form ``S2 - z_vertex * S1`` is not used, because it subtracts two large, nearly equal numbers. Each engine also finds each bundle's leading track, the entry of highest ``pt`` with the lowest entry index among equals, and passes on its ``d0``.

Pair selection
~~~~~~~~~~~~~~

For each pair the selector forms, from the two bundles' sums,

- ``E = SE_a + SE_b``, ``PX = SPX_a + SPX_b``, and so on
- ``m2 = E^2 - PX^2 - PY^2 - PZ^2``, exact
- ``mass2 = max(m2, 0) >> 8``

A pair passes when it is valid, ``chi2 <= CHI2_MAX``, the absolute ``d0`` of both leading tracks is at most ``D0_MAX``, and ``MASS2_MIN <= mass2 <= MASS2_MAX``. The best pair is the passing pair of smallest ``chi2``, and among equals the one that comes first in the order (0,1), (0,2), ..., (6,7). Mass and cuts for each pair are computed while the rounds run. The decision word is assembled and sent on ``dec_valid`` and ``dec_data`` for one cycle. The veto by ``ACCEPT_VETO`` is applied as the word is assembled, with the mask that the register holds at the edge that loads the word into the output register.

Latency and throughput
----------------------

Let L be the later of the cycle in which the last track beat is accepted and the cycle in which the last seed beat is accepted, both at the pins. The latency of a decision is counted from L to the cycle in which ``dec_valid`` is high, so when the last beat is a track beat, a decision loaded k edges after the edge that accepts it is sent k + 1 cycles after L. The block sends the decision at most 192 cycles after L when the condition below holds. The worst case has the last seed after the last track, eight seeds and six matches per seed in the last beats.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - last seed at the pins to the core (Gray synchroniser, compare)
     - 5
   * - seed latch and first read
     - 1
   * - read-out of 64 beats
     - 64
   * - bank read, flop beside the macro, broadcast register, two comparator stages, queue
     - 6
   * - queues final, round 1 starts
     - 1
   * - seven rounds, the last round's sums closing inside it
     - 98
   * - vertex and chi-square of the last round (table, two products, subtraction)
     - 7
   * - cuts, best pair, decision and output registers
     - 3
   * - total
     - 185

The decision's ``latency`` field counts from the later of the last track beat's acceptance and the arrival of the list's last word in the seed store, so it leaves out the seed FIFO crossing. For an event whose last beat is a track beat it equals the latency at the pins.

The fit engines are busy Tf = 100 cycles per event. Let a(n) be the cycles from L(n) to the start of event n's first round when nothing waits, and w(n) the cycles that event n waits for the engines. Then

``w(n+1) = max(0, a(n) + w(n) + Tf - (L(n+1) - L(n)) - a(n+1))``

and the latency of event n is its unwaited latency plus w(n). No event waits for the engines when every spacing L(n+1) - L(n) is at least Tf + a_max - a_min, where a_max and a_min are the largest and smallest a (tracks last and seeds last). A wait carries over from event to event, so a spacing below that figure is only safe when the wait it causes fits in the slack between the event's unwaited latency and 192. With the tracks last, the event is complete in the track buffer 6 cycles after L, and round 1 starts 71 cycles after pairing, so a_max = 77. With the seeds last, the list reaches the store 4 or 5 cycles after L, depending on the phase of ``clk_seed``, so a_min = 75. Tf is 14 cycles per round plus 2, which is 100 at 7 or 8 slots, 72 at 5 and 44 at 4. These figures were measured on the RTL by the unit latency bench and by the top-level bench (workload at 8 slots: worst latency 180 cycles, at 5 slots: 152). Like the engines, the gatherer holds the next event, for at most G = 75 cycles from the cycle in which it starts one: that cycle, 64 reads, 6 cycles of pipeline and up to 4 cycles in which the queues drain the last matches. No event waits when successive L are at least max(Tf, G) + 2 cycles apart, that is 102 cycles at 8 slots and 77 at 4 and 5. The decision word carries the measured latency, so a late decision is seen downstream.

Throughput is set by the fit where Tf exceeds G, at 100 cycles per event at 8 slots. At 4 and 5 slots the gatherer sets it, and the block sustains one event every G = 75 cycles, with ``trk_ready`` holding back a faster sender. The lanes take 64 beats per event.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Events in flight are dropped, registers return to their defaults, and the tables keep their contents. This includes ``ACCEPT_VETO`` and ``VETOES`` of release 1.1, which return to 0. ``trk_ready``, ``seed_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while it lasts. AXI accesses already accepted complete with SLVERR. Both seed FIFO pointers are cleared. The first track event and the first seed list after the reset may be tails of interrupted ones, so they are taken as partial and their decision carries ``reset_error``.
   * - ``rst_axi_n``
     - The AXI4-Lite slave returns to idle, and an accepted access gets no response. The core-side loader cancels any pending table access of the slave. Registers and event processing are not touched, and ``ACCEPT_VETO`` and ``VETOES`` keep their values.
   * - ``rst_seed_n``
     - ``seed_ready`` is low while it lasts. Both FIFO pointers are cleared, and the partial seed list in the store is dropped. The first event decided after the reset whose number is later than every seed list completed before the reset carries ``seed_error``. That is the event whose list was cut, or, if its list was lost whole, the next one. Registers are not touched, and ``ACCEPT_VETO`` and ``VETOES`` keep their values.

Resets that overlap, power-up included, each act as alone, except that an accepted access gets no response when ``rst_axi_n`` is among them, and whether the first event after an overlap of ``rst_core_n`` and ``rst_seed_n`` carries ``seed_error`` is free.

The readies that a reset holds low fall as given in the Vertex selector interface, section Ports. A reset ends at the pins with the rising edge of its signal, and the logic behind it leaves reset two or three cycles of its own clock later. A transfer offered in the first cycle after a reset ends waits for its ready and then completes normally.

Test
----

Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement, into K chains of at most 1,000 flops that never mix clock domains. SDFHx1 has only an inverted output, so the chains invert. No chain starts or ends on a synchroniser's first stage. Clock gates are ICG cells whose test enable is ``scan_en``.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit at SEED_SLOTS = 8
     - Placed cells (plan estimate)
   * - four lanes, with table hold buffers
     - 15,000
   * - track buffer control and its hold buffers
     - 4,700
   * - seed link and store
     - 3,000
   * - cone gatherer
     - 30,000
   * - bundle hold buffers, crossbar
     - 5,800
   * - four fit engines
     - 21,600
   * - pair selector
     - 8,000
   * - AXI slave, registers, table loader
     - 4,000

The first synthesis replaced these estimates. At ``SEED_SLOTS`` = 8 it gave 98,636 cells, with the gatherer at 38,600 and each fit engine at about 7,100, so the block would have placed about 113,000 cells. ``SEED_SLOTS`` is therefore 5, which gives 68,344 synthesized and 79,718 placed and routed cells against the planned 82,000, with 25 macros.

.. list-table::
   :header-rows: 1

   * - Unit at SEED_SLOTS = 5
     - Synthesized cells
   * - four lanes
     - 14,608
   * - track buffer control
     - 1,446
   * - seed link and store
     - 2,797
   * - cone gatherer
     - 25,420
   * - bundle memories, crossbar
     - 1,263
   * - two fit engines
     - 14,334
   * - pair selector
     - 5,364
   * - AXI slave, registers, table loader
     - 2,317
   * - top level and reset synchronisers
     - 795

Eight-slot derivative
---------------------

The eight-slot derivative is the block at the planned ``SEED_SLOTS`` = 8, for running at higher pileup. It has the function of release 1.1, the accept veto included, with eight seed slots, eight bundle memories and four fit engines. The 28 seed pairs run in seven rounds of 14 cycles, which with the two changeover cycles keep the engines busy Tf = 100 cycles per event. The block holds 28 macros, and its sign-off name is ``vertex_selector_s8``.

The ports and their order, the clocks (``clk_core`` at 869.5 ps, ``clk_axi`` at 1739 ps and ``clk_seed`` at 1280 ps), the modes ``func`` and ``shift``, the port budgets and the pin sides are those of release 1.0. Every limit of this specification applies unchanged. Seeds beyond the eighth of a list set ``seed_overflow``. The decision word needs no new field, since ``pass_pairs`` already holds the 28 pairs and ``entries`` the 48 entries of eight full bundles, and ``CONFIG`` reads 8 seed slots and four engines.

The derivative is built from the sources of release 1.1 with ``SEED_SLOTS`` set to 8 by a patch on top of them (``s8/slots.patch``), in a build folder of its own (``flow/s8.mk``). Release 1.0 and release 1.1 are not changed by it.

Size at eight slots
~~~~~~~~~~~~~~~~~~~

Synthesis of the derivative (run Y3, ``make s8-synth``, RVT and LVT at SS, approved list in force) gave 98,604 standard cells, 16,542 flops, 147 clock gates and 28 macros, with 14,330.24 um2 of standard cells and 8,682.24 um2 of macros. The synthesis estimate of the layout meets the core clock with 9 ps to spare. The plan's estimates are placed cells, with hold and repair buffers included, so they are not directly comparable with the synthesized counts.

.. list-table::
   :header-rows: 1

   * - Unit at SEED_SLOTS = 8
     - Synthesized cells
     - Flops
     - Cell area (um2)
     - Placed cells (plan estimate)
   * - four lanes
     - 14,576
     - 2,844
     - 2,179.72
     - 15,000
   * - track buffer control
     - 1,464
     - 679
     - 251.02
     - 4,700
   * - seed link and store
     - 3,022
     - 1,520
     - 645.97
     - 3,000
   * - cone gatherer
     - 38,520
     - 6,018
     - 5,426.05
     - 30,000
   * - bundle memories, crossbar
     - 2,500
     - 394
     - 416.26
     - 5,800
   * - four fit engines
     - 28,504
     - 3,521
     - 3,996.15
     - 21,600
   * - pair selector
     - 6,626
     - 913
     - 963.48
     - 8,000
   * - AXI slave, registers, table loader
     - 2,477
     - 643
     - 390.24
     - 4,000
   * - top level and reset synchronisers
     - 915
     - 10
     - 61.35
     -
   * - total
     - 98,604
     - 16,542
     - 14,330.24
     - about 92,000

The gatherer and the engines are above the plan before any growth in layout, as they were at the first synthesis. Run Y1 of the first synthesis record gave 98,636 cells, 16,502 flops and 102 clock gates at eight slots. Y3 has 32 cells fewer, and 40 flops and 45 clock gates more. The 40 flops are the registers of the accept veto. The clock gates are the one in front of ``ACCEPT_VETO`` and the 44 that have gated the SRAM clock pins since the static drop of release 1.0 was closed (record Closure). The rest of the difference comes from the other changes since Y1 and is not broken down here.

With the growth of about 15% that the first synthesis record expects from placement, clock trees and hold repair, the derivative is expected to place about 113,000 cells (98,604 x 1.15).

Latency and throughput at eight slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency table of section Latency and throughput is written for eight seeds and holds for the derivative as it stands.

.. list-table::
   :header-rows: 1

   * - Stage, from L
     - Cycles
   * - gather, up to the start of round 1 with the tracks last (a_max; 75 with the seeds last)
     - 77
   * - fit, seven rounds of 14 cycles and the last round's vertex and chi-square
     - 105
   * - selection, cuts, best pair and output registers
     - 3
   * - total, against the bound of 192
     - 185

The engines are busy Tf = 100 of the 112 cycles per event that the block must sustain. When successive L are at least Tf = 100 cycles apart, which is more than the gatherer's G + 2 = 77 (section Latency and throughput), round 1 of an event starts at the later of L + 77 and the end of the previous event's fit. A wait then only moves round 1 toward L + 77, and no decision comes later than 185 cycles after L, 7 inside the bound of 192. Spacings below Tf add their shortfall to each following event. The derivative's bench measured 112.00 cycles per event and a worst latency of 180 cycles in ``workload``, 179 in ``worst_latency`` and 270 in ``outside``, whose input leaves the condition (runs F8 and F9, Vertex selector verification, section Eight-slot derivative).

The floorplan, power grid, clock and scan plans of the derivative are given in the Vertex selector floorplan, section Eight-slot derivative.

1.25 GHz speed grade
~~~~~~~~~~~~~~~~~~~~

Release 1.5 is the eight-slot derivative of release 1.4 closed at a shorter core period, for trigger systems whose latency budget is tighter in time: the bound of 192 cycles is 153.6 ns at 800 ps against 167 ns at 869.5 ps. Its RTL is release 1.4's, clock gates included, with two mends at the ports: ``dec_data`` holds when ``rst_core_n`` acts at a decision, and the ``latency`` field is right and saturates after a wait of any length between an event's two halves. Its macro models pass the edges that a clock gate's test enable lets through in ``shift``. It keeps release 1.2's cell name ``vertex_selector_s8``, outline, ports, pins and pin order, so it replaces releases 1.2 to 1.4 at the chip top without a change of the chip floorplan, and its sign-off name is ``vertex_selector_s8_1250``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Source
   * - ``clk_core``
     - 800 ps (1.25 GHz)
     - chip clock
   * - ``clk_axi``
     - 1,600 ps
     - the chip divider's ``clk_core``/2, in phase at the block's pins
   * - ``clk_seed``
     - 1,280 ps
     - seed link, asynchronous to both, unchanged

Every other figure is the specification's as before: the 26 ps setup and 8 ps hold uncertainty, 5% OCV, the port budgets in ps, the readies and scan ports at half their clock's period, 112 cycles per event and at most 192 cycles of latency, both in ``clk_core`` cycles, at most 25% SLVT, no off-list instance, a static drop of at most 2.5% per rail, and the modes ``func`` and ``shift`` (every clock at 10 ns). The constraint files of release 1.5 set the three periods and derive the rest from them (Vertex selector constraints, section 1.25 GHz speed grade).

Time inside the block at SS is the period less the budget and the setup uncertainty, before the clock spread at the port register.

.. list-table::
   :header-rows: 1

   * - Path
     - 869.5 ps
     - 800 ps
   * - track input to its register (period less 350 ps and 26 ps)
     - 493.5 ps
     - 424 ps
   * - register to decision output (period less 390 ps and 26 ps)
     - 453.5 ps
     - 384 ps
   * - register to register
     - 843.5 ps
     - 774 ps
   * - ``clk_core`` to ``clk_axi`` and back (46 ps of uncertainty)
     - 823.5 ps
     - 754 ps

The clock spread between the inputs' reference register and a port register takes more from each port row at SS: 5% OCV on about 350 ps of insertion (about 35 ps), and the port register's own offset from the clock's mean, up to the 30 ps port-register bound. The track input row is therefore 359 to 389 ps (367 ps on layout H4, whose spread at ``trk_last`` is 56.7 ps), and the decision output row about 349 ps (348 ps on H4). Each path loses its own clock's share of the shorter period: ``clk_core`` paths 69.5 ps, ``clk_axi`` paths and the AXI4-Lite ports 139 ps, the readies at half a period 34.75 ps, and ``clk_seed`` paths nothing. The seed FIFO and the reset pins keep their bounds of one period of the clock they enter, so the FIFO's words and the write pointer get 800 ps in place of 869.5 ps.

Ports, register map and the cycle behaviour of every port are release 1.4's, except where release 1.4 departs from this specification: ``dec_data`` at the first edge of ``rst_core_n`` and the ``latency`` field after a wait of 2,048 cycles or more. A pipeline stage that the layout could not do without would be allowed only before round 1 (lanes, track buffer, gatherer, seed store) or after the sums (vertex and chi-square, mass, cuts, decision), at most 7 cycles in all, and would move only ``dec_valid`` and the decision's latency field. No stage may lengthen the 14-cycle fit round: with 15-cycle rounds Tf would be 107, and the workload's closest event spacing of 102 cycles (a seeds-last event, a = 75, then a tracks-last one, a = 77) would make the second event wait 3 cycles, so that its decision came 195 cycles after L. Release 1.5 needs no stage (Vertex selector floorplan, section Release 1.5: timing at 800 ps), and its latency account is that of section Latency and throughput at eight slots.

.. list-table::
   :header-rows: 1

   * - Stage, from L
     - Cycles in release 1.4
     - Added in release 1.5
     - Cycles in release 1.5
   * - gather, up to the start of round 1 (a_max)
     - 77
     - 0
     - 77
   * - fit, seven rounds of 14 cycles and the last round's vertex and chi-square
     - 105
     - 0
     - 105
   * - selection, cuts, best pair and output registers
     - 3
     - 0
     - 3
   * - total, against the bound of 192
     - 185
     - 0
     - 185

The engines stay busy Tf = 100 of the 112 cycles per event. At 800 ps the locked testbench measured a worst latency of 180 cycles in ``workload`` (144.0 ns) and 178 in ``worst_latency``, and 112.00 cycles per event (run F11, Vertex selector verification, section 1.25 GHz speed grade).
