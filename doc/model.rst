Vertex selector reference model
===============================

The reference model computes the decision word of every event from the track beats, the seed beats, the registers and the lane tables, bit for bit as the Vertex selector specification defines it. It is plain Python 3.11 with no package beyond the standard library. It has no notion of time, so it leaves the ``latency`` and ``late`` fields at 0 and the testbench checks those two itself. ``model/tables.py`` generates the table contents, and ``model/vertex_model.py`` holds the decision arithmetic. The testbench loads the same table contents that the model computes with.

Operation
---------

An event is given as its list of track beats ``(keep, last, event, data)`` and its list of seed beats ``(keep, last, event, data)``, or ``None`` when it is decided without seeds. The model turns every stored lane into a record, gathers the bundles in track order, fits every pair of seed slots and selects the best pair, and returns the 128-bit word. ``evaluate`` returns the same decision together with the records, bundles, bundle sums and the per-pair results (S0, S1, S2, r, D, ``z_vertex``, ``chi2``, leading ``d0``, ``m2``, ``mass2``), so that a testbench can compare intermediate state as well.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``make_tables(variant)``
     - four lane dicts of ``curvature``, ``azimuth`` and ``polar`` entries
   * - ``track_record(word, lane_tables, quality, keep)``
     - record fields, signed fields as signed integers
   * - ``decide(track_beats, seed_beats, regs, tables, seed_slots, reset_error, seed_error)``
     - decision word
   * - ``evaluate(...)``
     - decision fields and every intermediate result
   * - ``pair_streams(track_events, seed_lists)``
     - (track event, seed list or ``None``) in decision order
   * - ``run(track_events, seed_lists, regs, tables, seed_slots)``
     - decision words in order
   * - ``encode_decision``, ``decode_decision``
     - decision word and its fields, ``z_vertex`` signed
   * - ``R(n)``, ``fit(entries)``, ``exact_fit(entries)``, ``fit_rounding(entries)``
     - reciprocal, engine arithmetic, exact rational fit, rounding bound
   * - ``make_track_word``, ``make_seed_word``, ``make_track_data``
     - input words from field values
   * - ``curvature_for_pt``, ``tanl_for_eta``, ``curvature_for_index``, ``phi_for_index``, ``tanl_for_index``
     - field values that select a wanted table entry
   * - ``table_writes(tables, broadcast)``
     - AXI4-Lite writes that load the tables
   * - ``RegisterFile(seed_slots)``
     - register reads and writes by address with their responses, and the counters of the decision words given to ``send``

Registers are passed as a dict with the keys of ``DEFAULT_REGS`` (``cone_r2``, ``chi2_max``, ``d0_max``, ``mass2_min``, ``mass2_max``, ``quality``, ``seed_et_min``). Missing keys take their reset values, and every value is cut to its register width. The key ``accept_veto`` of release 1.1 is accepted as well, with its reset value 0 in ``VETO_DEFAULT_REGS``. It is kept out of ``DEFAULT_REGS`` so that scripts of release 1.0, which write every key of ``DEFAULT_REGS``, generate the same cases as before. With the mask at 0 every decision equals that of release 1.0. ``evaluate`` also returns ``vetoed``, set when the mask cleared ``accept``. Field values are given in their own LSB, for example ``pt`` in 1/64 GeV and ``eta`` in pi/2048.

``pair_streams`` returns nothing for a track event that no later seed list follows, because such an event waits and is not yet decided.

Tables
------

Each table is indexed by the top eight bits of its track word field, read as a signed bin number h from -128 to 127. Every entry is computed at the centre of its bin, and halves are rounded up. The generator takes the track word's curvature LSB as 0.6/2^14 m^-1, so the full scale of 0.6 m^-1 is a pT of 1.9 GeV, and the ``tanl`` LSB as 2^-12. The azimuth LSB is pi/2048 rad, as in the track word.

.. list-table::
   :header-rows: 1

   * - Table
     - Bin centre
     - Entry
   * - curvature
     - 1/R = (h + 0.5) 2^7 x 0.6/2^14 m^-1
     - ``pt`` = round(64 x 0.299792458 x 3.8 T / abs(1/R)), from 1.91 to 486 GeV
   * - azimuth
     - phi = (h + 0.5) pi/128
     - ``cos`` = round(2^14 cos phi), ``sin`` = round(2^14 sin phi)
   * - polar slope
     - tanl = (h + 0.5)/16
     - ``sinh`` = round(2^12 tanl), ``cosh`` = round(2^12 sqrt(1 + tanl^2)), ``eta`` = round(asinh(tanl) x 2048/pi)
   * -
     -
     - ``weight`` = round(15/cosh(eta)^2), at least 1

The weight is 1/sigma(z0)^2 in steps of 1/15 of the central value, taking sigma(z0) to grow as cosh(eta), which is 1/sin(theta). It is 15 at the centre and falls to 1 beyond abs(eta) = 1.8. The outermost polar bins (abs(tanl) = 7.97, abs(eta) = 2.77) keep ``sinh`` and ``cosh`` inside 16 bits and ``eta`` inside 12. Reserved bits are 0.

``make_tables()`` gives these contents in all four lanes. ``make_tables("lanes")`` moves lane i off them by i (``pt`` by 3i LSB, the azimuth bin centre by i LSB, ``sinh``, ``cosh`` and ``eta`` by i and ``weight`` down by i, at least 1) and writes 256 i + k into the reserved bits of entry k, so that every lane differs from every other. ``make_tables(seed)`` with an integer fills every entry at random over its full format, to exercise saturation and the extremes of the record arithmetic. ``python3 model/tables.py DIRECTORY [lanes|SEED]`` writes the contents as one hexadecimal entry per line, one file per table and lane.

Exactness
---------

The engine arithmetic is exact up to the one scaling by r = R(S0). Because R(n) lies within 1/2 of 65536/n and each shift floors, the model's results lie within these distances of the exact weighted mean S1/S0 and the exact chi-square D/S0 (below its saturation):

.. list-table::
   :header-rows: 1

   * - Result
     - Largest distance from the exact value
   * - ``z_vertex``
     - abs(S1)/131072 + 1
   * - ``chi2``
     - D/131072 + 1, that is at most 0.14% of the value plus 1

``exact_fit`` computes the exact values as fractions directly from sum(w (z0 - mean)^2), independently of D, and ``fit_rounding`` returns the two bounds. The far-vertex case has twelve unit-weight tracks, six at 99.0 mm and six at 101.0 mm (``z0`` of 1980 and 2020), in two bundles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Exact
     - Model
     - Form S2 - ``z_vertex`` S1
   * - ``z_vertex``
     - 2000
     - 1999
     -
   * - ``chi2``
     - 4800
     - 4799 (bound 1.44)
     - 28800

Tests
-----

``python3 -m pytest model/`` runs the model's own tests in under a second. They cover the record arithmetic on hand-worked entries, the generated table entries, R(n) against round(65536/n), the far-vertex case and 400 random bundles against exact arithmetic, the pairing rules (equal numbers, older list, older event, the wrap at 256 and a difference of 128), cone limits, the six-match limit, the leading track, every overflow and format flag, the empty event, 4, 5, 7 and 8 seed slots, the cuts, the tie-break and the decision word layout. For release 1.1 they cover the veto of each error flag by its own mask bit alone, a mask that vetoes nothing, the register map with ``ACCEPT_VETO`` and ``VETOES``, a refused write to ``VETOES``, and ``ACCEPTS`` and ``VETOES`` over a series of decisions.
