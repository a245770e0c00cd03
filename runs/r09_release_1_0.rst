R09: release 1.0 sign-off of both designs
=========================================

Record R07 left the ECO one check short of sign-off: its change goal had never been
written to ``runs/signoff.csv``. This record closes that item, runs the release
sign-off of both designs again, and gives the result of the kit deck's extra rules
on both release layouts.

The build is flow run ``main`` in the clean checkout of record R07 (built at commit
081ce12). No flow input changed after that commit, so ``make`` rebuilt no stage in
any of the runs below: each went straight to its sign-off. The layouts are the same
files as in record R07 (``6_final.gds`` and ``eco/7_eco.gds``, same SHA-256 before
and after the release run).

Record runs
-----------

Both configurations were run whole with ``--record``, one after the other, on that
build (the checkout then at commits cb489b7 and 8387217, which changed no flow input), and ``runs/signoff.csv`` was committed from them (commit 42bec0d):

- ``efov_eco`` (``build/signoff/efov_eco_rec3``): ``SIGNOFF PASS efov_eco: 30
  passed``; 20 figures written, the change goal ``eco_changed_pct`` = 0.938 among them.
- ``efov`` (``build/signoff/efov_rec3``): ``SIGNOFF PASS efov: 29 passed``; 19 figures
  written, each equal to the figure already recorded.

``signoff/pending`` was then emptied.

Release run
-----------

In the clean checkout at commit 42bec0d, ``make signoff SIGNOFF_FLAGS=--release`` ran
the two whole sign-offs one after the other, each with the project's own checks
beside it.

Frozen design, on the kit as installed (``build/signoff/efov``)::

    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, on the kit update (``build/signoff/efov_eco``)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS efov_eco: 31 passed; not applicable: rebuilt, levels, faults

``make`` ended with status 0. The hand-off views of both designs were up to date and
their read-back check reads ``handoff: views agree`` for each; each corner's timing
model was written in a session of its own (mean ``core_clk`` latency 1.143, 1.735 and
2.759 ns at the fast, typical and slow corners for the frozen design, 1.172, 1.787 and
2.848 ns for the ECO).

Own checks (``build/signoff/efov_checks.log`` and ``efov_eco_checks.log``):

- Frozen design: scan 8 chains of 1,489 flops, 12 lockup latches, all eight shifted;
  four-state reset run of 31,480 cycles with no unknown output; idle power 5.000 of
  49.391 mW (10.1%); clocks: SRAM lead 1.560 ns, 0 delay cells on SRAM inputs or scan
  paths, 178 delay cells and 0 mux4 in all. Every check printed ``pass``.
- ECO: 0 banned instances; 10 macros, 266 pins and 58,759 grid segments equal to the
  frozen ones, 0 fixed records lost or added; scan 8 chains of 1,489 flops, all
  shifted; idle power 5.168 of 50.310 mW (10.3%). Every check printed ``pass``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``report.json``)
     - Frozen
     - ECO
   * - Setup, slow corner (ns)
     - +0.665
     - +0.462
   * - Hold, worst corner and mode (ns)
     - +0.088
     - +0.089
   * - Full-load power, typical corner (mW)
     - 51.57
     - 52.34
   * - IR drop, VDD and VSS (``ir`` items)
     - 0.081% and 0.134%
     - 0.081% and 0.140%
   * - Cell area (mm2)
     - 1.4468
     - 1.4493
   * - Placed cells
     - 86,543
     - 86,977
   * - Cells added, removed, resized
     -
     - 434, 0, 378 (``eco_changed_pct`` 0.938, limit 8)
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Every figure equals that of record R07, which came from the same layouts.

Extra DRC rules
---------------

The kit's deck with its extra rules and without density (``run_drc.py --mp=2
--no_density``, the deck command of ``make extra-drc-frozen`` and ``extra-drc-eco``)
ran once on each release layout, started by hand from 07:26 with the clean build's
``6_final.gds`` and ``eco/7_eco.gds``, and ended after 3 h 45 min (frozen, 11:12) and
3 h 43 min (ECO, 11:09). Its maximal rule set found 0 errors on both. Both runs
ended with exit status 1 and ``Violated rules are : {'metal1_pin_Offgrid'}``; the
runs were moved into ``build/flow/main/extra_drc/`` and that status was written to
each run's ``.deck_status`` from its log. ``make extra-drc-count-frozen`` and
``extra-drc-count-eco`` then gave, for each layout::

    drc macros 10 instances of RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
    drc rule metal1_pin_Offgrid 10240 (10240 inside the macros)
    drc markers 10240 in 1 reports, 10240 inside the macros

``make extra-drc-macros`` ran the deck's off-grid table on each SRAM's own layout
from the kit: 1,024 ``metal1_pin_Offgrid`` markers on each of the two masters, and
ten instances give 10,240. Every marker of the extra rules on both layouts thus lies
in the kit's SRAM layouts, on Metal1 pin shapes off the 5 nm grid; none lies in the
block's own cells, wires or grid. The count fails on them, as it must, and the item
stays open: the SRAM layouts are the kit's and are not changed here.

Before this record the count target had failed once on a run with no report and no
exit status (``drc: the deck's run has no exit status``).

Not run in this record
----------------------

- The deck's density rules: not run again. On layout ``idle2``, whose DEF equals the
  frozen one, they gave 107 markers (record R07); the block has no metal fill.

CI
--

``.ci/run`` passed in a fresh clone of commit 42bec0d with an empty HOME, in 7 min
10 s.

The own deck targets and the marker counter named above were removed later; record
R11 runs the extra rules through the sign-off command on the same two layouts.
