R20: fill, timing with fill and the 1.2 candidate
=================================================

Flow run ``rc`` built the committed flow inputs of release 1.2 with 8 threads. It
repeated run ``p2`` of record R19 exactly (post-route setup +0.231 ns, hold +0.059 ns,
the same two hops sized in place, no protected net flagged in the final stage), and
its ECO changed 327 cells (0.51%) with one hop sized in place and no protected net
flagged. Its GDS was filled by ``scripts/fill_gds.py`` and timed, measured for density
and signed off as below.

Fill
----

Fill goes into the top cell of the merged GDS only, after routing, so the database
stays as routed and the GDS still equals it. Activ and GatPoly go where there are no
rows and no macros (halos, channels, core margin), 1.1 um clear of every cell outline;
Metal1 to Metal4 go everywhere outside the SRAMs, kept off each SRAM's pin strip;
Metal5 and TopMetal1 also go over the SRAMs between the straps. Nothing goes on
TopMetal2. Squares and bars of 1 to 4 um (5 um on TopMetal1) keep the kit's fill
spacing from drawn metal and from each other. On ``rc`` it added 688,068 metal shapes
and 27,829 device shapes in about 7 minutes.

Density
-------

``scripts/density_report.py`` on the filled GDS (frozen design; the ECO is within 0.2
points on every layer):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global, 1.1 then ``rc``
     - Worst 800 um window, 1.1 then ``rc``
   * - Activ
     - 29.00%, 36.66%
     - 26.12%, 35.96%
   * - GatPoly
     - 18.17%, 18.41%
     - none
   * - Metal1
     - 25.87%, 36.12%
     - 23.79%, 31.41%
   * - Metal2
     - 17.26%, 37.59%
     - 8.64%, 28.86%
   * - Metal3
     - 19.89%, 37.57%
     - 11.72%, 27.30%
   * - Metal4
     - 21.14%, 41.02%
     - 11.83%, 29.82%
   * - Metal5
     - 14.58%, 46.14%
     - 10.06%, 30.95%
   * - TopMetal1
     - 9.82%, 47.44%
     - none
   * - TopMetal2
     - 0%, 0%
     - none

Through the sign-off, ``signoff/efov_density.toml`` and ``efov_eco_density.toml``
(``--only drc``, the main deck and the density rules, 590 rules) failed only
``rule/TM2.c`` on both filled layouts (1,778 s for the frozen design), where the 1.1
layout failed 14 rules. TM2.c stands in ``signoff/pending`` for both configurations:
TopMetal2 belongs to the chip. The extra rules (``efov_extra.toml`` and
``efov_eco_extra.toml``, ``--only drc``) passed on both filled layouts.

Timing with fill
----------------

The sign-off's extraction reads the database, which holds no fill, so it does not see
the fill. A DEF FILLS section is ignored by the extraction too (the SPEF came out the
same), so ``make fill-timing`` adds the metal fill to a copy of the routed DEF as a
grounded net, an upper bound for floating fill, extracts both with the same rules and
times them as the sign-off does. Without fill it gives the sign-off's own figures.

.. list-table::
   :header-rows: 1

   * - Design
     - Setup, slow, no fill
     - Setup, slow, grounded fill
     - Hold, fast, no fill and fill
     - Load added
   * - frozen
     - +0.561 ns
     - +0.197 ns
     - +0.077, +0.077 ns
     - 69.1 pF, 10.6%
   * - ECO, kit update
     - +0.244 ns
     - -0.260 ns
     - +0.076, +0.073 ns
     - 77.5 pF, 10.6%

The frozen design is covered, though fill takes 0.364 ns of its 0.561. The ECO is
not: the address and enable inputs of ``u_banks.u_pyr_a_odd`` lose about 0.5 ns each
(``A_ADDR[0]`` -0.260, ``A_ADDR[1]`` -0.164, ``A_MEN`` -0.096 ns) and the scan path of
record R17 keeps +0.002 ns. Most of the load comes from fill on the layers above and
below those wires. In a trial on a sparser stand-in fill, keeping fill 1 um clear of
the nets of the worst ECO path on their own and the adjacent layers took its loss from
0.160 to 0.048 ns; that keep-out is not in the fill script, and floating fill was not
measured. This stays open. Core clock insertion rises by 0.144 ns at the slow corner
with fill, and the largest added load on a protected net is 55 fF frozen and 63 fF in
the ECO (a ``fab_clk`` tree net).

Sign-off of the candidate
-------------------------

Whole runs with ``--record`` on ``rc`` wrote ``runs/signoff.csv``:

- ``SIGNOFF PASS efov: 29 passed``: setup +0.561 ns, hold +0.077 ns, IR drop 0.093%,
  29.24 mW, 64,229 placed cells, mutants 96.7% and 75%.
- ``SIGNOFF PASS efov_eco: 30 passed``: setup +0.244 ns, hold +0.076 ns, IR drop
  0.097%, 29.73 mW, 64,358 placed cells, 0.509% of cells changed.

The project's own checks passed on both designs: scan (8 chains), four-state run,
idle power 12.9% (3.524 of 27.363 mW frozen, 3.600 of 27.938 mW ECO, extraction
without fill), clocks, noise (no protected net flagged of 7,788 and 7,827) and the
bypass cell. The hand-off views of both designs were built from the filled GDS and
agree. ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout was not run.
