R41: release 1.5, sign-off of the three designs and the layout checks
======================================================================

Release 1.5 is the layout of record R40: flow run ``main`` of the main checkout at
commit 9de2ec8, the frozen design with its pins at their 1.4 places, the ECO and the
metal revision made on it by their committed stages.

Whole runs with ``--record``
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 9de2ec8, with only documents changed,
ran the three whole sign-offs one after the other with the own checks beside each, and
ended with status 0. It wrote ``runs/signoff.csv`` (commit 46079de). The extra-rule
runs went beside it, so it took 80 minutes.

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup, hold (ns)
     - IR drop, VDD and VSS
     - Placed cells
   * - ``efov``
     - ``SIGNOFF PASS efov: 29 passed``
     - +0.486, +0.071
     - 0.121%, 0.107%
     - 66,688
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 30 passed``
     - +0.274, +0.049
     - 0.127%, 0.111%
     - 66,842 (0.66% changed)
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 30 passed``
     - +0.273, +0.049
     - 0.127%, 0.111%
     - 66,842 (none changed)

The worst setup path of the frozen design and the ECO runs in the solver's multiplier
(``u_solver.step[4]`` to ``u_solver.u_mul.b``), and the worst hold path at the fast
corner is a synchroniser's scan input. The own checks beside them all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
     - Metal revision
   * - Idle power, of full load
     - 14.2% (4.037 of 28.357 mW)
     - 14.3% (4.142 of 29.009 mW)
     - 14.3% (4.144 of 29.041 mW)
   * - Timing with fill, setup at the slow corner (no fill)
     - +0.148 ns (+0.486)
     - +0.192 ns (+0.274)
     - +0.193 ns (+0.273)
   * - Fill keep-out list
     - none
     - 419 nets, 14,025 shapes
     - 439 nets, 14,627 shapes
   * - Lowest density window over its floor
     - Metal3 +2.43 points
     - Metal3 +1.60 points
     - Metal3 +1.60 points
   * - Longest tie net, standard-cell and SRAM pins
     - 46.3 and 63.6 um
     - 46.3 and 63.6 um
     - 46.3 and 63.6 um
   * - Protected nets flagged by the router's noise analysis
     - 0 of 7,931
     - 0 of 7,956
     - 0 of 7,956
   * - Scan flush
     - 8 chains, 1,010 and 1,011 flops, 12 lockup latches
     - the same
     - 8 chains, 1,010 to 1,014 flops
   * - Clock leaf skew, slow and fast corner (``core_clk``, ``pix_clk``, ``fab_clk``)
     - 0.406 and 0.137, 0.262 and 0.115, 0.245 and 0.101 ns
     - not measured
     - not measured
   * - Other
     - four-state reset, bypass cells, spare reach 181.7 um (core) and 148.4 um
       (channels) over 84 groups
     - banned cells 0, fixed cells unchanged
     - base layers (12 layers equal), banned cells 0, fixed cells unchanged,
       four-state reset

The core clock's leaf skew at the slow corner is 0.406 ns, against 1.074 ns in 1.4
(record R38); the registers behind it were not looked at. The spare groups are 84
against 78, since ``flow/spares.tcl`` covers the registers where the new placement put
them. The hand-off views of the three designs carry the pins of 1.4
(``scripts/pin_positions.py`` on each final DEF, compared with ``cmp``), and their
timing models keep their corner order with the smallest margins of 0.191 and 0.338 ns
(frozen) and 0.198 and 0.350 ns (ECO and metal revision).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in the main checkout at commit 46079de,
on the build of the runs above. No stage ran again, since no flow input changed after
commit 9de2ec8; only documents were committed while it ran. It ended with status 0
after 65 minutes, with every own check passing and the figures of the runs above:

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup, hold (ns)
     - ``record`` check
   * - ``efov``
     - ``SIGNOFF PASS efov: 30 passed``
     - +0.486, +0.071
     - 21 of 21 items
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 31 passed``
     - +0.274, +0.049
     - 22 of 22 items
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 31 passed``
     - +0.273, +0.049
     - 22 of 22 items

``.ci/run`` passed in a fresh clone of commit e9a698a, whose flow inputs are those of
9de2ec8, with an empty HOME, in 430 s.

Extra rules, density and strict antenna
---------------------------------------

Each ran once on each filled layout of the build, in a folder of its own. The frozen
design's and the ECO's extra-rule runs went side by side beside the whole runs. The
density runs of the ECO and the metal revision, and all strict antenna runs, were
started with the recipe's own command rather than through make (see the note below).

.. list-table::
   :header-rows: 1

   * - Design
     - Extra rules (``--only drc``)
     - Density configuration
     - Strict antenna
   * - ``efov``
     - ``PASS drc``, 3 of 3 items, 2,212 s
     - 3 of 4 items pass, ``TM2.c`` open (pending), 1,092 s
     - 0 markers
   * - ``efov_eco``
     - ``PASS drc``, 3 of 3 items, 2,253 s
     - 3 of 4 items pass, ``TM2.c`` open (pending), 1,058 s
     - 0 markers
   * - ``efov_metal``
     - ``PASS drc``, 3 of 3 items, 2,042 s
     - 3 of 4 items pass, ``TM2.c`` open (pending), 1,115 s
     - 0 markers

The extra-rule runs treat the kit's SRAMs as black boxes, as in every release.

Idle power with fill and noise bound
------------------------------------

``make idle-power-fill`` and ``make idle-power-fill-metal`` (with ``-j5``) ran the idle
power check on the extractions of each design's timing with fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision
   * - Idle power, fill grounded
     - 14.4% (4.092 of 28.392 mW)
     - 14.4% (4.170 of 28.924 mW)
     - 14.4% (4.170 of 28.951 mW)
   * - Idle power, same extraction without fill
     - 14.2% (3.941 of 27.661 mW)
     - 14.3% (4.033 of 28.229 mW)
     - not run

``make noise-bound``, ``noise-bound-eco`` and ``noise-bound-metal`` read the parasitics
of each whole run with ``--record`` above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision
   * - Reset tie nets over half the supply, worst
     - 2, 0.511
     - 5, 0.530
     - 5, 0.530
   * - Worst clock root, clock leaf, crossing net (of the supply)
     - 0.124, 0.191, 0.032
     - 0.136, 0.210, 0.054
     - 0.136, 0.210, 0.054
   * - SRAM input nets over half the supply (judged by the router), worst
     - 3, 0.615
     - 6, 0.699
     - 6, 0.699
   * - Scan enable nets over half the supply, worst
     - 4, 0.624
     - 5, 0.636
     - 5, 0.636

The reset tie nets over half the supply are those of the port registers at the stream
pins (record R33), and the router judged each with its driver and flagged none. The
scan enable class is outside the protected set and is held constant in each mode.

Parallel make runs
------------------

Two strict antenna runs started through make at the same moment both rewrote the
synthesis stamp. One of them found the other's temporary file gone and failed, and make
deleted the stamp. The next make that needed the netlist synthesized it again, twice
in all during the whole runs. The netlist came out the same, so the content stamps
after it did not change and no layout stage ran again (the dates of every database and
GDS were checked after it). Later runs in this record that did not need make were
started with their recipe's command, one make at a time.
