R28: the 1.3 base re-closed with the spares (frozen design and kit-update ECO)
==============================================================================

The frozen design of release 1.3 is release 1.2's with the 80 spare groups of record
R27, and the kit-update ECO runs again on it with the same configuration and targets.
Everything else of 1.2 stays: RTL, function, outline, pins, macros, grid, scan, fill,
protected nets and limits. This record covers flow run ``main`` of the 1.3 base, built
at commit d0d7372, whose frozen and ECO DEFs a clean checkout of that commit rebuilt
byte for byte.

Runs that decided something
---------------------------

- The first full run of the base had the tie-cell resets of record R27, and its ECO
  missed setup by 0.017 ns on the warp generator's row start accumulator
  (``u_warp_agen.acc_x[47]``) and moved 5 untouched cells. The noise repair after
  routing had legalized the whole layout around the 4 drivers it resized, so it now
  legalizes only those drivers. The ECO's setup margin went from 0.05 to 0.1 ns.
- The second full run (spare resets from their own clock's tree) gave the ECO -0.115 ns
  on the same accumulator: repair stopped, judging each further sizing worth less than
  its area (``set_opt_config -area_per_period 20``). At 100, the most the setting
  takes, it ended at -0.042 ns. Its frozen layout also failed the spare reach check at
  297.9 um, since the clock tree step's legalization had moved two channel groups (R27).
- The third full run held the spares in place through the clock tree step. Its ECO's
  second repair ended at +0.075 ns by its own estimate and came back at -0.034 ns once
  routed, and one cell that the second repair sized back to its frozen master stood
  23.5 um from its frozen place. The ECO now runs three rounds of extraction and
  repair, a cell sized back starts again from its frozen place, and the change report
  counts such a cell as changed and apart from cells that moved untouched. With that
  the ECO keeps +0.044 ns, moves no untouched cell and changes 0.56% of the cells.

Results
-------

Sign-off figures are from the whole runs with ``--record`` on this build
(``runs/signoff.csv``). Release 1.2's are those of record R22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen 1.2
     - Frozen 1.3
     - ECO 1.2
     - ECO 1.3
   * - Sign-off verdict
     - PASS
     - PASS (29 passed)
     - PASS
     - PASS (30 passed)
   * - Setup, slow corner, every path
     - +0.561 ns
     - +0.539 ns
     - +0.244 ns
     - +0.348 ns
   * - Hold, both corners and modes
     - +0.077 ns
     - +0.068 ns
     - +0.076 ns
     - +0.072 ns
   * - Static IR drop, worst rail
     - 0.093%
     - 0.097%
     - 0.097%
     - 0.101%
   * - Placed cells, sign-off count
     - 64,229
     - 65,773
     - 64,358
     - 65,886
   * - Cell area (sign-off)
     - 1,058,183 um2
     - 1,084,331 um2
     - 
     - 
   * - Protected nets flagged by the router's noise analysis
     - none of 7,788
     - none of 7,919
     - none of 7,827
     - none of 7,939
   * - Setup with fill, grounded, slow corner (own check)
     - +0.197 ns
     - +0.037 ns
     - +0.083 ns
     - +0.178 ns
   * - Idle standard-cell power, share of full load (own check)
     - 12.9%
     - 12.4% (3.500 of 28.259 mW)
     - 12.9%
     - 12.4% (3.578 of 28.879 mW)
   * - Cells changed by the ECO
     - 
     - 
     - 0.51% (327)
     - 0.56% (369: 113 added, 255 resized, 1 sized back)
   * - Banned cells after the ECO, spares changed by the ECO
     - 
     - 
     - 0
     - 0 and 0 of 1,520
   * - Farthest flop from a complete spare group (core, pyramid channels)
     - 
     - 187.3 um, 138.6 um
     - 
     - unchanged

The sign-off counts 67 start cells as moved in the ECO (its ``cells_moved``), where
the ECO's own report counts 0 untouched cells moved: the sign-off also counts resized
cells that were legalized to another site, which the ECO configuration allows (it
keeps no placement). Its change goal, added, removed and resized cells over the
frozen count, is 0.56%.

The frozen design's timing with fill is lower than 1.2's: its worst path with the fill
as a grounded net is the enable of an SRAM's early clock tap
(``u_banks.u_full_b_odd.tap_enable``, 0.790 ns without fill on that extraction and
0.037 ns with it, the largest loss to fill at any endpoint). The fill keep-out list no longer holds ``scan_en`` and ``test_mode`` (record
R26), and it holds no other net of the frozen design because the first fill left none
with negative slack. The density runs and the deck's extra rules on these layouts are
in record R30.

Not run here: the strict antenna check and the idle power with fill of records R23 and
R24. Record R31 ran them on the 1.3 layouts afterwards.
