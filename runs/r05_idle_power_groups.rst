R05: idle and busy power by group
=================================

The idle power check of record R04 gave 17.14 mW of cell power in idle against
56.71 mW under the workload (30.2%, limit 15%), with 1,347 flops clocked in idle.
To find where the idle power goes, we split both figures by group on the same
layout, the clean sign-off of commit 75c4c44. The busy and idle windows were
simulated again on the check's netlist with the check's own command files, because
the check deletes its VCDs.

``scripts/power_groups.tcl`` reads the layout exactly as ``scripts/idle_power.tcl``
does (Liberty at typ_1p20V_25C, the slow corner's extracted parasitics, the
functional constraints, VCD nets renamed to their driving pins). It takes the power
of every instance from the timer (``sta::instance_power``) and fails when its cell
totals differ from the check's by more than 1%. ``scripts/power_groups.py`` then
walks each clock from its port through buffers, inverters and clock gates, and sums
the instances by group. The folder ``CHECK_WORK`` holds the check's VCDs, layout and
``power.txt`` (``build/checks/power`` of the clean run)::

    CHECK_WORK=build/checks/power CHECK_DEF=build/checks/power/layout.def \
      CHECK_SPEF=build/checks/power/layout.spef CHECK_SDC=constraints/efov_func.sdc \
      GROUPS_WORK=build/power/r04 \
      openroad -threads 2 -exit -no_init -no_splash scripts/power_groups.tcl
    python3 scripts/power_groups.py build/power/r04

    busy cells_mw 56.7098 check_mw 56.7098 difference_pct +0.000
    idle cells_mw 17.1385 check_mw 17.1385 difference_pct -0.000

Net switching power is booked to the cell that drives the net. A clock buffer
therefore carries the clock-pin load of the flops and gates it feeds, and a flop
carries only the internal power of its own pins. Most combinational cells have no
unit in their name (51,504 are named by a number alone), so each of them takes the
unit that most of its loads belong to. Cells whose loads are mostly reset or
scan-enable pins form a group of their own. The
SRAM macros are listed apart and are not in the cell totals, as in the check.

Power by group
--------------

Clock buffers and inverters are grouped by their place in each tree: before any
gate, behind a root gate, or behind an inferred gate that sits on the ungated tree
or behind a root gate. Registers are grouped by clock, unit and whether their clock
pin toggles in the idle window.

==============================================================  =========  =========  =======
Group                                                           Idle (mW)  Busy (mW)    Cells
==============================================================  =========  =========  =======
core_clk: SRAM clock taps                                           0.348      0.395       21
core_clk: clock tree behind inferred gates behind a root gate       0.000      0.009       55
core_clk: clock tree behind inferred gates on the ungated tree      0.158      0.231      451
core_clk: clock tree behind root gates                              0.001      9.908    1,290
core_clk: inferred gates behind a root gate                         0.000      0.025       22
core_clk: inferred gates on the ungated tree                        0.436      0.498      224
core_clk: root gates                                                0.007      0.014        4
core_clk: ungated clock tree                                        3.594      3.594      243
core_clk: ungated clock tree to root gates                          0.148      0.148        6
pix_clk: clock balance buffers                                      0.030      0.030       14
pix_clk: clock tree behind inferred gates on the ungated tree       0.064      0.069      448
pix_clk: inferred gates on the ungated tree                         0.288      0.294      217
pix_clk: ungated clock tree                                         1.179      1.179       86
fab_clk: clock balance buffers                                      0.032      0.032       12
fab_clk: clock tree behind inferred gates on the ungated tree       0.090      0.086      176
fab_clk: inferred gates on the ungated tree                         0.161      0.164       88
fab_clk: ungated clock tree                                         1.541      1.541      105
core_clk: registers lane_gen[0].u_lane, not clocked in idle         0.002      4.101      659
core_clk: registers scan_lockup, not clocked in idle                0.000      0.004        1
core_clk: registers u_acc_bank, not clocked in idle                 0.000      2.294      461
core_clk: registers u_banks, clocked in idle                        0.040      0.043        8
core_clk: registers u_banks, not clocked in idle                    0.000      0.452      512
core_clk: registers u_cfg_regs, clocked in idle                     0.469      0.470       93
core_clk: registers u_frame_rx, clocked in idle                     0.263      0.249       52
core_clk: registers u_lane_fetch, not clocked in idle               0.005      9.516    2,249
core_clk: registers u_lane_tree, not clocked in idle                0.000      1.472      234
core_clk: registers u_pyr_build, not clocked in idle                0.001      0.400      959
core_clk: registers u_result_tx, clocked in idle                    0.348      0.335       69
core_clk: registers u_result_tx, not clocked in idle                0.000      0.000      231
core_clk: registers u_rst_core, clocked in idle                     0.010      0.010        2
core_clk: registers u_seq_ctrl, clocked in idle                     1.558      1.461      308
core_clk: registers u_solver, not clocked in idle                   0.001      0.102      956
core_clk: registers u_tile_blend, not clocked in idle               0.001      2.483    1,525
core_clk: registers u_tile_rx, clocked in idle                      0.212      0.195       42
core_clk: registers u_tile_tx, clocked in idle                      0.500      0.176       99
core_clk: registers u_tile_tx, not clocked in idle                  0.000      0.336      462
core_clk: registers u_warp_agen, not clocked in idle                0.000      3.078      691
pix_clk: registers u_frame_rx, clocked in idle                      0.897      0.713      175
pix_clk: registers u_frame_rx, not clocked in idle                  1.739      1.911    1,144
pix_clk: registers u_rst_core_pix, clocked in idle                  0.007      0.007        2
pix_clk: registers u_rst_pix, clocked in idle                       0.007      0.007        2
fab_clk: registers scan_lockup, not clocked in idle                 0.000      0.002        1
fab_clk: registers u_result_tx, clocked in idle                     0.338      0.321       77
fab_clk: registers u_rst_core_fab, clocked in idle                  0.009      0.009        2
fab_clk: registers u_rst_fab, clocked in idle                       0.009      0.009        2
fab_clk: registers u_tile_rx, clocked in idle                       1.330      1.051      304
fab_clk: registers u_tile_rx, not clocked in idle                   0.001      0.268      462
fab_clk: registers u_tile_tx, clocked in idle                       0.482      0.441      110
logic: lane_gen[0].u_lane                                           0.010      2.735    8,149
logic: ports                                                        0.000      0.011      119
logic: reset and scan enable                                        0.000      0.000    3,324
logic: u_acc_bank                                                   0.000      0.559    3,362
logic: u_banks                                                      0.001      0.339    4,082
logic: u_cfg_regs                                                   0.119      0.120      534
logic: u_frame_rx                                                   0.357      0.360      777
logic: u_lane_fetch                                                 0.014      1.475   11,060
logic: u_lane_tree                                                  0.000      0.080      531
logic: u_pyr_build                                                  0.187      0.268    4,443
logic: u_result_tx                                                  0.000      0.000      750
logic: u_seq_ctrl                                                   0.010      0.017    1,115
logic: u_solver                                                     0.001      0.038   10,851
logic: u_tile_blend                                                 0.001      0.277    6,135
logic: u_tile_rx                                                    0.128      0.130      941
logic: u_tile_tx                                                    0.000      0.046    1,041
logic: u_warp_agen                                                  0.001      0.121    6,160
logic: unloaded                                                     0.000      0.000        8
SRAM macros (not in cell totals)                                    0.309      6.938       10
decap                                                               0.000      0.000        0
fill                                                                0.000      0.000  124,550
other: antenna diodes                                               0.000      0.000        6
ties                                                                0.000      0.000    7,238
cells (without SRAM macros)                                        17.138     56.710
==============================================================  =========  =========  =======

Flops clocked in idle
---------------------

Rows of an ungated tree are split into registers whose enable synthesis kept as a
multiplexer in front of the flop ("enable muxed") and registers with no enable. Edges
per cycle is the share of clock cycles with an edge at the flop's clock pin.
Clocked counts the flops of a row whose clock pin toggles in idle, and Flops all
flops of that row. The script's plain text copy of this table lists every register.

==============  ========  ====================================  =======  =====  ===============  ==================================================================================================================================
Unit            Clock     Clocked by                            Clocked  Flops  Edges per cycle  Registers
==============  ========  ====================================  =======  =====  ===============  ==================================================================================================================================
u_banks         core_clk  ungated tree                                8      8             1.00  u_banks.u_full_a_even.read_issued (1), u_banks.u_full_a_odd.read_issued (1), u_banks.u_full_b_even.read_issued (1), 5 more
u_cfg_regs      core_clk  ungated tree, enable muxed                 93     93             1.00  u_cfg_regs.cfg_active (56), u_cfg_regs.first_beat (36), u_cfg_regs.open (1)
u_frame_rx      core_clk  ungated tree                               31     31             1.00  u_frame_rx.u_fifo.rd_quiet (16), u_frame_rx.u_fifo.u_rd_peer_gray.meta (5), u_frame_rx.u_fifo.u_rd_peer_gray.stable (5), 5 more
u_frame_rx      core_clk  ungated tree, enable muxed                 21     21             1.00  u_frame_rx.u_fifo.rd_select (16), u_frame_rx.u_fifo.rd_gray (5)
u_frame_rx      pix_clk   ungated tree                              106    106             1.00  u_frame_rx.port_beat (67), u_frame_rx.u_fifo.wr_quiet (16), u_frame_rx.u_fifo.u_wr_peer_gray.meta (5), 12 more
u_frame_rx      pix_clk   ungated tree, enable muxed                  2      2             1.00  u_frame_rx.hunting (1), u_frame_rx.link_up (1)
u_frame_rx      pix_clk   inferred gate: clockgate$_421 to 432       67     67             1.00  u_frame_rx.u_fifo.storage[6] (67)
u_result_tx     core_clk  ungated tree                               29     29             1.00  u_result_tx.u_fifo.wr_quiet (16), u_result_tx.u_fifo.u_wr_peer_gray.meta (4), u_result_tx.u_fifo.u_wr_peer_gray.stable (4), 5 more
u_result_tx     core_clk  ungated tree, enable muxed                  7      7             1.00  u_result_tx.u_fifo.wr_gray (4), u_result_tx.word_index (3)
u_result_tx     core_clk  inferred gate: clockgate$_89 to 94         33     33             1.00  u_result_tx.u_fifo.storage[0] (33)
u_result_tx     fab_clk   ungated tree                               31     31             1.00  u_result_tx.u_fifo.rd_quiet (16), u_result_tx.u_fifo.u_rd_peer_gray.meta (4), u_result_tx.u_fifo.u_rd_peer_gray.stable (4), 7 more
u_result_tx     fab_clk   ungated tree, enable muxed                 46     46             1.00  u_result_tx.u_port.out_data (33), u_result_tx.u_fifo.rd_select (8), u_result_tx.u_fifo.rd_gray (4), 1 more
u_rst_core      core_clk  ungated tree                                2      2             1.00  u_rst_core.meta (1), u_rst_core.stable (1)
u_rst_core_fab  fab_clk   ungated tree                                2      2             1.00  u_rst_core_fab.meta (1), u_rst_core_fab.stable (1)
u_rst_core_pix  pix_clk   ungated tree                                2      2             1.00  u_rst_core_pix.meta (1), u_rst_core_pix.stable (1)
u_rst_fab       fab_clk   ungated tree                                2      2             1.00  u_rst_fab.meta (1), u_rst_fab.stable (1)
u_rst_pix       pix_clk   ungated tree                                2      2             1.00  u_rst_pix.meta (1), u_rst_pix.stable (1)
u_seq_ctrl      core_clk  ungated tree                               48     48             1.00  u_seq_ctrl.scaled_cycles (18), u_seq_ctrl.hold_blend (5), u_seq_ctrl.hold_lanes (5), 9 more
u_seq_ctrl      core_clk  ungated tree, enable muxed                260    260             1.00  u_seq_ctrl.snapshot (72), u_seq_ctrl.set_frame (32), u_seq_ctrl.dropped (16), 25 more
u_tile_rx       core_clk  ungated tree                               30     30             1.00  u_tile_rx.u_fifo.rd_quiet (16), u_tile_rx.u_fifo.u_rd_peer_gray.meta (4), u_tile_rx.u_fifo.u_rd_peer_gray.stable (4), 6 more
u_tile_rx       core_clk  ungated tree, enable muxed                 12     12             1.00  u_tile_rx.u_fifo.rd_select (8), u_tile_rx.u_fifo.rd_gray (4)
u_tile_rx       fab_clk   ungated tree                               35     35             1.00  u_tile_rx.u_fifo.wr_quiet (16), u_tile_rx.u_fifo.u_wr_peer_gray.meta (4), u_tile_rx.u_fifo.u_wr_peer_gray.stable (4), 10 more
u_tile_rx       fab_clk   ungated tree, enable muxed                203    203             1.00  u_tile_rx.hold[0] (66), u_tile_rx.hold[1] (66), u_tile_rx.in_beat (66), 2 more
u_tile_rx       fab_clk   inferred gate: clockgate$_67 to 77         66     66             1.00  u_tile_rx.u_fifo.storage[6] (66)
u_tile_tx       core_clk  ungated tree                               29     29             1.00  u_tile_tx.u_fifo.wr_quiet (16), u_tile_tx.u_fifo.u_wr_peer_gray.meta (4), u_tile_tx.u_fifo.u_wr_peer_gray.stable (4), 5 more
u_tile_tx       core_clk  ungated tree, enable muxed                  4      4             1.00  u_tile_tx.u_fifo.wr_gray (4)
u_tile_tx       core_clk  inferred gate: clockgate$_291 to 301       66     66             1.00  u_tile_tx.u_fifo.storage[6] (66)
u_tile_tx       fab_clk   ungated tree                               31     31             1.00  u_tile_tx.u_fifo.rd_quiet (16), u_tile_tx.u_fifo.u_rd_peer_gray.meta (4), u_tile_tx.u_fifo.u_rd_peer_gray.stable (4), 7 more
u_tile_tx       fab_clk   ungated tree, enable muxed                 79     79             1.00  u_tile_tx.u_port.out_data (66), u_tile_tx.u_fifo.rd_select (8), u_tile_tx.u_fifo.rd_gray (4), 1 more
all units                                                          1347
==============  ========  ====================================  =======  =====  ===============  ==================================================================================================================================

Where the idle power goes
-------------------------

The five largest idle groups are the core clock's ungated tree (3.59 mW), the
unclocked registers of ``u_frame_rx`` on the pixel clock (1.74 mW), the clocked
registers of ``u_seq_ctrl`` (1.56 mW), the fabric clock's tree (1.54 mW) and the
clocked fabric-side registers of ``u_tile_rx`` (1.33 mW).

- Ungated clock trees take 6.46 mW, 38% of idle power. On the core clock only six
  cells (0.15 mW) lie between the port and the four root gates. The other 243 cells
  (3.59 mW) are branches that clock 574 flops, 224 inferred gates and the SRAM taps
  in every cycle. The pixel and fabric clocks have no root gate, and their trees
  clock 112 flops and 217 inferred gates, and 429 flops and 88 inferred gates.
- The 1,347 flops clocked in idle take 6.48 mW, about 4.8 uW each, of which 6.40 mW
  is internal power and 0.08 mW switching, so their outputs are nearly steady. Most
  of them (727) are enabled registers that synthesis left on the ungated tree with a
  multiplexer in place of a gate, such as ``u_seq_ctrl.snapshot``,
  ``u_cfg_regs.cfg_active``, the port registers ``u_tile_rx.in_beat`` and
  ``hold``, and the output registers ``u_port.out_data``.
- In each of the four dual-clock FIFOs the word at the write pointer is clocked in
  every cycle (232 flops behind 40 inferred gates). The FIFO at commit 75c4c44
  writes its storage whenever it has room (``wr_ready``), not only on a push.
- The unclocked storage flops of the frame FIFO take 1.63 mW of the 1.74 mW from
  their data pins. ``u_frame_rx.port_beat`` is loaded on every pixel edge whatever
  TVALID is, and the testbench drives noise on the idle frame bus, so the FIFO's
  data inputs toggle in every cycle. The same noise reaches the frame port's input
  buffers (0.09 mW) and the fanout buffers in front of the FIFO's data inputs, both
  counted in the 0.36 mW of ``u_frame_rx`` logic.
- The 529 inferred gates on ungated trees take 0.89 mW, and the trees behind them
  0.31 mW. Their clock pins toggle in every cycle, although most of them stay
  closed. The SRAM taps of the eight bank macros are also ungated (0.35 mW).

The four root gates and the clock cells behind them take 0.008 mW in idle, so they
do stop their trees. The idle power lies in the ungated groups above, and not in the
short tree above the root gates.

Not split or not checked
------------------------

- The clock-pin load of a flop is in its tree buffer's figure, and the timer gives
  no switching power per load pin, so the trees cannot be split by the flops they
  feed.
- A combinational cell that serves several units is counted once, in the unit of
  most of its loads.
- The 0.19 mW of ``u_pyr_build`` logic and 0.13 mW of ``u_tile_rx`` logic in idle
  were not traced to their source.
- The figures rest on the typical corner and one seed of the workload. The SRAM
  macros' power comes from their Liberty views alone.
