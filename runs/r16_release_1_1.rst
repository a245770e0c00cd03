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
   * - Mutant bars: all, control
     - 28 of 30 and 15 of 20 caught in the earlier draw of the same RTL; passed
     - passed

The frozen run's worst setup path runs from ``scan_in[7]`` into a tile FIFO word's
scan input; the ECO's from the solver's step register into its multiplier.
