R22: release 1.2 sign-off of both designs
=========================================

The release commit is 8da18a1: the flow inputs of the 1.2 candidate (record R20), the
fill keep-out of record R21, and the timing with fill among the own checks. It was
cloned into a clean checkout beside the lock, with ``build/`` linked to a scratch
folder that held a copy of flow run ``rc``'s folder as ``main``. In that checkout
``make signoff SIGNOFF_FLAGS=--release -j 3`` ran once. It redid the floorplan and every
later stage from the synthesis netlist (the copy's file dates were newer than its
stamps), the kit update's views, the ECO, the merged GDS, the first fill, the
keep-out list, the final fill and the hand-off views of both designs, then the two
whole sign-offs one after the other, each with the project's own checks beside it.

Rebuilt layouts
---------------

The rebuilt placement DEF, final DEF and ECO DEF are byte for byte those of ``rc``
(SHA-256 compared), and the ECO changed the same 327 cells (0.51%). The keep-out step
listed 2 nets in the frozen design (``scan_en`` and ``test_mode``, record R21) and 442
in the ECO, the same list as the chosen trial of record R21. The final fill:

.. list-table::
   :header-rows: 1

   * - Design
     - Metal1 to TopMetal1 fill shapes
     - Keep-out boxes
     - Fill time
   * - frozen
     - 688,159
     - 32
     - 375 s
   * - ECO
     - 645,985
     - 13,023
     - 605 s

Sign-off
--------

``runs/signoff.csv`` holds the whole ``--record`` runs of ``rc`` (record R20). The
databases are the same, so the release runs' ``record`` checks compared against it
and passed.

Frozen design, on the kit as installed (``build/signoff/efov``, 2,179 s)::

    PASS  lock         3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.561 ns, hold +0.077 ns, 29.24 mW, 39,741 timed endpoints.

ECO, on the kit update (``build/signoff/efov_eco``, 2,119 s)::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS efov_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup +0.244 ns, hold +0.076 ns, 29.73 mW, 0.509% of the frozen cells
changed. ``make`` ended with status 0. The ``drc`` check of both runs read the filled
GDS.

Own checks
----------

Frozen design (``build/signoff/efov_checks.log``): scan 8 chains of 1,009 and 1,010
flops (8,073), 12 lockup latches, all eight shifted; four-state run passed; idle power
3.524 of 27.363 mW (12.9%, 237 flops clocked in idle); clocks passed; noise: 7,788
protected nets, none flagged, none flagged outside the set; reset bypass: 5
``sg13g2_mux2_1``, lowest 0.9971 of the supply against 0.90; timing with fill (grounded
fill, 688,159 metal shapes, 69.1 pF added): setup +0.197 ns, hold +0.077 ns, ``covered
by the slack``.

ECO (``build/signoff/efov_eco_checks.log``): 0 banned instances; 10 macros, 266 pins
and 49,283 grid segments equal to the frozen ones, no fixed record lost or added;
scan 8 chains, all shifted; idle power 3.600 of 27.938 mW (12.9%); noise: 7,827
protected nets, none flagged, none outside the set; timing with fill on the kit
update's technology and rules (645,985 metal shapes, 69.6 pF added): setup +0.083 ns
(``u_tile_rx.u_fifo.storage[7][56]`` scan input, functional mode), hold +0.073 ns,
``covered by the slack``.

Density and extra rules
-----------------------

On the release layouts, each run with ``--only drc`` and an output folder of its own,
outside the release run:

- ``efov_density``: ``OPEN drc 3 of 4 items passed, 2324 s``; only ``rule/TM2.c``
  (TopMetal2 global density 0%, the chip's) fails, and it stands in
  ``signoff/pending``.
- ``efov_eco_density``: ``OPEN drc 3 of 4 items passed, 2335 s``; only ``rule/TM2.c``.
- ``efov_extra`` (``make signoff-extra-frozen``): ``PASS drc 3 of 3 items passed,
  3706 s``, ``ran 862 KLayout rules``, no marker.
- ``efov_eco_extra`` (``make signoff-extra-eco``): ``PASS drc 3 of 3 items passed,
  3687 s``, ``ran 862 KLayout rules``, no marker.

Both left the kit's SRAMs as black boxes. The extra-rule runs did not check density,
and the density runs did not run the extra rules.

``scripts/density_report.py`` on the same GDS files gives the figures in the
integration notes: worst 800 um window 27.30% (Metal3) frozen and 25.65% (Metal3) in
the ECO, against 25%.

The extra-rule runs were first started beside the frozen sign-off and stopped after
about ten minutes, when the machine ran at nearly twice its cores; they were started
again afterwards.
