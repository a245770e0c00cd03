Design review
=============

The plan was reviewed before the RTL by readers who had only the requirements and the
plan, each working concrete cases through it. Every finding below was fixed in the
plan or the specification before the affected unit was written. The last column names
the testbench run (``+test=NAME``) or flow run that covers the case. Cases C1 to C5
come from a second review of the plan, and R11 to R14 from a review of the idle power
plan. Cases S1 and S2 come from our own check of the
arithmetic.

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
     - ``sweep``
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
