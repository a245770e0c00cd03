R04: sign-off of the final layout
=================================

The first whole sign-off (s01, on back-end run r1) failed or could not run 14 checks.
Most came from three faults of the design and flow:

- A clock balance net and its buffer had the same name, so the final netlist was not
  legal Verilog. The netlist-reading checks (rtl, structure, equiv, crossings, power,
  ir, gatesim) stopped on it, and the parasitics check found the 33 balance nets
  without parasitics. The SRAM clock taps had the same fault. Both nets were renamed.
- The testbench run ``resets_abort`` hung on the RTL (record R02), which failed bench,
  coverage, mutants and gatesim.
- 171 ports met logic with no buffer, two crossing bounds matched no path, and
  ``runs/signoff.csv`` did not exist yet.

Once these were fixed, the crossing check found two real faults on layout ``final``
(a):

- ``u_tile_rx.u_accept_sync`` took the blend window straight from the sequencer's
  state decode, which can glitch. It is now registered in the core domain first.
- A lockup latch read ``u_tile_tx.u_fifo.u_rd_peer_alive.meta``, a synchroniser's first
  stage, because it was the last flop of its domain's scan segment. The scan order
  now keeps first stages off the end of a segment, and takes them by name as well,
  since repair buffers can hide a first stage from the netlist trace.

Sign-off of layout ``final`` (b), commit 9402fab, with ``--only
function,logic,timing,layout,project`` (run ``so_final``, 38 minutes)::

    PASS  crossings    8 of 8 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PARTIAL efov (not signed off): 27 passed; not applicable: frozen,
    rebuilt, levels, faults, record; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Figure
     - s01 (r1)
     - so_final (final b)
   * - setup slack, slow corner (ns)
     - passed
     - +0.778
   * - hold slack, fast corner (ns)
     - passed
     - +0.075
   * - clock skew (ns)
     - not read
     - 0.371
   * - static IR drop
     - could not run
     - 0.07% (0.82 mV)
   * - power on the workload (mW)
     - could not run
     - 61.4
   * - router violations
     - 0
     - 0
   * - placed cells (sign-off count)
     - not read
     - 85,982
   * - checks failed or not run
     - 14
     - 0 of 27 run (decks not run)

The whole flow was then rebuilt with ``make signoff RUN=clean`` in a fresh clone of
commit 75c4c44, which gave a DEF equal byte for byte to that of ``final`` (b), and the
whole sign-off ran on it (about 37 minutes, DRC without the extra rules, as a release of
this size runs them)::

    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS efov: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks followed in the same run: the scan flush (8 chains of 1,486
and 1,487 flops, 2 lockup latches) and the four-state reset check (31,480 cycles, no
unknown control output) passed, and so did the clock check (core insertion 2.28 ns and
skew 0.40 ns, pixel 2.41 and 0.23, fabric 2.28 and 0.29 at the slow corner, SRAM
lead 1.25 ns, 35 delay cells and 0 mux4 cells, an ECO change of 0.22%). The idle power
check failed, so ``make signoff`` exits with an error::

    FIGURE busy_cell_power_mw 56.710
    FIGURE idle_cell_power_mw 17.139
    FIGURE idle_power_pct 30.2
    FIGURE idle_clocked_flops 1347
    idle power check: FAIL, 30.2% is over 15%

The 1,347 flops clocked in idle sit on the port clocks and on core registers with no
gate, and the core tree above the root gates still toggles. This needs gates on the
pixel and fabric clocks and on the ungated core groups, an RTL and clock-tree change
that was not made before landing.

The IR figure rests on feed points at a 150 um pitch where the chip's TopMetal2 straps
cross the block's TopMetal1 straps (integration notes), and on the typical-corner
workload power. The SRAMs' power comes from their Liberty views alone.
