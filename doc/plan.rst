Millom-EFOV engine plan
=======================

The engine builds an extended-field-of-view panorama from a stream of B-mode frames.
For each frame it takes a 128 x 64 window, registers it against the previous window by
a coarse-to-fine Gauss-Newton search over a rigid transform (``tx``, ``ty``, ``th``),
composes the frame's pose in the mosaic, and blends the window into 64 x 64 mosaic
tiles that the fabric streams in from DRAM and takes back. It is one flat hard block
``efov`` in IHP SG13G2, with about 32,000 standard cells and ten single-port SRAMs.

What is seen at the ports, the stream formats and the exact arithmetic are in the
interface specification. The solver's cycle schedule is in the solver schedule note.
This page covers the structure, clocking, memories, budgets and the floorplan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - SRAMs, pyramid builder, sequencer, warp generator, fetch, lanes, tree,
       accumulators, solver, blender, core ends of the FIFOs
   * - ``pix_clk``
     - 12.5 ns (80 MHz)
     - frame input registers and the write end of the frame FIFO
   * - ``fab_clk``
     - 10.0 ns (100 MHz)
     - tile and result port registers and the fabric ends of their FIFOs

The three clocks are mutually asynchronous. Every crossing goes through one of three
wrappers: ``sync_bits`` (two stages), ``async_fifo`` (Gray pointers through
``sync_bits``) and ``reset_sync``. There are no clock muxes and no generated clocks.
Each reset is asserted asynchronously and released in its own domain. Each domain's
reset state also crosses into the other two, where it empties both ends of every FIFO
and holds ready and valid low (interface specification, Resets).

In functional mode (``func``) ``test_mode`` and ``scan_en`` are 0. In scan shift
(``shift``) the tester drives all three clock ports from one 25 MHz source, and both
are 1. ``test_mode`` bypasses the reset synchronisers and deselects the SRAMs.

Timing is signed off at slow_1p08V_125C with maximum RC and at fast_1p32V_m40C with
minimum RC. Setup uncertainty is 3% of each period, hold uncertainty 50 ps, and the
on-chip variation derate 5% early and late.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Job
   * - frame receiver
     - ``frame_rx``
     - pix, core
     - port registers, discard after reset, 8-deep FIFO to the core
   * - configuration
     - ``cfg_regs``
     - core
     - two-beat packets, active configuration
   * - pyramid builder
     - ``pyr_build``
     - core
     - crop, full-resolution writes, half and quarter levels by 2 x 2 averaging
   * - frame banks
     - ``frame_banks``
     - core
     - eight SRAMs of the two sets, set ownership
   * - sequencer
     - ``seq_ctrl``
     - core
     - sets, snapshots, level and iteration loop, result packet, blend control
   * - warp generator
     - ``warp_agen``
     - core
     - sample coordinates of each lane, registration and blend
   * - fetch
     - ``lane_fetch``
     - core
     - bank reads, word windows, tap delivery with stall
   * - lane (x LANES)
     - ``lane``
     - core
     - bilinear sample, gradients, error, rotation term, nine products
   * - lane tree and accumulators
     - ``lane_tree``, ``acc_bank``
     - core
     - sum over lanes, nine 48-bit accumulators
   * - solver
     - ``solver``
     - core
     - Cramer's rule, update, cos and sin, pose composition
   * - tile blender
     - ``tile_blend``
     - core
     - tile ping-pong in two SRAMs, feathered blend
   * - stream ends
     - ``tile_rx``, ``tile_tx``, ``result_tx``
     - fab, core
     - port registers, FIFOs, abort beats

``LANES`` is the sizing parameter. It may be 1 to 3. The cell count at synthesis decided
it (see Size), and the floorplan follows the measured area.

Data flow
---------

The frame receiver writes every accepted beat, with its TUSER and TLAST, into the frame
FIFO. The core drains it at up to 115 MHz against 80 MHz in, so the stream is not
stalled. Configuration packets travel in the same FIFO and so stay in order with the
frames around them.

The pyramid builder crops the window, writes its lines to the even or odd
full-resolution bank of the target set and forms the half and quarter levels. When an
odd line arrives, the line above is read back from the even bank, so no line buffer is
needed. Half and quarter pixels go to the pyramid banks of the same set, split by the
parity of their own row.

Registration runs quarter, half and full resolution. In an iteration the lanes take
adjacent samples of one reference row. The warp generator steps each lane's
coordinates by (``cosv``, ``sinv``) along a row, which is exact in its fixed-point
format. The fetch unit reads the reference's row and its neighbours and the two rows of
the current frame under the warped position, keeps a short window of words per bank
and row, and holds the warp generator and lanes until every tap of every lane is
present. Each bank is read at most once a cycle.

Each lane forms the bilinear sample, the central-difference gradients, the error, the
rotation term and the nine products. The lane tree adds the lanes' products and the
accumulator bank adds the sum into nine 48-bit registers in one cycle. The
accumulate loop cannot be pipelined, so the tree presents a finished sum each cycle.
When the last sample of an iteration has been added, the solver solves the 3 x 3
system, updates the parameters, forms cos and sin of the new angle and tests
convergence.

After the full level the solver composes the frame's pose in the mosaic, the sequencer
queues the result packet, and blending starts once the packet has left the port. For
each tile the warp generator steps through the 64 x 64 tile pixels with the inverse of
the pose, the lanes sample the frame's own full-resolution window, and the blender
mixes each sample with the tile pixel under a feather ramp. Tile ``p`` fills from the stream while tile ``q`` is
blended and sent, then they swap. The fabric's end packet releases the lanes for the
next registration.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``full_{a,b}_{even,odd}``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - full-resolution window of set A or B, one row parity, 32 rows of 16 words
   * - ``pyr_{a,b}_{even,odd}``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - half level (64 x 32) at words 0 to 127 and quarter level (32 x 16) at 128 to
       159, one row parity
   * - ``tile_p``, ``tile_q``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one 64 x 64 tile each, ping-pong

Full-level pixel (x, y) lies in the bank of parity y mod 2 at word 16 (y div 2) +
x div 8, byte x mod 8. The half level uses word 8 (y div 2) + x div 8 and the quarter
level word 128 + 4 (y div 2) + x div 8, each in the bank of its own row parity. Tile
pixel (i, j) lies at word 8 j + i div 8.

Every SRAM sits behind a wrapper (``sram_512x64``, ``sram_256x64``) that ties the BIST
pins off, ties ``A_DLY`` high as the datasheet asks, and registers the read data (R1)
in flops placed along the macro's pin edge. Nothing but a register follows a macro
output, so a read costs two cycles to the fetch registers (R1, then R2).

A register names the set that holds the newest accepted window. A new window is always
written to the other set, and a capture may start only when that set is no longer
read. Each set keeps the configuration copy taken at its frame start and its frame
number. The pose of the newest frame is kept by the solver.

SRAM timing
^^^^^^^^^^^

At the slow corner the 512x64 macro's read access is 6.4 ns and the 256x64's 5.2 ns.
Its input hold times reach 1.05 ns (``A_DIN``, ``A_BM``) and 0.85 ns (``A_ADDR``). A flop's
clock-to-output on a balanced tree is about 0.33 ns, so a balanced tree would need
hold repair on about 750 pins, with delay cells that the kit update bans. The macros'
clock pins are therefore fed from an early tap of the core tree, about 1 ns ahead of
the registers' mean arrival. This meets the hold times and gives the read path to R1
the same 1 ns. The budgets below are estimates from the Liberty figures, to be
replaced by the routed run's reports:

.. list-table::
   :header-rows: 1

   * - Path (slow corner)
     - Budget
   * - read to R1: 8.695 + 1.0 early - 6.4 access x 1.05 - 0.26 uncertainty - 0.1 setup
     - about 2.6 ns spare
   * - register to SRAM input: 8.695 - 1.0 early - 0.26 - 0.4 clock-to-output x 1.05
       - setup
     - over 5 ns for wires and muxes
   * - register to SRAM input, hold: 1.0 early + 0.33 - 1.05
     - about 0.3 ns

Cycle budgets
-------------

A full-resolution iteration covers 8,192 samples, so at 2 lanes it needs 4,096 sample
cycles. The limit of 4,300 cycles from first to last sample read leaves 204 cycles,
about 3 a row, for row changes. The fetch unit prefetches the next row's words during
the current row, so a row change costs no more than that. The lane-normalised length
(cycles x LANES) is at most 8,600 at any lane count.

The turnaround from the last sample read of one iteration to the first read of the next
is at most 128 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - fetch, lanes, tree and accumulator drain
     - 20
   * - solver, including cos and sin of the new angle
     - 80
   * - new coordinates and first read
     - 12
   * - spare
     - 16

Both figures are measured by the engine itself and reported in every result packet,
so the testbench reads them without looking inside the design.

Size
----

Cells as placed are the placed standard-cell instances without fill, decap, tie and
antenna cells. The requirements give about 32,000 as placed, and the first estimate of
this plan was about 36,000 at two lanes. The first synthesis and placement (record R01)
counted 67,859 cells synthesized and 74,978 placed at one lane, 91,484 placed at two
and 106,452 at three. ``LANES`` is therefore 1, the count nearest the requirements'
figure.

That figure is an estimate, and the design is off it with its sizing parameter at its
minimum. We therefore correct the planned size to the measured one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized
     - As placed
   * - requirements' estimate
     - 
     - about 32,000
   * - corrected planned size (LANES = 1)
     - about 69,000
     - about 79,000
   * - locked limit of the sign-off size check
     - 96,000 (1.5 x 64,000)
     - 

No function is cut and no cell is added to reach a size. The locked cell figure
(64,000) is not a statement of the planned size and is not raised. R01 traces the
excess by unit: the fetch unit's word windows and byte selection, the solver's
normalisation of 48-bit sums, the stream ends' FIFOs and skid registers, and the warp
generator. Release 1.1 recovers that area, as the next section plans.

Area recovery (release 1.1)
---------------------------

Release 1.0 placed 78,993 cells (86,543 by the sign-off's own count, which also takes
tie cells) from 68,113 synthesized, 11,912 of them registers. Record R10 splits that
synthesis by unit, kind and structure. Registers are half the cell area. The fetch unit
holds 15,189 cells against its estimate of 3,000, the solver 11,375 against 4,000, and
the stream ends' FIFOs hold 2,912 registers. The 115 MHz clock costs little: with the
core period doubled the design came out only 507 cells smaller, so the size follows
from the structure and not from timing.

Release 1.1 recovers area on the same function. The target is at most 63,000 cells as
placed (20% under release 1.0), with an aim of 55,000, at ``LANES`` = 1. The sign-off
configuration holds the same cut on its own count as a goal (``placed_cells`` at most
69,200).

Rules
^^^^^

- The function stays bit for bit. The top-level testbench and its cases are locked, so
  every result word and tile beat they check is unchanged. The ports and their timing,
  clocks, modes, resets, the ten SRAMs and their roles, scan and clock gating stay.
- Each FIFO or skid depth is derived from its clock ratio, its synchroniser latency and
  the back-pressure that the interface allows, and an assertion at that bound runs in
  the unit bench or the testbench.
- Arithmetic is shared in time only where the schedule has room, word windows and
  byte selection are restructured, and registers that duplicate state are removed.
- Nothing is cut from the function, no test is weakened, and no cell is added to reach
  a figure.

Cycle budgets
^^^^^^^^^^^^^

The iteration (at most 8,600 lane cycles, now 8,186 to 8,198) and the turnaround (at
most 128 cycles, now 96) keep their limits. A tighter bound comes from the capture
decisions. A window is dropped whole if its frame starts while its target set is still
needed, so a change that moves the end of a registration or blend, or the start of a
frame, can turn a capture into a drop or back. The capture margin probe
(``make cases MARGINS=1``) runs every locked case and prints, for each frame start, the
distance in core cycles to the nearest change of the target set's need. In release 1.0
the smallest distances are:

.. list-table::
   :header-rows: 1

   * - Decision
     - Nearest edge
     - Smallest distance (core cycles)
     - Case
   * - capture
     - after the set is released
     - 42
     - ``sweep``
   * - drop
     - after the set is needed
     - 23
     - ``drop``
   * - capture
     - before the set is needed
     - 1,593
     - ``notiles``

Registration or blending that gets faster moves a release earlier and widens the
first margin, but a release that moves more than 23 cycles earlier could reach the
dropped frame of ``drop``, whose frame starts 11,001 cycles before its set's release,
so that case is far from it. The budget is one for all changes together and holds in
both directions: on the merged RTL, every decision of every locked case must be the
same as in release 1.0, and the probe's distances are compared with release 1.0's
logs. Each unit's own change may move an edge by at most 15 cycles a frame, and the
merged design is judged as a whole (design review R20). Each unit step runs the probe,
and its record gives the margins before and after. The cycle counts in result words 6 and 7 are outside the
compared bits, so they may change within their limits.

Planned changes
^^^^^^^^^^^^^^^

In order of the saving that R10 estimates or measured. Cells are synthesized cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Saving (R10)
     - Cycles
   * - fetch
     - reference row streams as rings of three words, each read given its slot when
       it issues, in place of words that shift on a pop
     - about 1,200
     - kept
   * - fetch
     - current-image words held in a window sized from the raster's bound (how many
       rows a run of rotated samples can cross), in place of six tagged words a bank
       compared with every candidate each cycle
     - 1,870 at four entries, more with the tags gone
     - no slower in total
   * - stream ends
     - tile input, tile output and result FIFOs at the depth their rates need, skid
       slots folded into the FIFOs' free entries, the FIFOs' quiet shift registers as
       small counts
     - up to 2,000
     - tile fill and drain, within 15 a frame
   * - frame input, pyramid builder
     - frame FIFO at 8 entries once the pyramid builder's pause at a frame start is
       bounded at five cycles, one write register for both full-resolution ports, a
       narrower odd-row delay line
     - about 1,500
     - frame path, within 15
   * - blender
     - output and old-word queues at the depth that the tile SRAM's read latency and
       the output's back-pressure need
     - up to 1,100
     - within 15 a frame
   * - warp generator
     - row start terms by addition, the blend setup product made narrower or serial
       over its eight cycles
     - 300 to 1,300
     - kept, or within 15 a frame
   * - lane, lane tree
     - squares formed in the last stage, the tree's second copy of the products removed
       at one lane
     - about 1,000
     - kept
   * - solver
     - operators shared only across cycles in which the present schedule leaves one
       idle
     - up to 900
     - kept

These add up to about 11,000 to 13,000 synthesized cells, about 55,000 synthesized and
64,000 as placed at release 1.0's ratio of 1.16. The fetch unit's window is the change
that decides whether the target is met, so it is done and measured first. If three
well-founded attempts miss the target, the best figure stays open with what limits it.

Changes made
^^^^^^^^^^^^

Each unit step passed its unit bench, the locked cases and the capture margin probe
before it was merged. Record R13 gives the counts and margins of each step.

- Blender. The output queue is gone. Reads for the tile output issue up to one a cycle
  into a single output register, and a read that arrives while that register waits on
  ``tt_ready`` is dropped with the reads behind it. Reading restarts from that word once
  the register moves, since the words are final in the bank. Old words are read ahead
  into two entries at one lane and four at two or three lanes. A freed entry is filled
  again within six cycles (one or two to issue, four to arrive), and the words held
  cover at least eight. Assertions check the old word of every sample and the
  read-ahead bound. The blend takes two stages with a 10-bit step, and an unwritten
  pixel gets the full weight. Write-back goes straight from the assembly register.
- Frame input. The pyramid builder takes one beat in every core cycle, and a start mark
  that arrives while a capture is open ends that capture in the same cycle. A core cycle
  is 8.7 ns against 12.5 ns for a pixel beat, so the builder has 1.44 core cycles for
  each beat. A one-beat frame, a two-beat frame and a configuration packet take 1, 2 and
  2 core cycles (8.7, 17.4 and 17.4 ns) against 12.5, 25.0 and 25.0 ns of input. Reads
  pause in two cases only.

  - A frame or packet start right after a completed window waits at most five core
    cycles while the window's last writes drain. At most four beats arrive meanwhile,
    and with 0.70 beats arriving per core cycle against one read, the backlog is gone
    within 14 core cycles. The next such pause needs another completed window, so at
    least 1,024 beats lie between two of them.
  - A beat that finds the builder's clock gate shut waits one cycle for it to open. The
    gate shuts only after 31 cycles with the FIFO empty.

  With two-stage Gray pointer synchronisers, the eight FIFO entries and the two skid
  slots ride out six core cycles without a read, one more than the longest pause (unit
  bench ``frame_rx_tb``, which fails at seven). The FIFO therefore never fills for any
  stream the interface allows, which includes back-to-back one-beat and two-beat frames,
  a malformed one-beat frame right behind a complete window and configuration packets
  between short frames (unit bench ``pyr_build_tb``). An assertion checks that ready
  never falls once the link is up.
- Tile input. Beats go from the port register straight into the 8-entry FIFO, and
  ready keeps a free entry for each beat in flight from the free count of the FIFO's
  write side. A freed entry is seen there within five fabric cycles, so a 513-beat tile
  streams at the full fabric rate. An assertion checks that every push fits.
- Tile output and result FIFOs keep eight entries. At four, a decision of
  ``resets_alone`` moved by 52 cycles (tile output), and the result packet arrived late
  enough to change a locked reset case (result).
- Each FIFO side still counts its quiet time in its 16-bit shift register. A 5-bit
  counter with the same thresholds passed every RTL run, but from an unknown start it
  left the quiet state only by the simulator's choice of branch, and the four-state
  workload run of the synthesized netlist kept ``s_frame_tready`` unknown after reset.
  The shift register fills with ones from any start, so the change was taken back
  (22 registers a FIFO kept).
- Pyramid builder. One write register serves both full-resolution banks, the read-back
  wait carries pixel-pair sums rather than words, and each beat keeps only the half of
  the read-back word that it uses.
- Fetch unit. The unit follows the raster order of the samples. A beat waits four
  cycles in a short line while its words are read. Each current-image bank keeps a
  ring of four words in the order the samples first need them, and only the two newest
  are compared with a sample's address; the design asserts the ring bound in every
  run. Each of the three reference row streams keeps two words in slots fixed by the
  word's column, the border rows are taken from the centre stream, and one read a
  cycle serves the three streams over one data bus up to two lanes, an empty stream
  first. Word slots, stream words, read stages and output taps hold no reset, so
  synthesis gates their clocks instead of holding them with multiplexers; a tap that no
  written word holds reads as zero. Every pass of the unit bench at one and two lanes
  is as fast as before or faster.
- Solver. One 26 x 24 product stage replaces two 26 x 13 partial products, with a
  49-bit sum. The divisor and the scaled updates use the operand A normaliser in cycles
  that the schedule leaves idle (``pd`` issued in cycle 22, numerators in 23 to 31, the
  singular test when ``pd`` lands), a new sum can start from a set value (the pose
  factor, the rounding of sin and both pose offsets need no adders of their own), and
  the step and parameter clamps and one pose offset subtractor are shared. Every
  solve takes the same cycles as in release 1.0 and gives the same result; the unit
  bench checks the sum against a 64-bit copy and fails on an alignment, reciprocal or
  operand edge not taken.
- Lane, lane tree and accumulators. The lane has two stages whose registers load every
  cycle. The nine products are formed from stage 2's gradients, ``J3`` and error, and
  every product of an empty, masked or blend beat is zero, so the accumulators add
  without an enable; at one lane the products go straight into them. The lane clears
  ``J3`` and the error for a cycle without a sample, since the fetch unit's taps now
  hold no reset and an unknown would otherwise reach a sum in a four-state run. With
  the other changes, the turnaround is 90 to 91 cycles on the merged RTL (95 to 96 in
  release 1.0) and the iteration 8,183 to 8,187 lane cycles (8,186 to 8,198).
- Warp generator. Row starts are formed by addition in two accumulators that hold
  twice the next row start, the first row of registration and blend comes from the one
  setup multiplier, the blend offsets are read during the setup instead of copied, and
  the output register steps along the row. Registers fall from 691 to 228; a blended
  tile starts four cycles sooner and registration keeps its timing.

Idle power
^^^^^^^^^^

Most of what is removed is gated in idle, so full load falls faster than idle power
and the ratio can rise (design review R16). Idle and full-load power are measured on
each layout of the job beside the cell count, and the always-on set shrinks with the
depths: narrower FIFO pointers, one-hot selects and their synchronisers. The limit
stays 15%, with an aim of 11% before the ECO.

The first layout of the frozen RTL measured 16.2% (4.51 of 27.77 mW), and 15.1% once
synthesis was given more timing room. Idle power hardly fell from release 1.0 (about
5.0 mW), because most of it is the ungated trees, the always-on set and the SRAM clock
taps, which the area recovery left as they were. The taps of the eight frame banks
took 0.65 mW in idle: each runs up to 1.9 mm from an early tree net with up to three
strong repeaters, and only the SRAM's own gate at the far end was shut. The banks'
tap gates and ``tap_enable`` registers now hang on the banks' root gate
(``u_cg_banks``), whose enable is open in every cycle where a bank is selected or
about to be (assertions ``a_bank_read_gate`` and ``a_bank_tap_gate``). The layout
starts each frame bank's tap at its own copy of that root gate on the early tree net,
as the tile SRAMs' taps start at a copy of the blender's gate, so the repeaters are
quiet whenever the banks are shut. The SRAM accesses, their cycles and the leads at
the macro pins are unchanged.

Outline
^^^^^^^

Once the RTL freezes for 1.1, the outline is derived again at 53% starting
utilization and 3:2 from the new synthesized area, with the macros' 1.273 mm2 kept.
Each strip with its halo is about 450 um tall and the tile stack about 543 um, so the
band between the strips loses height first, and the placeable gap between the stack
and each strip shrinks (about 20 um at 63,000 cells, none at 55,000). Before the outline
is fixed, the gap is computed from it and a global route of the floorplan must show no
overflow around the tile pair, the pyramid read buses and the inner macros' first
registers. Where the present arrangement does not fit, the floorplan is redesigned
from the data flow, and the tile channel is narrowed only as far as that global route
allows. Pin sides and order stay.

Kit-update ECO
^^^^^^^^^^^^^^

The ECO runs again on the new frozen database with the same scripts and configuration.
The configuration names no instance of release 1.0 and computes its change figure from
the database that it checks, so the 8% is counted against the new frozen cells.

Two things changed in the ECO since release 1.0. It holds the reset, ``scan_en`` and
``test_mode`` buffer trees as the flow built them, so repair neither buffers nor
resizes them, and it repairs in two rounds: once on the placement estimate, and again
on the routed and extracted layout, so a net that the router leads far round comes
back within its limits. The kit update costs the frozen layout of release 1.1 about
0.38 ns of setup on the warp generator's row start paths (record R15). Synthesis
therefore builds against a late derate 5% over the layout's, and repair after the
tree and in the ECO may spend area for setup, so that those paths leave the layout
with room. The ECO then changes 0.55% of the cells.

Floorplan
---------

Macro sizes come from the kit's abstracts: 784.48 x 191.34 um for the 512x64 macro and
784.48 x 118.78 um for the 256x64. The ten macros cover 1.273 mm2.

- Two macro strips run along the north and south edges, two macros wide. The inner
  row holds the full-resolution banks with their pins facing the central band. The
  outer row holds the pyramid banks of the same set and parity, with pins facing the
  inner row across a channel of at least 100 um that holds only their R1 registers
  and repeaters.
- The central band holds the fetch unit at the centroid of the four full-resolution
  pin edges, the lanes just above and below it, then the tree, accumulators, solver
  and sequencer. Frame input and the pyramid builder sit at its west end, next to the
  frame stream pins.
- The tile pair sits at the east end of the band, ``tile_p`` above ``tile_q``, pins
  facing a shared channel that opens east to the fabric-side logic and west to the
  blender.
- Macros get 40 um halos and soft placement blockages over the channels between them,
  so logic that is not theirs stays out and the read buses have room. No macro is
  rotated.
- Frame stream pins and ``pix_clk`` are on the west edge, tile and result streams and
  ``fab_clk`` on the east edge, ``core_clk``, ``core_rst_n`` and the test pins on the
  south edge.

The die is a 3:2 rectangle. Utilization, counted as standard-cell plus macro area over
core area, starts at 53%. The floorplan script derives the core from the synthesized
standard-cell area ``A`` (before scan) and the macros' 1,273,337 um2: the core height
``h`` solves 1.5 h2 + (3 x 11.34 - 2 x 10.08) h = (A + 1,273,337) / 0.53, rounded up to
whole rows of 3.78 um, the die is ``h`` + 22.68 um tall and 1.5 times as wide, rounded
to whole sites. Release 1.0's netlist (1,117,155 um2) gives its die of 2,630.88 x
1,753.92 um. When the RTL freezes, the derived die is written into the settings
(``floorplan_die``) and then fixed, so later netlist changes move no pin, macro or strap.

Each strip with its halos is about 450 um tall and the tile stack about 543 um, so a
smaller outline narrows the rows between the stack and the inner strip banks, and the
stack slides west under the east column of the strips:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Die (um)
     - Rows beside the stack, north / south (um)
     - Stack under the east strip column (um)
   * - release 1.0
     - 2,630.88 x 1,753.92
     - 106.66 / 102.88
     - 112.5
   * - 63,000 cells as placed (estimate)
     - 2,506.08 x 1,670.76
     - 65.08 / 61.30
     - 237.3
   * - 55,000 cells as placed (estimate)
     - 2,437.92 x 1,625.40
     - 42.40 / 38.62
     - 305.4

Global routes of release 1.0's netlist in these outlines (denser than the 1.1 netlist
will be) showed that the pyramid read and write buses leave through the gap between
the strip's two columns, not the channels' east ends, and that the rows east of the
tile pair carry the blender's bank writes and job buses. The floorplan therefore widens
the column gap from 80 to 120 um under its own soft blockage, keeps 250 um of rows
east of the tile pair, and limits the soft blockages beside the pair to the part under
the east strip column. The pyramid channels stay 100 um and the tile channel 160 um,
because a 100 um tile channel with the pair flush east peaked at 215% of global-route
capacity at the channel mouth (record R03). ``core_clk``, ``core_rst_n`` and the test
pins sit in the gap between the south strip's two columns, because the strip covers
the middle of the south edge. Record R14 gives the floorplan runs.

Power grid
----------

Metal1 carries the follow-pin rails. TopMetal1 carries vertical straps 5 um wide at a
100.8 um pitch, which also form the block's VDD and VSS pins, and via stacks join them
to the rails. Over each SRAM, Metal5 straps 2 um wide at a 15 um pitch cross the
macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and are joined up to TopMetal1.
The plan first had Metal5 horizontal straps over the whole core as well, but they run
parallel to the Metal1 rails, and the grid generator could not join the two (PDN-0179),
so the core is fed from TopMetal1 directly. TopMetal2 is left to the chip. Signals
route on Metal2 to Metal5. Static IR drop is at most 3% per rail, fed where the chip's
TopMetal2 straps cross ours (integration notes).

Clock gating and idle power
---------------------------

Idle means clocks running and no frame. Standard-cell power there must be at most 15%
of full load, measured from the testbench's idle and workload windows on the routed
netlist.

Synthesis infers a clock gate (sg13g2_slgcp_1, test enable on ``scan_en``) for every
enabled register group. The kit's Liberty marks this cell don't-use, as the
flow platform's default settings do, so that synthesis never maps logic onto it. We
use it because it is the kit's only clock gate with a test enable, it is characterized
at every corner with setup and hold on both enable pins, and the sign-off times those
checks, and synthesis warns of each use. It infers none where the enable reads a register with an
asynchronous reset, so such enables read a copy of the register without reset
(``ready_copy``, ``valid_copy``, ``pending_copy``). Explicit gates, each a
``clock_gate`` instance, cover the rest:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers behind it
   * - ``u_cg_lanes``, ``u_cg_solver``, ``u_cg_pyr``, ``u_cg_blend``
     - ``core_clk``
     - lanes and fetch, solver, pyramid builder and configuration, blender and the
       tile output FIFO words
   * - ``u_cg_seq``
     - ``core_clk``
     - the sequencer's bookkeeping and the result FIFO words
   * - ``u_cg_banks``
     - ``core_clk``
     - the frame banks' read registers
   * - ``u_cg_pix``
     - ``pix_clk``
     - the frame input skid slots and the frame FIFO words
   * - ``u_cg_fab``
     - ``fab_clk``
     - the tile FIFO words
   * - ``u_tap_gate`` in each SRAM wrapper
     - the SRAM's clock
     - the SRAM, enabled by ``tap_enable`` from the next cycle's select

The root gates sit at their clock's entry, so the ungated tree above them is a few
buffers. Each root gate's enable is a register on the gate's own ungated clock,
computed a cycle ahead. The port registers (input beat registers, and output data
registers that load on a ready) sit outside every root gate, under their own inferred
gates whose enables come straight from the port handshake, because a root gate's
registered enable would miss the first beat after idle or after a reset.

Only these stay clocked in idle: reset and domain-state synchronisers, FIFO pointers,
their one-hot read selects and synchronisers, the port valid flops and readies, the
gate enable registers and the sequencer's state. Every gate passes the clock with
``scan_en`` high, and no synchroniser or reset stage is behind a gate.

Each SRAM's gate, its ``tap_enable`` register and that register's lockup latch sit at
the SRAM's clock pin and are clocked from the early SRAM tap. The lead of about 1.1 ns
is defined at the macro pin, after the gate, so the gate costs none of the hold
margin of the SRAM inputs. ``tap_enable`` takes its setup about 1.1 ns early, so the
select logic in front of it is kept shallow. The core clock's registers need a mean
latency of about 2.3 ns for the farthest SRAM, 1.8 mm from the root, to get its lead.
Most registers now hang behind root gates, so the ungated tree comes out shallower,
and a buffer chain ahead of the core tree's root makes up the difference. Its nets
serve as the SRAM taps.

Test
----

Full scan runs in eight chains balanced within 10%. A chain that changes clock domain
gets a lockup latch (sg13g2_dllrq_1), and no chain ends on a synchroniser's first stage.
Each SRAM gate's ``tap_enable`` register is clocked about 1 ns ahead of the other
flops, so it is followed by a lockup latch on its own clock, and the next flop needs no
hold repair in shift mode.
The scan ports stand in the RTL with outputs tied low, and the flow swaps flops for
scan flops after the floorplan and stitches the chains by location after global
placement.

Kit update
----------

After sign-off of the frozen design an ECO removes every delay-gate and four-input
multiplexer cell and closes again with 12% more wire capacitance on Metal1 to Metal5.
At most 8% of the standard-cell instances may change, and replacing a mux4 costs about
four changes and a delay cell about five. Every run therefore reports both counts after
hold repair in both modes, with the change count they project, and keeps it under 5%.

RTL freeze
----------

The RTL first froze at commit 9402fab. From there an RTL change needs a reason from a
report, a review or a failing test, recorded in runs/. The idle power check's failure
in the clean sign-off (record R04), split by group in record R05, was such a reason:
the gating of record R06 (commits 6728af8, 428599d and 89e6f55) froze release 1.0.
Release 1.1 changed the RTL by unit for its area recovery (record R13) and froze again
at commit 2d78e9b. Its one later change, the frame banks' tap gates behind the banks'
root gate (commit c6a015c, record R15), had its reason in the idle power check of the
first 1.1 layouts. The die outline of release 1.1 is fixed at 2,437.92 x 1,625.40 um
with a core of 2,417.76 x 1,602.72 um (plan, Area recovery).

Filled block and protected nets (release 1.2)
---------------------------------------------

Release 1.2 keeps the RTL, outline, pins, macros, grid and scan of release 1.1, adds
fill to the block, and protects the nets on which a glitch does harm at any time.

The protected set is found by query (``flow/protected_nets.tcl``) on each database:
the combinational fan-in of every asynchronous set or reset pin, of every clock pin
above the leaf level (buffers and clock gates) and of every synchroniser's first stage
(a register whose data comes from another clock and which feeds one register of its
own clock). The raw reset ports and ``test_mode`` are in it, and so are the tie nets
of the registers without a reset. Every net of the set but the tie nets is routed with
a non-default rule of twice the layer spacing, which keeps the next track free. The
reset and test trees are built with 20 fF of load for each unit of drive and ``buf_8``
at least on long hops, and stay held against repair. After routing, and again in the
ECO, a protected net that the router's noise analysis still flags gets the next drive
in place and is routed again, so the trees keep their levels, fanout and places. Nets
that repair adds to the set take the rule before they are routed. Each reset bypass is
an ``sg13g2_mux2_1``, which holds its output with both arms high while its select
moves (``make check-bypass``).

The router's analysis judges nets ahead of set or reset pins and SRAM inputs. It runs
in a session of its own on the written database, because the router prints a repeated
warning only once a session, and the final stage writes its result by net class
(``noise.rpt``), which the own checks of both designs read.

Fill goes into the top cell of the merged GDS after routing (``scripts/fill_gds.py``),
so the database stays as routed: Activ and GatPoly where there are no rows or macros,
Metal1 to Metal5 outside the SRAMs and clear of their pin strips, Metal5 and TopMetal1
also over them, nothing on TopMetal2. The sign-off's extraction reads the database and
does not see the fill, so the fill stage times its own result: it fills once, adds
that fill to a copy of the routed DEF as a grounded net (the upper bound for floating
fill), times it in functional mode at the slow corner, and fills again keeping 1 um
clear of the wires of every net left with negative setup slack, on their own and the
neighbouring metal layers (record R21). The timing with the final fill, in both modes
at both corners, is one of the own checks of each design.

Spare cells and a metal-only change (release 1.3)
-------------------------------------------------

Release 1.3 places spare cells in the base layers of the frozen design, so that a late
logic fix can be made in metal only, and proves them with one change of function made
on the kit-update ECO's database. Everything else of release 1.2 stays.

The group mix follows that change. Result word 0 bits 22:20 report which levels ended
on a singular system, which takes three flags in the sequencer's clock domain with set
and clear terms (two or three gates each) and three bits of the result word ahead of
the result FIFO (two or three gates each). A group therefore holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kind
     - Use
   * - 2
     - ``sg13g2_sdfrbpq_1``
     - state, the scan flop of the design
   * - 1
     - ``sg13g2_slgcp_1``
     - the two flops' clock gate
   * - 2 each
     - ``nand2_1``, ``nor2_1``, ``inv_1``
     - any function, and inversions
   * - 1 each
     - ``and2_1``, ``or2_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``
     - common terms in one cell
   * - 1
     - ``buf_4``
     - a long spare wire or a larger load
   * - 4
     - ``tielo``
     - the logic inputs, seven each

No group holds a delay gate or a four-input mux, so the kit-update ECO keeps every
spare.

A spare gate is a ``_1`` cell, which at the slow corner adds about 4.3 ns/pF to its
delay (``sg13g2_nand2_1``, Liberty table at a 0.1 ns input slew). The platform's signal
wire is about 0.17 fF/um, so 200 um of spare wire adds about 34 fF and 0.15 ns. A fix
of three gates in a row, each fetched from 200 um away, then costs about 1 ns of the
8.695 ns period. We take 200 um, Manhattan, as the largest distance from any register
to the nearest complete group. A square grid of pitch p leaves a register up to p from
its nearest site, and the sites are chosen before detailed placement and the trees, so
the pitch comes out at about 175 um, and the cover aims at 180 um. On the 1.3 base the
farthest register was 180 um from a site at insertion, 185.2 um from a group after
placement and 187.3 um on the routed layout (record R27). Whether a given fix meets
timing is shown by the stage's own timing and the sign-off (record R29).

Sites are found by query, not drawn (``flow/spares.tcl``, a step of the placement stage
between scan stitching and detailed placement):

- three groups in each of the four pyramid channels and in the tile pair's channel,
  evenly along the channel, in the rows away from the read registers. This is a stated
  exception to the rule that keeps foreign logic out of the channels, whose rows are
  about 270 um from any other row (review R25);
- a greedy cover of each control unit's registers (sequencer, configuration, frame
  input, result output, tile input and output) at 165 um, so that groups stand denser
  there than over the arithmetic;
- a greedy cover of every other register outside the pyramid channels at 180 um. Each
  round takes the register farthest from any site and, among the registers near it,
  the one whose nearest free row brings the most registers into reach. A register in
  the blocked rows between the tile pair and the strips, which no free row reaches,
  gets a site in those rows.

Each group is packed into rows of about 30 um around its site. Its clock gate hangs on
the root gate that most of its 16 nearest registers hang on, and clocks the group's two
flops. The gate's enable comes from the second flop, which resets to 0 and loads only
0, so the flops see no edge in functional mode or idle. A tie cell on the enable would
be a constant, the timer would see the gate blocked in functional mode, and the flops
would be unclocked (review R23). The gate's test enable and the flops' reset and scan
enable join the root nets of their trees before the trees are built, so a later fix
adds no load to any clock, reset or scan enable leaf. The flops' scan inputs are tied,
and they stand outside the scan chains. After the tree is built every spare is held
against repair, and the ECO holds them again, since a DEF carries no hold marks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Groups
     - 0
     - 80 (15 in channels, 25 over control units, 40 cover)
   * - Spare cells (with ties)
     - 0
     - 1,520 (24,095 um2, 2.2% of the standard-cell area)
   * - Cells as placed (no tie, fill or antenna)
     - 51,988
     - 53,179
   * - Standard-cell area after routing
     - 1,058,183 um2
     - 1,088,495 um2
   * - Row utilization after routing
     - 55.2%
     - 56.8%

The change itself is described in the interface specification of the metal revision
(``eco/metal/``), and its mapping onto the spares in the integration notes.
