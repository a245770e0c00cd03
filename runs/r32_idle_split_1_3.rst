R32: idle power of release 1.4, from the split of 1.3 to the base layout
========================================================================

Release 1.3 signs off at 12.4% idle power against the aim of 11%. We split the idle
power of the 1.3 frozen layout again, as record R15 did on the layout of 1.1, and
judged three changes of the layout against it at the clock tree step. No RTL changed.

Split of 1.3
------------

``make power-groups`` ran in the main checkout on the layout of the 1.3 release build
(flow inputs of 8d72041), at the typical corner with the slow corner's extracted
parasitics and the idle and workload windows of the locked bench::

    busy cells_mw 28.2587 macros_mw 3.0679 total_mw 31.3261
    idle cells_mw 3.4996 macros_mw 0.0032 total_mw 3.5028
    idle_clocked_flops 237

A saving on a tree that runs in idle comes off full load as well, so 11% needs a cut
of (3.4996 - 0.11 x 28.2587) / 0.89 = 0.440 mW.

.. list-table::
   :header-rows: 1

   * - Line of the split
     - Idle (mW)
     - Cells
   * - ``core_clk`` ungated tree, with the lead chain and the feed to the root gates
     - 0.779
     - 75
   * - ``fab_clk`` ungated tree
     - 0.607
     - 51
   * - ``pix_clk`` ungated tree
     - 0.225
     - 26
   * - balance buffers, root gates and gates on the ungated trees (three clocks)
     - 0.245
     - 130
   * - registers clocked in idle (``core_clk``, ``fab_clk``, ``pix_clk``)
     - 0.607, 0.401, 0.092
     - 120, 91, 26
   * - registers not clocked in idle whose data inputs move (``u_tile_rx`` 0.135, ``u_frame_rx`` 0.109)
     - 0.255
     - 1,521
   * - logic (``u_tile_rx`` 0.152 and ``u_frame_rx`` 0.073 of it)
     - 0.285
     - 46,362

The ungated trees and the always-on registers are the two large lines, as in R15.
The third is new to this split: the bench drives changing data on the idle stream
buses, and the port registers of ``u_tile_rx`` and ``u_frame_rx`` stood up to 200 um
from their pins, so the port buffers drove those wires in every idle cycle.

Trials at the clock tree step
-----------------------------

Each trial ran the flow to the clock tree step, or to routing where its setup needed
judging, on a working copy of the flow with 4 threads (the flow's results do not
depend on the thread count: the same inputs at 4 and 8 threads gave the same
post-route report). Power is the idle power check (``make check-idle-power``) on the
clock tree step's DEF, so wires are estimated from placement; 1.3's own clock tree
DEF gives 12.1% that way against 12.4% routed. The buffer chain ahead of the core
root stayed in every trial (design review R42), set by the farthest SRAM lead as
before, and hold after routing held at both corners in every trial that was routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Full load (mW)
     - Idle (mW)
     - Idle share
     - Setup after the tree, after routing (ns)
   * - 1.3 (clock tree DEF of the release build)
     - 25.003
     - 3.030
     - 12.1%
     - +0.418, +0.281
   * - base fixes of R33 and R34, with a fill margin on the SRAM inputs too
     - 25.587
     - 3.266
     - 12.8%
     - +0.446, not routed
   * - base fixes of R33 and R34 (commit 3668a69)
     - 24.950
     - 3.120
     - 12.5%
     - +0.445, +0.322
   * - 1: stream ends gathered at their ports, all three clocks (power on the second row's base)
     - 26.126
     - 3.086
     - 11.8%
     - +0.265, +0.082
   * - 1: stream ends, pixel and fabric clocks only
     - 25.266
     - 3.034
     - 12.0%
     - +0.355, -0.012
   * - 2: clock clusters up to 150 um wide
     - 24.802
     - 3.072
     - 12.4%
     - +0.427, not routed
   * - 3: input port registers at their pins
     - 24.721
     - 2.966
     - 12.0%
     - +0.436, +0.293
   * - 2 and 3 (commit 44be624)
     - 24.740
     - 2.906
     - 11.7%
     - +0.462, +0.353

The first row of the base fixes also held the SRAM inputs to 0.2 ns more setup during
repair. That run cost 0.64 mW more full load and 0.15 mW more idle than the base
finally kept, mostly for wider drivers, and the base keeps the margin on the tap
enables only (record R34). Between 1.3 and that run the ungated trees of ``core_clk``
and ``fab_clk`` differ by up to 0.18 mW with no change to their sinks (``make
power-groups`` on both clock tree DEFs), which is how much a tree's buffer sizes move
with placement.

- Attempt 1 put the registers clocked in idle, the clock gates on the ungated trees
  and the port registers of each stream end at its ports, to shorten the ungated
  trees. It took 0.18 mW off idle at the tree step against its own base (the
  ``fab_clk`` tree fell from 0.640 to 0.534 mW), but the warp generator's row start
  paths lost 0.24 ns of setup after routing, and 0.33 ns with the pixel and fabric
  ends only. The setup figures of its first row come from a run with the tap margin
  only. We did not find why gathering cells at the east and west edges slows paths in
  the middle of the core. Rejected.
- Attempt 2 let a clock cluster span 150 um, so the sparse sinks of the trees that
  run in idle share fewer leaf buffers: 0.048 mW off idle, and full load fell too.
  Kept.
- Attempt 3 fixed each register loaded straight from an input port (133 of them) at
  its pin before placement, for the idle bus data: 0.154 mW off idle and 0.23 mW off
  full load. Kept.

With 2 and 3 the base reaches 11.7% at the tree step. The routed figure of the 1.4
layout is in record R35. The aim is missed: what remains is the ungated trees (1.6 mW
routed in 1.3, with the lead chain), the 237 registers clocked in idle (1.1 mW) and
the idle data on the stream ports. Gating always-on registers under the rule of design
review R40 was not tried for 1.4; by the split, the registers that it allows (the
write-side pointers and a few port and state flops, about 25 of 237) hold about
0.12 mW.
