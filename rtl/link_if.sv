// Link interface: request parser, response and spectrum packets, registers and crossings.
module link_if (
  input  logic        link_root_clk,
  input  logic        link_gclk,
  input  logic        link_rst_n,
  input  logic        test_enable,        // opens the register clock gates in shift
  output logic        link_wake,
  input  logic [63:0] link_rx_tdata,
  input  logic        link_rx_tvalid,
  input  logic        link_rx_tlast,
  output logic        link_rx_tready,
  output logic [63:0] link_tx_tdata,
  output logic        link_tx_tvalid,
  output logic        link_tx_tlast,
  input  logic        link_tx_tready,
  input  logic        clk_ctl,
  input  logic        clk_mem,
  input  logic        core_rst_n,
  output logic        access_pending,
  output logic        link_reset_seen,
  output logic [23:0] cfg_integ_length,
  output logic [4:0]  cfg_power_shift,
  output logic [31:0] cfg_gain_a,
  output logic [31:0] cfg_offset_a,
  output logic [31:0] cfg_gain_b,
  output logic [31:0] cfg_offset_b,
  output logic [3:0]  cfg_est_control,
  output logic [15:0] cfg_est_step,
  output logic [31:0] cfg_est_threshold,
  input  logic        spectrum_valid,
  input  logic [63:0] spectrum_data,
  output logic        spectrum_ready,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_write_data,
  input  logic        table_read_valid,
  input  logic [63:0] table_read_data,
  output logic        capture_request,
  output logic        capture_select,
  output logic [7:0]  capture_address,
  input  logic        capture_read_valid,
  input  logic [63:0] capture_read_data,
  input  logic        capture_busy,
  output logic        swap_request,
  output logic        capture_start,
  output logic        coef_write_a,
  output logic        coef_write_b,
  output logic [31:0] coef_write_value,
  input  logic [15:0] coef_a_bandwidth,
  input  logic [15:0] coef_a_skew,
  input  logic [15:0] coef_b_bandwidth,
  input  logic [15:0] coef_b_skew,
  input  logic        streams_aligned,
  input  logic        dp_running,
  input  logic        swap_pending,
  input  logic        integrating,
  input  logic        overflow_header,
  input  logic        integration_dropped,
  input  logic        overflow_alarm,
  input  logic        underflow_alarm,
  input  logic        mismatch_alarm
);

  // RESET HANDSHAKE
  logic link_flag;
  logic link_ack;
  logic link_flush;
  logic link_reset_busy;
  logic core_flag;
  logic core_ack;
  logic core_flush;
  logic core_reset_busy;

  cdc_reset #(
    .ACK_DELAY    (3),
    .SETTLE_DELAY (2)
  ) u_link_reset (
    .clk       (link_root_clk),
    .rst_n     (link_rst_n),
    .peer_flag (core_flag),
    .peer_ack  (core_ack),
    .flag      (link_flag),
    .ack       (link_ack),
    .peer_seen (),
    .flush     (link_flush),
    .busy      (link_reset_busy)
  );

  // The core side waits 20 and 24 of its cycles, which cover three link cycles and the
  // link's reply to a falling flag
  cdc_reset #(
    .ACK_DELAY    (20),
    .SETTLE_DELAY (24)
  ) u_core_reset (
    .clk       (clk_ctl),
    .rst_n     (core_rst_n),
    .peer_flag (link_flag),
    .peer_ack  (link_ack),
    .flag      (core_flag),
    .ack       (core_ack),
    .peer_seen (link_reset_seen),
    .flush     (core_flush),
    .busy      (core_reset_busy)
  );

  // PARSER
  logic        input_pending;
  logic        request_write_valid;
  logic [65:0] request_write_entry;
  logic        request_write_ready;
  logic        stage_clear;
  logic        stage_write;
  logic [3:0]  stage_address;
  logic [31:0] stage_data;
  logic        pending_valid;
  logic        pending_read;
  logic        pending_core;
  logic        pending_registers;
  logic [7:0]  pending_type;
  logic [7:0]  pending_tag;
  logic [7:0]  pending_status;
  logic [31:0] pending_address;
  logic [8:0]  pending_count;
  logic        pending_done;
  logic        reply_valid;
  logic [63:0] reply_data;
  logic        rx_busy;

  link_rx u_rx (
    .root_clk          (link_root_clk),
    .clk               (link_gclk),
    .rst_n             (link_rst_n),
    .test_enable       (test_enable),
    .rx_tdata          (link_rx_tdata),
    .rx_tvalid         (link_rx_tvalid),
    .rx_tlast          (link_rx_tlast),
    .rx_tready         (link_rx_tready),
    .input_pending     (input_pending),
    .core_not_ready    (link_flush),
    .request_valid     (request_write_valid),
    .request_entry     (request_write_entry),
    .request_ready     (request_write_ready),
    .stage_clear       (stage_clear),
    .stage_write       (stage_write),
    .stage_address     (stage_address),
    .stage_data        (stage_data),
    .pending_valid     (pending_valid),
    .pending_read      (pending_read),
    .pending_core      (pending_core),
    .pending_registers (pending_registers),
    .pending_type      (pending_type),
    .pending_tag       (pending_tag),
    .pending_status    (pending_status),
    .pending_address   (pending_address),
    .pending_count     (pending_count),
    .pending_done      (pending_done),
    .reply_valid       (reply_valid),
    .reply_status      (reply_data[7:0]),
    .busy              (rx_busy)
  );

  // REGISTERS
  logic        commit;
  logic        commit_ready;
  logic [3:0]  register_address;
  logic [31:0] register_data;
  logic        update_busy;

  cfg_regs u_cfg (
    .link_clk          (link_gclk),
    .link_rst_n        (link_rst_n),
    .test_enable       (test_enable),
    .core_not_ready    (link_flush),
    .stage_clear       (stage_clear),
    .stage_write       (stage_write),
    .stage_address     (stage_address),
    .stage_data        (stage_data),
    .commit            (commit),
    .commit_ready      (commit_ready),
    .read_address      (register_address),
    .read_data         (register_data),
    .update_busy       (update_busy),
    .core_clk          (clk_ctl),
    .core_rst_n        (core_rst_n),
    .link_reset_seen   (link_reset_seen),
    .cfg_integ_length  (cfg_integ_length),
    .cfg_power_shift   (cfg_power_shift),
    .cfg_gain_a        (cfg_gain_a),
    .cfg_offset_a      (cfg_offset_a),
    .cfg_gain_b        (cfg_gain_b),
    .cfg_offset_b      (cfg_offset_b),
    .cfg_est_control   (cfg_est_control),
    .cfg_est_step      (cfg_est_step),
    .cfg_est_threshold (cfg_est_threshold)
  );

  // CROSSINGS
  logic        request_valid;
  logic [65:0] request_entry;
  logic        request_pop;
  logic        request_pending;
  logic        reply_write_valid;
  logic [63:0] reply_write_data;
  logic        reply_write_ready;
  logic        reply_pop;
  logic        reply_pending;
  logic        spectrum_read_valid;
  logic [63:0] spectrum_read_data;
  logic        spectrum_pop;
  logic        spectrum_pending;

  cdc_fifo #(
    .WIDTH             (66),
    .DEPTH_LOG2        (1),
    .REGISTERED_OUTPUT (1'b0)
  ) u_request_fifo (
    .write_clk     (link_gclk),
    .test_enable   (test_enable),
    .write_flush   (link_flush),
    .write_valid   (request_write_valid),
    .write_data    (request_write_entry),
    .write_ready   (request_write_ready),
    .read_clk      (clk_mem),
    .read_sync_clk (clk_ctl),
    .read_flush    (core_flush),
    .read_valid    (request_valid),
    .read_data     (request_entry),
    .read_pop      (request_pop),
    .read_pending  (request_pending)
  );

  cdc_fifo #(
    .WIDTH             (64),
    .DEPTH_LOG2        (2),
    .REGISTERED_OUTPUT (1'b0)
  ) u_reply_fifo (
    .write_clk     (clk_mem),
    .test_enable   (test_enable),
    .write_flush   (core_flush),
    .write_valid   (reply_write_valid),
    .write_data    (reply_write_data),
    .write_ready   (reply_write_ready),
    .read_clk      (link_gclk),
    .read_sync_clk (link_root_clk),
    .read_flush    (link_flush),
    .read_valid    (reply_valid),
    .read_data     (reply_data),
    .read_pop      (reply_pop),
    .read_pending  (reply_pending)
  );

  cdc_fifo #(
    .WIDTH (64)
  ) u_spectrum_fifo (
    .write_clk     (clk_mem),
    .test_enable   (test_enable),
    .write_flush   (core_flush),
    .write_valid   (spectrum_valid),
    .write_data    (spectrum_data),
    .write_ready   (spectrum_ready),
    .read_clk      (link_gclk),
    .read_sync_clk (link_root_clk),
    .read_flush    (link_flush),
    .read_valid    (spectrum_read_valid),
    .read_data     (spectrum_read_data),
    .read_pop      (spectrum_pop),
    .read_pending  (spectrum_pending)
  );

  // PACKETS OUT
  logic tx_busy;

  link_tx u_tx (
    .clk               (link_gclk),
    .rst_n             (link_rst_n),
    .tx_tdata          (link_tx_tdata),
    .tx_tvalid         (link_tx_tvalid),
    .tx_tlast          (link_tx_tlast),
    .tx_tready         (link_tx_tready),
    .core_not_ready    (link_flush),
    .spectrum_valid    (spectrum_read_valid),
    .spectrum_data     (spectrum_read_data),
    .spectrum_pop      (spectrum_pop),
    .reply_valid       (reply_valid),
    .reply_data        (reply_data),
    .reply_pop         (reply_pop),
    .pending_valid     (pending_valid),
    .pending_read      (pending_read),
    .pending_core      (pending_core),
    .pending_registers (pending_registers),
    .pending_type      (pending_type),
    .pending_tag       (pending_tag),
    .pending_status    (pending_status),
    .pending_address   (pending_address),
    .pending_count     (pending_count),
    .pending_done      (pending_done),
    .register_address  (register_address),
    .register_data     (register_data),
    .commit            (commit),
    .commit_ready      (commit_ready),
    .busy              (tx_busy)
  );

  // CORE REQUESTS
  logic access_busy;

  core_access u_access (
    .clk                (clk_mem),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .link_lost          (core_flush),
    .request_valid      (request_valid),
    .request_entry      (request_entry),
    .request_pop        (request_pop),
    .reply_valid        (reply_write_valid),
    .reply_data         (reply_write_data),
    .reply_ready        (reply_write_ready),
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
    .dp_running         (dp_running),
    .swap_pending       (swap_pending),
    .integrating        (integrating),
    .overflow_header    (overflow_header),
    .integration_dropped (integration_dropped),
    .overflow_alarm     (overflow_alarm),
    .underflow_alarm    (underflow_alarm),
    .mismatch_alarm     (mismatch_alarm),
    .busy               (access_busy)
  );

  // CLOCK GATE ENABLES
  // Both drive a root gate enable directly, so a flag raised in one cycle clocks the gated
  // branch at the next edge.
  assign link_wake = !link_rst_n || input_pending || rx_busy || tx_busy || update_busy || link_reset_busy || spectrum_pending || reply_pending;
  assign access_pending = !core_rst_n || request_pending || access_busy || core_reset_busy;

endmodule
