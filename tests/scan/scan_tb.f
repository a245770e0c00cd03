-f tests/scan/cells.f
tests/scan/scan_tb.sv
