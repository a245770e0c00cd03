R31: strict antenna, idle power with fill and noise bound on the 1.3 layouts
============================================================================

Three checks that stand outside ``make checks`` for their run time ran on release 1.2
only (records R23, R24 and R26). They ran again on the three layouts of release 1.3:
flow run ``main`` of the main checkout, built at commit d0d7372, whose frozen and ECO
DEFs equal those of the clean release checkout byte for byte (record R30). Commit
6a6d4f3 adds the metal revision's targets (``make antenna-strict-metal``,
``idle-power-nofill-metal``, ``idle-power-fill-metal`` and ``noise-bound-metal``); they
are the frozen design's recipes on the metal layout. The runs were made at that commit,
while the first release run of record R30 used other cores.

Strict antenna check
--------------------

``make -j3 antenna-strict antenna-strict-eco antenna-strict-metal``, one KLayout
process each, side by side, on the filled GDS of each design:

.. list-table::
   :header-rows: 1

   * - Design
     - Markers
     - Rule categories in the report
     - Run time
   * - frozen
     - 0
     - 31
     - 38 min
   * - ECO
     - 0
     - 31
     - 37 min
   * - metal revision
     - 0
     - 31
     - 38 min

As on release 1.2, no net breaks the antenna rules when only a diode counts as
protection. The 124 nets that the metal stage rewired add no marker. The check's failing input is ``make antenna-strict-bad``
(record R23), not run again here.

Idle power with fill
--------------------

``make idle-power-nofill-frozen idle-power-fill-frozen idle-power-nofill-eco
idle-power-fill-eco idle-power-nofill-metal idle-power-fill-metal``, one after the
other, on the extractions of the timing-with-fill check of each design (``make
fill-timing``, ``fill-timing-eco``, ``fill-timing-metal`` of record R28 and R29),
without fill and with the fill as a grounded net. The ECO's and the metal revision's
come from the kit update's rules.

.. list-table::
   :header-rows: 1

   * - Design
     - Extraction
     - Full load (mW)
     - Idle (mW)
     - Idle share
     - Release 1.2 (R24)
   * - frozen
     - without fill
     - 27.571
     - 3.415
     - 12.4%
     - 12.9%
   * - frozen
     - fill grounded
     - 28.285
     - 3.537
     - 12.5%
     - 13.0%
   * - ECO
     - without fill
     - 28.109
     - 3.483
     - 12.4%
     - 12.9%
   * - ECO
     - fill grounded
     - 28.749
     - 3.598
     - 12.5%
     - 13.1%
   * - metal revision
     - without fill
     - 28.141
     - 3.483
     - 12.4%
     - 
   * - metal revision
     - fill grounded
     - 28.775
     - 3.597
     - 12.5%
     - 

Every row passes the limit of 15%; the aim of 11% stays missed. Fill adds 0.11 to 0.12 mW
to idle and 0.63 to 0.71 mW to full load, so the share rises by 0.1 point, as on release
1.2. Each share is 0.5 to 0.6 point under release 1.2's on a new placement and
tree; this record did not split that difference by cause. 237 flops are clocked in
idle in every row. The
check's failing input is that of the idle power check (``make
check-idle-power-bad``, and ``make metal-check-idle-power-bad`` for the metal
revision).

Noise bound of the protected set
--------------------------------

``make noise-bound``, ``noise-bound-eco`` and ``noise-bound-metal``, on the slow-corner
parasitics of each design's whole sign-off run with ``--record`` (record R30) and the
classes of each final DEF. The bound is coupling over total capacitance times 1.08 V,
threshold 0.5 of the supply (record R26).

.. list-table::
   :header-rows: 1

   * - Class
     - Nets (frozen; ECO and metal)
     - Over 0.5 (frozen; ECO; metal)
     - Worst bound, frozen
     - Worst bound, ECO and metal
   * - raw reset ports
     - 3; 3
     - 0; 0; 0
     - 0.000
     - 0.000
   * - ``test_mode`` tree
     - 35; 35
     - 0; 0; 0
     - 0.002
     - 0.002
   * - reset trees
     - 475; 475
     - 0; 0; 0
     - 0.023
     - 0.025
   * - tie nets on reset pins
     - 5,544; 5,544
     - 2; 2; 2
     - 0.658 (0.711 V), ``net7635``
     - 0.552 (0.596 V), ``net7626``
   * - clock above the leaf level
     - 1,726; 1,726
     - 0; 0; 0
     - 0.116
     - 0.127
   * - crossing
     - 136; 156
     - 0; 0; 0
     - 0.033
     - 0.036
   * - SRAM inputs (outside the set)
     - 2,761; 2,771
     - 3; 10; 10
     - 0.522
     - 0.760
   * - ``scan_en`` tree (outside the set)
     - 1,327; 1,327
     - 0; 2; 2
     - 0.491
     - 0.583
   * - clock leaf nets (outside the set)
     - 1,487; 1,487
     - 0; 0; 0
     - 0.188
     - 0.176

Against release 1.2, the 1.3 layouts hold 2 more ``test_mode`` nets, 42 more reset
tree nets, 60 more clock nets above the leaf level, 136 more clock leaf nets and 28
more ``scan_en`` tree nets; the spare groups' clock gates, resets and scan enables
hang on those trees (record R27). No clock or crossing net comes near
the threshold, so the target passes on all three designs.

The two tie nets over the threshold in each design are again those of scan lockup
latches on SRAM clock taps, each tied high through a tie cell placed far from its latch:

.. list-table::
   :header-rows: 1

   * - Net
     - Design
     - Coupling of total (fF)
     - Bound (share, V)
   * - ``net7635``
     - frozen
     - 166.57 of 253.10
     - 0.658, 0.711
   * - ``net2271``
     - frozen
     - 9.38 of 17.13
     - 0.548, 0.591
   * - ``net7626``
     - ECO, metal
     - 144.92 of 262.74
     - 0.552, 0.596
   * - ``net7635``
     - ECO, metal
     - 132.39 of 246.93
     - 0.536, 0.579

``net2271`` ties the reset pin of a read data flop of the pyramid bank ``u_pyr_b_even``
over a short wire; the others tie a lockup latch. In all three DEFs, seven of the ten
lockup latches on SRAM clock taps stand 272 to 714 um from their tie cells
(``scan_lockup_tap_0_3`` 714.4 um, ``0_0`` 495.2, ``0_2`` 317.5, ``0_7`` 302.4, ``0_5``
294.8, ``1_9`` 279.7, ``0_1`` 272.2), and three within 19 um. The cause is in the
clock tree step (``flow/cts.tcl``, early SRAM taps): it moves each SRAM's clock gate,
enable register and that register's lockup latch to the SRAM's clock pin, and leaves
the latch's tie cell where placement put it, beside the latch's old place. For
``scan_lockup_tap_1_9`` the placed DEF has the latch at (1811.04, 1134.00) um and its
tie cell 15 um away; after the tree step the latch stands at (1802.88, 846.72) um.

Record R26 named the cure for the next base layout: place each lockup latch's tie
cell beside it. Release 1.3 placed the base again for the spares and did not apply it,
so the finding stands, with a higher bound on the frozen design (0.658 against 0.452 of
release 1.2). The router's own noise analysis judges these nets with their driver and
flagged none in any of the three designs (``reset_tie 5544 0``), and the bound, which
lets the net float, overstates the glitch. A glitch would clear a lockup latch whose
output goes only to the next scan input of its chain. The cure moves cells, so it
waits for the next base layout: move each latch's tie cell with it in the tree step.

What this does not cover
------------------------

- The failing inputs of the three checks were not run again on the 1.3 layouts; each
  was seen to fail in records R23, R24 and R26.
- Floating fill was not measured; the grounded fill is the upper bound taken.
- The tie cells' hold on the long lockup latch tie nets was not simulated.
