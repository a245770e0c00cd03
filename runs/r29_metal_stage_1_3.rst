R29: the metal-only stage of the metal revision (release 1.3)
==============================================================

The metal revision reports in result word 0 bits 22:20 which levels ended on a
singular system (record R25 for the patch). It is made on the kit-update ECO's
database of the 1.3 base (record R28), under the kit update, by changing metal only:
no cell is added, removed, resized or moved, and the layers below Metal1 stay those
of the ECO's filled GDS.

How the change is found
-----------------------

No tool computes a functional patch, so ``eco/metal/map_change.py`` finds it by
simulation. It reads the synthesis of the patched RTL and the ECO's DEF, gives every
register output, SRAM output and input port the same 1,024 random words in both
netlists (``scan_en`` and ``test_mode`` at 0), and compares each register's next state.

- New registers: the three flags, which the layout lacks.
- Changed registers: the registers whose next state reads a new register in the patched
  netlist and differs from the layout's. These are the 24 result FIFO entries of bits
  20 to 22. No other register differs.
- Patch points: for each changed register, every pair of a layout net in its input
  cone and an unmatched patched net is tried. The layout net takes the patched value,
  and the pair stands if the register then matches and no other register, output port
  or SRAM input changes. The pair with the smallest new cone wins. Three layout nets,
  one for each result bit, take the patched value of the FIFO's write data bit, and
  each fixes 8 entries.
- New logic: the patched gates between the patch points or the flags' inputs and
  nets that the layout already has (by the simulated words, or their complement).

The 19 new gates go onto spares. A gate kind that the groups hold is taken from the
nearest group with a free one. Otherwise its Liberty function is built from the kinds
that are free nearby (NAND2, NOR2, inverters, AND2, OR2 and AOI21), at 150 um and then
at wider radii. A cone's gates and its flop are taken near the drivers of the nets that
it reads. Each net that the change reads is taken from the copy (repair buffers leave
several) nearest to the cone whose fanout has room under the kit's limit of 8. Where
every copy is full, a spare buffer takes over one existing load and the new logic reads
the buffer.

These rules came from trial stages on a scratch copy of a first 1.3 ECO layout, timed
with the ECO's own timing step:

- Each gate near the drivers of its own inputs: the flags' inputs missed setup by up to
  1.66 ns, through a NAND2 driving 2.10 ns of wire to a flop in another group.
- Each cone near its flop or the loads it replaces: the sequencer's clock enables and
  the warp generator missed setup by up to 1.30 ns, since the new wires loaded nets on
  their paths (a NAND2 of that path went from 0.27 to 1.12 ns).
- Each cone near the drivers it reads, first copy of each net: no new setup miss, but
  6 pins over the fanout limit.
- Nearest copy with room, buffer where none has: no new setup, slew or fanout miss.

The flags take spare flops of groups whose clock gate hangs on the sequencer's root
gate (``u_cg_seq``) and whose reset has the flags' reset value. Each used group's clock
gate enable moves to a spare inverter whose input stays tied, so the gate passes every
sequencer clock edge and no clock, reset or scan enable leaf gains a load. The flags
enter the scan chain ahead of the nearest scan flop on the same root gate
(``u_seq_ctrl.flag_converged``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - New registers, changed registers, patch points
     - 3, 24, 3
   * - Patched gates
     - 19
   * - Spare cells used
     - 52 (3 flops, 17 NAND2, 9 inverters, 8 AND2, 6 AOI21, 4 NOR2, 3 OR2, 2 BUF4)
   * - Distance from a cell to its cone's anchor
     - median 81 um, largest 288 um
   * - Connections made
     - 163
   * - Existing loads moved to a spare buffer
     - 2 (``_74130_/B``, ``_45953_/B``)

The stage
---------

``make metal-layout`` runs ``eco/metal/apply.tcl`` in the ECO's driver on the ECO's
database: it records the cells, makes the connections, gives new nets of the protected
set the wide-spacing rule (none of them is in it), clears the wires of every net whose
pins changed, and routes those nets incrementally. The final stage's checks and the
ECO's change report follow. ``make metal-gds`` fills every metal layer again from the
unfilled GDS with the ECO's keep-out list and keeps the ECO's Activ and GatPoly fill.

.. list-table::
   :header-rows: 1

   * - Figure (flow run ``main`` of the 1.3 base)
     - Kit-update ECO
     - Metal revision
   * - Cells added, removed, resized, moved
     - 113, 0, 255, 0
     - 0, 0, 0, 0
   * - Nets rewired
     - 
     - 124 (72 had wires)
   * - Router violations, rule markers, antenna, wiring faults
     - 0
     - 0
   * - Setup, slow corner, functional, flow timing
     - +0.044 ns
     - +0.044 ns
   * - Hold, worst of both corners and modes
     - +0.058 ns
     - +0.058 ns
   * - Slew, capacitance, fanout violations
     - 0
     - 0
   * - Protected nets flagged by the router's noise analysis
     - 0
     - 0

Checks
------

Before the whole sign-off, a run with ``--only frozen,equiv,rtl,crossings,structure,goals``
(``build/signoff/metal_early``) proved the metal revision's netlist equal to the patched
synthesis (``equiv``, 6 of 6) and to the patched RTL (``rtl``, 7 of 7, 581 of 27,218
compare points on random cycles), and held its ports, pins, pin order, outline,
placement and base layers to the ECO's final DEF (``frozen``, 6 of 6). Its goal of no
changed cell passed; the run's other goals need figures of checks it left out.

.. list-table::
   :header-rows: 1

   * - Own check (``make metal-checks``)
     - Result
   * - Layers below Metal1 against the ECO's filled GDS
     - equal, 12 layers, 19,757,188 shapes
   * - Banned cells
     - none
   * - Macros, pins and grid against the ECO's DEF
     - unchanged (10 macros, 266 pin shapes, 49,283 grid segments)
   * - Scan shift
     - 8 chains of 1,009 to 1,012 flops, the three flags in one
   * - Four-state reset run on the patched RTL
     - no unknown cycle of 31,480
   * - Idle power
     - 12.4% of full load (3.578 of 28.911 mW)
   * - Router's noise analysis
     - none of 7,939 protected nets flagged
   * - Timing with fill, grounded
     - setup +0.179 ns, hold +0.072 ns

The whole sign-off of the metal revision: ``SIGNOFF PASS efov_metal: 30 passed`` (record R30).
