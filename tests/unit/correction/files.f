rtl/tiadc_correct.sv
rtl/mismatch_est.sv
tests/unit/correction/correction_tb.sv
