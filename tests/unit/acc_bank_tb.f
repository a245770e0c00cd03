rtl/efov_pkg.sv
rtl/acc_bank.sv
tests/unit/acc_bank_tb.sv
