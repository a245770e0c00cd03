R37: the metal revision's mapping on the 1.4 base
=================================================

The metal revision of record R35 failed its own timing with fill at -0.022 ns on the
new level flag register ``u_seq_ctrl.flag_level_singular[2]`` (spare flop
``spare_21_flop_1``), and its metal stage's own setup under the kit update was -0.174
ns. The base, the ECO and the patch are those of R35; only the mapping of the change
onto the spares (``eco/metal/map_change.py``) changed, at commit c5c7b49.

All runs below are on a rebuild of the three layouts on a new machine: flow run
``main`` of the main checkout at commit 50eeaa2, whose only change after 44be624 is the
name of a loop variable in ``flow/spares.tcl`` (the spare report now gives each group's
kind; the layout is the same). The rebuild gave the figures of R35 again: setup +0.353
ns and hold +0.060 ns after routing, the same ECO change report, and the same metal
mapping (54 spare cells, 165 connections) with the same metal stage timing (-0.174
ns, two endpoints failing).

Cause
-----

The metal stage's own timing (``make metal-after``, slow corner, functional mode)
failed on two endpoints, both new flag flops:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Last stages of the path (delay, ns)
   * - ``spare_21_flop_1/D``
     - -0.17
     - ``_46036_`` inv_1 0.97, ``spare_14_nand_1`` 0.27, ``spare_14_nand_0`` 0.86
   * - ``spare_19_flop_0/D``
     - -0.07
     - ``_46036_`` inv_1 0.97, ``spare_51_nand_1`` 0.82, ``spare_67_and`` 0.34

Both start at ``u_seq_ctrl.reg_level[0]`` and pass the sequencer's level decode. Its
last inverter ``_46036_`` (sg13g2_inv_1 at 2,079.8, 487.6 um) drove three new loads on
spares 157 to 468 um away (groups 67, 14 and 51), and ``spare_14_nand_0``, 351 um from
its cone's anchor, drove the flag flop in group 21 about 620 um away. The mapping gave
this for two reasons:

- The three patch points' cones (30 spare cells around 2,170, 335 um) were mapped
  before the three flags' cones, and took the groups beside the flags' flops, so the
  flags' gates went to whatever was left, up to 351 um away.
- The cells of one patched gate were taken one by one, each nearest to the cone's
  anchor, so that one gate could be spread over several groups: one a22oi gate went
  onto six cells in groups 21, 30 and 65, up to 280 um apart. Over the 19 patched
  gates, 11 had cells more than 100 um apart (mean spread 204 um, largest 578 um).

Changes
-------

Commit c5c7b49 changes three rules of the mapping:

1. A patched gate is built inside one spare group where it fits, the groups tried
   nearest to its anchor first; only where no group holds it are its cells taken one
   by one as before.
2. The new registers' cones are mapped before the patch points' cones, and their
   gates are anchored halfway between the drivers that they read and their flop.
3. A register's output is read only where no gate drives a copy of that net.

Trials
------

Each trial mapped the same patched netlist onto the rebuilt ECO layout and ran the
metal stage and its own timing in a scratch folder beside the metal folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rules
     - Spare cells, connections
     - Own setup (ns)
     - Worst endpoint
   * - ``m0``
     - as at 50eeaa2
     - 54, 165
     - -0.174
     - ``spare_21_flop_1/D``
   * - ``m2``
     - 1 and 2
     - 51, 158
     - +0.027
     - ``u_warp_agen.acc_x[45]``
   * - ``m3``
     - 1, 2 and 3
     - 51, 158
     - +0.146
     - ``u_warp_agen.acc_x[43]``

A first trial with rule 1 only (``m1``) was mapped but not laid out: it kept the flags' gates
up to 334 um from their anchor, since the patch points' cones still took the groups
near the flags first. In ``m2`` the flags' cones sat beside their flops, but one of the
third patch point's gates, pushed into group 67, read ``u_solver.pose[54]`` straight
from its register, whose clock-to-output delay on that path was 0.71 ns (0.45 ns for
the same cell at the head of ``m0``'s failing paths), and the warp generator's
accumulator paths that start there lost 0.12 ns. In
``m3`` the worst endpoints are the warp generator's accumulators, as in the ECO, whose
own setup is +0.148 ns on the same endpoints.

``m3`` was then filled and timed with its fill by the committed stages: the keep-out
list, timed on its first fill, holds 330 nets (10,163 wire shapes) against 231 nets
(8,086 shapes) for ``m0`` (first-fill worst setup -0.234 against -0.479 ns), and the
timing-with-fill check gives +0.211 ns of setup at the slow corner (+0.429 ns without
fill), against -0.022 ns before. The mapping, the metal stage and the fill of the
committed metal folder, made again from commit c5c7b49, are the same as ``m3``'s byte
for byte (``change.tcl`` and ``8_metal.def`` compared with ``cmp``).

Mapping figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4 at 44be624 (R35)
     - 1.4 at c5c7b49
   * - New flops, patched gates, patch points
     - 3, 19, 3
     - 3, 19, 3
     - 3, 19, 3
   * - Spare cells used
     - 52
     - 54
     - 51
   * - Connections
     - 163
     - 165
     - 158
   * - Gate cells from their cone's anchor, median and largest (um)
     - 81, 288 (record R29)
     - 188, 352
     - 188, 484
   * - Gate cells from their cone's anchor, mean (um)
     - not given in R29
     - 183
     - 218
   * - Patched gates with cells over 100 um apart
     - not measured
     - 11 of 19
     - 1 of 19

The distance to the anchor rose, since the flags' anchors now lie halfway to their
flops and the patch points' cones go to the groups that the flags leave; the one gate
still spread is a patch point's a22oi whose input at its fanout limit is read through
a spare buffer beside that input's load, as the mapping does for every such net.
The figures come from ``change.tcl.rpt`` of each mapping and from the mapping's
printout of each gate's cells in the scratch trials.
