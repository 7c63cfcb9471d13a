// One slice of the sideband-separating back end, from the two ADC ports to the link.
module dbe_slice (
  input  logic        adca_clk,
  input  logic        adca_rst_n,
  input  logic        adca_valid,
  input  logic [31:0] adca_data,
  input  logic        adcb_clk,
  input  logic        adcb_rst_n,
  input  logic        adcb_valid,
  input  logic [31:0] adcb_data,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [63:0] link_rx_tdata,
  input  logic        link_rx_tvalid,
  input  logic        link_rx_tlast,
  output logic        link_rx_tready,
  output logic [63:0] link_tx_tdata,
  output logic        link_tx_tvalid,
  output logic        link_tx_tlast,
  input  logic        link_tx_tready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        frame_strobe,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int CORRECTION_TAPS = 9;    // differentiator FIR length, set from the cell counts of the first synthesis

  // The chains are stitched in the layout, which connects scan_in and drives scan_out
  assign scan_out = '0;

  // CORE CLOCK TREE
  logic core_root_clk;
  logic clk_ctl;
  logic clk_dp;
  logic clk_mem;
  logic dp_enable;
  logic data_running;
  logic mem_enable;
  logic readout_active;
  logic access_pending;

  clock_mux_scan u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_root_clk)
  );

  // Every core sink sits behind one root gate, the always-running branch included, so all branches have the
  // same depth
  clock_gate u_control_gate (
    .clk         (core_root_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_ctl)
  );

  clock_gate u_datapath_gate (
    .clk         (core_root_clk),
    .enable      (dp_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_dp)
  );

  assign mem_enable = dp_enable | readout_active | access_pending;

  clock_gate u_memory_gate (
    .clk         (core_root_clk),
    .enable      (mem_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_mem)
  );

  // ADC AND LINK CLOCK TREES
  logic adca_root_clk;
  logic adcb_root_clk;
  logic link_root_clk;
  logic link_gclk;
  logic link_wake;

  clock_mux_scan u_adca_clock_mux (
    .functional_clk (adca_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (adca_root_clk)
  );

  clock_mux_scan u_adcb_clock_mux (
    .functional_clk (adcb_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (adcb_root_clk)
  );

  clock_mux_scan u_link_clock_mux (
    .functional_clk (link_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (link_root_clk)
  );

  clock_gate u_link_gate (
    .clk         (link_root_clk),
    .enable      (link_wake),
    .test_enable (scan_en),
    .gated_clk   (link_gclk)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic adca_reset_n;
  logic adcb_reset_n;
  logic link_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_ctl),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_adca_reset (
    .clk         (adca_root_clk),
    .reset_in_n  (adca_rst_n),
    .reset_out_n (adca_reset_n)
  );

  reset_sync u_adcb_reset (
    .clk         (adcb_root_clk),
    .reset_in_n  (adcb_rst_n),
    .reset_out_n (adcb_reset_n)
  );

  reset_sync u_link_reset (
    .clk         (link_root_clk),
    .reset_in_n  (link_rst_n),
    .reset_out_n (link_reset_n)
  );

  // ADC RECEIVE
  logic [1:0]       stream_valid;
  logic [1:0]       write_reset;
  logic [1:0]       write_cleared;
  logic [1:0]       overflow;
  logic [1:0][5:0]  write_pointer_gray;
  logic [1:0]       read_flush;
  logic [1:0][5:0]  read_pointer_gray;
  logic             fifo_read_enable;
  logic [1:0][4:0]  fifo_read_address;
  logic [1:0][45:0] fifo_read_data;

  adc_rx u_adca_rx (
    .root_clk           (adca_root_clk),
    .rst_n              (adca_reset_n),
    .test_enable        (scan_en),
    .pin_valid          (adca_valid),
    .pin_data           (adca_data),
    .read_flush         (read_flush[0]),
    .read_pointer_gray  (read_pointer_gray[0]),
    .stream_valid       (stream_valid[0]),
    .write_reset        (write_reset[0]),
    .write_cleared      (write_cleared[0]),
    .overflow           (overflow[0]),
    .write_pointer_gray (write_pointer_gray[0]),
    .read_clk           (clk_dp),
    .read_enable        (fifo_read_enable),
    .read_address       (fifo_read_address[0]),
    .read_data          (fifo_read_data[0])
  );

  adc_rx u_adcb_rx (
    .root_clk           (adcb_root_clk),
    .rst_n              (adcb_reset_n),
    .test_enable        (scan_en),
    .pin_valid          (adcb_valid),
    .pin_data           (adcb_data),
    .read_flush         (read_flush[1]),
    .read_pointer_gray  (read_pointer_gray[1]),
    .stream_valid       (stream_valid[1]),
    .write_reset        (write_reset[1]),
    .write_cleared      (write_cleared[1]),
    .overflow           (overflow[1]),
    .write_pointer_gray (write_pointer_gray[1]),
    .read_clk           (clk_dp),
    .read_enable        (fifo_read_enable),
    .read_address       (fifo_read_address[1]),
    .read_data          (fifo_read_data[1])
  );

  // STREAM ALIGNMENT
  logic              pair_real;
  logic [14:0]       pair_count;
  logic signed [7:0] pair_a0;
  logic signed [7:0] pair_a1;
  logic signed [7:0] pair_b0;
  logic signed [7:0] pair_b1;
  logic              next_real;
  logic [14:0]       next_pair_count;
  logic              alarm_overflow;
  logic              alarm_underflow;
  logic              alarm_mismatch;
  logic              realigning;
  logic              scan_end;
  logic              streams_aligned;
  logic              stream_busy;

  stream_align u_stream_align (
    .clk                (clk_dp),
    .control_clk        (clk_ctl),
    .rst_n              (core_reset_n),
    .stream_valid       (stream_valid),
    .write_reset        (write_reset),
    .write_cleared      (write_cleared),
    .overflow           (overflow),
    .write_pointer_gray (write_pointer_gray),
    .read_flush         (read_flush),
    .read_pointer_gray  (read_pointer_gray),
    .read_enable        (fifo_read_enable),
    .read_address       (fifo_read_address),
    .read_data          (fifo_read_data),
    .out_real           (pair_real),
    .out_pair_count     (pair_count),
    .out_a0             (pair_a0),
    .out_a1             (pair_a1),
    .out_b0             (pair_b0),
    .out_b1             (pair_b1),
    .next_real          (next_real),
    .next_pair_count    (next_pair_count),
    .alarm_overflow     (alarm_overflow),
    .alarm_underflow    (alarm_underflow),
    .alarm_mismatch     (alarm_mismatch),
    .realigning         (realigning),
    .scan_end           (scan_end),
    .streams_aligned    (streams_aligned),
    .busy               (stream_busy)
  );

  // FRAME CONTROL
  // A link access also wakes the data path, because coefficient writes land in the estimators on that branch
  logic        frame_start;
  logic        frame_end;
  logic [7:0]  frame_info;
  logic [15:0] sample_stamp;

  frame_ctrl u_frame_ctrl (
    .control_clk     (clk_ctl),
    .clk             (clk_dp),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .strobe_pin      (frame_strobe),
    .stream_busy     (stream_busy),
    .wake            (access_pending),
    .next_real       (next_real),
    .next_pair_count (next_pair_count),
    .alarm           (alarm_overflow | alarm_underflow | alarm_mismatch),
    .realigning      (realigning),
    .scan_end        (scan_end),
    .dp_enable       (dp_enable),
    .data_running    (data_running),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_info      (frame_info),
    .sample_stamp    (sample_stamp)
  );

  // CONFIGURATION
  logic [23:0] cfg_integ_length;
  logic [4:0]  cfg_power_shift;
  logic [31:0] cfg_gain_a;
  logic [31:0] cfg_offset_a;
  logic [31:0] cfg_gain_b;
  logic [31:0] cfg_offset_b;
  logic [3:0]  cfg_est_control;
  logic [15:0] cfg_est_step;
  logic [31:0] cfg_est_threshold;
  logic        coef_write_a;
  logic        coef_write_b;
  logic [31:0] coef_write_value;

  // INTERLEAVE CORRECTION, IF-A
  logic signed [15:0] coef_a_bandwidth;
  logic signed [15:0] coef_a_skew;
  logic               corrected_a_real;
  logic               corrected_frame_start;
  logic               corrected_frame_end;
  logic [7:0]         corrected_frame_info;
  logic signed [11:0] corrected_a0;
  logic signed [11:0] corrected_a1;

  tiadc_correct #(.TAPS(CORRECTION_TAPS)) u_correct_a (
    .clk             (clk_dp),
    .rst_n           (core_reset_n),
    .gain0           (cfg_gain_a[15:0]),
    .gain1           (cfg_gain_a[31:16]),
    .offset0         (cfg_offset_a[11:0]),
    .offset1         (cfg_offset_a[27:16]),
    .coef_bw         (coef_a_bandwidth),
    .coef_skew       (coef_a_skew),
    .in_real         (pair_real),
    .in_frame_start  (frame_start),
    .in_frame_end    (frame_end),
    .in_frame_info   (frame_info),
    .in_x0           (pair_a0),
    .in_x1           (pair_a1),
    .out_real        (corrected_a_real),
    .out_frame_start (corrected_frame_start),
    .out_frame_end   (corrected_frame_end),
    .out_frame_info  (corrected_frame_info),
    .out_y0          (corrected_a0),
    .out_y1          (corrected_a1)
  );

  mismatch_est #(
    .SKEW (1'b0)
  ) u_estimate_a_bandwidth (
    .clk              (clk_dp),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .enable           (cfg_est_control[0]),
    .threshold        (cfg_est_threshold),
    .step             (cfg_est_step),
    .coef_write       (coef_write_a),
    .coef_write_value (coef_write_value[15:0]),
    .in_real          (corrected_a_real),
    .in_y0            (corrected_a0),
    .in_y1            (corrected_a1),
    .coef             (coef_a_bandwidth)
  );

  mismatch_est #(
    .SKEW (1'b1)
  ) u_estimate_a_skew (
    .clk              (clk_dp),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .enable           (cfg_est_control[1]),
    .threshold        (cfg_est_threshold),
    .step             (cfg_est_step),
    .coef_write       (coef_write_a),
    .coef_write_value (coef_write_value[31:16]),
    .in_real          (corrected_a_real),
    .in_y0            (corrected_a0),
    .in_y1            (corrected_a1),
    .coef             (coef_a_skew)
  );

  // INTERLEAVE CORRECTION, IF-B
  // Frame marks travel with IF-A, so IF-B's copies are left open but for its saturation mark
  logic signed [15:0] coef_b_bandwidth;
  logic signed [15:0] coef_b_skew;
  logic               corrected_b_real;
  logic [7:0]         corrected_b_frame_info;
  logic signed [11:0] corrected_b0;
  logic signed [11:0] corrected_b1;

  tiadc_correct #(.TAPS(CORRECTION_TAPS)) u_correct_b (
    .clk             (clk_dp),
    .rst_n           (core_reset_n),
    .gain0           (cfg_gain_b[15:0]),
    .gain1           (cfg_gain_b[31:16]),
    .offset0         (cfg_offset_b[11:0]),
    .offset1         (cfg_offset_b[27:16]),
    .coef_bw         (coef_b_bandwidth),
    .coef_skew       (coef_b_skew),
    .in_real         (pair_real),
    .in_frame_start  (frame_start),
    .in_frame_end    (frame_end),
    .in_frame_info   (frame_info),
    .in_x0           (pair_b0),
    .in_x1           (pair_b1),
    .out_real        (corrected_b_real),
    .out_frame_start (),
    .out_frame_end   (),
    .out_frame_info  (corrected_b_frame_info),
    .out_y0          (corrected_b0),
    .out_y1          (corrected_b1)
  );

  mismatch_est #(
    .SKEW (1'b0)
  ) u_estimate_b_bandwidth (
    .clk              (clk_dp),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .enable           (cfg_est_control[2]),
    .threshold        (cfg_est_threshold),
    .step             (cfg_est_step),
    .coef_write       (coef_write_b),
    .coef_write_value (coef_write_value[15:0]),
    .in_real          (corrected_b_real),
    .in_y0            (corrected_b0),
    .in_y1            (corrected_b1),
    .coef             (coef_b_bandwidth)
  );

  mismatch_est #(
    .SKEW (1'b1)
  ) u_estimate_b_skew (
    .clk              (clk_dp),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .enable           (cfg_est_control[3]),
    .threshold        (cfg_est_threshold),
    .step             (cfg_est_step),
    .coef_write       (coef_write_b),
    .coef_write_value (coef_write_value[31:16]),
    .in_real          (corrected_b_real),
    .in_y0            (corrected_b0),
    .in_y1            (corrected_b1),
    .coef             (coef_b_skew)
  );

  // FFT
  // Both correction units run the same marks, so only IF-B's saturation mark, bit 3, joins IF-A's word
  logic [7:0]         fft_in_frame_info;
  logic               fft_frame_start;
  logic               fft_frame_end;
  logic [7:0]         fft_frame_info;
  logic [7:0]         fft_bin;
  logic signed [15:0] fft_lo_re;
  logic signed [15:0] fft_lo_im;
  logic signed [15:0] fft_hi_re;
  logic signed [15:0] fft_hi_im;

  assign fft_in_frame_info = corrected_frame_info | (corrected_b_frame_info & 8'h08);

  fft512 u_fft (
    .clk             (clk_dp),
    .rst_n           (core_reset_n),
    .in_frame_start  (corrected_frame_start),
    .in_frame_end    (corrected_frame_end),
    .in_frame_info   (fft_in_frame_info),
    .in_a0           (corrected_a0),
    .in_b0           (corrected_b0),
    .in_a1           (corrected_a1),
    .in_b1           (corrected_b1),
    .out_frame_start (fft_frame_start),
    .out_frame_end   (fft_frame_end),
    .out_frame_info  (fft_frame_info),
    .out_bin         (fft_bin),
    .out_lo_re       (fft_lo_re),
    .out_lo_im       (fft_lo_im),
    .out_hi_re       (fft_hi_re),
    .out_hi_im       (fft_hi_im)
  );

  // REAL SPLIT
  logic               split_valid;
  logic               split_frame_start;
  logic               split_frame_end;
  logic [7:0]         split_frame_info;
  logic [7:0]         split_bin;
  logic signed [15:0] split_a_re;
  logic signed [15:0] split_a_im;
  logic signed [15:0] split_b_re;
  logic signed [15:0] split_b_im;

  real_split u_real_split (
    .clk             (clk_dp),
    .rst_n           (core_reset_n),
    .in_frame_start  (fft_frame_start),
    .in_frame_end    (fft_frame_end),
    .in_frame_info   (fft_frame_info),
    .in_bin          (fft_bin),
    .in_lo_re        (fft_lo_re),
    .in_lo_im        (fft_lo_im),
    .in_hi_re        (fft_hi_re),
    .in_hi_im        (fft_hi_im),
    .out_valid       (split_valid),
    .out_frame_start (split_frame_start),
    .out_frame_end   (split_frame_end),
    .out_frame_info  (split_frame_info),
    .out_bin         (split_bin),
    .out_a_re        (split_a_re),
    .out_a_im        (split_a_im),
    .out_b_re        (split_b_re),
    .out_b_im        (split_b_im)
  );

  // SIDEBAND SEPARATION
  logic               bank_select;
  logic               swap_pending;
  logic               table_request;
  logic               table_write;
  logic [7:0]         table_address;
  logic [63:0]        table_write_data;
  logic               table_read_valid;
  logic [63:0]        table_read_data;
  logic               sideband_valid;
  logic               sideband_frame_start;
  logic               sideband_frame_end;
  logic [7:0]         sideband_frame_info;
  logic [7:0]         sideband_bin;
  logic signed [15:0] usb_re;
  logic signed [15:0] usb_im;
  logic signed [15:0] lsb_re;
  logic signed [15:0] lsb_im;
  logic               sum_clipped;
  logic               separation_strobe_start;
  logic               separation_slot_ahead;

  sideband_sep u_sideband_sep (
    .clk              (clk_dp),
    .mem_clk          (clk_mem),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .in_valid         (split_valid),
    .in_frame_start   (split_frame_start),
    .in_frame_end     (split_frame_end),
    .in_frame_info    (split_frame_info),
    .in_bin           (split_bin),
    .in_a_re          (split_a_re),
    .in_a_im          (split_a_im),
    .in_b_re          (split_b_re),
    .in_b_im          (split_b_im),
    .bank_select      (bank_select),
    .swap_pending     (swap_pending),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .out_valid        (sideband_valid),
    .out_frame_start  (sideband_frame_start),
    .out_frame_end    (sideband_frame_end),
    .out_frame_info   (sideband_frame_info),
    .out_bin          (sideband_bin),
    .out_usb_re       (usb_re),
    .out_usb_im       (usb_im),
    .out_lsb_re       (lsb_re),
    .out_lsb_im       (lsb_im),
    .out_clipped      (sum_clipped),
    .strobe_start     (separation_strobe_start),
    .slot_ahead       (separation_slot_ahead)
  );

  // POWER INTEGRATION
  logic        swap_request;
  logic        integrating;
  logic        overflow_header;
  logic        integration_dropped;
  logic        spectrum_valid;
  logic [63:0] spectrum_data;
  logic        spectrum_ready;
  logic        link_reset_seen;

  power_integ u_power_integ (
    .clk             (clk_dp),
    .mem_clk         (clk_mem),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .in_valid        (sideband_valid),
    .in_frame_start  (sideband_frame_start),
    .in_frame_end    (sideband_frame_end),
    .in_frame_info   (sideband_frame_info),
    .in_bin          (sideband_bin),
    .in_usb_re       (usb_re),
    .in_usb_im       (usb_im),
    .in_lsb_re       (lsb_re),
    .in_lsb_im       (lsb_im),
    .in_clipped      (sum_clipped),
    .integ_length    (cfg_integ_length),
    .power_shift     (cfg_power_shift),
    .sample_stamp    (sample_stamp),
    .swap_request    (swap_request),
    .sep_strobe_start (separation_strobe_start),
    .sep_slot_ahead  (separation_slot_ahead),
    .bank_select     (bank_select),
    .swap_pending    (swap_pending),
    .integrating     (integrating),
    .overflow_header (overflow_header),
    .integration_dropped (integration_dropped),
    .readout_active  (readout_active),
    .spectrum_valid  (spectrum_valid),
    .spectrum_data   (spectrum_data),
    .spectrum_last   (),
    .spectrum_ready  (spectrum_ready),
    .link_reset_seen (link_reset_seen)
  );

  // RAW CAPTURE
  logic        capture_start;
  logic        capture_request;
  logic        capture_select;
  logic [7:0]  capture_address;
  logic        capture_read_valid;
  logic [63:0] capture_read_data;
  logic        capture_busy;

  raw_capture u_raw_capture (
    .clk                (clk_mem),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .capture_start      (capture_start),
    .in_real            (pair_real),
    .in_pair_phase      (pair_count[1:0]),
    .in_a0              (pair_a0),
    .in_a1              (pair_a1),
    .in_b0              (pair_b0),
    .in_b1              (pair_b1),
    .capture_request    (capture_request),
    .capture_select     (capture_select),
    .capture_address    (capture_address),
    .capture_read_valid (capture_read_valid),
    .capture_read_data  (capture_read_data),
    .capture_busy       (capture_busy)
  );

  // LINK
  link_if u_link (
    .link_root_clk      (link_root_clk),
    .link_gclk          (link_gclk),
    .link_rst_n         (link_reset_n),
    .test_enable        (scan_en),
    .link_wake          (link_wake),
    .link_rx_tdata      (link_rx_tdata),
    .link_rx_tvalid     (link_rx_tvalid),
    .link_rx_tlast      (link_rx_tlast),
    .link_rx_tready     (link_rx_tready),
    .link_tx_tdata      (link_tx_tdata),
    .link_tx_tvalid     (link_tx_tvalid),
    .link_tx_tlast      (link_tx_tlast),
    .link_tx_tready     (link_tx_tready),
    .clk_ctl            (clk_ctl),
    .clk_mem            (clk_mem),
    .core_rst_n         (core_reset_n),
    .access_pending     (access_pending),
    .link_reset_seen    (link_reset_seen),
    .cfg_integ_length   (cfg_integ_length),
    .cfg_power_shift    (cfg_power_shift),
    .cfg_gain_a         (cfg_gain_a),
    .cfg_offset_a       (cfg_offset_a),
    .cfg_gain_b         (cfg_gain_b),
    .cfg_offset_b       (cfg_offset_b),
    .cfg_est_control    (cfg_est_control),
    .cfg_est_step       (cfg_est_step),
    .cfg_est_threshold  (cfg_est_threshold),
    .spectrum_valid     (spectrum_valid),
    .spectrum_data      (spectrum_data),
    .spectrum_ready     (spectrum_ready),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_valid   (table_read_valid),
    .table_read_data    (table_read_data),
    .capture_request    (capture_request),
    .capture_select     (capture_select),
    .capture_address    (capture_address),
    .capture_read_valid (capture_read_valid),
    .capture_read_data  (capture_read_data),
    .capture_busy       (capture_busy),
    .swap_request       (swap_request),
    .capture_start      (capture_start),
    .coef_write_a       (coef_write_a),
    .coef_write_b       (coef_write_b),
    .coef_write_value   (coef_write_value),
    .coef_a_bandwidth   (coef_a_bandwidth),
    .coef_a_skew        (coef_a_skew),
    .coef_b_bandwidth   (coef_b_bandwidth),
    .coef_b_skew        (coef_b_skew),
    .streams_aligned    (streams_aligned),
    .dp_running         (data_running),
    .swap_pending       (swap_pending),
    .integrating        (integrating),
    .overflow_header    (overflow_header),
    .integration_dropped (integration_dropped),
    .overflow_alarm     (alarm_overflow),
    .underflow_alarm    (alarm_underflow),
    .mismatch_alarm     (alarm_mismatch)
  );

endmodule
