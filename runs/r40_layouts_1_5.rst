R40: the 1.5 layouts of the mended RTL
======================================

The RTL of record R39 was laid out again as release 1.5: the frozen design from
synthesis to GDS, and the kit-update ECO and the metal revision on it by their
committed stages. The metal revision's patches apply to the new RTL unchanged but for
their line numbers. Two faults of the flow showed on the way, and both were mended
before the layout that the release keeps.

Pins
----

The first layout (flow run ``main`` at commit 38f8fbf) moved most fabric pins. The
pin placer chooses each pin's place from the netlist, and the mended netlist gave
other places than 1.4 on the east edge:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.4 (um)
     - First 1.5 layout (um)
   * - ``m_result_tdata[0]``
     - 2437.56, 468.72
     - 2437.56, 1185.24
   * - ``s_tile_tdata[0]``
     - 2437.56, 1185.24
     - 2437.56, 1110.48
   * - ``m_tile_tdata[0]``
     - 2437.56, 1084.44
     - 2437.56, 495.60
   * - ``fab_clk``
     - 2437.56, 871.92
     - 2437.56, 930.72

That layout was stopped during its sign-off. Since commit e3d8073 the floorplan places
every signal pin from ``flow/pin_positions.tcl``, which ``scripts/pin_positions.py``
generated from the 1.4 frozen layout (flow run ``main`` rebuilt at commit 43fd228,
whose routed timing equals record R35's: +0.353 ns setup, +0.060 ns hold). The
floorplan then checks that every port stands at its position and stops otherwise. With
``s_tile_tready`` taken out of a copy of the file, it stopped with ``pins: 1 pins off
their release 1.4 positions: s_tile_tready has no position``. The pins of all three
1.5 designs equal those of 1.4 (the script's output compared with ``cmp``).

ECO placement
-------------

On the new base the ECO stopped in its first legalization. Its repair had moved
``rebuffer10832`` (inv_1) from (10.08, 1443.96) um in R180 to (263.04, 1440.18) um in
MY, and the ECO put it back to its recorded place before it set the recorded
orientation. The recorded place is the corner of the cell's box, which a new
orientation moves, so the cell ended up off its row and over ``rebuffer10824``, a held
cell. Commit 9de2ec8 sets the orientation first, in both places of the ECO's
legalization and in the four-input mux split, which had the same order. The ECO then
put back 8 shifted cells and legalized 399 in its first round.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - First 1.5 layout
     - 1.5
   * - Setup, hold after routing, flow's report (ns)
     - +0.353, +0.060
     - +0.313, +0.062
     - +0.246, +0.057
   * - Cells as placed, delay cells after hold repair
     - 53,680, 48
     - 54,041, 58
     - 54,110, 55
   * - ECO: cells changed, own setup after (ns)
     - 0.60%, +0.148
     - 0.78%, +0.122
     - 0.66%, +0.019
   * - Metal revision: spare cells, connections
     - 51, 158
     - 56, not counted
     - 52, 159
   * - Metal revision: gate cells from their anchor, median and largest (um)
     - 188, 484
     - 255, 412
     - 195, 420
   * - Idle power of the frozen design (``make power-groups``; the first 1.5 layout
       from the idle power check of its stopped sign-off, which computes the same)
     - 12.0% (3.348 of 27.841 mW)
     - 13.5% (3.853 of 28.633 mW)
     - 14.2% (4.037 of 28.357 mW)

Idle power
----------

The 1.4 figures in the last row come from ``make power-groups`` on the 1.4 layout
rebuilt at commit 43fd228. Between 1.4 and 1.5 the ungated clock trees account for
all of the rise:

.. list-table::
   :header-rows: 1

   * - Ungated tree
     - 1.4 idle (mW), cells
     - 1.5 idle (mW), cells
   * - ``core_clk``, with the feed to the root gates
     - 0.740, 51
     - 1.223, 88
   * - ``pix_clk``
     - 0.196, 31
     - 0.251, 23
   * - ``fab_clk``
     - 0.552, 44
     - 0.700, 47

The registers clocked in idle rose from 237 to 246 (the result port's word count and
hold flag, the tile port's closed flag and reopen count), which adds about 0.05 mW. The
``core_clk`` tree took 92 buffers against 58 in 1.4 and branches right after a
four-buffer lead chain instead of seven. Its always-on sinks lie where the new placement
put them: the core side of the tile output moved from y = 530 to 670 um to the
north-east corner beside the tile input's (y = 1,198 to 1,489 um), and the core reset
synchroniser from the middle of the core to its west end. The tree reaches them through
paths of sg13g2_buf_8 and sg13g2_buf_16 cells. No attempt was made on the layout in this
release; the figure stays within the limit of 15% and misses the aim of 11%.
