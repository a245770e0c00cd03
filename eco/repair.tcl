# TIMING REPAIR
# The timer reads each corner's parasitics as sign-off scales them, so the
# margins cover the gap between the router's extraction and sign-off's, about
# 20 ps on hold in the frozen run, and the reroutes after repair. With 0.05 ns
# the warp generator's accumulator missed setup by 17 ps on the 1.3 ECO once
# the noise repair had rerouted its neighbours. Repairs move no existing cell.
set setup_margin 0.1
set hold_margin 0.02
# Slew and capacitance are repaired with 20% to spare, because the rerouted nets
# are longer than their placement estimate. Without it one net of layout idle2
# was over its capacitance limit once routed.
repair_design -slew_margin 20 -cap_margin 20

# The ECO is bounded by the cells it changes, not by their area, so repair may
# spend area freely for setup. At 20 (1% of the period against 20% of area)
# repair stopped 0.11 ns short on the warp generator's accumulator of a first
# 1.3 ECO, judging further sizing too dear. 100 is the most the setting takes.
set_opt_config -area_per_period 100
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
