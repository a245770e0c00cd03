R19: protected nets
===================

Record R18 found seven hops of the core reset tree that the router's noise analysis
flags on the 1.1 layout, and no flagged net in any other class. The fix was judged on
whole runs to GDS of the same RTL, outline, pins and macros, each with the ECO. Every
run used 8 threads.

The protected set
-----------------

``flow/protected_nets.tcl`` finds the set on each database by query. On the layouts
of this record it holds 7,788 nets: the three reset ports, 33 ``test_mode`` nets, 433
reset tree nets, 5,544 tie nets on the reset pins of registers without a reset, 1,666
clock nets above the leaf level and 109 nets ahead of the 41 synchroniser first stages
(the four FIFOs' Gray pointers and reset states, and the tile accept). The crossing
count was 103 on 1.1; hold repair adds a few buffers there. Every net of the set but
the tie nets, 2,116 nets, is routed with a non-default rule of twice the layer's
spacing. The clock tree's own root rule stays on the 88 nets that have it.

Three changes were made:

- Drivers sized for their wire. The reset and test trees are built at 20 fF of
  estimated load for each unit of drive (40 before), and the repeaters of a long hop
  are ``buf_8`` at least.
- The wide-spacing rule on the set, given before global routing, and again to any net
  that repair adds to the set.
- Noise repair in place. After post-route repair, and in the ECO after its routing, the
  noise analysis runs in a session of its own; each flagged protected net gets the
  next drive of its driver, the cells around it are legalized and the touched nets are
  routed again, for up to three rounds. Levels, fanout and places of the trees stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R18)
     - ``p1``
     - ``p2``
   * - Sizing of the trees
     - 40 fF a unit
     - 20 fF a unit
     - 20 fF a unit, hops ``buf_8``
   * - Nets with the wide-spacing rule
     - 88 (tree roots)
     - 2,116
     - 2,116
   * - Gcell edges over the adjusted capacity at global route
     - 268
     - not kept
     - 1,650, all with free tracks
   * - Setup at global route (ns)
     - not kept
     - -0.284
     - +0.303
   * - Flagged after post-route repair
     - 8 (log count)
     - 0 seen (see below)
     - 2, sized in place, then 0
   * - Flagged in the final stage
     - 7
     - 6
     - 0
   * - Flagged in the ECO, final stage
     - not run
     - not run
     - 0 (1 sized in place)
   * - Setup and hold after routing, slow and fast (ns)
     - +0.337, +0.058
     - +0.143, +0.058
     - +0.231, +0.059
   * - ECO setup after repair, kit update (ns)
     - +0.140
     - not run
     - +0.018
   * - ECO cells changed
     - 0.55%
     - not run
     - 0.51%

``p1`` sized the trees by the estimate alone, and the routed hops, about 1.5 times
longer, kept ``buf_4`` and six of them stayed flagged in the final stage. Its
post-route loop saw nothing: the router prints a warning only once a session when its
text repeats, and the post-route repair had printed the same one just before. The
analysis now runs in a session of its own on the written database. ``p2`` gave every
hop ``buf_8``. After repair two hops were still flagged
(``reset_tree_u_rst_core_entry_hop_0_1_net`` and
``reset_tree_u_rst_core_early_1_0_hop_1_2_net``, 0.63 of the supply each); each took
the next drive and no net of the set was flagged after that. In the ECO,
``reset_tree_u_rst_core_early_1_0_hop_3_1_net`` (0.63) took the next drive. The
candidate run ``rc`` of the release commit repeated ``p2`` exactly (same slack, same
flags).

No net outside the set was flagged in any of these runs, so there is nothing to
judge there.

Reset trees before and after
----------------------------

From ``make reset-report`` on 1.1 and on ``p2`` (ns). The trees keep their shape
(399 buffers in 11 levels for the core reset). The stronger hops cut the core reset's
insertion by about 0.9 ns at the slow corner, which takes 0.6 ns from its removal
slack and leaves 1.667 ns.

.. list-table::
   :header-rows: 1

   * - Net
     - Layout
     - Insertion slow, max and mean
     - Insertion fast, max and mean
     - Recovery and removal, slow
     - Recovery and removal, fast
   * - ``u_rst_core``
     - 1.1
     - 3.022, 2.371
     - 1.133, 0.896
     - 3.406, 2.266
     - 6.446, 0.837
   * - ``u_rst_core``
     - ``p2``
     - 2.098, 1.622
     - 0.874, 0.676
     - 4.166, 1.667
     - 6.677, 0.663
   * - ``u_rst_fab``
     - 1.1
     - 1.652, 1.266
     - 0.621, 0.475
     - 6.970, 1.491
     - 8.666, 0.523
   * - ``u_rst_fab``
     - ``p2``
     - 1.097, 0.905
     - 0.438, 0.357
     - 7.543, 1.234
     - 8.852, 0.442
   * - ``u_rst_pix``
     - 1.1
     - no tree
     - no tree
     - 10.906, 0.711
     - 11.630, 0.247
   * - ``u_rst_pix``
     - ``p2``
     - no tree
     - no tree
     - 10.922, 0.699
     - 11.635, 0.244

Sign-off of ``p2`` (whole runs, record check aside): frozen setup +0.561 ns and hold
+0.077 ns, ECO setup +0.244 ns and hold +0.076 ns, routing, drc and lvs passing on
both. The sign-off's routing check notes that nets with a non-default rule are held to
the LEF's spacing, not to the rule's, so only the router's own check holds the wider
spacing.

Reset bypass
------------

Every reset bypass mux of the netlists is an ``sg13g2_mux2_1`` (five cells, one for
each reset synchroniser), with both arms high in functional mode. In the kit's
transistor netlist it is a select inverter, an AOI22-shaped stage and an output
inverter; with both data inputs high no pull-up path of the inner node conducts, so
the output can't dip while the select moves. ``make check-bypass`` simulates the cell
at the slow, typical and fast corners with clean select edges and 50 to 200 ps pulses
of both polarities: the output stays above 99.7% of the supply. A two-level NAND mux,
the check's bad input, drops to 82.6% and fails.

Not checked
-----------

The router's analysis does not judge clock nets or the synchronisers' inputs (record
R18), so their protection is the wide-spacing rule alone. The bypass simulation has
no extracted wiring and no mismatch.
