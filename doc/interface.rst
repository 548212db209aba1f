Vertex selector interface
=========================

The block has two input streams, the track stream from the track finder and the seed stream from the calorimeter trigger, one output of decision words, and an AXI4-Lite port for registers and table loads. Formats of the track word, seed word and decision word are given in the Vertex selector specification, section Data formats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 869.5 ps (release 1.5: 800 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_axi``
     - in
     - 1
     -
     - east
     - AXI4-Lite clock, ``clk_core``/2 in phase at the pins
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - east
     - AXI4-Lite reset, active low
   * - ``clk_seed``
     - in
     - 1
     -
     - west
     - seed link clock, 1280 ps, asynchronous
   * - ``rst_seed_n``
     - in
     - 1
     - async
     - west
     - seed link reset, active low
   * - ``trk_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - beat valid
   * - ``trk_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - beat accepted when high with ``trk_valid``
   * - ``trk_keep``
     - in
     - 4
     - ``clk_core``
     - north
     - lane i holds a track
   * - ``trk_last``
     - in
     - 1
     - ``clk_core``
     - north
     - last beat of the event
   * - ``trk_event``
     - in
     - 8
     - ``clk_core``
     - north
     - event number
   * - ``trk_data``
     - in
     - 384
     - ``clk_core``
     - north
     - four track words, lane i in bits 96i+95 to 96i
   * - ``seed_valid``
     - in
     - 1
     - ``clk_seed``
     - west
     - beat valid
   * - ``seed_ready``
     - out
     - 1
     - ``clk_seed``
     - west
     - beat accepted when high with ``seed_valid``
   * - ``seed_keep``
     - in
     - 1
     - ``clk_seed``
     - west
     - the beat holds a seed
   * - ``seed_last``
     - in
     - 1
     - ``clk_seed``
     - west
     - last beat of the list
   * - ``seed_event``
     - in
     - 8
     - ``clk_seed``
     - west
     - event number
   * - ``seed_data``
     - in
     - 64
     - ``clk_seed``
     - west
     - seed word
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - decision word valid, one cycle per event
   * - ``dec_data``
     - out
     - 128
     - ``clk_core``
     - south
     - decision word
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     -
     - ``clk_axi``
     - east
     - AXI4-Lite, 16-bit address, 32-bit data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - K
     - per chain
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - K
     - per chain
     - south
     - scan chain outputs, 0 in the RTL

The AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The protection inputs are taken and ignored. K is 20.

Every input and output is registered next to its pin, and every ready is a register output. The readies fall within three cycles of their clock after a reset pin asserts, and a transfer accepted before they fall is handled as traffic in flight.

Track stream
------------

A beat is transferred at a rising edge of ``clk_core`` where ``trk_valid`` and ``trk_ready`` are both high. The sender must hold a beat until it is transferred. ``trk_ready`` is low from its fall after ``rst_core_n`` asserts (section Ports) until the core has left reset, while no track-buffer slot is free for the next beat, and for one cycle when a table access has waited 16 cycles (section Tables). The beat rules, the treatment of extra tracks and the flags are given in the Vertex selector specification, section Track lanes.

Seed stream
-----------

A beat is transferred at a rising edge of ``clk_seed`` where ``seed_valid`` and ``seed_ready`` are both high. ``seed_ready`` is low from its fall after ``rst_seed_n`` or ``rst_core_n`` asserts (section Ports) until the seed link has left both, and while the seed FIFO is full.

Decision output
---------------

``dec_valid`` is high for one ``clk_core`` cycle for each decided event, with the decision word on ``dec_data``. There is no ready. Decisions leave in the order in which their track events arrived. ``dec_data`` holds its last value while ``dec_valid`` is low. Seed lists without tracks produce no decision.

Pairing of seed lists and track events by number is given in the Vertex selector specification, section Pairing by event number. Each event number must be 1 to 127 later, modulo 256, than the one before it in its stream as the block receives it. That step spans the track events and seed lists that are not sent and the seed lists that ``rst_seed_n`` loses, and one assertion of ``rst_seed_n`` loses at most 16 seed lists, one for each word of the seed FIFO. After ``rst_core_n``, power-up included, the first track event and the first seed list must lie within 127 of each other.

AXI4-Lite port
--------------

The slave serves one write and one read at a time. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high while the slave is idle. The address and data of a write may arrive in either order or together. A write is performed once both have arrived, and answered on the B channel. A read is answered on the R channel. A write counts as accepted in the cycle in which the later of its address and data is accepted. When a write and a read are accepted in the same cycle, the write is performed first. No new access is accepted until the responses of the accepted ones have been taken.

All three readies are low from their fall after ``rst_axi_n`` or ``rst_core_n`` asserts (section Ports) until both have ended. An access in flight when ``rst_core_n`` asserts completes with SLVERR and read data 0, or with OKAY if it is answered before the reset takes effect. A table write answered with SLVERR for ``rst_core_n`` may or may not have been performed. An access in flight when ``rst_axi_n`` asserts gets no response, and the core-side loader cancels it, so no later access sees its data.

Responses are OKAY (00) or SLVERR (10). SLVERR is returned, with nothing written, for an unmapped address, a write to a read-only register, and a table write with ``axi_wstrb`` other than 1111. Register writes other than to ``LATENCY_MAX`` honour ``axi_wstrb`` byte by byte. Address bits 1 and 0 are ignored.

Registers
---------

A read returns the register value of the core cycle in which the loader performs it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x47464456
     - block identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - 
     - bits 3:0 ``SEED_SLOTS``, bits 6:4 number of fit engines
   * - 0x0008
     - ``CONE_R2``
     - RW
     - 68017
     - bits 18:0, cone radius squared in (pi/2048)^2
   * - 0x000C
     - ``CHI2_MAX``
     - RW
     - 0x1FFFFFF
     - bits 24:0
   * - 0x0010
     - ``D0_MAX``
     - RW
     - 4096
     - bits 12:0, largest absolute leading-track ``d0``
   * - 0x0014
     - ``MASS2_MIN``
     - RW
     - 0
     - bits 31:0, in 16 GeV^2
   * - 0x0018
     - ``MASS2_MAX``
     - RW
     - 0xFFFFFFFF
     - bits 31:0
   * - 0x001C
     - ``QUALITY``
     - RW
     - 0x000027FF
     - bits 3:0 ``chi2rphi_max``, 7:4 ``chi2rz_max``, 10:8 ``bendchi2_max``, 13:11 ``hits_min``, 16:14 ``mva_min``, 22:17 ``mva_other_min``
   * - 0x0020
     - ``SEED_ET_MIN``
     - RW
     - 0
     - bits 12:0
   * - 0x0024
     - ``EVENTS``
     - RO
     - 0
     - decisions sent, wrapping at 2^32
   * - 0x0028
     - ``ACCEPTS``
     - RO
     - 0
     - decisions sent with ``accept``, after the veto by ``ACCEPT_VETO``
   * - 0x002C
     - ``ERRORS``
     - RO
     - 0
     - decisions with any of bits 113 to 119 set
   * - 0x0030
     - ``LATE``
     - RO
     - 0
     - decisions with ``late``
   * - 0x0034
     - ``LATENCY_MAX``
     - RW
     - 0
     - largest ``latency`` field sent. A write clears it, whatever its data and strobes, and a decision sent in the cycle of the clear is the first value counted after it.
   * - 0x0038
     - ``STATUS``
     - RO
     - 0
     - bit i set while track slot i holds a complete event and bit 2 + j while seed store half j holds a complete list (i and j 0 or 1), bit 4 gatherer busy, bit 5 fit busy
   * - 0x003C
     - ``ACCEPT_VETO``
     - RW
     - 0
     - bits 6:0, one mask bit for each of decision bits 113 to 119 in order (``track_overflow``, ``seed_overflow``, ``bundle_overflow``, ``track_format``, ``reset_error``, ``seed_error``, ``missing_seeds``). From release 1.1.
   * - 0x0040
     - ``VETOES``
     - RO
     - 0
     - decisions whose ``accept`` was cleared by ``ACCEPT_VETO``, wrapping at 2^32. From release 1.1.

Unused register bits read 0 and ignore writes. A write to any register but ``QUALITY`` takes effect for the events whose gathering starts after the write has been answered, and the order between such a write and an event already being gathered is free. ``QUALITY`` takes effect for the track beats accepted after the write has been answered, and the order between its write and a beat accepted before the response is free.

Registers are reset by ``rst_core_n`` alone. ``rst_axi_n`` and ``rst_seed_n`` leave every register, ``ACCEPT_VETO`` and ``VETOES`` included.

A decision in which at least one pair passes is sent with ``accept`` unless one of its error flags is set together with its mask bit in ``ACCEPT_VETO``. It then counts in ``VETOES`` and not in ``ACCEPTS``, so the two together count the decisions in which a pair passes. ``ERRORS`` counts every decision with an error flag, vetoed or not. The mask is read as the decision word is loaded into the output register, so it also reaches an event already in gathering or in the fit. The order between a write to ``ACCEPT_VETO`` and any event not yet decided is therefore free, where that of the other registers is free only as given above. Mask bit 6 never clears ``accept``, because an event with ``missing_seeds`` has no seeds and so no passing pair. It keeps the mask in the order of the flags. With ``ACCEPT_VETO`` at 0 every decision word and every register read equals that of release 1.0, apart from accesses to the two new addresses.

``rst_core_n`` clears ``ACCEPT_VETO``, and the first track event and seed list after the same reset are the ones marked with ``reset_error``. Bit 4 vetoes that first event only if the control system writes ``ACCEPT_VETO`` again before the event is decided, about 150 cycles after the later of its last track and its last seed. A register write whose response is lost to ``rst_axi_n`` may or may not have been performed, so the control system reads ``ACCEPT_VETO`` back after that reset.

In release 1.0, 0x003C was unmapped and 0x0040 lay outside the register region, and both returned SLVERR. From release 1.1 both are mapped, and a write to ``VETOES`` gets SLVERR as a write to any read-only register does. Addresses from 0x0044 to 0x3FFF remain unmapped.

Tables
------

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x4000 + 0x1000 i + 4k
     - lane i curvature entry k (k from 0 to 255)
   * - 0x4400 + 0x1000 i + 4k
     - lane i azimuth entry k
   * - 0x4800 + 0x1000 i + 8k
     - lane i polar-slope entry k, bits 31:0
   * - 0x4804 + 0x1000 i + 8k
     - lane i polar-slope entry k, bits 63:32
   * - 0x8000 to 0x8FFF
     - all four lanes at once, in the layout of one lane. Writes go to every lane, and reads return lane 0.

A write to the low word of a polar-slope entry is held in a staging register, and a write to the high word writes the whole entry from both. One staging register serves every lane, entry and the broadcast range, and keeps its value through every reset. A read of either word reads the entry and returns that word.

Each table has one port, shared by the lane's lookups and the loader. A lookup always wins. A pending table access takes the next cycle in which no beat is in the lanes' lookup stage, and all four lanes' tables are accessed in that same cycle for a broadcast write. When an access has waited 16 cycles, ``trk_ready`` is held low for one cycle, so that a gap reaches the lookup stage and the access completes within 20 cycles of being issued. A beat looked up in the cycle of a table write uses the entry's old contents, and a beat looked up after it the new ones. Because the slave serves one access at a time, two accesses to one table are performed in the order in which the slave accepted them.

Tables keep their contents through every reset.

Collisions and orders
---------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a table access and a lane lookup on one table
     - the lookup is performed, and the access waits as in section Tables
   * - two AXI accesses to one table or register
     - performed in the order accepted; a write and a read accepted together are performed write first
   * - a register write and an event in gathering, or a ``QUALITY`` write and a track beat accepted before its response
     - the event or beat uses the old or new value, which one is free
   * - a ``LATENCY_MAX`` clear and a decision in one cycle
     - the decision's latency is the register's new value
   * - a write to ``ACCEPT_VETO`` and a decision in one cycle
     - the decision word loaded at the edge that performs the write, which is on the pins in the next cycle, uses the old mask, because the mask register and the decision word's last stage load at the same edge. The decision after it uses the new mask. From release 1.1.
   * - seed list and track event with different numbers
     - as in the Vertex selector specification, section Pairing by event number
   * - an access and ``rst_core_n``
     - SLVERR for every access in flight unless answered before the reset takes effect, readies low in reset
   * - an access and ``rst_axi_n``
     - no response, pending table access cancelled
   * - tracks beyond 256, seeds beyond ``SEED_SLOTS``, matches beyond six
     - dropped and flagged by ``track_overflow``, ``seed_overflow`` and ``bundle_overflow``
