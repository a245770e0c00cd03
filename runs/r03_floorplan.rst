R03: tile channel and fabric-side rows
======================================

The first floorplan placed the tile pair flush with the east core edge, with a 100 um
channel between ``tile_p`` and ``tile_q``. Global routing of a trial netlist on it
peaked at 215% of the adjusted capacity at the channel's west mouth, where the tile
banks' read and write buses meet the blender and the fabric-side stream ends.

The channel was widened to 160 um and 150 um of rows were kept east of the pair, so
the fabric-side logic sits between the tile pins and the east edge and its buses no
longer pass the mouth.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global route
   * - 100 um channel, pair flush east
     - peak 215% at the channel mouth
   * - 160 um channel, 150 um east
     - 56 edges one track over

On the one-lane netlist (flow run ``main``) the global route of the placed design had
268 gcell edges one or two tracks over the adjusted capacity, all with physical tracks
free, mostly in the gap between the south strip's two columns. Detailed routing of the
back-end runs then finished with no router violation. The trial netlist's counts come
from a working tree before the lane count was set.
