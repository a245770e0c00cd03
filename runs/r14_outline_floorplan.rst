R14: outline and floorplan of release 1.1
=========================================

Release 1.1's netlist is about a fifth smaller, and the outline is derived once more at
53% starting utilization and 3:2 (plan, Floorplan). Finding R15 warned that the rows
between the tile stack and the strips shrink with it. Before the 1.1 netlist existed,
we judged the floorplan on release 1.0's netlist placed into the outlines that 63,000
and 55,000 cells as placed would give. That netlist is 25% and 43% denser there than
the real one, so the test is pessimistic. Each run went from floorplan to global route
on 4 threads, and was judged by the global router's congestion and the picture around
the stack, the pyramid buses and the inner banks' first registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Arrangement
     - Edges over adjusted capacity / tracks (worst)
     - Where
   * - ``d10``
     - 1.0
     - 1.0's
     - 282 / 338 (113%)
     - column gaps, 16 beside the stack
   * - ``s63a``
     - 63k
     - 1.0's
     - 919 / 1,649 (150%)
     - column gaps (about 680), east of the pair, channel
   * - ``s63b``
     - 63k
     - column gap 120 um, no blockage
     - 845 / 1,971 (200%)
     - logic placed in the south column gap
   * - ``s63c``
     - 63k
     - with the gap's blockage
     - 45 / 51
     - 9 beside the stack
   * - ``s63d``
     - 63k
     - gap 100 um with blockage
     - 101 / 105
     - north column gap, east margin
   * - ``s55c``
     - 55k
     - gap 120, east margin 150
     - 1,228 / 2,300 (188%)
     - beside ``tile_p``, east
   * - ``s55f``
     - 55k
     - east margin 200
     - 642 / 856
     - east margin
   * - ``s55g``
     - 55k
     - margin 200, blockages beside the pair only under the strip
     - 63 / 67
     - 45 east
   * - ``s55h``
     - 55k
     - margin 150, same blockages
     - 1,666 / 3,176
     - east margin
   * - ``f63``
     - 63k
     - committed (gap 120, margin 250)
     - 30 / 30 (112%)
     - 1 beside the stack, 27 along the west edge at the north strip
   * - ``f55``
     - 55k
     - committed
     - 38 / 43 (143%)
     - 25 at the pair's east corners
   * - ``f10``
     - 1.0, derived
     - committed
     - 6 / 7
     - none of note

No run overflowed the physical tracks. The router took the pyramid buses through the
gap between each strip's two columns, so that gap became 120 um with its own soft
blockage (without it, logic filled it in ``s63b``). The rows east of the tile pair,
which carry the blender's bank writes and job buses, were the next to fail, and the
result swung sharply with their width at 55k (150, 200 and 250 um gave 1,666, 63 and
38 edges), so the committed 250 um rests on few points. Slack from the banks' first
registers to the next stage at global route, with ideal clocks, was at least 2.69 ns
in ``f63`` and 3.66 ns in ``f55``. ``make check`` passed on ``f10``, ``f63`` and
``f55``. The derived outline of release 1.0's netlist equals its fixed die.

Not run on these trials: clock tree, detailed routing, timing with real clocks and IR
drop. The outline of release 1.1 and its own runs follow below once the RTL freezes.

The outline of release 1.1
--------------------------

The frozen RTL (commit 2d78e9b) synthesized to 777,053 um2 of cells before scan, and
the derivation at 53% and 3:2 gave the die of 2,437.92 x 1,625.40 um, the outline of
the ``f55`` trial. It was fixed in the settings at commit aff3a35. The floorplan step
reports a placeable gap of 42.40 um north and 38.62 um south of the tile pair, which
reaches 305.44 um under the east strip column.

The first routed layout of that RTL (record R15, run ``1.1a``) gave the global route's
verdict on the committed floorplan with the real netlist: no edge over its physical
tracks, and 341 gcell edges over the router's adjusted capacity, all with free
tracks. Of the 320 listed in the congestion report, about 270 lie at and east of
the tile pair's east edge (x 2,100 to 2,450 um, y 500 to 1,200 um), on the blender's bank write
data and address, and about 50 in the south strip's column gap around the core clock
and reset pins. None lies in the rows beside the tile pair, on the pyramid read buses
or at the inner banks' first registers. Detailed routing ended with no violation. The layouts
of commits cb179ce and c6a015c had 149 and 478 such edges, also all with free tracks,
and routed clean. The picture of the routed release layout is ``doc/efov_layout.png``.
