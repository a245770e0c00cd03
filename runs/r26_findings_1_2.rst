R26: three findings on release 1.2
==================================

A read of release 1.2 found three things that its own checks did not show: the fill
keep-out list held two nets that no timed path reaches, nothing bounded the noise
on the clock and synchroniser nets of the protected set, and the density margin of
the ECO's tightest window was known only from the trials of record R21. Every figure
below comes from the release 1.2 build (clean checkout of 8da18a1, record R22) and
its whole sign-off runs, read by the scripts of this record. The layouts were not
changed.

Fill keep-out under case analysis
---------------------------------

``scripts/fill_keepout.tcl`` lists every net whose driver has a setup slack under
grounded fill below 0 ns. The input ports ``scan_en`` and ``test_mode`` reported
-7.08 ns on the frozen design and -7.17 ns on the ECO, although case analysis holds
both at 0 in functional mode and no endpoint shows that figure (record R21). The
slack property of a port does not follow case analysis and gives the port's own
budget.

We now leave out every driver that case analysis holds at a constant, as the timer's
logic value shows it. The other choice, taking the nets of the paths to failing
endpoints, needs a path search for each endpoint and gives another list, while a
held driver starts no timed path, so nothing that fill can slow is lost. The script
was run by hand on the frozen and ECO layouts with the arguments of its make rules,
outputs in the build folder (6.5 minutes each, one thread)::

    fill_keepout: 0 nets below 0.0 ns, 0 shapes, worst setup slack 0.1970 ns
    fill_keepout: 2 drivers held by case analysis left out: scan_en test_mode
    fill_keepout: 440 nets below 0.0 ns, 12991 shapes, worst setup slack -0.2597 ns
    fill_keepout: 2 drivers held by case analysis left out: scan_en test_mode

.. list-table::
   :header-rows: 1

   * - Design
     - Release 1.2 list
     - New list
     - Left the list
     - Joined the list
   * - frozen
     - 2 nets, 32 boxes
     - 0 nets, 0 boxes
     - ``scan_en``, ``test_mode``
     - none
   * - ECO
     - 442 nets, 13,023 boxes
     - 440 nets, 12,991 boxes
     - ``scan_en``, ``test_mode``
     - none

The other 440 nets of the ECO keep the same slack and the same wire boxes, line for
line. The next fill will place fill on the 32 boxes near the two ports on the south
edge. ``scan_en`` is timed in shift mode, which keeps more than 15 ns of setup with
fill (R21). The release 1.2 GDS files were not filled again, so the density and the
timing with the new lists are not measured.

Noise bound of the protected set
--------------------------------

The router's noise analysis judges only nets ahead of set and reset pins and SRAM
inputs (record R18). The clock nets above the leaf level and the nets ahead of the
synchroniser first stages belong to the protected set but had no judge.
``make noise-bound`` and ``make noise-bound-eco`` now bound every net:

- Classes come from the flow's own query (``net_classes`` of
  ``flow/protected_nets.tcl``) on the final DEF. The counts match the final stage's
  noise report of each design, for example 1,666 clock nets and 109 (frozen) or 148
  (ECO) crossing nets. Nets that drive an SRAM input are listed apart.
- Parasitics are the slow-corner SPEF of each design's whole sign-off run
  (``signoff/efov/parasitics/`` and ``signoff/efov_eco/parasitics/`` of the build),
  so the ECO is read on the kit update's extraction.
- The bound of a net is its coupling capacitance over its total capacitance, times
  1.08 V, the slow corner's supply. The total is the wire's capacitance from the
  SPEF plus the input pins that the net drives, from the slow-corner Liberty files,
  because the SPEF holds no pin capacitance. The driver's hold is left out, so the
  figure is an upper bound on a quiet net's glitch.
- The router prints no threshold. Its messages say that a flagged net "could flip",
  and the lowest figure that it has flagged on this design is 0.63 of the supply
  (R19). We take half the supply, 0.54 V. The target fails when a clock or crossing
  net of the set is over it, and only notes a net that the router judges.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets (frozen, ECO)
     - Over 0.5 (frozen, ECO)
     - Worst bound, frozen
     - Worst bound, ECO
     - Worst net
   * - raw reset ports
     - 3, 3
     - 0, 0
     - 0.000
     - 0.000
     - ``pix_rst_n``
   * - ``test_mode`` tree
     - 33, 33
     - 0, 0
     - 0.001 (0.002 V)
     - 0.002 (0.002 V)
     - ``test_mode_tree_1_1_hop_5_1_net``
   * - reset trees
     - 433, 433
     - 0, 0
     - 0.007 (0.008 V)
     - 0.008 (0.008 V)
     - ``reset_tree_u_rst_core_1_50_net``
   * - tie nets on reset pins
     - 5,544, 5,544
     - 0, 1
     - 0.452 (0.488 V)
     - 0.513 (0.554 V)
     - ``net7631`` (frozen), ``net7626`` (ECO)
   * - clock above the leaf level
     - 1,666, 1,666
     - 0, 0
     - 0.130 (0.141 V)
     - 0.142 (0.154 V)
     - ``_01152_``
   * - crossing
     - 109, 148
     - 0, 0
     - 0.023 (0.025 V)
     - 0.031 (0.034 V)
     - ``net27979`` (frozen), ``net12336`` (ECO)
   * - SRAM inputs (outside the set)
     - 2,769, 2,781
     - 9, 11
     - 0.712 (0.769 V)
     - 0.723 (0.781 V)
     - ``net1348``
   * - ``scan_en`` tree (outside the set)
     - 1,299, 1,299
     - 5, 5
     - 0.616 (0.665 V)
     - 0.629 (0.680 V)
     - ``scan_en_tree_1_840_hop_0_1_net``
   * - clock leaf nets (outside the set)
     - 1,351, 1,351
     - 0, 0
     - 0.298 (0.322 V)
     - 0.308 (0.333 V)
     - ``_00731_``

The ten worst protected nets are all tie nets on reset pins. On the ECO:

.. list-table::
   :header-rows: 1

   * - Net
     - Coupling of total (fF)
     - Bound (share, V)
   * - ``net7626``
     - 125.48 of 244.68
     - 0.513, 0.554
   * - ``net7631``
     - 86.29 of 198.01
     - 0.436, 0.471
   * - ``net7635``
     - 85.72 of 199.96
     - 0.429, 0.463
   * - ``net1843``
     - 5.49 of 12.92
     - 0.425, 0.459
   * - ``net7618``
     - 3.36 of 9.43
     - 0.356, 0.385
   * - ``net1994``
     - 3.28 of 9.33
     - 0.352, 0.380
   * - ``net4367``
     - 3.15 of 9.04
     - 0.349, 0.377
   * - ``net2539``
     - 3.56 of 10.44
     - 0.341, 0.368
   * - ``net7628``
     - 58.56 of 180.57
     - 0.324, 0.350
   * - ``net7632``
     - 31.87 of 106.73
     - 0.299, 0.323

On the frozen design the same nets lead: ``net7631`` 0.452, ``net7626`` 0.413,
``net1843`` 0.406 and ``net7628`` 0.374, then short tie nets at 0.300 to 0.335.

No clock or crossing net comes near the threshold. The worst clock nets are the
stubs from a clock gate's output to the inverter beside it, about 0.5 fF of wire
that couples 0.3 to 0.4 fF to its neighbours. Without the inverter's input they
would read up to 0.67, which is why the pin capacitance must be counted. The
crossing and reset tree nets read almost nothing, since the wide-spacing rule keeps
their neighbours two tracks away.

One protected net is over the threshold: ``net7626`` on the ECO, at 0.513 of the
supply. It and ``net7631``, ``net7635``, ``net7628`` and ``net7632`` each tie the
reset pin of a scan lockup latch on an SRAM clock tap high, through a tie cell placed
far from its latch. For ``net7626`` the tie cell ``scan_lockup_tap_0_0_7626`` stands
at (640.32, 669.06) um and its latch ``scan_lockup_tap_0_0`` at (419.52, 173.88) um,
715 um apart. The protection leaves tie nets on the default rule because they are
taken to be a few microns long, which these are not. We keep the net as it is for
two reasons. The router's analysis judges it with its driver and flagged no tie net
on either design (``reset_tie 5544 0`` in both noise reports), and the tie cell
holds the net, so the bound, which assumes the net floats, overstates the glitch.
A glitch here would also clear only a lockup latch, whose output goes only to the
next scan input of its chain. The cure belongs to the next base layout, since it moves cells: place
each lockup latch's tie cell beside it, or give tie nets longer than a few tens of
microns the wide-spacing rule.

The sign-off's extraction grounds every coupling under 0.1 fF. A one-off extraction
of the frozen layout with that threshold at zero, with the same rules, wrote more
coupling entries but all of the added ones at zero, and the same 394,408 non-zero
couplings. The threshold therefore does not lower the bound.

``make noise-bound-bad`` reads the frozen SPEF with the core reset port's net taken
out::

    FAIL protected net core_rst_n (reset_port) has no parasitics
    noise_bound: 1 protected nets have no parasitics in build/checks/noise_bound_bad/cut.spef
    noise bound: the missing reset port net was found

Density windows
---------------

``scripts/density_windows.py`` reports the lowest and highest window of each layer
of a filled GDS, and every layer in a window that is named. It reads the window
size from the kit's rule table (800 um for Activ and the metals) and steps by half
of it from the chip's lower left, with the extra row and column that end on the
chip's edges, as the kit's density deck does: 24 windows on this outline. The deck
has window rules only for Activ and Metal1 to Metal5. GatPoly is read on Activ's
grid and the top metals on the metals' grid, for information. ``make
density-windows`` and ``make density-windows-eco`` run it on the filled GDS of each
design, and ``DENSITY_GDS`` gives it another one. Run on the release 1.2 GDS files
(80 s each with four processes):

.. list-table::
   :header-rows: 1

   * - Layer (floor, ceiling)
     - Frozen lowest
     - Frozen highest
     - ECO lowest
     - ECO highest
   * - Activ (25, 65%)
     - 35.96% at (0,0)
     - 37.52% at (400,400)
     - 35.97% at (0,0)
     - 37.53% at (400,400)
   * - GatPoly (none)
     - 16.61% at (800,0)
     - 21.41% at (0,400)
     - 16.60% at (800,0)
     - 21.40% at (0,400)
   * - Metal1 (25, 75%)
     - 31.41% at (400,400)
     - 37.54% at (1200,0)
     - 31.43% at (400,400)
     - 37.55% at (1200,0)
   * - Metal2 (25, 75%)
     - 28.86% at (400,400)
     - 41.22% at (1200,825.4)
     - 28.63% at (400,400)
     - 41.18% at (1200,825.4)
   * - Metal3 (25, 75%)
     - 27.30% at (400,400)
     - 40.36% at (1200,825.4)
     - 25.65% at (400,400)
     - 39.75% at (0,0)
   * - Metal4 (25, 75%)
     - 29.82% at (400,400)
     - 44.89% at (1200,825.4)
     - 25.94% at (400,400)
     - 43.35% at (1200,825.4)
   * - Metal5 (25, 75%)
     - 30.95% at (400,400)
     - 49.26% at (0,0)
     - 26.39% at (400,400)
     - 48.61% at (0,0)
   * - TopMetal1 (none)
     - 47.20% at (400,825.4)
     - 48.10% at (1200,800)
     - 42.04% at (400,400)
     - 46.03% at (0,800)
   * - TopMetal2 (none)
     - 0% (not drawn)
     - 0%
     - 0% (not drawn)
     - 0%

Each window is given by its lower left corner in um. The ECO's Metal3 window at
(400,400)-(1200,1200) reads 25.65% against the 25% floor of ``M3Fil.h``, so it
keeps 0.65 points, as R21 found with ``scripts/density_report.py``. Metal4 and
Metal5 keep 0.94 and 1.39 points in the same window. On both designs the lowest
window of every metal layer is this one, over the central band of logic, and the
frozen design keeps 2.3 points on Metal3 there. The frozen figures in that window
equal those of the ECO filled without a keep-out in R21 (27.30% and 29.82%), so the
keep-out of the ECO's 440 nets costs 1.65 points of Metal3 and 3.88 of Metal4 there.

``make density-windows-bad`` gives the script a GDS of the outline with one Metal1
box::

    density_windows: build/checks/density_bad/outline.gds lacks the drawn layer of Activ, GatPoly, Metal2, Metal3, Metal4, Metal5, TopMetal1
    density windows: the missing layers were found

What this does not cover
------------------------

- The fill was not run again with the new keep-out lists, so neither the density
  nor the timing with that fill is measured.
- The router's noise threshold is not known. Half the supply is our choice.
- The noise bound does not model the driver. The tie cells' hold on the long lockup
  latch tie nets was not simulated, and the router's verdict on them is taken as it
  stands.
- The bound is read at the slow corner only, and only as finely as the extraction
  rules see coupling. Wires two tracks apart read almost no coupling in these rules.
- The density windows were not compared with a run of the kit's deck in this
  record. R18, R20 and R21 compared ``scripts/density_report.py``, whose window grid
  this script reuses, with the deck's own runs.
