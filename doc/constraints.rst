Vertex selector constraints
===========================

The block is timed in two modes, each from one top-level SDC file in ``constraints/`` that sources the
parts below in a fixed order: clocks, case analysis, drive and load, derates, port budgets, then the
crossings. Times are in ps and capacitances in fF, the units of the ASAP7 Liberty. The files are read
from the project root, by synthesis, by the layout flow before and after the clock tree, and by
sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vertex_selector_func.sdc``
     - functional mode
   * - ``vertex_selector_shift.sdc``
     - scan shift mode
   * - ``clocks_func.sdc``, ``clocks_shift.sdc``
     - clocks and uncertainty of each mode
   * - ``boundary.sdc``
     - driving cell and load at every port
   * - ``derates.sdc``
     - on-chip variation
   * - ``ports_func.sdc``, ``ports_shift.sdc``
     - external delays by interface
   * - ``crossings.sdc``
     - the seed FIFO and the reset pins

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Definition
   * - ``clk_core``
     - func
     - 869.5
     - on port ``clk_core``
   * - ``clk_axi``
     - func
     - 1739
     - generated from ``clk_core``, divided by 2, on port ``clk_axi``
   * - ``clk_seed``
     - func
     - 1280
     - on port ``clk_seed``
   * - ``clk_core``, ``clk_axi``, ``clk_seed``
     - shift
     - 10000
     - each on its own port, as an independent tester clock

``clk_axi`` comes from the chip's divider on a pin of its own. It is declared as a divided clock whose
edges coincide with those of ``clk_core`` at the pins, so the timer gives it no source latency. No
path inside the block leads from one clock pin to the other, and the timer notes this when it
propagates the clocks. Paths between ``clk_core`` and ``clk_axi`` are ordinary timed paths, the
shortest of which has one ``clk_core`` period.

Setup uncertainty is 26 and hold uncertainty 8 on every clock. The divider may deliver ``clk_axi`` up to
20 early or late against ``clk_core``, so paths between the two clocks carry 46 for setup and 28 for
hold, in both directions. Once the clock tree is built (``::clock_tree_built`` is 1) every clock is
propagated, and the uncertainty stays as it is.

Derates
-------

Cell and net delays are derated by 0.95 early and 1.05 late. The SRAM macros have only a typical
view, so their cell delays are derated by 0.90 early and 1.10 late.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R``, clock pins included, and every output drives
10 fF. External delays count from the mean clock arrival at the block's registers. Before the clock
tree the port delays name the ideal clock. After it, ``at_mean_arrival`` adds the register nearest
the mean arrival as reference pin, at every corner. The minimum delay is 0 on every port.

The time left inside the block is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Max delay
     - Left inside
   * - Track input
     - ``trk_valid``, ``trk_last``, ``trk_keep``, ``trk_event``, ``trk_data``
     - ``clk_core``
     - 350 in
     - 493.5
   * - Track ready
     - ``trk_ready``
     - ``clk_core``
     - 434.75 out
     - 408.75
   * - Decision
     - ``dec_valid``, ``dec_data``
     - ``clk_core``
     - 390 out
     - 453.5
   * - Seed link
     - ``seed_valid``, ``seed_keep``, ``seed_last``, ``seed_event``, ``seed_data``
     - ``clk_seed``
     - 640 in
     - 614
   * - Seed ready
     - ``seed_ready``
     - ``clk_seed``
     - 640 out
     - 614
   * - AXI4-Lite
     - ``axi_*``
     - ``clk_axi``
     - 955 in and out
     - 758
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 434.75 in and out
     - 408.75

The ready outputs and the scan ports have no stated budget and take half the period of their clock.
In ``shift`` every port takes half the tester period, 5000, against the clock of its interface.

Mode settings
-------------

.. list-table::
   :header-rows: 1

   * - Setting
     - func
     - shift
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - 0
     - 1
     - The scan enable is held in each mode, so shift paths and functional paths are timed apart.

Exceptions
----------

There is no clock group, no multicycle path and no false path inside one clock. The only exceptions
are bounds on the asynchronous crossings, each a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same paths.

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
   * - ``u_seed_link.wr_gray`` to ``clk_core``
     - 869.5
     - Gray write pointer into its two-flop synchroniser. The bits must arrive within the shorter
       period of the two clocks, so that the synchroniser never sees two changes at once.
   * - ``u_seed_link.rd_gray`` to ``clk_seed``
     - 869.5
     - Gray read pointer into its synchroniser, for the same reason.
   * - ``u_seed_link.memory`` to ``clk_core``
     - 869.5
     - FIFO words are read only after the write pointer that covers them has crossed, at least two
       core cycles after they were written.
   * - ``rst_core_n``, ``rst_seed_n`` to ``clk_core``
     - 869.5
     - Asynchronous reset pins into their reset synchronisers.
   * - ``rst_core_n``, ``rst_seed_n`` to ``clk_seed``
     - 1280
     - The same, in the seed link's domain.
   * - ``rst_axi_n`` to ``clk_axi``
     - 1739
     - The same, in the AXI4-Lite domain.

In ``shift`` the same exceptions hold, with the tester period in place of each bound. Hold between
unrelated clocks has no meaning, and the reset synchronisers sample the pins like data, so these paths
have no hold check. The register names are matched with either ``.`` or ``/`` between the instance and
the register, because the flat netlist and hierarchical views spell them differently.

1.25 GHz speed grade
--------------------

Release 1.5 is timed in ``func`` from ``constraints/s8_1250/vertex_selector_func.sdc``, which sources its own clock file ``constraints/s8_1250/clocks_func.sdc`` and then the shared drive, derate, port and crossing files above. The clock file differs from ``clocks_func.sdc`` only in the core period, so ``clk_axi`` follows at twice it. Its ``shift`` mode is the shared ``vertex_selector_shift.sdc``, at the 10 ns tester period. The files sit in a folder of their own because every other release's layout stages depend on the files of ``constraints/``, which therefore stay byte for byte as they were.

.. list-table::
   :header-rows: 1

   * - Figure in ``func``
     - Releases 1.0 to 1.4
     - Release 1.5
   * - ``clk_core``, ``clk_axi``, ``clk_seed`` periods
     - 869.5, 1739, 1280
     - 800, 1600, 1280
   * - ``trk_ready`` output delay, half the ``clk_core`` period
     - 434.75
     - 400
   * - ``scan_en`` and the ``clk_core`` chains' scan ports, half the period
     - 434.75
     - 400
   * - last chain's scan ports, half the ``clk_axi`` period
     - 869.5
     - 800
   * - seed FIFO pointers and words, shorter of the two periods
     - 869.5
     - 800
   * - ``rst_core_n``, ``rst_seed_n`` to ``clk_core``
     - 869.5
     - 800
   * - ``rst_axi_n`` to ``clk_axi``
     - 1739
     - 1600

The port budgets in ps (track input 350, decision output 390, seed input 640, AXI4-Lite 955), the uncertainties, the 20 ps between ``clk_core`` and ``clk_axi`` and the derates are unchanged. The reasons for the exceptions are those of section Exceptions, at the new bounds. At 800 ps the seed FIFO's synchroniser still sees one change of a pointer a period, because a bit that arrives within the shorter period of the two clocks is sampled by at most one edge of the other.
