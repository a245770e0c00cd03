-f tb/efov_tb.f
tests/unit/capture_margin_tb.sv
