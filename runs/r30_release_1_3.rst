R30: release 1.3, sign-off of the three designs, density and the deck's extra rules
===================================================================================

Release 1.3 holds three designs: the frozen design with its spares, the kit-update ECO
on it, and the metal revision on the ECO. All three were built as flow run ``main``
at commit d0d7372. A clean checkout of that commit (its ``build/`` a new folder)
rebuilt the frozen and ECO DEFs byte for byte from the synthesis netlist, and its
hand-off views of all three designs passed the read-back and corner-order checks
(smallest margins 0.192 and 0.340 ns on the ECO's views).

Whole sign-off runs
-------------------

Each design had one whole sign-off run with ``--record`` on the main checkout's build,
one after the other, with its own checks beside it. ``runs/signoff.csv`` holds their
figures.

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup, hold (ns)
     - Own checks
   * - ``efov``
     - ``SIGNOFF PASS efov: 29 passed``
     - +0.539, +0.068
     - ``make checks``: all pass
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 30 passed``
     - +0.348, +0.072
     - ``make eco-checks``: all pass
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 30 passed``
     - +0.344, +0.072
     - ``make metal-checks``: all pass

The metal revision's run reads the patched copy's ``design.json`` (record R25), so its
bench, coverage and mutant checks ran on the patched RTL and bench, and its ``frozen``
check held ports, pins, pin order, outline, placement and base layers to the ECO's
final DEF. Before the whole run, a run with ``--only frozen,equiv,rtl,crossings,
structure,goals`` passed every check it ran but ``goals``, whose other goals need the
figures of checks left out; its own goal of no changed cell passed.

Density and extra rules
-----------------------

The density configurations and the deck's extra rules ran once on each layout of the
clean checkout of d0d7372, each with ``--only drc`` and a folder of its own.

.. list-table::
   :header-rows: 1

   * - Design
     - Density configuration
     - Extra rules
   * - ``efov``
     - 3 of 4 items pass, ``TM2.c`` open (pending)
     - pass, 862 rules, no marker (3,995 s)
   * - ``efov_eco``
     - 3 of 4 items pass, ``TM2.c`` open (pending)
     - pass, no marker (4,244 s)
   * - ``efov_metal``
     - 3 of 4 items pass, ``TM2.c`` open (pending)
     - pass, no marker (4,232 s)

Worst 800 um windows (``make density-windows`` with ``DENSITY_GDS`` for each design,
on the main checkout's GDS). The ECO's keep-out list holds 8,911 wire boxes, and the
metal revision's refill takes the same list.

.. list-table::
   :header-rows: 1

   * - Layer
     - Frozen
     - ECO
     - Metal revision
   * - Activ
     - 36.05%
     - 36.05%
     - 36.05%
   * - Metal1
     - 31.77%
     - 31.78%
     - 31.78%
   * - Metal2
     - 28.53%
     - 28.33%
     - 28.33%
   * - Metal3
     - 26.89%
     - 25.06%
     - 25.06%
   * - Metal4
     - 29.65%
     - 25.72%
     - 25.72%
   * - Metal5
     - 30.88%
     - 26.61%
     - 26.61%

Every lowest window is (400,400)-(1200,1200) um but Activ's (0,0)-(800,800). The floor
is 25%, so the ECO's and metal revision's Metal3 keeps 0.06 points there, against 0.65
in release 1.2.

Release option
--------------

The release runs used a clean checkout beside the main one, whose build had made the
layouts above at d0d7372; the commits after it changed no flow input, so no stage ran
again.

The first ``make signoff SIGNOFF_FLAGS=--release`` ran at commit 648ba40. The sign-off
passed for all three designs (``SIGNOFF PASS efov: 30 passed``, ``SIGNOFF PASS
efov_eco: 31 passed``, ``SIGNOFF PASS efov_metal: 31 passed``; the release option adds
the ``record`` check), and every own check of the frozen design and the ECO passed.
Of the metal revision's own checks, the base layers, banned cells, fixed cells, scan
flush, four-state reset, noise and timing with fill passed, but its idle power check
stopped before it ran: make had no rule for the metal layout's slow-corner
parasitics. The main checkout's build held that file from a timing run of the metal
stage made there before (``make metal-after``), which is why the whole run with
``--record`` had passed. Commit 8d72041 makes the check depend on that timing step,
as the ECO's idle power check depends on its own.

The second ``make signoff SIGNOFF_FLAGS=--release``, at commit 8d72041 in the same
clean checkout, gave:

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup, hold (ns)
     - IR drop, VDD and VSS
     - Own checks (all pass)
   * - ``efov``
     - ``SIGNOFF PASS efov: 30 passed``
     - +0.539, +0.068
     - 0.078%, 0.097%
     - scan flush, four-state reset, idle power 12.4%, clocks, noise (0 of 7,919
       flagged), bypass cells, spare reach 187.3 and 138.6 um, fill timing +0.037 ns
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 31 passed``
     - +0.348, +0.072
     - 0.081%, 0.101%
     - banned cells, fixed cells, scan flush, idle power 12.4%, noise (0 of 7,939),
       fill timing +0.178 ns
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 31 passed``
     - +0.344, +0.072
     - 0.081%, 0.101%
     - base layers (12 layers equal), banned cells, fixed cells, scan flush,
       four-state reset, idle power 12.4%, noise (0 of 7,939), fill timing +0.179 ns

``make`` ended with status 0 after 98 minutes. Every figure that the sign-off printed
equals the one in ``runs/signoff.csv`` from the whole runs with ``--record`` to four
significant digits, so the CSV stands for the release. The metal revision's timing
step (``make metal-after``) ran inside this release run, in the clean checkout, before
its idle power check. Release 1.3 is commit 8d72041.

CI (``.ci/run``) passed in a fresh clone of commit 486f6b8 with an empty ``HOME``, and
again in a fresh clone of commit 4d31cd8, which records the release. At
d3c60a2 it had failed in the layout check of the placed layout, which counted the 160
unused spare flops as scan flops outside the chains; commit 486f6b8 leaves them out and
adds ``make check-bad``, which fails on a spare flop taken off its tie net.
