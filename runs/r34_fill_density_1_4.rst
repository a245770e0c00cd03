R34: fill timing and density margins (release 1.4)
==================================================

With the fill as a grounded net, release 1.3's frozen design kept only +0.037 ns of
setup: the SRAM tap enable registers, which stand at the SRAM clock pins and take their
clock from the early taps, lost up to 0.75 ns to fill on the long wire from their
select logic. The ECO and the metal revision were held to +0.178 and +0.179 ns by a
keep-out of 291 nets, which cost the Metal3 window at (400,400)-(1200,1200) um enough
to leave it 0.06 points over its 25% floor. The keep-out nets were mostly the cone of
those same tap enables under the kit update's heavier wires (worst -0.451 ns under the
first fill). Both faults had one source, so the slack was won there first.

Changes
-------

- The tap gate and its enable register stand at the SRAM clock pin from placement on
  (record R33), with the early clock of their tap asked for in placement's ideal
  clocks, so placement and repair see the enable's wire as it will be.
- Repair after the tree and after routing works to 0.5 ns more setup on the ten tap
  enable registers (``fill_margin`` in ``flow/procs.tcl``). A pin's uncertainty
  replaces its clock's, so the margin is set as 0.761 ns and taken off again after
  repair, and the flow's timing reports are without it. This is a tighter target
  for repair, not an exception, and the sign-off times the design without it.
- The same margin of 0.2 ns on every SRAM input cost 0.64 mW of full load for wider
  drivers at the clock tree step (record R32) and was dropped.
- The keep-out takes every net under 0.1 ns under the first fill, not under 0 ns.
  Taking fill away only speeds a path, so a path at or over 0.1 ns under the first
  fill stays there under the final one.
- The metal revision times its own layout on its own first fill under the kit update
  for its own keep-out, instead of reusing the ECO's list, so its rewired nets are
  judged too.
- The density windows became an own check of each design that fails when a layer's
  lowest 800 um window keeps less than 0.5 points over its floor. On the 1.3 ECO
  layout it fails on Metal3 (+0.06 points).

Results
-------

From ``make fill-timing``, ``fill-timing-eco`` and ``fill-timing-metal``, the keep-out
logs of the fill stages and ``make density-windows``, ``density-windows-eco`` and
``density-windows-metal`` on the 1.4 layouts of record R35 (main checkout, commit
44be624 for the layouts). The metal figures are from the same checks on its own
fill:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen 1.3
     - Frozen 1.4
     - ECO 1.3
     - ECO 1.4
     - Metal 1.3
     - Metal 1.4
   * - Worst setup under the first fill (ns)
     - +0.037
     - +0.195
     - -0.451
     - -0.227
     - (ECO's list)
     - -0.479
   * - Keep-out nets, shapes
     - none
     - none
     - 291, 8,911
     - 215, 7,389
     - (ECO's list)
     - 231, 8,086
   * - Setup with the final fill grounded (ns)
     - +0.037
     - +0.195
     - +0.178
     - +0.204
     - +0.179
     - -0.022 (fails)
   * - Lowest window margin, layer
     - +1.89, Metal3
     - +2.58, Metal3
     - +0.06, Metal3
     - +1.20, Metal3
     - +0.06, Metal3
     - +1.20, Metal3

On the metal revision the check fails: its new level flag register on a spare flop
(``spare_21_flop_1``) keeps +0.096 ns without fill and -0.022 ns with it, although its
nets are in the metal revision's own keep-out (record R35). The tap enables left the
top of the list: the worst endpoint with fill on the frozen
design and the ECO is now the scan data input of ``u_tile_rx.u_fifo.storage[1][51]``
from the ``scan_in[7]`` port, timed in functional mode, followed by the solver's
multiplier inputs and the warp generator's row start accumulators. Every layer's
lowest window is the one at (400,400)-(1200,1200) um on all three designs, as before.
The ECO's keep-out still holds 215 nets under the kit update's wires, and costs Metal3
1.38 points in that window (27.58% frozen, 26.20% ECO), against 1.83 in 1.3.
