R21: fill keep-out for timing with fill
=======================================

Record R20 left the ECO short of setup under grounded fill: -0.260 ns at the slow
corner, on the address and enable inputs of ``u_banks.u_pyr_a_odd``, which lose about
0.5 ns to fill on the layers above and below their wires. The sign-off's extraction
does not see the fill (R20), so ``make fill-timing`` and ``make fill-timing-eco``
measure it with the fill as a grounded net, the upper bound for floating fill. This
record widens the fill's spacing to the nets that need it, as the requirements ask
when the slack does not cover the fill.

Every trial below was made on the layouts of flow run ``rc`` (the database of the 1.2
candidate, unchanged): the ECO's unfilled GDS filled by ``scripts/fill_gds.py`` with
a keep-out list, timed by ``scripts/fill_timing.sh`` on the kit update's technology
and rules, and measured by ``scripts/density_report.py``, whose figures matched the
kit's density deck through the sign-off on every rule in R18 and R20. The keep-out
covers the listed wires' boxes grown by the distance given, on their own metal layer
and the metal layers above and below, so fill keeps that far from them in plan view
on all three.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Trial (ECO)
     - Nets kept clear
     - Distance
     - Setup with grounded fill
     - Density, worst 800 um window (floor 25%)
   * - none (R20)
     - 0
     - 
     - -0.260 ns
     - Metal3 27.30%, Metal4 29.82%, Metal5 30.95%
   * - slack without fill below 1.0 ns, the largest loss of any endpoint being 0.83 ns
     - 12,895
     - 1 um
     - +0.191 ns
     - fails: Metal3 22.27%, Metal4 21.21%, Metal5 22.35%, and Metal3 global 34.50%
       (floor 35%)
   * - slack under a first fill below 0.2 ns
     - 967
     - 1 um
     - +0.177 ns
     - fails: Metal3 24.18%, Metal4 24.12%, Metal5 24.90%
   * - the same nets
     - 967
     - 0.5 um
     - not timed
     - fails: Metal3 24.52%, Metal4 24.67%
   * - slack under a first fill below 0.1 ns
     - 629
     - 1 um
     - not timed
     - Metal3 25.03%, Metal4 25.04%, Metal5 25.74%, too close to the floor to keep
   * - slack under a first fill below 0 ns (chosen)
     - 442
     - 1 um
     - +0.083 ns
     - Metal3 25.65%, Metal4 25.94%, Metal5 26.39%

All windows that fail or come close are the same one, (400,400)-(1200,1200) um, over
the central band of logic, where the ECO's critical nets run and the routing leaves
the least room for fill. Slack without fill is a poor guide to which nets need room:
most nets under 1.0 ns lose little to fill, and the keep-out around all of them costs
more density than the block has. The slack under a first fill names the nets that
fill actually hurts.

Chosen: keep-out from a first fill
----------------------------------

The fill stage now runs in three steps, for each design on its own technology and
rules (``flow/back_end.mk``, ``eco/eco.mk``):

1. a first fill of the unfilled GDS, as before (``6_first_fill.gds``,
   ``eco/7_first_fill.gds``);
2. ``scripts/fill_keepout.sh``: that fill added to a copy of the routed DEF as a
   grounded net, one extraction, timing in functional mode at the slow corner as the
   fill timing does it, and the routed wires of every net whose driver's worst setup
   slack is below ``FILL_KEEPOUT_SLACK`` (0 ns), written to a list
   (``6_fill_keepout.txt``, ``eco/7_fill_keepout.txt``);
3. the final fill, which keeps 1 um clear of every listed wire on its own and the
   neighbouring metal layers.

The trials took their lists from one keep-out session on the ECO at 0.2 ns, cut at
each limit. That session reported a worst setup slack of -0.2597 ns under the first
fill, the same figure as the fill timing of R20. The flow's own session at 0 ns, in
the release checkout (record R22), listed the same 442 nets (13,023 wire and via
boxes), and its final fill has the same shape counts as the chosen trial.

On the frozen design the first fill leaves +0.197 ns at every endpoint, yet the list
holds two nets: ``scan_en`` and ``test_mode``, whose input ports report -7.08 ns in the
session. Both are held at 0 by case analysis in functional mode, so no path through
them is timed and no endpoint shows that figure; the port's slack property does not
follow the case analysis. The keep-out costs 32 short wire boxes near their pins on
the south edge, and the two are nets of the protected set. The script takes it as it
comes; a port held constant is not yet left out.

With the final fill, the ECO's worst setup slack under grounded fill is +0.083 ns:

.. list-table::
   :header-rows: 1

   * - Endpoint (ECO, functional mode, slow corner)
     - No fill
     - First fill (R20)
     - Final fill
   * - ``u_banks.u_pyr_a_odd.u_macro/A_ADDR[0]``
     - +0.244 ns
     - -0.260 ns
     - +0.167 ns
   * - ``u_banks.u_pyr_a_odd.u_macro/A_ADDR[1]``
     - +0.318 ns
     - -0.164 ns
     - +0.259 ns
   * - ``u_banks.u_pyr_a_odd.u_macro/A_MEN``
     - +0.362 ns
     - -0.096 ns
     - +0.295 ns
   * - ``u_tile_rx.u_fifo.storage[7][56]`` scan input (worst)
     - +0.398 ns
     - +0.002 ns
     - +0.083 ns
   * - ``u_solver.u_mul.b[5]``
     - +0.386 ns
     - +0.136 ns
     - +0.133 ns

Hold under grounded fill is +0.073 ns at the fast corner (+0.076 without fill). The
fill adds 69.6 pF to the ECO's nets (9.5% of the nominal wire and pin load), against
77.5 pF for the first fill.

A net that is not listed can lose more to the final fill than to the first: where a
keep-out cuts a region, the fill of the rest of that region takes new positions.
``u_warp_agen.acc_x[45]`` went from +0.271 ns under the first fill to +0.215 ns under
the final one. The list therefore does not prove the result. The timing with the
final fill does, and it now runs in ``make checks`` and ``make eco-checks`` (and so in
``make signoff``), failing on any negative setup or hold slack with fill.

What this does not cover
------------------------

- Floating fill was not measured. Grounded fill is the upper bound on the load it adds.
- The keep-out is set from the functional mode at the slow corner. Shift mode keeps
  more than 15 ns of setup with fill, and the fast corner more than 2.8 ns.
- The window (400,400)-(1200,1200) um keeps 0.65 points over the Metal3 floor. A later
  ECO that adds nets there, or needs more of them kept clear, has little room left.
