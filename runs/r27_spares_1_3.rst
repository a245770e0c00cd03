R27: spare groups in the base layers (release 1.3)
==================================================

Release 1.3 adds spare groups to the frozen design, so that a late logic fix can be
made in metal only. The plan (section Spare cells and a metal-only change) derives the
group's mix from the metal revision's change, and the 200 um reach from the delay of a
``_1`` cell driving spare wire at the slow corner. The groups go in by a placement step,
``flow/spares.tcl``, between scan stitching and detailed placement, so CI's placement
run, the early sign-off and the constraint check of every stage see them.

Sites
-----

Each group's site is found by query. Three groups go into each pyramid channel and into
the tile pair's channel, then a greedy cover of each control unit's registers at
165 um, then a greedy cover of every other register outside the pyramid channels at
180 um. The step reports each group in ``spares.rpt`` of the run.

.. list-table::
   :header-rows: 1

   * - Kind of site
     - Groups
   * - pyramid channels (four) and tile pair channel
     - 15
   * - sequencer, frame input, tile input, tile output, result output, configuration
     - 6, 6, 4, 4, 3, 2
   * - cover of the other registers
     - 40
   * - total
     - 80

A first cover ran on a grid of 175 um with greedy additions at the farthest register.
It gave 188 groups, because registers in the soft-blocked rows between the tile pair
and the strips had no free row within reach and the loop added a site on the same spot
each round. Sites may now stand in those blocked rows when no free row reaches. The
grid itself gave 70 groups and the additions 36 more (99 in all), so the grid went and
the cover took its place. With the control units covered at 150 um there were 83
groups, and at 165 um 80.

Clock, reset and scan enable
----------------------------

Each group's clock gate hangs on the root gate of most of its 16 nearest registers. The
first layout tied the gate's enable low through a tie cell, and the flow's own
constraint check of the placed layout stopped on 210 unclocked register pins: the timer
takes the tie cell as a constant, so with ``scan_en`` held at 0 the gate passes no
clock. The enable now comes from the group's second flop, whose data input is tied low
and which resets to 0, so the flops see no edge in functional mode.

The spare flops' reset came first from the nearest register of the same root gate.
Registers without a reset carry a tie-high on their reset pin, and 120 of the 160 spare
flops landed on such tie nets, which repair then split into tie cells of their own. The
reset was then taken from the nearest register whose reset a tree drives, and the
sign-off's crossings check failed on ``spare_23``: its flops hung on a ``core_clk`` root
gate and took a reset of the ``pix_clk`` tree from a neighbour. Each spare flop now takes
a reset root whose synchroniser runs on the flop's own clock (``_07860_`` for the 69
groups of ``core_clk``, ``_36106_`` for 4 of ``fab_clk``, ``_36598_`` and ``_36603_`` for 7
of ``pix_clk``). With that layout the sign-off's ``equiv``, ``rtl``, ``structure``,
``electrical`` and ``constrained`` checks passed with the spares in, in a run with
``--only`` of those checks and ``crossings`` (``build/signoff/spare_logic``, run before
the last reset fix). The whole sign-off of record R28 covers the final layout.

Places
------

On the first routed layout the reach check failed at 297.9 um in a pyramid channel: the
clock tree step's legalization had moved two channel groups by up to 165 um to make
room for the SRAM tap registers. The groups are now held in place from the start of
that step.

Results
-------

The figures are those of flow run ``main`` of the 1.3 base (record R28).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Spare groups, cells with ties, area
     - none
     - 80, 1,520, 24,095 um2
   * - Farthest flop from a complete group, core rows
     - 
     - 187.3 um (185.2 um after placement)
   * - Farthest flop from a complete group, pyramid channels
     - 
     - 138.6 um
   * - Cells as placed
     - 51,988
     - 53,224

``make check-spares`` reads the DEF and takes each group's centre as the mean of its
cells. ``make check-spares-bad`` renames the groups numbered below 40, and fails at
577.3 um (core) and 602.7 um (channels) on the placed layout.
