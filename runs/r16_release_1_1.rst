R16: release 1.1 sign-off of both designs
=========================================

The build is flow run ``main`` in a clean checkout of commit e487f1e (record R15,
layout ``1.1e``), with the kit-update ECO and the hand-off views of both designs. The
checkout sits beside the lock, so the sign-off's lock check compared the project's
copies in every run.

Record runs
-----------

Both configurations were run whole with ``--record``, one after the other, on that
build (``-j 8`` and ``-j 10``), and ``runs/signoff.csv`` was committed from them:

- ``efov`` (``build/signoff/efov_rec``): ``SIGNOFF PASS efov: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record``; 19 figures written.
- ``efov_eco`` (``build/signoff/efov_eco_rec``): ``SIGNOFF PASS efov_eco: 30 passed; not
  applicable: rebuilt, levels, faults, record``; 20 figures written, the change goal
  ``eco_changed_pct`` = 0.547 among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``report.json``)
     - Frozen
     - ECO
   * - Setup slack, worst of both modes and corners (ns)
     - 0.577
     - 0.393
   * - Hold slack, worst of both modes and corners (ns)
     - 0.078
     - 0.076
   * - Static IR drop, VDD and VSS
     - 0.098%, 0.077%
     - 0.102%, 0.081%
   * - Placed cells (sign-off count, goal at most 69,200)
     - 63,636
     - 63,766
   * - Iteration, turnaround (cycles)
     - 8,187, 91
     - 8,187, 91
   * - ``core_clk`` mean arrival, slow corner (ns)
     - 2.796
     - 2.868
   * - Mutants caught: all, control (bars 85% and 70%)
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20

The frozen run's worst setup path runs from ``scan_in[7]`` into a tile FIFO word's
scan input; the ECO's from the solver's step register into its multiplier.

Extra rules
-----------

The deck's extra rules ran through the sign-off command's drc check on both release
layouts of that build, each in its own folder, outside the release run and beside the
record runs (``make signoff-extra-frozen`` and ``make signoff-extra-eco``):

- ``efov_extra``: ``PASS drc 3 of 3 items passed, 3756 s``, ``ran 862 KLayout rules``, no
  marker, the GDS equal to the database.
- ``efov_eco_extra``: ``PASS drc 3 of 3 items passed, 3808 s``, ``ran 862 KLayout rules``,
  no marker, the GDS equal to the database.

Both left the kit's SRAMs as black boxes and did not check density.

Release run
-----------

The record runs' ``runs/signoff.csv`` was committed as commit 7fc5a09. In the same
checkout at that commit, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt no stage and
ran the two whole sign-offs one after the other, each with the project's own checks
beside it. ``make`` ended with status 0.

Frozen design, on the kit as installed (``build/signoff/efov``)::

    PASS  lock         3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, on the kit update (``build/signoff/efov_eco``)::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS efov_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks (``build/signoff/efov_checks.log`` and ``efov_eco_checks.log``):

- Frozen design: scan 8 chains of 1,009 and 1,010 flops (8,073), 12 lockup latches, all
  eight shifted; four-state reset run of 31,480 cycles with no unknown output; idle
  power 3.514 of 27.346 mW (12.8%, 237 flops clocked in idle); clocks: 22 delay cells,
  none on SRAM inputs or scan paths, 0 mux4, projected ECO change 0.20%. Every check
  printed ``pass``.
- ECO: 0 banned instances; 10 macros, 266 pins and 49,283 grid segments equal to the
  frozen ones, 0 fixed records lost or added; scan 8 chains, all shifted; idle power
  3.588 of 27.918 mW (12.9%). Every check printed ``pass``.

The hand-off views of both designs were up to date, and their read-back check reads
``handoff: views agree`` for each; each corner's timing model was written in a session
of its own.
