tb/cells/INVx2_ASAP7_75t_SL.v
tb/cells/AO22x2_ASAP7_75t_SL.v
tb/cells/ICGx2_ASAP7_75t_SL.v
rtl/macros/fakeregfile_32x46.v
rtl/clock_mux_scan.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/sram_fifo_32x46.sv
rtl/adc_rx.sv
rtl/stream_align.sv
rtl/frame_ctrl.sv
tests/unit/control/control_tb.sv
