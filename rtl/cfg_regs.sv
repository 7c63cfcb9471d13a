// Configuration registers of the link domain and their held copies in the core.
module cfg_regs (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        test_enable,
  input  logic        core_not_ready,
  input  logic        stage_clear,
  input  logic        stage_write,
  input  logic [3:0]  stage_address,
  input  logic [31:0] stage_data,
  input  logic        commit,
  output logic        commit_ready,
  input  logic [3:0]  read_address,
  output logic [31:0] read_data,
  output logic        update_busy,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_reset_seen,
  output logic [23:0] cfg_integ_length,
  output logic [4:0]  cfg_power_shift,
  output logic [31:0] cfg_gain_a,
  output logic [31:0] cfg_offset_a,
  output logic [31:0] cfg_gain_b,
  output logic [31:0] cfg_offset_b,
  output logic [3:0]  cfg_est_control,
  output logic [15:0] cfg_est_step,
  output logic [31:0] cfg_est_threshold
);

  localparam logic [31:0] DESIGN_ID = 32'hDBE50100;

  typedef struct packed {
    logic [23:0] integ_length;
    logic [4:0]  power_shift;
    logic [31:0] gain_a;
    logic [23:0] offset_a;                // sub-ADC 1 above sub-ADC 0
    logic [31:0] gain_b;
    logic [23:0] offset_b;
    logic [3:0]  est_control;
    logic [15:0] est_step;
    logic [31:0] est_threshold;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    integ_length:  24'd1024,
    power_shift:   5'd0,
    gain_a:        32'h40004000,
    offset_a:      24'h0,
    gain_b:        32'h40004000,
    offset_b:      24'h0,
    est_control:   4'hF,
    est_step:      16'd1,
    est_threshold: 32'h01000000
  };

  settings_t   staged;
  settings_t   settings;
  settings_t   core_settings;
  logic [8:0]  written;
  logic        request_toggle;
  logic        acknowledge_synced;
  logic        handshake_busy;
  logic        update_needed;
  logic        send;
  logic        request_synced;
  logic        acknowledge;
  logic        retake;
  logic        capture;
  logic        staged_clk;
  logic        settings_load;
  logic        settings_clk;
  logic        core_settings_load;
  logic        core_settings_clk;

  // STAGING
  // A write request fills the staged copy, and its values move together into the registers
  // when its response leaves without error.
  clock_gate u_staged_gate (
    .clk         (link_clk),
    .enable      (stage_write),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    case (stage_address)
      4'h3: staged.integ_length <= stage_data[23:0];
      4'h4: staged.power_shift <= stage_data[4:0];
      4'h5: staged.gain_a <= stage_data;
      4'h6: staged.offset_a <= {stage_data[27:16], stage_data[11:0]};
      4'h7: staged.gain_b <= stage_data;
      4'h8: staged.offset_b <= {stage_data[27:16], stage_data[11:0]};
      4'h9: staged.est_control <= stage_data[3:0];
      4'hA: staged.est_step <= stage_data[15:0];
      4'hB: staged.est_threshold <= stage_data;
      default: ;
    endcase
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n || stage_clear) begin
      written <= 9'h0;
    end else if (stage_write) begin
      case (stage_address)
        4'h3: written[0] <= 1'b1;
        4'h4: written[1] <= 1'b1;
        4'h5: written[2] <= 1'b1;
        4'h6: written[3] <= 1'b1;
        4'h7: written[4] <= 1'b1;
        4'h8: written[5] <= 1'b1;
        4'h9: written[6] <= 1'b1;
        4'hA: written[7] <= 1'b1;
        4'hB: written[8] <= 1'b1;
        default: ;
      endcase
    end
  end

  // REGISTERS
  assign settings_load = !link_rst_n || commit;

  clock_gate u_settings_gate (
    .clk         (link_clk),
    .enable      (settings_load),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!link_rst_n) begin
      settings <= RESET_SETTINGS;
    end else if (commit) begin
      if (written[0]) settings.integ_length <= staged.integ_length;
      if (written[1]) settings.power_shift <= staged.power_shift;
      if (written[2]) settings.gain_a <= staged.gain_a;
      if (written[3]) settings.offset_a <= staged.offset_a;
      if (written[4]) settings.gain_b <= staged.gain_b;
      if (written[5]) settings.offset_b <= staged.offset_b;
      if (written[6]) settings.est_control <= staged.est_control;
      if (written[7]) settings.est_step <= staged.est_step;
      if (written[8]) settings.est_threshold <= staged.est_threshold;
    end
  end

  // READ DATA
  always_comb begin
    case (read_address)
      4'h0: read_data = DESIGN_ID;
      4'h3: read_data = {8'h0, settings.integ_length};
      4'h4: read_data = {27'h0, settings.power_shift};
      4'h5: read_data = settings.gain_a;
      4'h6: read_data = {4'h0, settings.offset_a[23:12], 4'h0, settings.offset_a[11:0]};
      4'h7: read_data = settings.gain_b;
      4'h8: read_data = {4'h0, settings.offset_b[23:12], 4'h0, settings.offset_b[11:0]};
      4'h9: read_data = {28'h0, settings.est_control};
      4'hA: read_data = {16'h0, settings.est_step};
      4'hB: read_data = settings.est_threshold;
      default: read_data = 32'h0;
    endcase
  end

  // UPDATE TOGGLE
  // The registers change only while no update is in flight, so the core samples a settled
  // set. A core that is in reset gets the set again once it is back.
  sync_bit u_acknowledge_sync (
    .clk      (link_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign handshake_busy = request_toggle != acknowledge_synced;
  assign commit_ready = !handshake_busy || core_not_ready;
  assign send = (update_needed || commit) && !handshake_busy && !core_not_ready;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      request_toggle <= 1'b0;
      update_needed <= 1'b1;
    end else begin
      if (send) begin
        request_toggle <= !request_toggle;
      end
      update_needed <= core_not_ready || ((update_needed || commit) && !send);
    end
  end

  assign update_busy = update_needed;

  // CORE COPY
  sync_bit u_request_sync (
    .clk      (core_clk),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      retake <= 1'b1;
    end else begin
      acknowledge <= request_synced;
      retake <= 1'b0;
    end
  end

  assign capture = retake || request_synced != acknowledge;

  // The settings are sampled only a synchronized toggle after they settled, so these paths
  // are bounded by the crossing constraint and need no synchronizer. Lengths below 8 act as 8.
  assign core_settings_load = !core_rst_n || link_reset_seen || capture;

  clock_gate u_core_settings_gate (
    .clk         (core_clk),
    .enable      (core_settings_load),
    .test_enable (test_enable),
    .gated_clk   (core_settings_clk)
  );

  always_ff @(posedge core_settings_clk) begin
    if (!core_rst_n || link_reset_seen) begin
      core_settings <= RESET_SETTINGS;
    end else if (capture) begin
      core_settings <= settings;
      if (settings.integ_length[23:3] == 21'h0) begin
        core_settings.integ_length <= 24'd8;
      end
    end
  end

  assign cfg_integ_length = core_settings.integ_length;
  assign cfg_power_shift = core_settings.power_shift;
  assign cfg_gain_a = core_settings.gain_a;
  assign cfg_offset_a = {4'h0, core_settings.offset_a[23:12], 4'h0, core_settings.offset_a[11:0]};
  assign cfg_gain_b = core_settings.gain_b;
  assign cfg_offset_b = {4'h0, core_settings.offset_b[23:12], 4'h0, core_settings.offset_b[11:0]};
  assign cfg_est_control = core_settings.est_control;
  assign cfg_est_step = core_settings.est_step;
  assign cfg_est_threshold = core_settings.est_threshold;

endmodule
