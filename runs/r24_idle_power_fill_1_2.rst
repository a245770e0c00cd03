R24: idle power with fill (release 1.2)
=======================================

The idle power check of release 1.2 (record R22: 12.9% of full load on both designs)
read the flow's own extraction, which holds no fill. Fill adds capacitance to every
wire near it, clock trees that run in idle included. ``make idle-power-fill`` runs the
same check, unchanged, on the two extractions of the timing-with-fill check of the
same build (``make fill-timing``, ``make fill-timing-eco``): one without fill and one
with the fill as a grounded net, the upper bound for floating fill. The ECO's come
from the kit update's rules.

Run at commit 679e466 from the main checkout with the release 1.2 build (clean
checkout of 8da18a1, record R22) as the layout under check, ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Design
     - Extraction
     - Full load (mW)
     - Idle (mW)
     - Idle share
   * - frozen
     - without fill
     - 26.728
     - 3.445
     - 12.9%
   * - frozen
     - fill grounded
     - 27.374
     - 3.565
     - 13.0%
   * - ECO
     - without fill
     - 27.227
     - 3.512
     - 12.9%
   * - ECO
     - fill grounded
     - 27.807
     - 3.639
     - 13.1%

Both pass the limit of 15%; the aim of 11% stays missed. Fill adds 0.12 mW (3.5%) to
idle and 0.58 to 0.65 mW (2.1 to 2.4%) to full load, so the share rises by about 0.1
point. The figures without fill are lower than those of the release check (27.363 and
27.938 mW of full load) because this extraction is not the flow's: the comparison is
between the two rows of each design. The same four runs made beforehand outside make,
from the same files, gave the same figures. The check's own failing input is that of
the idle power check (``make check-idle-power-bad``).
