R18: noise and density of the 1.1 layout
========================================

Before any change for release 1.2, the routed layout of release 1.1 (flow run
``main`` of e487f1e, the release build of record R16) was measured for coupled
noise by net class and for the kit's density rules. Nothing was changed for these
figures.

Noise by net class
------------------

The router judges coupled noise inside its design repair. It warns when switching
neighbours could flip a net ahead of a set or reset pin, and when they could push an
SRAM input over its slew limit, but it names only the worst net of each kind. The
noise hook (``tools/``) lists every flagged net by running that repair in a trial
that is taken back, and taking each named net out of the next round, until nothing is
flagged. The net classes come from the query in ``flow/protected_nets.tcl``. The
listing below is from the 1.1 database, extracted with couplings at the slow corner
in a session of its own (``noise.rpt`` of the same script that the final stage now
runs).

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Flagged
     - Can upset the design
   * - Raw reset ports
     - 3
     - 0
     - at any time
   * - ``test_mode`` and its repeaters
     - 33
     - 0
     - at any time
   * - Reset trees (fan-in of every asynchronous set or reset pin)
     - 433
     - 7
     - at any time
   * - Tie nets on reset pins of registers without reset
     - 5,544
     - 0
     - at any time
   * - Clock above the leaf level (fan-in of buffers and clock gates)
     - 1,666
     - 0
     - at any time
   * - Crossing (fan-in of 41 synchroniser first stages)
     - 103
     - 0
     - at any time
   * - ``scan_en`` and its repeaters
     - 1,299
     - 0
     - only when sampled
   * - Clock leaf nets
     - 1,351
     - 0
     - only when sampled
   * - Synchronous data
     - 53,986
     - 0
     - only when sampled

The seven flagged nets are all hops of the core reset tree, each a single repeater
driving the next one across the die:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Load (fF)
     - Router's figure (share of the supply)
   * - ``reset_tree_u_rst_core_early_1_0_hop_1_2_net``
     - ``sg13g2_buf_4``
     - 135
     - 0.69
   * - ``reset_tree_u_rst_core_early_1_1_hop_1_2_net``
     - ``sg13g2_buf_4``
     - 129
     - 0.68
   * - ``reset_tree_u_rst_core_entry_hop_0_1_net``
     - ``sg13g2_buf_4``
     - 118
     - 0.68
   * - ``reset_tree_u_rst_core_early_1_0_hop_3_1_net``
     - ``sg13g2_buf_4``
     - 118
     - 0.67
   * - ``reset_tree_u_rst_core_top_hop_4_1_net``
     - ``sg13g2_buf_4``
     - 104
     - 0.66
   * - ``reset_tree_u_rst_core_early_entry_hop_0_1_net``
     - ``sg13g2_buf_4``
     - 100
     - 0.65
   * - ``reset_tree_u_rst_core_early_1_1_hop_2_1_net``
     - ``sg13g2_buf_4``
     - 94
     - 0.64

They were left flagged for two reasons. The reset tree step built the hops at 40 fF of
estimated load for each unit of drive, and the routed hops came out about 1.5 times
longer than the estimate, so each ``buf_4`` drove 94 to 135 fF. And the step holds
every cell and net that it builds against later repair, so the router's own noise
cure could neither size nor buffer them, and the warning stood in the logs of the tree
and post-route stages (nine and eight nets there, on placement estimates and on the
repair's selective extraction). In a trial on the same database, ``buf_8`` on the
seven drivers cleared all of them. No other class had a flagged net, and no SRAM input
was flagged on the extracted wires.

As the flow runs it, the router's analysis judges only nets ahead of set or reset
pins and SRAM inputs. Clock nets and the synchronisers' inputs are outside what it
judges, so a zero in those rows says nothing about them. They are protected by the
wide-spacing rule of record R19 alone, and no analysis here measures their noise.

Reset trees of the 1.1 layout
-----------------------------

From ``make reset-report`` on the same layout and its post-route parasitics (ns):

.. list-table::
   :header-rows: 1

   * - Net
     - Buffers, levels
     - Insertion slow, max and mean
     - Insertion fast, max and mean
     - Recovery and removal, slow
     - Recovery and removal, fast
   * - ``u_rst_core``
     - 399, 11
     - 3.022, 2.371
     - 1.133, 0.896
     - 3.406, 2.266
     - 6.446, 0.837
   * - ``u_rst_fab``
     - 9, 6
     - 1.652, 1.266
     - 0.621, 0.475
     - 6.970, 1.491
     - 8.666, 0.523
   * - ``u_rst_pix``
     - 0, 0
     - 0, 0
     - 0, 0
     - 10.906, 0.711
     - 11.630, 0.247

Density
-------

The kit's density deck reads the whole layout, with the kit's SRAM layouts merged in
(the sign-off's ``density.gds`` holds every SRAM cell with its Activ, GatPoly and
Metal1 to Metal4; the SRAMs draw no Metal5). Figures from ``scripts/density_report.py``
on the 1.1 GDS, which computes each rule as the deck does; the die is 3,962,595 um2 and
the windows are 800 um, stepped by 400 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global (limit)
     - Worst 800 um window (limit)
     - Result
   * - Activ
     - 29.00% (35 to 55%)
     - 26.12% (25 to 65%)
     - global fails
   * - GatPoly
     - 18.17% (at least 15%)
     - none
     - passes
   * - Metal1
     - 25.87% (35 to 60%)
     - 23.79% (25 to 75%)
     - both fail
   * - Metal2
     - 17.26%
     - 8.64%, window at x 0 to 800, y 400 to 1200
     - both fail
   * - Metal3
     - 19.89%
     - 11.72%, same window
     - both fail
   * - Metal4
     - 21.14%
     - 11.83%, same window
     - both fail
   * - Metal5
     - 14.58%
     - 10.06%, same window
     - both fail
   * - TopMetal1
     - 9.82% (25 to 70%)
     - none
     - fails
   * - TopMetal2
     - 0% (25 to 70%)
     - none
     - fails, not drawn by the block

The worst windows of Metal2 to Metal5 sit on the west frame strip, about half of
which is SRAM. The room left for fill follows from the layout. Activ and GatPoly can
only go where there are no rows and no macros: 773,332 um2, or 19.5% of the die
(macro halos, the channels between macros and the core margin). Activ needs 237,800
um2 more to reach 35%, so about 31% of that room. Metal1 to Metal4 can go anywhere
outside the SRAMs (1,273,337 um2 of macros), at the kit's fill spacing from the wiring.
Metal5 and TopMetal1 can also go over the SRAMs, between the supply straps.
