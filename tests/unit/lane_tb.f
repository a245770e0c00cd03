rtl/efov_pkg.sv
rtl/lane.sv
tests/unit/lane_tb.sv
