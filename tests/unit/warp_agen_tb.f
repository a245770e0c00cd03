rtl/efov_pkg.sv
rtl/warp_agen.sv
tests/unit/warp_agen_tb.sv
