rtl/efov_pkg.sv
rtl/csa_adder.sv
rtl/lane_tree.sv
tests/unit/lane_tree_tb.sv
