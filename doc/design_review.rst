Design review
=============

The plan was reviewed before the RTL by readers who had only the requirements and the
plan, each working concrete cases through it. Every finding below was fixed in the
plan or the specification before the affected unit was written. The last column names
the testbench run (``+test=NAME``) or flow run that covers the case. Cases C1 to C5
come from a second review of the plan, and R11 to R14 from a review of the idle power
plan. R15 to R18 come from the review of the area recovery plan of release 1.1, and R19
to R26 from a review of the same plan by a reader who had only the requirements and
the plan; where a finding is still being worked, its last column says what will cover
it. R27 to R30 come from a review of the plan for the filled, protected block of release
1.2, and R31 from the timing with fill of the 1.2 candidate (record R20), fixed in the
fill stage after it was measured. R33 to R35 come from a read of release 1.2 (record
R26), and R36 to R39 from a review of the plan for the spare cells and the metal
revision of release 1.3. R40 to R43 come from a review of the plan for the idle power
recovery and base fixes of release 1.4. Cases S1 and S2 come from our own check of
the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dropped window lets roles toggle anyway, so the next window overwrites the
       newest good frame and the following registration uses a stale reference.
     - high
     - A register names the newest accepted set. A capture always targets the other
       set and the register toggles only when a capture completes.
     - ``drop``
   * - R2
     - A reset of one domain leaves the other end of a FIFO with stale pointers. Stale
       beats are replayed, ready rises while the core is in reset, and a tile leaves
       without a header.
     - high
     - Each domain's reset state is synchronised into the others. Both FIFO ends are
       held empty while either side is in reset, ready and valid stay low until both
       sides are out, receivers discard to the next start mark or header, and the
       minimum reset length covers all of it (interface specification, Resets).
     - ``resets_alone``, ``resets_together``, ``resets_abort``
   * - R3
     - SRAM input hold times of up to 1.05 ns at the slow corner would be met with
       about 1,500 delay cells, which the kit update bans.
     - high
     - The SRAM clock pins are fed about 1 ns early from the core tree.
     - clock tree and hold reports of the first routed run (runs/)
   * - R4
     - Counting banned cells at synthesis misses the delay cells that hold repair adds
       after the clock tree in both modes.
     - high
     - Every run reports mux4 and delay-cell counts after post-route hold repair, with
       the projected ECO change count, kept under 5%.
     - runs/ table, banned-cell columns
   * - R5
     - A configuration packet between frames changes the iteration count of a frame
       still being registered, its blend geometry and its result packet.
     - medium
     - A window copies the active configuration into its set at its frame start.
       Registration, blending and the result use only that copy.
     - ``config_between``
   * - R6
     - An LDL^T solver with three dependent reciprocals needs about 144 turnaround
       cycles against 128.
     - medium
     - Cramer's rule with one reciprocal of the determinant on one shared multiplier,
       with a budget of 20 drain, 80 solver, 12 restart and 16 spare cycles.
     - ``FIGURE turnaround_cycles`` in every registering run, locked goal
   * - R7
     - No unit forms the mosaic pose, and a small-angle rotation misplaces blended
       pixels by 3.6 px at 60 degrees.
     - medium
     - The solver composes the pose after registration and keeps the rotation as a
       renormalised (C, S) pair. The result leaves before any tile of the frame is
       accepted.
     - ``sweep``; the order of result and tiles by ``port_rules_tb`` cases 2A to 2C
       (record R39)
   * - R8
     - One-directional texture gives an unbounded update, and a coordinate that wraps
       unmasks far samples.
     - medium
     - A ratio test marks the system singular and ends the level without update.
       Updates and parameters are clamped and coordinates are 32 bits wide, so an
       overflow masks the sample.
     - ``texture``
   * - R9
     - The lane count and floorplan rest on an estimate 4,000 cells from the target.
     - medium
     - Cells as placed are counted without fill, decap, tie and antenna cells. LANES
       is chosen by the count at synthesis and the floorplan follows the measured area.
     - first synthesis at LANES 1, 2 and 3 (runs/)
   * - R10
     - 10 um halos and a 50 um pyramid channel overflow global routing at the strip
       ends.
     - medium
     - 40 um halos, pyramid channels of at least 80 um with soft blockages, and a
       global route of the floorplan before it is kept.
     - first global route of the floorplan (runs/)
   * - C1
     - Feathering into a never-written mosaic pixel darkens the window edge (200 at
       weight 1/8 over 0 gives 25), and the edge is never revisited.
     - medium
     - Tile value 0 means never written. A sample over 0 is stored unweighted, and
       every blended pixel is clamped to 1 to 255.
     - ``workload`` (first frame into an empty mosaic)
   * - C2
     - Nothing tells the engine when a frame's last tile has come, so a gap in the tile
       stream or a frame with no tiles either blends stale tiles or holds the lanes.
     - medium
     - Results and tile headers carry the frame number. The fabric ends each frame,
       also one with no tiles, with an end packet. A fabric reset also ends it.
     - ``notiles``
   * - C3
     - The first configuration packet after a reset is discarded by the "wait for
       frame start" rule, and a packet cut by a reset cannot be told from a new one.
     - medium
     - The first beat of a packet carries both TUSER bits, later beats only bit 1.
       After a reset the receiver resumes at any beat with TUSER bit 0.
     - ``resets_alone`` (configuration as first traffic after each reset)
   * - C4
     - A core reset alone withdraws TVALID of an offered beat and leaves an open
       packet towards a fabric that was not reset.
     - medium
     - The fabric side holds an offered beat until accepted, then closes an open
       packet with an abort beat before new traffic.
     - ``resets_abort``
   * - C5
     - At large mosaic angles a lane pair's bilinear taps span two rows and two words
       each, so the fetch budget of one new word per row every four cycles cannot
       feed blending.
     - medium
     - The fetch unit holds the warp generator and the lanes until every tap of every
       lane is present.
     - ``sweep`` (tiles at about 45, 90 and 180 degrees)
   * - S1
     - Central differences give twice the gradient, the rotation term is four times
       the derivative and the error carries four fraction bits. Scaling the solution
       as if they were unit terms halves every Gauss-Newton step, so the error only
       halves per iteration.
     - medium
     - The final shifts carry the factors (E + 5 for translations, E + 14 - k for the
       rotation), so each iteration takes a full step.
     - model self-test on a known motion; ``workload``
   * - S2
     - The rotation term is up to 100 times the translation terms, so one common
       exponent over all nine sums leaves H11 with a few bits.
     - medium
     - The rotation row and column are pre-scaled by 2^-k per level before the common
       exponent.
     - model self-test; ``texture``
   * - R11
     - A port register behind a root gate, whose enable is registered a cycle
       ahead, gets no edge in the cycle that the first frame start, tile header or
       ready after idle or after a reset arrives, so that beat is lost or replaced.
     - high
     - Port registers sit outside every root gate, each under its own gate enabled
       straight from the port handshake. Root gates cover only what follows the
       port register.
     - ``workload`` (a sixth frame and its tiles after the idle window, each output
       ready held low for 4 us), ``resets_alone`` (a frame start and a
       configuration offered in the first cycle after a pixel and a core reset, a
       tile offered again at once after a fabric reset)
   * - R12
     - A clock gate in series on an SRAM's early tap adds about 0.3 ns, which the
       hold margin of the SRAM inputs (about 0.3 ns) cannot spare, so hold repair
       would put delay cells on up to 1,366 SRAM input pins.
     - high
     - The lead is defined at the macro clock pin, after the gate, and the tree
       takes the tap one gate delay earlier. Delay cells on SRAM input nets are
       counted in every run and may not rise.
     - the clock check (SRAM lead and delay cells on SRAM inputs, sign-off run of
       the final layout), the lead of each SRAM in the post-route report at both
       corners
   * - R13
     - The corrected size looks like a relaxed target, since the requirements ask
       for about 32,000 cells as placed and the design has about 79,000.
     - answered
     - The requirements' figure is an estimate and the design is off it with its
       sizing parameter at the minimum. The planned size is corrected to the
       measured one, no function is cut or padded, and the locked cell figure is
       not raised (plan, Size).
     - the size check of every sign-off run, record R01
   * - R14
     - Enable registers clocked early from the SRAM taps are followed, when chains
       are stitched by location, by a leaf flop whose scan input then changes about
       1.6 ns before it samples, so shift hold needs delay cells.
     - low
     - Each SRAM gate's enable register is followed in its chain by a lockup latch on
       its own clock. The root gates' enable registers hang on the balanced tree and
       need none.
     - shift-mode hold at both corners and the delay cells on scan paths (clock
       check), the scan flush through all eight chains
   * - R15
     - A 3:2 outline at 53% from a 20% smaller netlist loses height in the band between
       the strips: the placeable gap between the tile stack (about 543 um) and each
       strip (about 450 um with its halo) falls from about 65 um to about 20 um at
       63,000 cells and to none at 55,000, under the pyramid read buses.
     - high at the aim, medium at the target
     - The gap is computed from the new outline and a global route of the floorplan
       must show no overflow around the stack before the outline is fixed; otherwise
       the floorplan is redesigned from the data flow (plan, Area recovery, Outline).
     - the floorplan's global-route runs and gap figures (record R14); measured
       on the derived outlines, the rows beside the stack are 65 um at 63,000 cells
       and 39 um at 55,000, about 40 um more than this finding estimates
   * - R16
     - What the recovery removes is mostly gated in idle, so full load falls faster
       than idle power: with idle near 6 mW and full load down to about 40 mW the
       ratio reaches 15%.
     - medium
     - Idle and full-load power recorded with each layout of the job, the always-on
       set shrunk with the depths, aim 11% before the ECO.
     - the idle power check on each layout of the job and on the ECO (open)
   * - R17
     - Sharing the solver's normalisation over the nine sums adds 9 cycles a turn,
       about 108 a frame, and a window that arrives in those cycles is dropped where
       release 1.0 captured it, so the results differ from the locked vectors.
     - medium
     - A change that alters registration or blend cycle counts states them against
       the measured capture margins (plan, Cycle budgets); otherwise sharing uses only
       idle slots.
     - the capture margin probe (``make cases MARGINS=1``) and the locked cases on
       each step
   * - R18
     - A frozen table that names release 1.0's cells, or an 8% written as a count of
       its cells, would fail or loosen on the new database.
     - checked, no fault
     - The ECO configuration names no instance and computes its change figure from
       the database it checks.
     - the ECO sign-off on the new frozen database (open)
   * - R19
     - The planned savings add up to 9,870 to 10,870 synthesized cells, about 66,400
       to 67,600 as placed at release 1.0's ratio of 1.16, which misses 63,000.
       Placement adds about 3,760 cells that no change addresses.
     - high
     - The fetch unit is rebuilt around the raster's bound rather than trimmed, which
       R10 puts at 7,000 cells or more, and every step records synthesized and placed
       counts.
     - synthesized count of each step, cells as placed of the 1.1 layout (open)
   * - R20
     - Budgets of 15 cycles given to each unit add up: stream ends, blender and warp
       generator together move a release by 45 cycles, past the 42 of ``sweep``, and
       a release that moves more than 23 cycles earlier is not shown safe for the one
       dropped frame.
     - high
     - One cumulative, two-sided budget against release 1.0 on the merged design:
       every decision of every locked case unchanged, and each decision's distance to
       its nearest edge compared with release 1.0 (plan, Cycle budgets).
     - the capture margin probe on the merged RTL, against release 1.0's logs (open)
   * - R21
     - At a pose near 90 degrees each bank changes row every two samples and, with
       three cycles from issue to data, four current-image words a bank give only 0.8
       samples a cycle, about 770 cycles a frame more in blending. The locked cases
       may not reach it.
     - medium
     - The current-image storage is derived from the worst angle and sub-word offset,
       with an assertion at the bound.
     - a fetch unit bench over poses 0 to 360 degrees, including 90 and 180, at
       every sub-word offset, comparing cycles with release 1.0 (open)
   * - R22
     - A tile input FIFO shallower than its round trip (about 7.5 to 9.5 beats at 100
       MHz) slows the tile fill, and a shallow tile output FIFO passes a long fabric
       stall back to the blender, moving the end of blending.
     - medium
     - Depths at least the round trip where the full rate is needed, and a written
       cost for any shallower output FIFO.
     - the FIFO unit benches at 100 and 115 MHz with swept phases and long stalls,
       and the margin probe (open)
   * - R23
     - Eight frame FIFO entries against 5 to 7 beats in flight plus a five-cycle pause
       (3.5 beats) can lower tready within a frame, against the rule that the frame
       stream is never stalled.
     - medium
     - A written worst-case derivation of the frame FIFO depth, with an assertion.
     - the frame input unit bench with swept phases and the pause at its bound (open)
   * - R24
     - Removing registers that duplicate state would remove ``ready_copy``,
       ``valid_copy`` and ``pending_copy``, which exist only so that synthesis can
       gate the groups behind them, and idle power would rise.
     - medium
     - Those copies are not duplicates in the sense of the plan and stay.
     - the clock gate count of each synthesis and the idle power check (open)
   * - R25
     - With full load falling by a fifth and idle by little, the limit of 15% holds
       only if release 1.0's ratio was at most about 12.6%.
     - medium
     - Release 1.0 measured 10.1% and 10.3% (record R09). Idle and full load are
       recorded with each layout.
     - the idle power check on each layout of the job (open)
   * - R26
     - The ECO's 8% falls with the cell count (6,319 to 5,040 changes at 63,000) while
       delay and mux4 cells do not scale, and shared operators can add four-input
       selects.
     - medium
     - Each step records delay and mux4 cells and the change they project against
       the new count, kept under 5%.
     - the clock check's projected change on the 1.1 layout (open)
   * - R27
     - Fill kept off the macros and halos can't meet the global minimums: Activ fill
       has only the halos, channels and core margin (rows hold logic or fill cells
       everywhere else), the SRAMs draw no Metal5, and an 800 um window at a strip
       edge is about half SRAM.
     - high
     - Each global density and worst window is computed from 1.1's GDS, with the SRAMs
       as the sign-off sees them, before the pattern is chosen. The halos are filled
       on every layer, metal clear of each SRAM's pin strip, and Metal5 and TopMetal1
       also over the SRAMs.
     - record R18 (1.1 figures), the density configurations of both designs
   * - R28
     - Nets that a glitch upsets at any time lay outside the protected set:
       ``test_mode`` selects each reset bypass mux with both arms high, and a glitch
       captured at a synchroniser's first stage (a Gray pointer bit) makes the core
       read words never written.
     - medium
     - The protected set is the fan-in of every asynchronous set or reset pin, clock
       pin above the leaf level and synchroniser first stage, by query, with the
       ports and ``test_mode`` included. The bypass cell is shown not to glitch.
     - ``flow/protected_nets.tcl``, the noise check (``make checks``,
       ``make eco-checks``), ``make check-bypass``
   * - R29
     - The kit-update ECO drops the protection: its DEF keeps non-default rules but no
       hold marks, so a reset net near its slew limit may be buffered, and the new net
       gets the default rule unjudged.
     - medium
     - The ECO finds the set again by the same query, holds the trees to sizing in
       place, gives new nets of the set the same rule, and runs the same noise report
       as one of its own checks.
     - ``eco/protect.tcl``, ``eco/quiet.tcl``, ``make eco-check-noise``
   * - R30
     - The ECO places and resizes cells where fill was, and their Metal1 pins meet the
       fill left there.
     - medium
     - Fill lives in the GDS's top cell only. The ECO reads the unfilled database,
       takes out the fill cells before its first edit, places them again at the end,
       and its GDS is filled anew.
     - the ECO sign-off's routing, drc and slack checks on the filled ECO layout
   * - R31
     - The sign-off's extraction reads the database, which holds no fill, so the load
       that fill adds is timed nowhere: with the fill as a grounded net the ECO's
       paths into ``u_banks.u_pyr_a_odd`` lose about 0.5 ns and miss by 0.260 ns.
     - high
     - The fill stage times a first fill as a grounded net and keeps the final fill
       1 um clear of every net left with negative slack, on its own and the
       neighbouring layers. The timing with the final fill is an own check of both
       designs.
     - record R21, ``make fill-timing`` and ``make fill-timing-eco`` in ``make checks``
       and ``make eco-checks``
   * - R32
     - A timing model written with several corners loaded takes the slow delays, so
       a fast model could hide hold misses at the chip, and the hand-off check only
       compared ports. The kit's antenna deck also takes any diffusion as protection,
       even one joined only by a higher metal.
     - medium
     - Each model is written in a session of its own corner (since release 1.0). The
       hand-off check now holds every delay table to the order fast, typical, slow,
       and a stricter copy of the antenna deck, which takes only a diode, runs on
       both filled layouts.
     - record R23, ``make handoff``, ``make handoff-check-bad``, ``make
       antenna-strict``, ``make antenna-strict-eco``, ``make antenna-strict-bad``
   * - R33
     - The fill keep-out lists ``scan_en`` and ``test_mode`` from their port slack
       (-7.08 ns), which no timed path shows because case analysis holds both in
       functional mode, so fill is kept off 32 wire boxes that no path needs clear.
     - low
     - Drivers that case analysis holds at a constant are left out of the list. On
       both 1.2 layouts exactly these two nets leave it and none joins.
     - record R26, ``scripts/fill_keepout.tcl`` in the fill stage of both designs
   * - R34
     - The router's noise analysis judges only nets ahead of set and reset pins and
       SRAM inputs, so the clock and crossing nets of the protected set had no bound.
       Measured, the worst are 0.142 and 0.031 of the supply, but a tie net of a
       scan lockup latch on the ECO, 715 um from its tie cell, reads 0.513.
     - medium
     - Coupling over wire and pin capacitance is bounded for every net by class from
       the sign-off's parasitics, failing on a clock or crossing net over half the
       supply. The long tie nets are judged by the router with their driver and not
       flagged. The cure, each lockup latch's tie cell beside it, was not applied in
       the 1.3 base layout, whose frozen design reads 0.658 on such a net; it stays
       open for the next base layout.
     - records R26 and R31, ``make noise-bound``, ``make noise-bound-eco``, ``make
       noise-bound-metal``, ``make noise-bound-bad``
   * - R35
     - The ECO's Metal3 window at (400,400)-(1200,1200) um keeps 0.65 points over
       its 25% floor, and no own check printed each layer's worst window, so a
       change there (such as the metal revision's new fill) could pass under the
       floor unseen until the density sign-off.
     - low
     - An own report gives the lowest and highest window of every layer on the
       deck's grid and every layer in that window, for any filled GDS.
     - record R26, ``make density-windows``, ``make density-windows-eco``, ``make
       density-windows-bad``
   * - R36
     - Spare flops with tied clock pins are unclocked registers, which the sign-off's
       ``constrained`` check fails, and a later fix that wires a used flop to an
       existing clock, reset or scan enable leaf adds a load to a leaf built up to the
       kit's fanout limit of 8.
     - high
     - Each group's clock gate is a sink of the nearest root gate's tree and clocks
       the group's two flops. Its enable comes from the group's second flop, which
       resets to 0 and loads 0, because a tie cell there is a constant and leaves the
       flops unclocked in functional mode. The gate's test enable and the flops'
       reset and scan enable join the root nets of their trees before the trees are
       built, and a fix drives the gate's enable.
     - the ``constrained`` and ``electrical`` checks of all three designs, the
       crossings check (a spare flop reset from another clock's tree failed it once,
       record R27), idle power with the spares in
   * - R37
     - The metal revision's bench fails on the locked cases, because three packets
       report a singular system with word 0 fully compared (``texture`` frames 2 and
       3, ``settings`` frame 5).
     - medium
     - The revision's copy writes every case's expected files again with the
       patched model, and the locked originals stay in the base.
     - ``make metal-cases`` (record R25), the metal design's sign-off bench
   * - R38
     - The channels between each strip's pyramid and full-resolution banks hold the
       pyramid's first read registers in about 20 um of rows, about 270 um from any
       other row, so a uniform grid misses them and the reach passes 200 um.
     - medium
     - Three groups in each of the four pyramid channels and in the tile pair's
       channel, a stated exception to the channel rule. The reach check reports
       channel flops apart.
     - ``make check-spares`` on the frozen layout (record R27)
   * - R39
     - Fill patched only along the metal revision's new wires stays in the path of
       neighbours that the router rewired, which gives fill spacing markers, a fill
       shape bridging two wires, or timing with the wrong fill.
     - medium
     - Every metal layer is filled again from the revision's unfilled GDS with the
       kit-update ECO's keep-out, and the fill below Metal1 is the ECO's.
     - the metal design's ``drc``, ``lvs`` and density runs, its timing with fill and
       its base-layer compare (record R29)
   * - R40
     - A FIFO pointer behind a gate opened only by push keeps its value when one
       side's reset pulses alone, since its clears come from the quiet count and the
       peer-alive synchroniser, so the core replays stale words and the four-state
       reset run fails on ``s_frame_tready``. The read side's pop reads the
       synchronised write pointer, so no enable free of synchroniser outputs exists
       there.
     - high
     - A gate's enable is the OR of every term that changes its registers, clears
       included, a register whose change needs a synchroniser's output stays ungated,
       and each new enable has an assertion not disabled by either reset. Release 1.4
       gates no always-on register: its idle power work is in the layout (record R32),
       and the RTL is 1.3's.
     - not applied in 1.4 (no RTL change); the rule stands for any later gating, with
       the bench's reset-alone cases and the four-state reset run
   * - R41
     - One 50 um limit on every tie net fails for reasons unrelated to the lockup
       latches, because the tie cells of the SRAMs' test and delay pins must cross the
       halo, and a short reset tie net still reads 0.548 of the supply.
     - medium
     - 50 um for tie nets to standard-cell pins, the 40 um halo plus 30 um for tie
       nets to SRAM pins, listed apart, and the tie-net class's noise bound reported
       on every design.
     - record R33, ``make check-ties``, ``make eco-check-ties``, ``make
       metal-check-ties`` and their ``-bad`` targets, ``make noise-bound`` on the
       three designs
   * - R42
     - The buffer chain ahead of the core root gives the farthest SRAM its lead; one
       buffer less fails hold on that bank, and repairing it would take the ECO over
       8%, so the chain is not idle power to recover.
     - medium
     - The chain stays, its length set by the farthest SRAM lead at both corners on
       every trial.
     - hold at both corners after every trial that reached routing (record R32), the
       SRAM lead figures in the integration notes
   * - R43
     - A wider fill keep-out uses up the density margin of the ECO's Metal3 window
       at (400,400)-(1200,1200) um, fill added back there slows nets judged on the
       first fill, the metal revision refilled with the ECO's list, and the idle cut
       was stated as if a tree saving left full load unchanged.
     - high
     - Setup is won in the base on the tap enables before any net joins a keep-out,
       each design computes its own keep-out from its own first fill, timing with fill
       and every window are measured on the final fill, and the cut is stated as
       (idle - 0.11 x full load) / 0.89.
     - records R32, R34 and R37 (the metal revision), ``make fill-timing``, ``make
       fill-timing-eco``, ``make fill-timing-metal``, the density windows of the three
       designs
