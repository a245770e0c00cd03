rtl/efov_pkg.sv
rtl/warp_agen.sv
rtl/lane_fetch.sv
rtl/lane.sv
rtl/csa_adder.sv
rtl/lane_tree.sv
rtl/acc_bank.sv
tests/unit/lane_chain_tb.sv
