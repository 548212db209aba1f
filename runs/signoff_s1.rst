First whole sign-off run
========================

Sign-off run S1 ran every check of ``signoff run signoff/vertex_selector.toml`` on the routed layout R2 (run R1's flow of commit 07b601d with the port buffers of 10eac79), in both modes, with 8 cores. It took 19 minutes and ended in SIGNOFF FAIL, with 26 checks passed and ``ir``, ``drc`` and ``record`` failed. A run before it, on the first route, stopped in the netlist reader and named the two layout faults that the routed-run record describes.

::

  FAIL  ir     fail drop/VDD: 8.5246 % (at most 2.5), 53.7 mV at g_slot[2].u_bundle_memory.u_regfile.u_macro (188.8, 27.984)
               fail drop/VSS: 14.468 % (at most 2.5), 91.1 mV at g_slot[2].u_bundle_memory.u_regfile.u_macro (188.8, 27.216)
  FAIL  drc    fail rule/M7.W.2: 168 of 'Max. horizontal width of M7 : 640nm' at (143.91, 65.42) ... stock blocks have none
  ERROR record no runs/signoff.csv yet

Every other check passed, among them slack (setup +27.4 ps at SS, hold +4.9 ps at FF, in ``func`` and ``shift``), clocks, electrical, sdc, constrained, exceptions, crossings, structure, equiv, rtl, gatesim, coverage (99.2% of lines, 99.1% of branches), mutants (28 of 30, and 20 of 20 in control logic), routing, lvs, grid, macros and placement.

The M7 markers lay over the lane tables, where the grid's stacks from the 800 nm M8 straps down to the macros' M4 pins left M7 pads wider than the 640 nm that M7 allows. Power was 163.3 mW, of which the macros took 142.5 mW: the kit's views of the fakeram and fakeregfile macros give every clock edge an internal energy, 3.1 mW for each fakeram and 6.2 mW for each fakeregfile at 1.15 GHz, and the command adds the specification's full-access power (0.3 to 1.4 mW) on top. The static drop was worst at the bundle memories, the smallest macros with the largest current per pin, and on VSS, whose bumps then formed a single row.
