rtl/macros/fakeregfile_128x64.v
rtl/sram_rf_128x64.sv
rtl/fft_twiddle_256.sv
rtl/fft_twiddle_64.sv
rtl/fft_twiddle_16.sv
rtl/fft_twiddle_512.sv
rtl/fft_delay_flops.sv
rtl/fft_delay_ram.sv
rtl/fft_butterfly.sv
rtl/fft_twiddle_mult.sv
rtl/fft_lane.sv
rtl/fft_cross_stage.sv
rtl/fft_control.sv
rtl/fft512.sv
tests/unit/fft/fft512_tb.sv
