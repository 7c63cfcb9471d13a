tb/cells/ICGx2_ASAP7_75t_SL.v
rtl/clock_gate.sv
rtl/tiadc_correct.sv
rtl/mismatch_est.sv
tests/unit/correction/correction_tb.sv
