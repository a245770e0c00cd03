R07: sign-off of both designs for release 1.0
=============================================

The frozen design (RTL of record R06) and the ECO of record R08 were built once in a
clean checkout of commit 081ce12, flow run ``main``. The flow's inputs did not change
after that commit, so the same build serves the later commits, which add records,
documents and make targets only.

Record and release runs
-----------------------

The sign-off command takes ``--record`` and ``--release`` only in separate runs, so a
first ``make signoff`` with both flags ended in ``SIGNOFF ERROR`` at once and was
stopped. The figures were then recorded on that build for each configuration with
``signoff run ... --only bench,size,placement,routing,power,timing --record``, and
``runs/signoff.csv`` was committed (0d19347). The clean checkout was brought to that
commit and ``make signoff SIGNOFF_FLAGS=--release`` ran both whole sign-offs, each with
the project's own checks beside it, reusing the layouts.

Frozen design, on the kit as installed (``build/signoff/efov``)::

    PASS  crossings    8 of 8 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, on the kit update (``build/signoff/efov_eco``)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    FAIL  record       20 of 21 items passed
      record listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_changed_pct
    SIGNOFF FAIL efov_eco (not signed off): 30 passed; failed: record

The record run had left out the goals group, so the goal figure of the ECO was
never written. A second partial run, ``--only bench,frozen,goals --record``, failed
its goals check, which needs the figures of the whole run, and wrote no goal
figure. A whole ECO run with ``--record``, then a new release run, are still to do. Record R09 did both, and the ECO is signed off there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup, slow corner (ns)
     - +0.665
     - +0.462
   * - Hold (ns)
     - +0.088
     - +0.089
   * - Full-load power, typical corner (mW)
     - 51.57
     - 52.34
   * - IR drop, VDD and VSS
     - 0.081% and 0.134%
     - 0.081% and 0.140%
   * - Cell area (mm2)
     - 1.4468
     - 1.4493
   * - Idle cell power over busy (own check)
     - 5.000 of 49.391 mW, 10.1%
     - 5.168 of 50.310 mW, 10.3%
   * - Scan flush (own check)
     - 8 chains of 1,489 flops, 12 lockup latches, all shifted
     - 8 chains of 1,489 flops, 12 lockup latches, all shifted
   * - Four-state reset run (own check)
     - 31,480 cycles, no unknown output
     - not run on the ECO (same RTL)
   * - Clocks (own check)
     - SRAM lead 1.560 ns, 0 delay cells on SRAM inputs or scan paths, 178 in all, 0 mux4
     -
   * - ECO's own checks
     -
     - no banned cell, macros, pins and grid equal to the frozen ones, ECO report pass

The bench goals read 8,198 lane cycles at most for an iteration (limit 8,600) and 96
cycles of turnaround (limit 128). The die area goal reads 4,614,400 um2 (limit
4,615,000).

Outside make signoff
--------------------

- The kit deck's extra rules, once on each release layout (``make extra-drc-frozen``
  and ``extra-drc-eco``, the kit's ``run_drc.py`` without density): started on both layouts at 07:26 and still running when this record was written, so not judged here. Both runs finished later; record R09 gives their result.
- The deck's density rules, on layout ``idle2``, whose DEF equals this run's frozen
  one: 107 markers, the minimum metal density of Metal1 to TopMetal2 (``M1.j`` to
  ``TM2.c``) and the fill-window rules (``M1Fil.h`` to ``M5Fil.h``, ``AFil.g``). The
  block has no metal fill, and TopMetal2 is left to the chip. The marker counter
  (``scripts/drc_markers.py``) failed on that report, as it must.
- CI (``.ci/run``, empty HOME, fresh clone of commit d1553ad) passed in about 17
  minutes: mutants 28 of 30 and 15 of 20, line coverage 98.9%, equivalence of the
  placed netlist without unknowns taken as free, the layout check.
