R38: release 1.4, the release run of the three designs, extra rules and the layout checks
=========================================================================================

Release 1.4 is the base of record R35 with the ECO of R35 and the metal revision of
record R37. Its three layouts are flow run ``main`` of the main checkout, rebuilt on a
new machine at commit 50eeaa2 (frozen design and ECO, the same figures as 44be624's)
with the metal folder made again at commit c5c7b49. Record R36's runs were made on
the earlier build of 44be624, which the new machine does not hold, and its extra-rule
runs did not finish; every run below is on the rebuilt layouts.

Whole runs with ``--record``
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the main checkout, at commit c5c7b49 with
only documents changed, ran the three whole sign-offs one after the other with the own
checks beside each, in 63 minutes, and ended with status 0. It wrote
``runs/signoff.csv`` (commit 7fc583f).

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup, hold (ns)
     - IR drop, VDD and VSS
     - Placed cells
   * - ``efov``
     - ``SIGNOFF PASS efov: 29 passed``
     - +0.593, +0.078
     - 0.091%, 0.086%
     - 65,777
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 30 passed``
     - +0.429, +0.074
     - 0.097%, 0.091%
     - 65,924
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 30 passed``
     - +0.429, +0.076
     - 0.097%, 0.091%
     - 65,924

The frozen design's and the ECO's figures equal those of record R36 to the digits
printed. The own checks beside them all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
     - Metal revision
   * - Idle power, of full load
     - 12.0% (3.348 of 27.841 mW)
     - 12.0% (3.428 of 28.451 mW)
     - 12.0% (3.428 of 28.481 mW)
   * - Timing with fill, setup at the slow corner (no fill)
     - +0.195 ns (+0.593)
     - +0.204 ns (+0.429)
     - +0.211 ns (+0.429)
   * - Lowest density window over its floor
     - Metal3 +2.58 points
     - Metal3 +1.20 points
     - Metal3 +1.21 points
   * - Longest tie net, standard-cell and SRAM pins
     - 46.3 and 63.6 um
     - 46.3 and 63.6 um
     - 46.3 and 63.6 um
   * - Protected nets flagged by the router's noise analysis
     - 0 of 8,008
     - 0 of 8,026
     - 0 of 8,026
   * - Scan flush
     - 8 chains, 1,009 and 1,010 flops, 12 lockup latches
     - the same
     - 8 chains, 1,009 to 1,012 flops, 12 lockup latches
   * - Other
     - four-state reset, clocks, bypass cells, spare reach 182.9 um (core) and 158.8
       um (channels)
     - banned cells 0, fixed cells unchanged
     - base layers (12 layers equal), banned cells 0, fixed cells unchanged,
       four-state reset

Extra rules, density and strict antenna
---------------------------------------

Each ran once on each filled release layout in the main checkout's build, in a folder
of its own; the frozen design's and the ECO's extra-rule runs went side by side.

.. list-table::
   :header-rows: 1

   * - Design
     - Extra rules (``--only drc``)
     - Density configuration
     - Strict antenna
   * - ``efov``
     - ``PASS drc``, 3 of 3 items, 2,216 s
     - 3 of 4 items pass, ``TM2.c`` open (pending), 1,174 s
     - 0 markers
   * - ``efov_eco``
     - ``PASS drc``, 3 of 3 items, 2,226 s
     - 3 of 4 items pass, ``TM2.c`` open (pending), 1,082 s
     - 0 markers
   * - ``efov_metal``
     - ``PASS drc``, 3 of 3 items, 2,069 s
     - 3 of 4 items pass, ``TM2.c`` open (pending), 1,122 s
     - 0 markers

The extra-rule runs treat the kit's SRAMs as black boxes, as the runs of release 1.0
to 1.3 did. The density configurations' global figures of the frozen design and the
ECO equal those of the integration notes of R36; the metal revision's moved by 0.01 to
0.05 points (Metal3 36.52%).

Idle power with fill and noise bound
------------------------------------

``make idle-power-fill`` and ``make idle-power-fill-metal`` ran the idle power check on
the extractions of each design's timing with fill, and ``make noise-bound``,
``noise-bound-eco`` and ``noise-bound-metal`` read the parasitics of each whole run
with ``--record`` above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision
   * - Idle power, fill grounded
     - 12.1% (3.378 of 27.861 mW)
     - 12.2% (3.446 of 28.344 mW)
     - 12.1% (3.446 of 28.368 mW)
   * - Idle power, same extraction without fill
     - 12.0% (3.270 of 27.166 mW)
     - 12.1% (3.339 of 27.694 mW)
     - not run
   * - Reset tie nets over half the supply, worst
     - 3, 0.529
     - 6, 0.549
     - 6, 0.549
   * - Worst clock root, clock leaf, crossing net (of the supply)
     - 0.113, 0.190, 0.050
     - 0.124, 0.314, 0.055
     - 0.124, 0.314, 0.055

Each figure that records R35 and R36 give for the earlier build is the same here to
the digits that they give; the metal revision's new mapping moved none of them at
those digits.
The reset tie nets over half the supply are those of the port registers at the stream
pins (record R33).

Core clock skew
---------------

Record R35 left the core clock's leaf skew at the slow corner (1.074 ns, against 0.459
ns in 1.3) unexplained. A timing session on the frozen layout with the flow's
slow-corner parasitics and the clock check's own insertion measure (the middle of
early and late arrival) lists the leaf registers by insertion: the latest six,
``u_banks.u_pyr_b_even.read_data[30]`` to ``[35]``, arrive at 3.553 to 3.554 ns, and
the next at 2.950 ns. They hang on the synthesized clock gate ``clockgate$_312``
(sg13g2_slgcp_1 at 1,311.8, 1,156.7 um), whose output runs 435 um to the first buffer
of its tree (``clkbuf_0__01043_``, sg13g2_buf_8 at 1,463.5, 1,440.2 um, beside the
north bank strip): 0.67 ns in the gate and 0.37 ns in that buffer. Without those six
registers the spread is 0.470 ns (2.480 to 2.950 ns). Their paths keep setup (the
worst through ``read_data[30]`` has +3.17 ns), and the check passes; the gate's place
is left as it is in 1.4.

Release run
-----------

A first release run at commit c5c7b49 asked for ``--release`` and ``--record``
together. The sign-off command refused it at its start (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``), and the
run was stopped; the whole runs with ``--record`` above were then made in the main
checkout, and their file committed.

The release checkout is a clean checkout of commit 7fc583f beside the main one. Its
build folder is a copy of the main checkout's, and its tracked files were dated before
that copy, so that make, which judges the GDS, fill, ECO and hand-off stages by date,
keeps the layouts: ``make signoff-ready signoff-eco-ready signoff-metal-ready eco
handoff metal-after`` there ran no stage. ``make signoff SIGNOFF_FLAGS=--release`` then
ended with status 0 after 70 minutes:

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup, hold (ns)
     - ``record`` check
   * - ``efov``
     - ``SIGNOFF PASS efov: 30 passed``
     - +0.593, +0.078
     - 21 of 21 items
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 31 passed``
     - +0.429, +0.074
     - 22 of 22 items
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 31 passed``
     - +0.429, +0.076
     - 22 of 22 items

Every own check passed beside them with the figures of the whole runs above (idle
power 12.0% on each, timing with fill +0.195, +0.204 and +0.211 ns, no protected net
flagged, every density window at least 0.5 points over its floor, tie nets within
their limits, the metal revision's base layers equal to the ECO's). The checkout's
working tree was still clean after the run. Release 1.4 is commit 7fc583f.

CI (``.ci/run``) passed in a fresh clone of 7fc583f with an empty ``HOME`` in 8 minutes
49 seconds, and in a fresh clone of 50eeaa2 before it.
