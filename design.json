{
 "top": "dbe_slice",
 "files": [
  "rtl/adc_rx.sv",
  "rtl/bin_power.sv",
  "rtl/cdc_fifo.sv",
  "rtl/cdc_reset.sv",
  "rtl/cfg_regs.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux_scan.sv",
  "rtl/core_access.sv",
  "rtl/dbe_slice.sv",
  "rtl/fft512.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_control.sv",
  "rtl/fft_cross_stage.sv",
  "rtl/fft_delay_flops.sv",
  "rtl/fft_delay_ram.sv",
  "rtl/fft_lane.sv",
  "rtl/fft_twiddle_16.sv",
  "rtl/fft_twiddle_256.sv",
  "rtl/fft_twiddle_512.sv",
  "rtl/fft_twiddle_64.sv",
  "rtl/fft_twiddle_mult.sv",
  "rtl/frame_ctrl.sv",
  "rtl/link_if.sv",
  "rtl/link_rx.sv",
  "rtl/link_tx.sv",
  "rtl/mismatch_est.sv",
  "rtl/power_integ.sv",
  "rtl/raw_capture.sv",
  "rtl/real_split.sv",
  "rtl/reset_sync.sv",
  "rtl/sideband_sep.sv",
  "rtl/sram_fifo_32x46.sv",
  "rtl/sram_rf_128x64.sv",
  "rtl/sram_sp_256x64.sv",
  "rtl/stream_align.sv",
  "rtl/sync_bit.sv",
  "rtl/tiadc_correct.sv",
  "rtl/weighted_sum.sv"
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
   "tb/dbe_slice_tb.sv"
  ],
  "inc": [
   "tests/cases/bench",
   "tests/cases/latency"
  ],
  "data": [
   "tests/cases/bench"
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
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/dbe_model.py",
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
