Cell list
=========

The vertex selector is built only from the yield-approved subset of the
ASAP7 standard cells. The list is generated from the installed kit at build
time and is never kept in the repository. It binds synthesis and every step
that inserts cells: buffering, clock tree, hold repair, scan and tie cells.

Rules
-----

A master is removed when either rule applies, in each of the RVT, LVT and
SLVT flavours.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - Removed
     - Kept
   * - Drive below x1 (drive field ``xp``)
     - INVxp33, NAND2xp5, HAxp5, HB1xp67
     - INVx1, NAND2x1p5, CKINVDCx5p33
   * - AO, AOI, OA or OAI with a group of three or more inputs
     - AOI31, AO33, OA331, AOI311
     - AOI211, AO222, OA22, AOI22

Both rules serve yield on the volume ramp.

The group sizes are the digits after the family prefix (AOI211 has groups of
2, 1 and 1, OA331 has 3, 3 and 1). For every master of the AO and OA
libraries the generator confirms this reading against the Liberty view. The
input pins must fall into groups of the same sizes (A1 to A3, B1 to B3, C1
for OA331), and the output function must equal the AND-OR function built
from those groups on every input combination. A mismatch stops the
generation.

Cells without a signal pin (tap, fill and decap) have no drive and stay,
including FILLERxp5, whose name carries an ``xp`` field.

The remaining families were decided as follows.

* AND, OR, NAND and NOR cells are single gates, not AND-OR cells, so AND3,
  OR4 and NAND3x1 stay. AO21x1 is an AO cell with groups of 2 and 1 at x1
  drive, so it stays as well.
* MAJ, XOR, XNOR, the full adder, flops, latches, clock gates and tie cells
  fall only under the drive rule. MAJIxp5, XOR2xp5, XNOR2xp5 and HAxp5 are
  removed, and MAJx2, XOR2x1, FAx1, SDFHx1 and ICGx1 stay.
* A2O1A1I, A2O1A1O1I and O2A1O1I are nested AND-OR-invert cells with no
  group over two inputs. Their functions are confirmed in the same way, and
  every one of them is removed for its drive.

The following families have no master left, and the timing and hold plans
must do without them: half adder (HA), hold buffers (HB1 to HB4), MAJI,
NAND4, NAND5, NOR4, NOR5, AOI222, OAI211, OAI221, OAI222 and the three nested
cells above, besides the dense AND-OR families themselves.

Generation
----------

``make cell-list`` runs ``scripts/cell_list.py --out build/celllist``. The
script also runs on its own, with nothing of the flow but ``FLOW_HOME``:

.. code-block:: sh

   python3 scripts/cell_list.py --out DIR

It uses the Python standard library only and takes about 17 s. It reads the
Liberty folder (``--lib-dir``, default
``$FLOW_HOME/platforms/asap7/lib/NLDM``) and the LEF folder (``--lef-dir``,
default ``$FLOW_HOME/platforms/asap7/lef``), and prints the counts below as it
writes them to ``counts.txt``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Kit file, per flavour R, L and SL
     - Use
   * - ``asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_<flavour>VT_SS_nldm_*.lib[.gz]``
     - every master with timing, its pins and functions
   * - ``asap7sc7p5t_28_<flavour>_1x_*.lef``
     - tap, fill and decap masters, which have no Liberty view

The master names are the same at every corner, so the SS files are enough.
Exactly one file must match each pattern, so a missing or doubled library
stops the generation. The SRAM-flavour libraries are not in use and are not
read. The multi-bit flop libraries (``DFFHQN*X_*_nldm_FAKE.lib``) serve only
the flop clustering of the open flow, have no layout in the kit and are not
read either. None of those masters is approved, so the check reports any
instance of them.

The script stops with a non-zero exit and a message when no Liberty file is
found, a file cannot be parsed, a name does not match an ASAP7 R, L or SL
master of a known family, a LEF-only master has a signal pin, or a group
reading disagrees with the Liberty function. It writes these files.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``approved.txt``
     - kept masters, one a line, sorted
   * - ``removed.txt``
     - removed masters, one a line, sorted
   * - ``dont_use.txt``
     - the removed masters, one a line, for the do-not-use setting of
       synthesis and of every insertion step
   * - ``reasons.txt``
     - each removed master with its rule
   * - ``physical.txt``
     - kept masters without a signal pin
   * - ``counts.txt``
     - the counts below
   * - ``sources.txt``
     - the kit files that were read

Counts
------

From ``scripts/cell_list.py`` run on its own against the installed kit
(Liberty releases 211120, 220122 and 220123, LEF release 220121a) at commit
94769fd. Its files were identical to the list that the flow read for the
database of that commit.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Kept
     - Removed
     - Total
   * - RVT
     - 132
     - 80
     - 212
   * - LVT
     - 132
     - 80
     - 212
   * - SLVT
     - 132
     - 80
     - 212
   * - Total
     - 396
     - 240
     - 636

.. list-table::
   :header-rows: 1

   * - Removal reason
     - Per flavour
     - Total
   * - drive below x1 only
     - 41
     - 123
   * - group of three or more inputs only
     - 19
     - 57
   * - both rules
     - 20
     - 60

Each rule on its own, per flavour and the same in all three:

.. list-table::
   :header-rows: 1

   * - Rule
     - Removed per flavour
     - Kept per flavour
   * - drive below x1
     - 61
     - 151
   * - group of three or more inputs
     - 39
     - 173

Of the kept masters, 30 (10 per flavour) have no signal pin. The group
reading was confirmed on 228 masters (76 per flavour).

Use in the flow
---------------

Every step that inserts or swaps a cell takes its master from the list, so
that no repair can bring back a removed one. The layout steps read the files
that ``PNR_CELL_LIST`` names, by default ``build/celllist``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Binding
   * - synthesis
     - ``dont_use.txt`` is barred, with the flops that have no scan twin and
       the scan flops, which come in after the floorplan
   * - placement, buffering and repair after placement
     - ``dont_use.txt`` is set as do-not-use, with SLVT kept back for the
       capped swap
   * - scan swap
     - each scan flop, the tie cell and the chain inverters must be on
       ``approved.txt``, or the step stops
   * - clock tree, trunk and balance pads
     - do-not-use as above, and every clock buffer, trunk buffer, clock gate
       and pad named in the settings must be on ``approved.txt``
   * - setup and hold repair after the tree and after routing
     - ``dont_use.txt`` as do-not-use
   * - spare cells
     - every master of a spare group and its tie cell must be on
       ``approved.txt`` and none may be SLVT, or the step stops
   * - SLVT swap
     - a cell moves only to an SL twin on ``approved.txt``, and never a spare
       cell
   * - taps and fill
     - the masters of the settings, all in ``physical.txt``
   * - routed netlist
     - the masters of ``physical.txt`` are left out of ``final.v``

The check below holds the result to the list on every saved layout and netlist.

Hand-off
--------

``make handoff`` copies ``approved.txt``, ``removed.txt``, ``counts.txt`` and
``physical.txt`` of the list that the layout read into
``build/handoff/cell_list``. ``make check-handoff-netlist`` runs the check
below on the delivered netlist against that copy.

Check
-----

``scripts/check_cell_list.py`` reads every saved database given to it. A
layout is read as DEF (``.def`` or ``.def.gz``), since layouts are saved as
DEF after each stage, and only its COMPONENTS section is used. A gate-level
Verilog netlist (``.v``) is read as instances of kit cells, with the
hierarchy expanded from the single top module. ``make check-cell-list``
runs it on the files named in ``CELL_LIST_DATABASES``, with the macro
masters of the block given on the command line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro master
     - Use
   * - fakeram7_256x32
     - lane tables (curvature, azimuth)
   * - fakeram_256x64
     - lane polar-slope tables
   * - fakeregfile_128x64
     - track buffer
   * - fakeregfile_32x46
     - bundle memories

An instance is off-list when its master is neither in ``approved.txt`` nor
a macro named on the command line. Macro names are never matched by pattern,
so an unexpected macro is reported off-list too, and a standard-cell name
given as a macro is refused.

The SLVT share is the number of SLVT instances (masters ending in
``_ASAP7_75t_SL``) divided by the number of standard-cell instances. Tap,
fill and decap instances (the masters of ``physical.txt``) are left out of
both counts, and macros are not standard cells. Off-list instances are
counted. The share must be at most 25%.

For each file the check prints the instance count, the off-list count with
up to 20 instance names and the off-list masters, the SLVT count and share,
and PASS or FAIL. A file fails on any off-list instance or an SLVT share
over 25%. It also fails when it cannot be read, has no COMPONENTS section,
a component line that cannot be parsed, fewer or more components than
declared, no ``END COMPONENTS`` or ``END DESIGN``, or no standard-cell
instance. The exit status is non-zero when any file fails or no file is
given.

Test cases
----------

``make test-cell-list`` runs the check on each case in
``tests/cases/cell_list`` and requires the verdict and message listed in
``expected.txt``. It also requires the generator to fail on a folder
without Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Case
     - Verdict
     - Content
   * - ``good.def``
     - PASS
     - one macro, RVT, LVT and SLVT cells, SLVT share exactly 25%
   * - ``good.v``
     - PASS
     - flat netlist with tie and tap cells
   * - ``off_list.def``
     - FAIL
     - one INVxp33_ASAP7_75t_R
   * - ``off_list.v``
     - FAIL
     - AOI31xp33 in a submodule used twice, two off-list instances
   * - ``undeclared_macro.def``
     - FAIL
     - a macro master that is not one of the block's four
   * - ``slvt_over.def``
     - FAIL
     - SLVT share 33.3%, which would read 20% if tap, fill and decap
       cells were counted
   * - ``truncated.def``
     - FAIL
     - cut off inside the COMPONENTS section
   * - ``no_components.def``
     - FAIL
     - rows only, no COMPONENTS section
   * - ``bad_component.def``
     - FAIL
     - a component line without a master
   * - ``spares.v``
     - PASS
     - a spare group as the layout writes it, inputs on its tie cell and
       outputs open
   * - ``spare_off_list.def``
     - FAIL
     - a spare group whose NAND is NAND2xp5_ASAP7_75t_R
