R10: size of release 1.0 by unit, kind and structure
====================================================

Release 1.0 placed 78,993 cells from a flat synthesis of 68,113 cells (68,103
standard cells and ten SRAMs), 11,912 of them registers. The area recovery of release
1.1 needs that figure split by unit and by kind, and its causes ranked by what they
would save. The unit figures of record R01 come from an RTL two changes older (before
the core-reset fix and the idle power gating), so we measured again.

How it was run
--------------

The RTL and constraints of commit 42bec0d were exported with ``git archive`` into a
scratch folder, so later edits of ``rtl/`` could not leak in, and synthesized with
every module kept (``make size-report THREADS=4 SIZE_REFERENCE=<release flow
folder>``, script and command line in ``tools/``). Libraries, LEF, register rules,
clock gating, the functional constraints and ``LANES`` = 1 are those of the release
synthesis. Logic is still optimised across module borders and only then grouped into
the modules, so the netlist stays close to the flat one. ``scripts/size_report.py``
reads the resulting flat netlist, whose cell names carry their module path, with the
register record and the Liberty files, and writes the tables below. The reference is
the flat synthesis of flow run ``main`` of the release build (record R09).

Against the flat synthesis
--------------------------

The hierarchical netlist has the same 11,912 registers, name for name, and the same
count of every library cell but three. It has 413 cells more:

.. list-table::
   :header-rows: 1

   * - Cells
     - Flat (release)
     - Hierarchical
     - Difference
   * - buffers on tie nets
     - 8
     - 406
     - +398
   * - other buffers
     - 3,306
     - 3,318
     - +12
   * - inverters
     - 9,531
     - 9,534
     - +3
   * - all standard cells
     - 68,103
     - 68,516
     - +413

The flat netlist ties every constant SRAM pin (``A_BM``, ``A_DLY``, the BIST pins) to
one tie cell. With the modules kept, each SRAM wrapper spreads its own constant
through 32 buffers (320 in the ten wrappers), and the FIFOs and output ports add 78
more. The other 15 cells are buffers and inverters at module borders. Every unit
figure below therefore matches the flat netlist but for these buffers, which the
frame bank wrappers (256), the tile SRAM wrappers (64) and the stream ends (78)
carry.

Cross-border optimisation left 4,039 cells at the top level. We give each of them to
the unit whose registers it reads where that is a single unit (3,944 cells), and 95
stay as top-level glue. Of the 3,064 that go to the fetch unit, most form the bank
addresses and selects that the fetch drives into the frame banks.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Of them from the top level
     - Cell area (um2)
     - Registers
     - Plan estimate (R01)
   * - fetch (``u_lane_fetch``)
     - 15,189
     - 3,064
     - 229,773
     - 2,249
     - 3,000 at two lanes
   * - solver (``u_solver``)
     - 11,375
     - 36
     - 143,966
     - 956
     - 4,000
   * - lane (``lane_gen[0].u_lane``)
     - 8,532
     - 0
     - 106,611
     - 659
     - 8,000
   * - blender (``u_tile_blend``, with the tile SRAM wrappers)
     - 7,220
     - 14
     - 126,062
     - 1,527
     - 1,500
   * - warp generator (``u_warp_agen``)
     - 6,599
     - 20
     - 89,155
     - 691
     - 1,200
   * - pyramid builder (``u_pyr_build``)
     - 4,916
     - 48
     - 82,460
     - 959
     - 1,800
   * - accumulators (``u_acc_bank``)
     - 3,548
     - 12
     - 52,517
     - 461
     - 2,800 with the tree
   * - lane tree (``u_lane_tree``)
     - 792
     - 29
     - 16,154
     - 234
     - (above)
   * - frame input (``u_frame_rx``)
     - 2,742
     - 579
     - 84,673
     - 1,373
     - 900
   * - tile input (``u_tile_rx``)
     - 1,670
     - 26
     - 49,462
     - 810
     - 2,500 for the three
   * - tile output (``u_tile_tx``)
     - 1,666
     - 7
     - 44,916
     - 673
     - (above)
   * - result output (``u_result_tx``)
     - 1,094
     - 9
     - 26,770
     - 379
     - (above)
   * - frame bank wrappers (``u_banks``)
     - 1,364
     - 0
     - 34,936
     - 528
     - 
   * - sequencer (``u_seq_ctrl``)
     - 1,359
     - 74
     - 24,104
     - 310
     - 
   * - configuration (``u_cfg_regs``)
     - 317
     - 14
     - 6,428
     - 93
     - 
   * - root clock gates, reset synchronisers, top-level glue
     - 123
     - 97
     - 1,627
     - 10
     - 
   * - total
     - 68,516
     - 4,039
     - 1,119,686
     - 11,912
     - 

The fetch unit alone holds 22% of the cells, five times its estimate, and the stream
ends with their FIFOs hold 3,235 registers. The lane is the one unit near its
estimate.

By kind
-------

Cells in each module as synthesized (the top-level cells in their own row):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Buffers, inverters, ties
     - AND-OR cells
     - XOR cells
     - Other logic
   * - fetch
     - 2,249
     - 0
     - 2,553
     - 3,287
     - 166
     - 3,870
   * - solver
     - 956
     - 0
     - 2,144
     - 2,090
     - 951
     - 5,198
   * - lane
     - 659
     - 0
     - 1,288
     - 1,190
     - 1,020
     - 4,375
   * - blender
     - 1,527
     - 24
     - 1,668
     - 1,498
     - 204
     - 2,285
   * - warp generator
     - 691
     - 0
     - 1,107
     - 1,036
     - 712
     - 3,033
   * - pyramid builder
     - 959
     - 0
     - 958
     - 986
     - 127
     - 1,838
   * - accumulators
     - 461
     - 0
     - 460
     - 266
     - 621
     - 1,728
   * - frame input
     - 1,373
     - 235
     - 267
     - 162
     - 14
     - 112
   * - tile input
     - 810
     - 105
     - 278
     - 205
     - 13
     - 233
   * - tile output
     - 673
     - 105
     - 179
     - 411
     - 11
     - 280
   * - frame bank wrappers
     - 528
     - 96
     - 379
     - 120
     - 4
     - 237
   * - sequencer
     - 310
     - 0
     - 284
     - 214
     - 36
     - 441
   * - result output
     - 379
     - 60
     - 134
     - 249
     - 12
     - 251
   * - lane tree
     - 234
     - 0
     - 261
     - 183
     - 0
     - 85
   * - configuration
     - 93
     - 0
     - 76
     - 56
     - 0
     - 78
   * - top level
     - 0
     - 0
     - 1,216
     - 1,455
     - 125
     - 1,243
   * - root gates and reset synchronisers
     - 10
     - 8
     - 8
     - 0
     - 0
     - 0
   * - total
     - 11,912
     - 633
     - 13,260
     - 13,408
     - 4,016
     - 25,287
   * - share of cell area
     - 52.1%
     - 1.7%
     - 7.7%
     - 13.3%
     - 5.2%
     - 20.0%

Registers are half the cell area. The kinds were decided as follows.

- Registers and clock gates are the Liberty cells with a flip-flop or latch group and
  the integrated clock-gating cells.
- Buffers, inverters and ties are the cells of one input or none. A buffer whose
  input comes from a tie cell is counted apart as a tie buffer (the 406 above).
- Multiplexer cells (``mux2``, ``mux4``) number 15 and sit in "other logic" here.
  Synthesis builds selects from AND-OR cells instead.
- AND-OR cells are those whose function has two or more product terms (``a22oi``,
  ``a221oi``). They make the FIFO read selects and the word and byte selections, and
  also the partial-product selection of the radix-4 products, so the cell type alone
  cannot split selects from arithmetic.
- XOR cells make sum bits, compares and Gray codes.
- Adders and multipliers cannot be counted by cell type: the solver's multiplier
  (``u_solver.u_mul``, 6,099 cells) holds 548 XOR cells against 1,170 AND-OR
  cells and 3,321 other gates. Arithmetic is therefore counted by structure below,
  where the logic in front of a product or sum register is that product or sum.

Registers by purpose
--------------------

Purposes come from the RTL names that the register record keeps, by patterns in the
script. Wide groups (12 bits or more) that match no pattern count as datapath state,
the rest as control state.

.. list-table::
   :header-rows: 1

   * - Purpose
     - Registers
     - Where
   * - FIFO storage
     - 2,912
     - frame input 1,072 (16 x 67), tile input and output 528 each (8 x 66), result
       264 (8 x 33), blender queues 520 (4 x 66 output, 4 x 64 old words)
   * - pipeline
     - 2,414
     - lane 659, pyramid builder 618 (odd-row delay line, half and quarter words),
       fetch 388 (head addresses, output beat), lane tree 228, warp 221, blender 169,
       solver 131
   * - datapath state
     - 1,831
     - solver 696 (cofactors, pose, parameters), blender 437, warp 306, fetch 208,
       sequencer 172
   * - word windows
     - 1,452
     - fetch: 2 banks x 6 tagged words (768 data, 108 tag), 3 row streams x 3 words
       (576)
   * - SRAM read registers (R1)
     - 640
     - ten wrappers x 64
   * - accumulators
     - 610
     - nine 48-bit sums and counts 460, warp setup sums 98, solver product sum 52
   * - control state and counters
     - 574
     - spread over all units
   * - port and skid registers
     - 498
     - frame input 201 (port 67, skid 2 x 67), tile input 198, tile output 66,
       result 33
   * - SRAM input registers
     - 442
     - pyramid builder 294 (four bank ports), blender 148
   * - FIFO pointers and reset handshake
     - 210
     - 50 to 60 in each FIFO, of which 32 are the two quiet shift registers
   * - configuration
     - 191
     - packet and active configuration 93, set snapshots 72, solver copies 23,
       blender feather 3
   * - synchronisers
     - 114
     - stream ends 104 (FIFO pointers and handshakes, frame running, tile accept),
       reset synchronisers 10
   * - clock-gate enables
     - 24
     - root and tap gate enables, ready and valid copies

Cells by structure
------------------

Every logic cell goes to the register groups, gates and SRAM pins that it feeds,
shared equally where it feeds several. Logic that reads a single FIFO or word window
and feeds no storage of that unit is that storage's read side and goes to it. The
split is exact for registers and an estimate for shared control logic, which the
equal sharing spreads over many small groups. The largest structures:

.. list-table::
   :header-rows: 1

   * - Structure
     - Registers
     - Logic cells
     - Cells
   * - fetch: reference row streams (3 x 3 words, shift and insert, 128-bit windows)
     - 713
     - 4,213
     - 4,926
   * - fetch: current-image word caches (2 x 6 tagged words, compares, victim, writes)
     - 922
     - 3,892
     - 4,814
   * - lane: stage 4 products (six products of gradient, J3 and error)
     - 210
     - 4,079
     - 4,289
   * - lane: interpolation, gradients, squares
     - 449
     - 3,812
     - 4,261
   * - solver: 26 x 26 multiplier and its 52-bit sum
     - 137
     - 3,765
     - 3,902
   * - accumulators: nine 48-bit single-cycle adders
     - 461
     - 3,096
     - 3,557
   * - frame input: FIFO 16 x 67 with word gates and read select
     - 1,160
     - 2,394
     - 3,554
   * - solver: operand normalisers (two 49-bit shifters, source selects, bit length)
     - 99
     - 3,057
     - 3,156
   * - warp: row start terms and next row
     - 180
     - 2,319
     - 2,499
   * - warp: blend setup product and sums
     - 205
     - 2,156
     - 2,361
   * - fetch: candidate and prefetch addresses, row-start prediction
     - 385
     - 1,667
     - 2,052
   * - tile input: FIFO 8 x 66
     - 602
     - 1,366
     - 1,968
   * - frame banks: addresses and selects into the SRAMs, R1 registers
     - 528
     - 1,367
     - 1,895
   * - fetch: tap byte selection and output beat
     - 121
     - 1,390
     - 1,511
   * - blender: output queue 4 x 66
     - 281
     - 1,076
     - 1,357
   * - pyramid: bank port registers
     - 298
     - 1,054
     - 1,352
   * - tile output: FIFO 8 x 66
     - 602
     - 665
     - 1,267
   * - blender: old-word queue 4 x 64
     - 284
     - 956
     - 1,240
   * - result output: FIFO 8 x 33
     - 338
     - 629
     - 967
   * - pyramid: odd-row delay line 4 x 64
     - 306
     - 579
     - 885
   * - lane tree (at one lane a second register of the lane's products)
     - 234
     - 544
     - 778
   * - tile input and frame input: skid slots and port registers
     - 421
     - 688
     - 1,109

The whole table, with the smaller structures, is in
``build/size/42bec0d/size_report.rst``. Synthesis lists the solver's two 26 x 13
partial products as its largest operators (about 11,300 um2 each), then the warp
generator's 16 x 17 setup product, the solver's two operand shifters (about 2,600 um2
each) and the 48-bit accumulator adders.

Measured changes
----------------

To calibrate the estimates, we synthesized changed copies of the exported RTL in the
same way. They are scratch measurements: none was simulated and none goes into
``rtl/``. Counts are of the unit changed, plus the top-level cells that moved with it,
because whole-design counts move by themselves: the unchanged RTL drawn with two
other synthesis seeds gave 69,031 and 69,067 cells against 68,526, and in every run
below the untouched units drifted by up to 170 cells each.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit cells saved
     - Whole design
   * - frame input FIFO 16 to 8 entries
     - 1,058 (FIFO 705, read select at the top and in the pyramid builder 353)
     - 68,526 to 67,867
   * - fetch word caches 6 to 4 entries a bank
     - 1,867 (fetch 1,196, top level 671)
     - 68,526 to 66,848
   * - tile input, tile output and result FIFOs 8 to 4 entries
     - 1,230 (FIFOs 910, output ports 320)
     - 68,526 to 67,534
   * - warp row start terms by addition instead of two 16 x 7 products
     - 304
     - 68,526 to 68,145
   * - pyramid: one full-resolution write register for both bank ports
     - 244
     - 68,526 to 68,854
   * - lane: squares formed in stage 4 instead of carried through stages 2 and 3
     - 306
     - 68,526 to 68,774
   * - core clock period doubled (no RTL change)
     - accumulators 484, whole design 507
     - 68,526 to 68,019

The last line shows that the 115 MHz clock costs little area: the design is large
by its structure, not by timing.

Causes ranked by saving
-----------------------

Savings are in synthesized cells. "Measured" is a figure from the table above;
"estimate" is ours from the structure and the RTL. A change that moves a read, a
stall or a handshake by a cycle alters the registration or blend cycle counts, so
under review finding R17 it must show that the locked cases' capture decisions keep
their margin. The last column says which changes keep every cycle.

.. list-table::
   :header-rows: 1

   * - Rank
     - Cause in the RTL
     - Cells now
     - Restructuring
     - Saving
     - Cycles kept
   * - 1
     - Fetch word caches: six tagged 64-bit words per current-image bank, each of the
       nine candidate addresses compared with every tag each cycle, data chosen by an OR
       of matches
     - 4,814, with the bank selects and tap selection about 7,700
     - four entries a bank
     - 1,870 (measured)
     - no, the victim and stall pattern changes
   * - 2
     - Fetch row streams: 3 x 3 words that shift on a pop and take a read at an index
       found by an 11-bit subtract per port and word
     - 4,926
     - ring of three words per stream, written at a slot fixed when the read issues
     - 1,200 (estimate)
     - yes
   * - 3
     - Stream-end FIFOs of 8 entries (tile input, tile output, results)
     - 4,202
     - 4 entries where the clock ratio and the 2-stage synchronisers allow; the
       result FIFO needs no throughput
     - 1,230 for all three (measured), 300 for the result FIFO alone
     - result FIFO yes, tile FIFOs no (throughput)
   * - 4
     - Blender output queue (4 x 66) in front of the 8-entry tile output FIFO
     - 1,357
     - send reads straight into the FIFO, reserving its free entries for reads in
       flight
     - 1,100 (estimate)
     - no
   * - 5
     - Frame input FIFO of 16 entries, sized for a 6-cycle pause of the pyramid
       builder at a frame start after a finished window
     - 3,554
     - 8 entries, once that pause is removed or bounded at 5 cycles
     - 1,060 (measured)
     - no
   * - 6
     - Warp blend setup: a 16 x 17 product used for 8 cycles a tile
     - 2,361
     - use the solver's multiplier, idle while a frame blends
     - 1,000 (estimate)
     - no, about 2 cycles a tile
   * - 7
     - Solver operand normalisers: two 49-bit shifters behind 14- and 9-way source
       selects
     - 3,156
     - one shifter for both operands in the cofactor and numerator steps
     - 900 (estimate)
     - no, adds solver steps
   * - 8
     - Skid slots ahead of the frame and tile input FIFOs (2 x 67, 2 x 66)
     - 1,109 with the port registers
     - take the beats in flight into the FIFO's free entries
     - 700 (estimate)
     - no, ready timing changes
   * - 9
     - Accumulators: nine single-cycle 48-bit adders built for speed
     - 3,557
     - low and high halves with a registered carry, resolved at the drain
     - 500 (estimate, bounded by the doubled-period run)
     - no, one drain cycle
   * - 10
     - Duplicated pipeline values: squares carried through two lane stages, the lane
       tree re-registering the products at one lane, two identical pyramid write
       registers, full 64-bit words in the pyramid's odd-row delay line
     - about 3,000 (lane tree 778, pyramid port registers 1,352, delay line 885)
     - form squares late, delay the 48 product inputs instead of the 228 product
       bits, share one write register, delay pair sums instead of words
     - 550 (measured, lane squares and pyramid register) and 450 (estimate)
     - yes
   * - 11
     - Warp row start terms: two 16 x 7 products per row
     - 2,499
     - add the step per row
     - 304 (measured)
     - yes
   * - 12
     - FIFO reset handshake: two 16-bit quiet shift registers per FIFO
     - about 200
     - a 5-bit count each side
     - 150 (estimate)
     - yes

Together these come to about 11,000 cells, 68,113 to about 57,000 synthesized. At
the release's ratio of 1.16 placed to synthesized cells that is about 66,000 as
placed, short of the 63,000 target (about 54,300 synthesized) and far from the aim of
55,000. The changes that keep every cycle (ranks 2, 10, 11, 12 and the result FIFO)
give only about 3,000. Reaching the target needs the fetch unit rebuilt around the
raster order of the samples rather than a tagged cache (15,189 cells now, 3,000 in
the plan), which changes its read schedule and so needs the R17 argument in full.

Not measured or not checked
---------------------------

- Cells as placed by unit were not measured. The placed figures above use the
  release's ratio and are estimates.
- The measured changes were synthesized only. None was simulated, checked for
  equivalence or for the throughput and depth bounds that the plan requires, and
  none is proposed as it stands.
- The structure split shares control logic equally between the groups it feeds. It
  is exact for registers and for logic that feeds one group, and an estimate for the
  rest. The "of them from the top level" column rests on the same cone tracing.
- The hierarchical netlist was not placed or timed beyond the synthesis estimate,
  which met the core clock with the same 0.11 ns margin as the release synthesis.
