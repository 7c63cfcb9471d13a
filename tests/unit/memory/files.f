tb/cells/ICGx2_ASAP7_75t_SL.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_128x64.v
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_rf_128x64.sv
tests/unit/memory/memory_tb.sv
