rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_128x64.v
tb/cells/ICGx2_ASAP7_75t_SL.v
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_rf_128x64.sv
rtl/real_split.sv
rtl/weighted_sum.sv
rtl/sideband_sep.sv
rtl/bin_power.sv
rtl/power_integ.sv
tests/unit/backend/backend_tb.sv
