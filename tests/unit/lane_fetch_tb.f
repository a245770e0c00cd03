rtl/efov_pkg.sv
rtl/warp_agen.sv
rtl/lane_fetch.sv
tests/unit/lane_fetch_tb.sv
