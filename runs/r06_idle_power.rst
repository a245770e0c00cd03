R06: idle power gating after the RTL freeze
===========================================

The idle power check of the clean sign-off (record R04) failed at 30.2% of full
load against 15%. The split of record R05 put 12.9 of the 17.1 idle mW on the
ungated clock trees and on 1,347 flops clocked in idle. That failure is the reason
for the RTL changes below, the first after the freeze at commit 9402fab.

Cause
-----

- Synthesis infers no clock gate where a register's enable reads a register with an
  asynchronous reset. In the frozen netlist 1,115 flops with enables therefore sat on
  no gate at all: the sequencer's bookkeeping (308), the configuration (93), the
  port beat and output data registers, and the tile and result stream ends.
- Each FIFO writes its free word whenever it has room, so the word at the write
  pointer was clocked in every idle cycle (232 flops).
- The frame input register loaded on every pixel edge, whatever ``s_frame_tvalid``
  was, and the testbench drives changing data on the idle bus.
- Every inferred gate hung on the ungated tree, so that tree (243 core, 86 pixel and
  105 fabric cells) toggled in full in idle.

Fix
---

RTL (commits 6728af8, 428599d and 89e6f55):

- Root gates ``u_cg_pix`` and ``u_cg_fab`` for the input skids and FIFO words of the
  pixel and fabric clocks, ``u_cg_seq`` for the sequencer's bookkeeping and the result
  FIFO words, and ``u_cg_banks`` for the frame banks' read registers. The
  configuration moves to the pyramid builder's clock and the tile output FIFO words
  to the blender's.
- Port registers load under their own inferred gates, enabled straight from the
  handshake and outside every root gate (review R11). Enables that read a register
  with a reset read a copy of it without reset, so synthesis can gate them.
- Each SRAM wrapper has its own gate ``u_tap_gate``, enabled by ``tap_enable`` from
  the next cycle's select.
- The FIFOs keep writing their free word, now behind a root gate that is shut in
  idle. A write on the push alone put the writer's valid, a register with a reset,
  into every word's enable, and synthesis then dropped all 224 word gates for 3,700
  cells of multiplexers.

Clock trees (commit 9c5e744): each root gate sits at its own clock's entry; each
SRAM's gate, ``tap_enable`` and its lockup latch sit at the SRAM's clock pin and take
an early tap, so the lead is defined at the macro pin (review R12, R14); the scan
chains are stitched group by group behind the root gates.

Layout runs
-----------

Runs ``trial1`` (netlist of the working tree, equal to the committed one) and
``idle1`` (commit 89e6f55 with the flow of 9c5e744, then dfd3139):

- ``trial1``, first try: the clock-tree step stopped, because a tie cell named after
  a lockup latch was taken for one.
- ``trial1``, second try: with most registers behind root gates the core tree came
  out at a mean latency of 1.72 ns, so the SRAM target of 0.62 ns was out of reach of
  every tap (the SRAMs came at 0.90 to 1.72 ns). A buffer chain ahead of the core
  root now raises the mean to 2.3 ns and its nets serve as SRAM taps.
- ``trial1``, third and fourth tries: the frame banks reached their lead, but the
  tile SRAMs, behind the blend gate, came at 1.95 ns, and ``tap_enable`` placed at the
  tap left 0.08 ns of setup. The gate and its register moved to the SRAM.
- ``trial1``, fifth try, routed: setup +0.311 ns, but 207 delay cells, 69 on scan
  paths and 64 on the warp generator's inputs. The blend gate had been moved early
  with a buffer chain behind it, which tracked the tree at the slow corner only, and
  chains crossed between root-gate trees at random.
- ``trial1``, sixth try (``idle1`` first pass gave the same layout): a copy of the
  blend gate clocks only the tile SRAM taps, and the chains follow the root-gate
  groups. Setup +0.393 ns, hold +0.063 ns, 95 delay cells, none on SRAM inputs or
  scan paths.
- ``idle1``, second pass: setup repaired to 0.4 ns after the tree and 0.6 ns after
  routing, for the kit update. Setup +0.686 ns, hold +0.060 ns, 96 delay cells, none
  on SRAM inputs or scan paths, 78,935 cells as placed. The ECO stage on this layout
  ended at +0.310 ns of setup under the updated kit with 0.43% of the cells changed.

Idle power
----------

``make power-groups`` on ``trial1`` (sixth try), typical corner, extracted
parasitics, the same method as R04::

    busy cells_mw 49.1073 macros_mw 4.3481 total_mw 53.4555
    idle cells_mw 4.7801 macros_mw 0.0032 total_mw 4.7833
    idle_clocked_flops 260

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - ``trial1``
   * - Idle cell power (mW)
     - 17.14
     - 4.78
   * - Busy cell power (mW)
     - 56.71
     - 49.11
   * - Idle over busy
     - 30.2%
     - 9.7%
   * - Flops clocked in idle
     - 1,347
     - 260
   * - SRAM power, busy (mW)
     - 6.94
     - 4.35
   * - Clock gates (inferred and explicit)
     - 555
     - 633
   * - Cells synthesized
     - 68,623
     - 68,113

The split by group (``make power-groups``, as in R05) shows where the rest of the
idle power now goes:

.. list-table::
   :header-rows: 1

   * - Group (idle mW)
     - R04
     - ``trial1``
   * - ``core_clk`` ungated tree
     - 3.594
     - 1.016
   * - ``fab_clk`` ungated tree
     - 1.541
     - 0.951
   * - ``pix_clk`` ungated tree
     - 1.179
     - 0.200
   * - inferred gates on the ungated trees
     - 0.885
     - 0.097
   * - SRAM clock taps
     - 0.348
     - 0.446
   * - registers clocked in idle
     - 6.479
     - 1.252
   * - registers not clocked in idle
     - 1.750
     - 0.257

The ungated trees now feed the always-on set and the root gates only, and the fabric
one still spans the east edge, where the tile and result stream ends keep their
pointers and synchronisers. The SRAM taps rose by their gates and enable registers,
which stay clocked.

Busy power fell as well, because the stream ends' words and the SRAMs no longer take
an edge in cycles where they hold, and the added gates cost less than that.

Not checked here: the idle power of ``idle1``'s second pass (its repairs changed
buffers only), and the ECO layout's idle power, which the ECO's own check measures.
