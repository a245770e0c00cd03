R15: layouts of the release 1.1 RTL
===================================

The first layout of the frozen RTL of release 1.1 (flow run ``main`` in a clean
checkout of commit 4e71a96, the RTL of 2d78e9b) met setup and hold in the flow's own
reports, but left the kit-update ECO short of setup and idle power over its limit.
Both were mended in two steps, each judged on a whole run to GDS with the ECO and the
project's own checks. Every run below used 8 threads, and the same commit gave the
same layout twice (``cb179ce`` in a worktree and in the clean checkout).

.. list-table::
   :header-rows: 1

   * - Figure
     - 4e71a96
     - cb179ce
     - c6a015c
   * - Synthesized cells
     - 47,016
     - 45,969
     - 45,913
   * - Cells as placed
     - 52,976
     - 51,948
     - 51,862
   * - Setup after routing, slow (ns)
     - +0.056
     - +0.331
     - +0.262
   * - Hold after routing, fast (ns)
     - +0.053
     - +0.061
     - +0.062
   * - ECO setup, kit update, before and after repair (ns)
     - -0.349, -0.210
     - +0.031, +0.058
     - -0.117, +0.049
   * - ECO cells changed
     - 1.36% (check failed)
     - 0.57%
     - 0.46%
   * - Idle over full load (mW)
     - 4.511 of 27.768, 16.2%
     - 4.092 of 27.184, 15.1%
     - 3.568 of 27.752, 12.9%
   * - Flops clocked in idle
     - 245
     - 245
     - 237

Setup and hold are the flow's post-route figures (``post_route_timing.rpt``), the ECO
figures the ECO's own timing under the kit update's extraction (``eco.rpt``), and
power the idle power check (``make checks``, typical corner, extracted parasitics).

Timing room for the ECO
-----------------------

The worst paths of every stage ran from the blender's slot select and the solver's
pose through the warp generator's setup multiplier into its row start accumulators
(``u_warp_agen.acc_x`` and ``acc_y``)::

    Startpoint: u_tile_blend.proc_slot$_DFFE_PP0P_
    Endpoint: u_warp_agen.acc_x[48]$_DFFE_PP0P_
              10.92   data arrival time
              10.97   data required time
               0.06   slack (MET)

About 60 gates of logic, so repair after the tree reached only +0.129 ns against its
margin of 0.4 ns, and the kit update's heavier wires took 0.4 ns off it. The ECO,
which moves no existing cell, mended 0.14 ns of that and failed its check at
-0.210 ns. Synthesis had called the clock met with 0.12 ns to spare on its own
estimate of the layout.

Synthesis now builds at high effort against a late derate of 1.10, 5% over the
layout's (commit cb179ce, ``tools/``). A first try with the derate alone (a worktree of
the same commit, not kept) improved the warp generator's paths after the tree
(+0.318 ns) but stopped at global route on an unrelated path at -0.375 ns, into the
sequencer's root gate enable through weak cells on long wires. With high effort as
well, repair after the tree reached its margin (+0.524 ns), the netlist came out 1,047
cells smaller, and the ECO met setup.

Idle power
----------

``make power-groups`` on the layout of 4e71a96 split the 4.51 mW of idle power:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
   * - ungated trees of ``core_clk``, ``fab_clk`` and ``pix_clk`` (with the root gates' feed)
     - 0.905, 0.813, 0.248
   * - SRAM clock taps (36 cells)
     - 0.645
   * - clock balance chains
     - 0.136
   * - registers clocked in idle (245)
     - about 1.3

The area recovery took registers out of full load and left these groups as they were,
so full load fell from 49.4 to 27.8 mW while idle fell only from 5.0 to 4.5 mW (design
review R16). The eight frame banks' taps toggled in full in idle, because each tap's
gate sat at the SRAM, at the far end of up to 1.9 mm of strong repeaters. Moving the
gate and its ``tap_enable`` register to the head of the tap would have cost that
register the repeaters' delay (about 0.6 ns) of a setup slack of 0.54 ns.

Commit c6a015c hangs the banks' tap gates on the banks' root gate ``u_cg_banks``
instead, whose enable is open in every cycle in which a bank is selected or about to
be. The assertions ``a_bank_read_gate`` and the new ``a_bank_tap_gate`` hold this in
every testbench run; ``a_bank_tap_gate`` fails the ``drop`` case on a copy whose
banks' enable leaves out the pyramid builder. The flow starts each frame bank's tap at
its own copy of the root gate on an early tree net, as the tile SRAMs' taps start at a
copy of the blender's gate. The SRAM leads at the macro pins came out at 1.25 to 1.56
ns (slow corner, target 1.1), and idle power fell by 0.52 mW to 12.9% of full load.
All 11 locked cases and the 20 unit benches pass on that RTL.

The aim of 11% is not reached. What stays in idle is the ungated trees, the
always-on set of synchronisers, pointers, port flops and sequencer state, and the
clock balance chains.

The release layout
------------------

A whole sign-off with ``--record`` of the layout of c6a015c passed every check but
one: the comparison of the final netlist with the RTL found 180 registers of the
pyramid builder's write path, and the pyramid banks' ``tap_enable``, whose next states
differ, and five bits of ``stage_row`` without a partner. The stage row numbers were
held in ``[5:1]`` vectors and the two pyramid banks' write registers in ``[3:2]``
arrays, and the comparison paired their bits with the wrong RTL bits. Commit 6937aca
holds them in zero-based vectors with the same bits and behaviour (all 11 locked cases
and the unit bench pass), and the comparison then passed (``--only rtl`` on that
layout, 7 of 7 items).

The new text gave synthesis another draw of cells, and setup after routing fell to
+0.102 ns, which the ECO could not carry (-0.206 ns after repair). The repair after
the tree had stopped short of its 0.4 ns margin with the report that further steps
cost more area than they gained, at 2.6% of area for 1% of the period. Commit e487f1e
lets repair after the tree and in the ECO spend 20% of area for 1% of the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6937aca
     - e487f1e
   * - Cells as placed
     - not kept
     - 51,988
   * - Setup after routing, slow (ns)
     - +0.102
     - +0.337
   * - Hold after routing, fast (ns)
     - +0.044
     - +0.058
   * - ECO setup, kit update, before and after repair (ns)
     - not kept, -0.206
     - +0.141, +0.140
   * - ECO cells changed
     - check failed
     - 0.55%
   * - Idle over full load (mW)
     - not run
     - 3.514 of 27.346, 12.8%

The layout of e487f1e is the release layout of record R16; a clean checkout of that
commit gave the same post-route and ECO figures.
