{
 "top": "dbe_slice",
 "files": [
  "build/eco/src/rtl/adc_rx.sv",
  "build/eco/src/rtl/bin_power.sv",
  "build/eco/src/rtl/cdc_fifo.sv",
  "build/eco/src/rtl/cdc_reset.sv",
  "build/eco/src/rtl/cfg_regs.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/clock_mux_scan.sv",
  "build/eco/src/rtl/core_access.sv",
  "build/eco/src/rtl/dbe_slice.sv",
  "build/eco/src/rtl/fft512.sv",
  "build/eco/src/rtl/fft_butterfly.sv",
  "build/eco/src/rtl/fft_control.sv",
  "build/eco/src/rtl/fft_cross_stage.sv",
  "build/eco/src/rtl/fft_delay_flops.sv",
  "build/eco/src/rtl/fft_delay_ram.sv",
  "build/eco/src/rtl/fft_lane.sv",
  "build/eco/src/rtl/fft_twiddle_16.sv",
  "build/eco/src/rtl/fft_twiddle_256.sv",
  "build/eco/src/rtl/fft_twiddle_512.sv",
  "build/eco/src/rtl/fft_twiddle_64.sv",
  "build/eco/src/rtl/fft_twiddle_mult.sv",
  "build/eco/src/rtl/frame_ctrl.sv",
  "build/eco/src/rtl/link_if.sv",
  "build/eco/src/rtl/link_rx.sv",
  "build/eco/src/rtl/link_tx.sv",
  "build/eco/src/rtl/mismatch_est.sv",
  "build/eco/src/rtl/power_integ.sv",
  "build/eco/src/rtl/raw_capture.sv",
  "build/eco/src/rtl/real_split.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/sideband_sep.sv",
  "build/eco/src/rtl/sram_fifo_32x46.sv",
  "build/eco/src/rtl/sram_rf_128x64.sv",
  "build/eco/src/rtl/sram_sp_256x64.sv",
  "build/eco/src/rtl/stream_align.sv",
  "build/eco/src/rtl/sync_bit.sv",
  "build/eco/src/rtl/tiadc_correct.sv",
  "build/eco/src/rtl/weighted_sum.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adca_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "adcb_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "link_clk",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "adca_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adcb_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "link_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dbe_slice_tb",
  "files": [
   "build/eco/src/tb/dbe_slice_tb.sv"
  ],
  "inc": [
   "build/eco/src/tests/cases/bench"
  ],
  "data": [
   "build/eco/src/tests/cases/bench"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=reset_core",
   "+test=reset_adc",
   "+test=reset_link",
   "+test=clock_slip",
   "+test=scan_end",
   "+test=tables",
   "+test=saturation",
   "+test=link_errors",
   "+test=strobe",
   "+test=swap_coef"
  ],
  "defines": [
   "CASE_FOLDER=\"build/eco/src/tests/cases/bench\""
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/dbe_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_frame",
  "claimed": 256
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A Background Extraction Technique for Bandwidth Mismatch Error in a Two-channel Time-Interleaved ADC"
  ]
 }
}
