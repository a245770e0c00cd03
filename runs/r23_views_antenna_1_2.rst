R23: corner order of the hand-off views and the strict antenna check (release 1.2)
==================================================================================

Two traps that the sign-off command's notes on closing describe for hard blocks were
checked against the release 1.2 layouts and views (flow run ``main`` of the clean
checkout of 8da18a1, record R22). Neither layout nor view was rebuilt: both checks
read the release build's files.

Timing views, one corner a session
----------------------------------

A timing model written while several corners' libraries are loaded takes the slow
corner's delays, fast model included, and the fast model then hides hold misses at
the chip. ``flow/handoff.tcl`` has written each corner's model in a session of its own,
with only that corner's libraries loaded, since release 1.0, so the release 1.2 views
were built that way. Nothing checked it: the read-back check only compared ports.

``flow/handoff_corners.py`` now joins the read-back check (``make handoff``). It pairs
the delay tables of the three models (cell rise and fall of every clock-to-output and
clock tree path arc) by pin, related pin, type and order, interpolates each pair at
every index point that both tables cover (the model writer picks each corner's axes
itself), and fails unless the fast model lies below the typical one and the typical
one below the slow one at every point. A model it cannot read, an unpaired table or no
table at all also fails.

Run on the release build by ``make handoff`` at commit d77ab0b in the release
checkout (views unchanged, the check redone):

.. list-table::
   :header-rows: 1

   * - Design
     - Delay tables per model
     - Smallest margin, fast below typical
     - Smallest margin, typical below slow
     - Faults
   * - frozen
     - 456
     - 0.185 ns
     - 0.326 ns
     - 0
   * - ECO
     - 456
     - 0.192 ns
     - 0.338 ns
     - 0

``make handoff-check-bad`` in the same checkout then fed the check two bad copies of
the frozen views, and both failed as they must: a pin order without ``s_frame_tlast``
(``efov.pins lacks port s_frame_tlast``), and a fast model that is the slow one under
the fast library's name, as a session with both corners loaded would write it
(14,423 faults in the order of corners, the first on ``core_clk``'s clock tree path).
For scale, the release's ``m_tile_tvalid`` clock-to-output at the smallest load and
slew is 3.024, 1.879 and 1.260 ns in the slow, typical and fast models.

Strict antenna check
--------------------

The kit's antenna deck counts a gate as protected when any diffusion joins its net,
also one that only a higher metal joins, while the lower layers are etched before
that metal exists. ``scripts/antenna_strict.sh`` writes a copy of the kit's deck at
run time (from ``$PDK_ROOT``, not kept in the repository) that counts only a diode of
more than 0.16 um2 as protection, runs it in KLayout on the filled GDS and fails on any
marker (``make antenna-strict``, ``make antenna-strict-eco``). It stands beside the
sign-off's own antenna check, which passed on both release layouts (R22).

``make antenna-strict-bad`` builds a GDS of the kit's ``sg13g2_inv_1`` with a
0.2 x 500 um Metal2 wire on its input and nothing else on that net (a ratio of about
410 against 200), and passes only if the check fails on it with markers. It gave 12
markers (``Ant.b`` on Metal2 to TopMetal2, two each). A first form of the script passed
relative report paths, which the deck resolves from its own folder: that run failed
writing its report, with no marker, and the bad-input target then passed for the
wrong reason. Paths are now absolute, and the bad-input target also demands a
marker count; with the relative path put back it fails ("the check failed without
marking the wire").

On the release 1.2 layouts, by ``make antenna-strict`` and ``make antenna-strict-eco``
at commit d77ab0b with the release build as the layout under check, one KLayout
process each, side by side:

.. list-table::
   :header-rows: 1

   * - Design
     - GDS
     - Markers
     - Run time
   * - frozen
     - ``6_final.gds``
     - 0 (31 rules)
     - 36 min 25 s
   * - ECO
     - ``eco/7_eco.gds``
     - 0 (31 rules)
     - 33 min 1 s

The same deck copy, run outside make on the same two files before the targets existed,
also gave no marker (35 min 28 s and 38 min 45 s, 3.6 GB each).

The check is not part of ``make checks``: it takes over half an hour a design.

Integration notes
-----------------

The integration notes took their clock, latency and IR drop figures from release 1.1
(record R16) while the views handed off are those of release 1.2. They now take them
from the release 1.2 build: the project's clock report of that build, the sign-off's
``clock_arrival`` and IR drop figures of the release run, and the model sessions'
mean latencies in its hand-off logs. The outline, pins and supply straps are unchanged
(the ``efov.pins`` files of the 1.1 and 1.2 release builds are identical).
