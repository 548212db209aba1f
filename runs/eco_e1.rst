ECO run E1: accept veto
=======================

Release 1.1 adds the accept veto of the Vertex selector specification (``ACCEPT_VETO`` and ``VETOES``) to the routed block of release 1.0 without a new implementation. The ECO stage ``10_eco`` (``flow/eco.tcl``, ``make eco-stage``) starts from release 1.0's routed database ``build/pnr/9_final.odb``, inserts the veto logic, and writes its own database, GDS and hand-off set under ``build/eco1/``. ``make`` still rebuilds release 1.0's database exactly, since none of its inputs changed.

The veto logic
--------------

The change is written twice. The patches in ``eco/`` change a copy of the RTL under ``build/eco1/src``, which is what the bench runs and what synthesis turns into the netlist that equivalence proves the ECO against. The layout change is a small module of its own, ``eco/eco1_logic.sv``, written against the release 1.0 netlist: its inputs are the inverted outputs of release 1.0 registers (the scan flops have QN only) and the old data inputs of the three kinds of register whose next state changes, and its outputs are their new data inputs. ``eco/eco1_taps.tsv`` says where each port joins.

.. list-table::
   :header-rows: 1

   * - Joins release 1.0 at
     - Ports
     - How
   * - register outputs of the AXI4-Lite slave, the table loader, the pair selector, the gatherer's flags and the two reset synchronisers
     - 61
     - the nearest copy of the output behind buffers, same polarity
   * - data inputs of ``dec_data[8]``, ``response_error`` and ``response_data[31:0]``
     - 34 in, 34 out
     - the old net feeds the logic, and the register's D pin moves to the logic's output
   * - clock pins of the new clock gate and of the registers on ungated or counter clocks
     - 2
     - the leaf of a release 1.0 register beside it (``eco/eco1_registers.tsv``)
   * - test enable of the new clock gate
     - 1
     - the scan enable net of the register beside it

The module was synthesized alone with the project's synthesis script (``make eco-logic``, constraints ``eco/eco1_logic.sdc``) into 237 cells: 196 gates, 40 registers and a clock gate, with 203 nets inside it and 130 port bits. Its registers and its clock gate take the names that synthesis gives the patched RTL (``u_register_file.accept_veto[6:0]``, ``u_register_file.vetoes[31:0]``, ``u_pair_selector.dec_vetoed``, ``u_register_file.u_accept_veto_gate.u_cell``), so that equivalence pairs them. ``ACCEPT_VETO`` sits behind that clock gate as in the RTL. A first form held it with a feedback mux on the ungated clock instead, and the equivalence checker then found no relation between the registers within an hour. ``VETOES`` hangs on the leaves of the decision counters' existing gate.

Goals
-----

The sign-off configuration ``signoff/vertex_selector_eco1.toml`` bounds the figures of its frozen check from the logic's size, which synthesis of the module gives before the stage runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 237 to 474
     - every cell of the logic, and at most one repair buffer for each
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - release 1.0 cells are locked through the stage, and timing repair may not touch them
   * - ``nets_rerouted``
     - 732 or fewer
     - the 203 nets of the logic, the 130 nets that its ports join or drive, four nets for each of the 40 registers (clock leaf, scan enable, the scan input it takes and the one it feeds) and two for the clock gate, 495 in all, with room for one repair net for each cell of the logic

Stage
-----

The stage locks every release 1.0 cell, takes the fill out, and puts the router's SRAM pin keep-outs back as the route stage had them. Each new register starts on top of its reference register, and each gate at the mean of what it joins, a gate that drives a release 1.0 register weighted six times towards it so that the lengthened old path stays short. Legalisation then finds free sites within 40 um across and 10 um up or down. Each new register joins the chain of its reference register right behind it: it takes the scan input of the next flop, whose scan input then moves to the new register's output. Its scan enable is that of its reference. Chains 12, 13 and 14 grow from 651, 650 and 651 flops to 659, 658 and 675, and each keeps its output polarity.

Timing is repaired on global-route wires with every release 1.0 cell and every unchanged net marked untouchable, so that buffers, sizes and the restructuring of the repair land on the new logic and the nets it joins. Setup is repaired to 15 ps above zero, the difference between global-route and extracted slack on the release 1.0 route stage. The nets whose pins changed lose their wires, global routing closes incrementally, and the router wires them. The fill goes back in and the parasitics are extracted.

Results
-------

Layout E1 is the stage's run at the commit that added this record, with 8 threads, in 54 s of wall time. Sign-off run S5 rebuilt it from a fresh clone with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R10)
     - E1
   * - setup slack, SS, func (flow timing, extracted)
     - +19.0 ps
     - +11.6 ps, ``dec_vetoed`` to ``vetoes[31]``
   * - hold slack, FF
     - +6.0 ps
     - +6.0 ps
   * - router violations
     - 0
     - 0
   * - cells added, removed, resized, moved
     - 
     - 358, 0, 0, 0
   * - nets whose pins changed (stage count)
     - 
     - 505

The 358 cells are 237 of the logic, less 11 gates that repair took out, and 121 of repair: 85 buffers and rebuilt gates of setup repair, 8 of slew repair and 28 hold buffers, all of them on the new logic and the nets that it joins. No new cell is SLVT. The worst path is the ``VETOES`` increment, which synthesis of the module mapped as a chain of AND and OR gates and repair shortened. The read path from ``u_axi_lite_slave.request_write`` through release 1.0's read multiplexer into the new OR of ``response_data[1]`` follows it at +17.3 ps, then release 1.0's own worst path at +19.0 ps. The ECO's hand-off check found the delivered constraints equal to the flow's timing (+11.625 ps and +6.036 ps) and the timing views within 7.05 ps of flat timing.

The changed area, new cells in red (``make eco-picture``):

.. image:: eco_e1.png

Base layers
-----------

Release 1.0 holds no spare cells, so the ECO places new cells in free sites and changes the base layers, fill included. A metal-only version of this change would need spare gates and registers already in the base layers near the table loader, the register file and the pair selector: about 40 scan flops, 200 gates of the AO and OA families with inverters, and buffers for the long nets to the AXI4-Lite slave, tied off and listed under the frozen check's exceptions, and a frozen ``base_layers`` item in place of ``placement``.
