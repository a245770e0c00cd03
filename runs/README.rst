Runs
====

One row per layout run that decided something. Slack is the flow's own post-route
figure at the slow corner in functional mode (``post_route_timing.rpt``), hold is the
worst of both corners, and both modes met setup and hold in every row. Overflow is
the global router's, which stops a run before detailed routing when it is not zero.
DRC is the count of the kit's deck in the sign-off run named. Cell area is the
standard-cell area without fill and decap, from the run's last DEF. Cells are
cells as placed (no fill, decap, tie or antenna cells). Delay cells and mux4 cells are
counted after post-route hold repair in both modes, and the ECO change projects five
changes a delay cell and four a mux4 (design review R4). Rows from the back-end
folder (``r1`` to ``r6``) were made on working trees while the flow scripts changed
between runs; ``final`` is the committed flow at the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - LANES
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Router violations
     - Overflow
     - DRC (deck)
     - Cell area (mm2)
     - Cells
     - Delay cells
     - Mux4
     - ECO change
   * - ``lanes1``
     - placement
     - 1
     - 0.00 (ideal clocks)
     - 0.00
     - not timed
     - not routed
     - not routed
     - not run
     - 1.388
     - 74,978
     - 22
     - 0
     - not counted
   * - ``main`` (22:58)
     - placement
     - 2
     - 0.00 (ideal clocks)
     - 0.00
     - not timed
     - not routed
     - not routed
     - not run
     - not kept
     - 91,484
     - 17
     - 0
     - not counted
   * - ``lanes3``
     - placement
     - 3
     - 0.00 (ideal clocks)
     - 0.00
     - not timed
     - not routed
     - not routed
     - not run
     - 1.794
     - 106,452
     - 9
     - 0
     - not counted
   * - ``r1``
     - GDS
     - 1
     - +0.667
     - 0.000
     - +0.052
     - 0
     - 0
     - not run
     - 1.433
     - 78,269
     - 158
     - 0
     - 1.01%
   * - ``r3``
     - GDS
     - 1
     - +0.508
     - 0.000
     - +0.061
     - 0
     - 0
     - not run
     - 1.443
     - 79,123
     - 11
     - 0
     - 0.07%
   * - ``r5``
     - GDS
     - 1
     - +0.540
     - 0.000
     - +0.063
     - 0
     - 0
     - not run
     - 1.442
     - 79,081
     - 55
     - 0
     - 0.35%
   * - ``r6``
     - GDS
     - 1
     - +0.901
     - 0.000
     - +0.069
     - 0
     - 0
     - not run
     - 1.449
     - 79,264
     - 67
     - 0
     - 0.42%
   * - ``final`` (a)
     - GDS
     - 1
     - +0.529
     - 0.000
     - +0.057
     - 0
     - 0
     - not run
     - not kept
     - 79,012
     - 108
     - 0
     - 0.68%

   * - ``final`` (b)
     - GDS
     - 1
     - +0.775
     - 0.000
     - +0.054
     - 0
     - 0
     - 0 (R04)
     - 1.435
     - 78,738
     - 35
     - 0
     - 0.22%
   * - ``trial1`` (e)
     - GDS
     - 1
     - +0.311
     - 0.000
     - +0.064
     - 0
     - 0
     - not run
     - not kept
     - 79,055
     - 207
     - 0
     - 1.31%
   * - ``trial1`` (f)
     - GDS
     - 1
     - +0.393
     - 0.000
     - +0.063
     - 0
     - 0
     - not run
     - 1.442
     - 78,689
     - 95
     - 0
     - 0.60%
   * - ``idle1``
     - GDS
     - 1
     - +0.686
     - 0.000
     - +0.060
     - 0
     - 0
     - 0 (sign-off of ``idle1``)
     - 1.444
     - 78,935
     - 96
     - 0
     - 0.61%
   * - ``idle1`` ECO
     - ECO
     - 1
     - +0.310
     - 0.000
     - +0.061
     - 0
     - 0
     - not run
     - 1.446
     - 0.43% changed
     - 0
     - 0
     - 0.43%
   * - ``idle2``
     - GDS
     - 1
     - +0.525
     - 0.000
     - +0.050
     - 0
     - 0
     - not run
     - 1.447
     - 78,993
     - 178
     - 0
     - 1.13%
   * - ``idle2`` ECO
     - ECO
     - 1
     - +0.182
     - 0.000
     - +0.049
     - 0
     - 0
     - not run
     - 1.449
     - 0.94% changed
     - 0
     - 0
     - 0.94%
   * - ``main``
     - GDS
     - 1
     - +0.525
     - 0.000
     - +0.050
     - 0
     - 0
     - 0 (R07)
     - 1.447
     - 78,993
     - 178
     - 0
     - 1.13%
   * - ``main`` ECO
     - ECO
     - 1
     - +0.182
     - 0.000
     - +0.049
     - 0
     - 0
     - 0 (R07)
     - 1.449
     - 0.94% changed
     - 0
     - 0
     - 0.94%
   * - ``t1``
     - GDS
     - 1
     - met (figure not kept)
     - 0.000
     - met (figure not kept)
     - not kept
     - 0
     - not run
     - not kept
     - 58,015
     - not kept
     - not kept
     - not run
   * - ``1.1a``
     - GDS
     - 1
     - +0.056
     - 0.000
     - +0.053
     - 0
     - 0
     - not run
     - not kept
     - 52,976
     - not kept
     - 0
     - 1.36%
   * - ``1.1a`` ECO
     - ECO
     - 1
     - -0.210 (failed)
     - -5.197
     - +0.058
     - 0
     - 0
     - not run
     - not kept
     - 1.36% changed
     - 0
     - 0
     - 1.36%
   * - ``derate``
     - global route
     - 1
     - -0.375 (stopped)
     - not kept
     - not timed
     - not routed
     - not kept
     - not run
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
   * - ``1.1b``
     - GDS
     - 1
     - +0.331
     - 0.000
     - +0.061
     - 0
     - 0
     - not run
     - 1.038
     - 51,948
     - 55
     - 0
     - 0.57%
   * - ``1.1b`` ECO
     - ECO
     - 1
     - +0.058
     - 0.000
     - +0.057
     - 0
     - 0
     - not run
     - not kept
     - 0.57% changed
     - 0
     - 0
     - 0.57%
   * - ``1.1c``
     - GDS
     - 1
     - +0.262
     - 0.000
     - +0.062
     - 0
     - 0
     - not run
     - 1.044
     - 51,862
     - 21
     - 0
     - 0.46%
   * - ``1.1c`` ECO
     - ECO
     - 1
     - +0.049
     - 0.000
     - +0.055
     - 0
     - 0
     - not run
     - not kept
     - 0.46% changed
     - 0
     - 0
     - 0.46%
   * - ``1.1d``
     - GDS
     - 1
     - +0.102
     - 0.000
     - +0.044
     - 0
     - 0
     - not run
     - not kept
     - not kept
     - not kept
     - 0
     - ECO failed
   * - ``1.1d`` ECO
     - ECO
     - 1
     - -0.206 (failed)
     - not kept
     - not kept
     - 0
     - 0
     - not run
     - not kept
     - not kept
     - 0
     - 0
     - not kept
   * - ``1.1e``
     - GDS
     - 1
     - +0.337
     - 0.000
     - +0.058
     - 0
     - 0
     - 0 (R16)
     - 1.043
     - 51,988
     - 22
     - 0
     - 0.55%
   * - ``1.1e`` ECO
     - ECO
     - 1
     - +0.140
     - 0.000
     - +0.062
     - 0
     - 0
     - 0 (R16)
     - not kept
     - 0.55% changed
     - 0
     - 0
     - 0.55%
   * - ``p1``
     - GDS
     - 1
     - +0.143
     - 0.000
     - +0.058
     - 0
     - 0
     - not run
     - not kept
     - 51,988
     - not kept
     - not kept
     - not run
   * - ``p2``
     - GDS
     - 1
     - +0.231
     - 0.000
     - +0.059
     - 0
     - 0
     - 0 (R19)
     - not kept
     - 51,988
     - not kept
     - not kept
     - 0.51%
   * - ``rc``
     - GDS
     - 1
     - +0.231
     - 0.000
     - +0.059
     - 0
     - 0
     - 0 (R20)
     - 1.058
     - 51,988
     - 22
     - 0
     - 0.51%
   * - ``rc`` ECO
     - ECO
     - 1
     - +0.018
     - 0.000
     - +0.060
     - 0
     - 0
     - 0 (R20)
     - not kept
     - 0.51% changed
     - 0
     - 0
     - 0.51%
   * - ``s1``
     - routed
     - 1
     - +0.191
     - 0.000
     - +0.051
     - 0
     - 0
     - not run
     - not kept
     - 53,179 (spares)
     - 22
     - 0
     - not counted
   * - ``s1`` ECO
     - ECO
     - 1
     - -0.017
     - not kept
     - not kept
     - 0
     - 0
     - not run
     - not kept
     - 0.55% changed, 5 moved
     - 0
     - 0
     - 0.55%
   * - ``s2`` ECO
     - ECO
     - 1
     - -0.115
     - not kept
     - not kept
     - 0
     - 0
     - not run
     - not kept
     - 0.81% changed
     - 0
     - 0
     - 0.81%
   * - ``s2`` ECO (b)
     - ECO
     - 1
     - -0.042
     - not kept
     - +0.074
     - 0
     - 0
     - not run
     - not kept
     - 0.63% changed
     - 0
     - 0
     - 0.63%
   * - ``s3`` ECO
     - ECO
     - 1
     - -0.034
     - not kept
     - +0.058
     - 0
     - 0
     - not run
     - not kept
     - 1 moved
     - 0
     - 0
     - not counted
   * - ``main`` (1.3)
     - routed
     - 1
     - +0.281
     - 0.000
     - +0.055
     - 0
     - 0
     - 0 (R28)
     - 1.084
     - 53,224 (spares)
     - 14
     - 0
     - not counted
   * - ``main`` (1.3) ECO
     - ECO
     - 1
     - +0.044
     - 0.000
     - +0.058
     - 0
     - 0
     - 0 (R28)
     - 1.086
     - 0.56% changed
     - 0
     - 0
     - 0.56%
   * - ``main`` (1.3) metal
     - metal
     - 1
     - +0.044
     - 0.000
     - +0.058
     - 0
     - 0
     - 0 (R30)
     - 1.086
     - 0 changed, 52 spares used
     - 0
     - 0
     - none
   * - ``main`` (1.4)
     - routed
     - 1
     - +0.353
     - 0.000
     - +0.060
     - 0
     - 0
     - 0 (R36)
     - 1.080
     - 53,680 (spares)
     - 48
     - 0
     - not counted
   * - ``main`` (1.4) ECO
     - ECO
     - 1
     - +0.148
     - 0.000
     - +0.053
     - 0
     - 0
     - 0 (R36)
     - 1.082
     - 0.60% changed
     - 0
     - 0
     - 0.60%
   * - ``main`` (1.4) metal
     - metal
     - 1
     - -0.174
     - -0.245
     - +0.057
     - 0
     - 0
     - 0 (R36)
     - 1.082
     - 0 changed, 54 spares used
     - 0
     - 0
     - none
   * - ``m3`` (1.4) metal
     - metal
     - 1
     - +0.146
     - 0.000
     - +0.057
     - 0
     - 0
     - not run
     - 1.082
     - 0 changed, 51 spares used
     - 0
     - 0
     - none
   * - ``main`` (1.4) metal, c5c7b49
     - metal
     - 1
     - +0.146
     - 0.000
     - +0.057
     - 0
     - 0
     - 0 (R38)
     - 1.082
     - 0 changed, 51 spares used
     - 0
     - 0
     - none
   * - ``main`` (1.5a)
     - routed
     - 1
     - +0.313
     - 0.000
     - +0.062
     - 0
     - 0
     - not run
     - 1.097
     - 54,041 (spares)
     - 58
     - 0
     - not counted
   * - ``main`` (1.5a) ECO
     - ECO
     - 1
     - +0.122
     - 0.000
     - +0.060
     - 0
     - 0
     - not run
     - not kept
     - 0.78% changed
     - 0
     - 0
     - 0.78%
   * - ``main`` (1.5)
     - routed
     - 1
     - +0.246
     - 0.000
     - +0.057
     - 0
     - 0
     - 0 (R41)
     - 1.094
     - 54,110 (spares)
     - 55
     - 0
     - not counted
   * - ``main`` (1.5) ECO
     - ECO
     - 1
     - +0.019
     - 0.000
     - +0.052
     - 0
     - 0
     - 0 (R41)
     - 1.095
     - 0.66% changed
     - 0
     - 0
     - 0.66%
   * - ``main`` (1.5) metal
     - metal
     - 1
     - +0.004
     - 0.000
     - +0.052
     - 0
     - 0
     - 0 (R41)
     - 1.095
     - 0 changed, 52 spares used
     - 0
     - 0
     - none

Run ``final`` (a) was made from commit 351db70 (the RTL of the core-reset fix
of R02), and (b) from commit 9402fab, after the crossing and scan-order fixes of R04.
The runs from ``trial1`` on carry the idle power gating of record R06: ``trial1`` (e)
and (f) are its fifth and sixth tries, ``idle1`` is commit 89e6f55 with the setup
margins of dfd3139, and ``idle2`` adds the repairs of 2bc682b and 19d5cda. An ECO row
gives the kit update's figures after the ECO stage on that layout, slack from the
ECO's own timing with the updated extraction, and the share of cells it changed in
the Cells column. The ``idle2`` ECO row was made with the repair margins of 081ce12,
which the clean sign-off's ECO uses as well. ``main`` is the clean checkout of commit
081ce12 that record R07 signs off; its layout equals that of ``idle2``.

Rows from ``t1`` on belong to release 1.1 (record R15). ``t1`` is the trial of an
intermediate RTL (blender, stream ends and fetch unit changed) in the 1.1 outline.
``1.1a`` to ``1.1e`` are flow run ``main`` of commits 4e71a96, cb179ce, c6a015c,
6937aca and e487f1e, in a clean checkout except ``1.1d`` (the working tree of 6937aca); ``derate`` is a worktree of cb179ce with the synthesis
derate and without its high effort. Overflow counts edges over the physical tracks;
every run had some gcell edges over the router's adjusted capacity (149 in ``1.1b``,
478 in ``1.1c``), all with free tracks.

Runs of release 1.2 (records R19 and R20, rows ``p1`` to ``rc`` ECO), flow run names
of the main checkout, 8 threads, all with 0 router violations and no overflow on the
physical tracks: ``p1``
(trees at 20 fF a unit, wide spacing) post-route setup +0.143 ns, hold +0.058 ns, six
protected nets flagged; ``p2`` (hops ``buf_8``, noise repair in place) setup +0.231
ns, hold +0.059 ns, none flagged, sign-off setup +0.561 and +0.244 ns (ECO); ``rc``
the same inputs committed, identical to ``p2``, with fill. Cells as placed stay
51,988 (placement unchanged); the final count rose from 55,998 (1.1) to 56,593.

Fill trials on the ECO of ``rc`` (record R21), the database unchanged, each a fill of
its unfilled GDS with a keep-out list, timed with the fill as a grounded net and
measured for density: keep-out 1 um around the 12,895 nets under 1.0 ns without fill
(setup +0.191 ns, Metal3 global and the Metal3 to Metal5 800 um window under their
floors, failed); around the 967 nets under 0.2 ns with a first fill (+0.177 ns,
windows 24.12% to 24.90%, failed; at 0.5 um still under 25%); the 629 under 0.1 ns
(windows 25.03% and up, not kept); the 442 under 0 ns (+0.083 ns, Metal3 window
25.65%, chosen). ``main`` of the release checkout is release 1.2 (record R22).

Record R26 made no layout run. It reads the layouts and sign-off runs of release 1.2
with the keep-out list, the noise bound and the density windows of its commits.

Runs of release 1.3 (records R27 to R29), flow run ``main`` of the main checkout at 8
threads, the spares in from ``s1`` on, all with 0 router violations and no overflow on
the physical tracks. ``s1``: spare flops on the nearest register's reset (120 of 160 on
tie cells), its ECO missed setup on the warp generator's accumulator and moved 5 cells
in the noise repair's legalization. ``s2``: resets from the spares' own clock's tree,
the noise repair legalizing only its drivers and an ECO setup margin of 0.1 ns; its
ECO repair stopped at -0.115 ns (area per period 20) and at -0.042 ns (100), and its
frozen layout failed the spare reach at 297.9 um. ``s3``: spares held through the
clock tree step; the ECO's second repair came back at -0.034 ns and one cell sized back
stood 23.5 um from its place. ``main`` (1.3): three repair rounds in the ECO, built at
commit d0d7372 and rebuilt byte for byte in a clean checkout; its metal row is the
metal revision on that ECO (record R29). The metal stage's four trial mappings ran on a
scratch copy of the ``s2`` ECO (record R29). Slack is the flow's, hold the worst of both
corners where it was kept.

Record R31 made no layout run. It reads the three layouts of flow run ``main`` of
release 1.3 and the parasitics of their whole sign-off runs with ``--record``.

Runs of release 1.4 (records R32 to R35), flow runs ``t1`` to ``t10`` on working copies
of the flow beside the main checkout with 4 threads (``t1`` with 8), 0 router
violations and no overflow on the physical tracks wherever routed. Each gives setup
after routing (the flow's, slow corner) and hold (worst of both corners). ``t1``: the
first base fixes with a fill margin on the SRAM inputs too, judged at the clock tree
step (idle 12.8%), then run again to routing with the stream ends gathered: +0.083 ns,
hold +0.049 ns. ``t2``: the same stream ends at the clock tree step only. ``t3``: the
base with the tap margin only and the stream ends gathered: +0.082 ns, hold +0.071 ns.
``t4``: the same without stream ends: +0.304 ns, hold +0.055 ns, one spare tie net at
52.0 um. ``t5``: pixel and fabric stream ends only: -0.012 ns, hold +0.063 ns. ``t6``:
commit 3668a69: +0.322 ns, hold +0.057 ns, no tie net over its limit; flow run ``main``
of the main checkout at 8 threads gave the same report, and stopped in the fill stage
on the tie net names (record R35). ``t7``: clusters up to 150 um and ``t8``: port
registers at their pins, both judged at the clock tree step. ``t10``: ``t8`` with the
tie names fixed: +0.293 ns, hold +0.054 ns. ``t9``: both (commit 44be624): +0.353 ns,
hold +0.060 ns; flow run ``main`` of the main checkout at 8 threads gave the same
report, and its rows are ``main`` (1.4) in the table. The ECO and metal rows of 1.4
give their stages' own timing under the kit update (the metal revision's sign-off
reads +0.096 ns, record R36).

Runs of record R37, on a new machine: flow run ``main`` of the main checkout at commit
50eeaa2 rebuilt the three layouts of 44be624 at 8 threads with the same figures (the
rows ``main`` (1.4) stand for it too). ``m0``, ``m2`` and ``m3`` are metal stages on that ECO
in scratch folders with 4 threads: ``m0`` the mapping of 50eeaa2 (the ``main`` (1.4)
metal row again), ``m2`` with each patched gate in one group and the flags' cones first
(+0.027 ns, a register output loaded), ``m3`` with registers read only where no gate
drives a copy (+0.146 ns, timing with fill +0.211 ns). ``main`` (1.4) metal, c5c7b49 is
the metal folder made again by the committed stages, the same as ``m3`` byte for byte,
and is the release's metal revision (record R38).

Rows of release 1.5 (records R40 and R41) are flow run ``main`` of the main checkout
with 8 threads. ``main`` (1.5a) is the first layout of the mended RTL at commit
38f8fbf, whose pin placer moved most fabric pins; its sign-off was stopped. ``main``
(1.5) is commit 9de2ec8, with every pin at its 1.4 position and the ECO's
legalization mended, and is the release's layout. Flow run ``main`` made again at
commit 502da6e for record R42 gave the same DEF files and netlists as the ``main``
(1.5) rows, so it has no rows of its own.

Records:

- R01 lane count from the first synthesis
- R02 input ports during a core reset
- R03 tile channel and fabric-side rows
- R04 sign-off of the final layout
- R05 idle and busy power by group
- R06 idle power gating after the RTL freeze
- R07 first release sign-off of both designs (the ECO one record short)
- R08 kit-update ECO on the frozen database
- R09 release 1.0 sign-off of both designs, and the deck's extra rules
- R10 size of release 1.0 by unit, kind and structure
- R11 the deck's extra rules through the sign-off command on the release 1.0 layouts
- R12 clock figures of release 1.0 against the sign-off
- R13 area recovery by unit
- R14 outline and floorplan of release 1.1
- R15 layouts of the release 1.1 RTL: timing room for the ECO and idle power
- R16 release 1.1 sign-off of both designs
- R17 read of release 1.1: worst setup path, integration figures, vector ranges
- R18 noise by net class and density of the 1.1 layout
- R19 protected nets: wide spacing, tree sizing and noise repair in place
- R20 fill, timing with fill, density and the sign-off of the 1.2 candidate
- R21 fill keep-out for timing with fill
- R22 release 1.2 sign-off of both designs
- R23 corner order of the hand-off views and the strict antenna check (release 1.2)
- R24 idle power with fill (release 1.2)
- R25 source patch of the metal revision: specification, model, cases and bench (release 1.3)
- R26 three findings on release 1.2: keep-out under case analysis, noise bound, density windows
- R27 spare groups in the base layers (release 1.3)
- R28 the 1.3 base re-closed with the spares
- R29 the metal-only stage of the metal revision
- R30 release 1.3: sign-off of the three designs, density and the deck's extra rules
- R31 strict antenna, idle power with fill and noise bound on the 1.3 layouts
- R32 idle power of release 1.4, from the split of 1.3 to the base layout
- R33 tie cells beside their loads (release 1.4)
- R34 fill timing and density margins (release 1.4)
- R35 the 1.4 base closed, and the ECO and metal revision made again on it
- R36 release 1.4: sign-off of the three designs, density, extra rules and strict antenna
- R37 the metal revision's mapping on the 1.4 base
- R38 release 1.4: the release run of the three designs, extra rules, density, strict antenna, idle power with fill, noise bound and the core clock skew
- R39 four faults at the ports, their mends and tests (release 1.5)
- R40 the 1.5 layouts: pins kept at their 1.4 places, the ECO's legalization, idle power
- R41 release 1.5: sign-off of the three designs, extra rules, density, strict antenna and noise bound
- R42 a fabric reset during the setup of a blend pass: the check mended, and the three designs signed off again on the 1.5 layouts (release 1.6)
