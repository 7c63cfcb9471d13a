rtl/adc_rx.sv
rtl/bin_power.sv
rtl/cdc_fifo.sv
rtl/cdc_reset.sv
rtl/cfg_regs.sv
rtl/clock_gate.sv
rtl/clock_mux_scan.sv
rtl/core_access.sv
rtl/dbe_slice.sv
rtl/fft512.sv
rtl/fft_butterfly.sv
rtl/fft_control.sv
rtl/fft_cross_stage.sv
rtl/fft_delay_flops.sv
rtl/fft_delay_ram.sv
rtl/fft_lane.sv
rtl/fft_twiddle_16.sv
rtl/fft_twiddle_256.sv
rtl/fft_twiddle_512.sv
rtl/fft_twiddle_64.sv
rtl/fft_twiddle_mult.sv
rtl/frame_ctrl.sv
rtl/link_if.sv
rtl/link_rx.sv
rtl/link_tx.sv
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeregfile_32x46.v
rtl/mismatch_est.sv
rtl/power_integ.sv
rtl/raw_capture.sv
rtl/real_split.sv
rtl/reset_sync.sv
rtl/sideband_sep.sv
rtl/sram_fifo_32x46.sv
rtl/sram_rf_128x64.sv
rtl/sram_sp_256x64.sv
rtl/stream_align.sv
rtl/sync_bit.sv
rtl/tiadc_correct.sv
rtl/weighted_sum.sv
tb/cells/AO22x2_ASAP7_75t_SL.v
tb/cells/ICGx2_ASAP7_75t_SL.v
tb/cells/INVx2_ASAP7_75t_SL.v
tests/interface/stream_cases_tb.sv
