`verilator_config

// Outputs that the top leaves open on purpose
lint_off -rule PINCONNECTEMPTY

// Scan inputs reach the flops only when the layout stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/dbe_slice.sv" -match "*'scan_in'*"

// Register fields and the capture's word phase use part of their word
lint_off -rule UNUSEDSIGNAL -file "*rtl/dbe_slice.sv" -match "*'cfg_offset_?'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dbe_slice.sv" -match "*'pair_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/power_integ.sv" -match "*'in_frame_info'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fft_delay_ram.sv" -match "*'read_word'*"

// Rounding and saturation drop the low and high bits of wide products and sums
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiadc_correct.sv" -match "*'product?'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tiadc_correct.sv" -match "*'corrected_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fft_twiddle_mult.sv" -match "*'*_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fft_butterfly.sv" -match "*'reverse_re'*"

// An ungated memory wrapper leaves its test enable and the delayed request of its data gate unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_sp_256x64.sv" -match "*'test_enable'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_sp_256x64.sv" -match "*'enable_qq'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_rf_128x64.sv" -match "*'test_enable'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_rf_128x64.sv" -match "*'read_enable_qq'*"
