// Outbound packet multiplexer for spectra and responses.
module link_tx (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tx_tdata,
  output logic        tx_tvalid,
  output logic        tx_tlast,
  input  logic        tx_tready,
  input  logic        core_not_ready,
  input  logic        spectrum_valid,
  input  logic [63:0] spectrum_data,
  output logic        spectrum_pop,
  input  logic        reply_valid,
  input  logic [63:0] reply_data,
  output logic        reply_pop,
  input  logic        pending_valid,
  input  logic        pending_read,
  input  logic        pending_core,
  input  logic        pending_registers,
  input  logic [7:0]  pending_type,
  input  logic [7:0]  pending_tag,
  input  logic [7:0]  pending_status,
  input  logic [31:0] pending_address,
  input  logic [8:0]  pending_count,
  output logic        pending_done,
  output logic [3:0]  register_address,
  input  logic [31:0] register_data,
  output logic        commit,
  input  logic        commit_ready,
  output logic        busy
);

  localparam logic [8:0] SPECTRUM_LAST_WORD = 9'd257;

  typedef enum logic [1:0] {
    IDLE,
    SPECTRUM,
    RESPONSE
  } state_t;

  state_t      state;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_ready;
  logic        word_take;

  // OUTPUT STAGE
  // The output register and a skid register take tready straight from the pin. Inside a packet
  // the packet logic sees only the registered skid state. A packet's first word waits until the
  // output register can take it, so that the next packet is chosen at the boundary and not while
  // the last word of the packet ahead waits.
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        out_free;

  assign out_free = tx_tready || !out_valid;
  assign word_ready = !skid_valid && (state != IDLE || out_free);
  assign word_take = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || word_take;
      skid_valid <= 1'b0;
    end else if (word_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : word_data;
      out_last <= skid_valid ? skid_last : word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && word_take) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  assign tx_tdata = out_data;
  assign tx_tlast = out_last;
  assign tx_tvalid = out_valid && rst_n;

  // RESPONSE HEADER
  logic [7:0]  final_status;
  logic        commit_needed;
  logic        response_ready;
  logic        response_has_data;
  logic [63:0] response_header;

  always_comb begin
    if (pending_status != 8'h00) begin
      final_status = pending_status;
    end else if (pending_core) begin
      final_status = reply_data[7:0];
    end else begin
      final_status = 8'h00;
    end
  end

  assign commit_needed = !pending_read && pending_registers && final_status == 8'h00;
  assign response_ready = pending_valid && (!pending_core || reply_valid) && (!commit_needed || commit_ready);
  assign response_has_data = pending_read && final_status == 8'h00;
  assign response_header = {pending_type, pending_tag, final_status, 8'h00, pending_address};

  // PACKET SEQUENCE
  logic [8:0]  word_count;
  logic        pad;
  logic        pad_now;
  logic        data_from_core;

  assign pad_now = pad || core_not_ready;

  always_comb begin
    word_valid = 1'b0;
    word_data = 64'h0;
    word_last = 1'b0;
    spectrum_pop = 1'b0;
    reply_pop = 1'b0;
    commit = 1'b0;
    pending_done = 1'b0;
    case (state)
      IDLE: begin
        if (spectrum_valid) begin
          word_valid = 1'b1;
          word_data = spectrum_data;
          spectrum_pop = word_take;
        end else if (response_ready) begin
          word_valid = 1'b1;
          word_data = response_header;
          word_last = !response_has_data;
          reply_pop = word_take && pending_core;
          commit = word_take && commit_needed;
          pending_done = word_take && !response_has_data;
        end
      end
      SPECTRUM: begin
        word_valid = pad_now || spectrum_valid;
        word_data = pad_now ? 64'h0 : spectrum_data;
        word_last = word_count == SPECTRUM_LAST_WORD;
        spectrum_pop = word_take && !pad_now;
      end
      default: begin
        word_valid = !data_from_core || pad_now || reply_valid;
        if (data_from_core && !pad_now) begin
          word_data = reply_data;
        end
        if (pending_registers) begin
          word_data[31:0] = word_data[31:0] | register_data;
        end
        word_last = word_count == 9'd1;
        reply_pop = word_take && data_from_core && !pad_now;
        pending_done = word_take && word_last;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (word_take) begin
      case (state)
        IDLE: begin
          if (spectrum_valid) begin
            state <= SPECTRUM;
          end else if (response_has_data) begin
            state <= RESPONSE;
          end
        end
        default: begin
          if (word_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Spectrum words are counted from 0 and response data words down from the count
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      word_count <= spectrum_valid ? 9'd1 : pending_count;
      register_address <= pending_address[3:0];
      data_from_core <= pending_core;
    end else if (word_take) begin
      word_count <= (state == SPECTRUM) ? word_count + 9'd1 : word_count - 9'd1;
      register_address <= register_address + 4'd1;
    end
  end

  // A core reset in mid-packet ends the packet with zero words at its normal length
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      pad <= 1'b0;
    end else if (core_not_ready) begin
      pad <= 1'b1;
    end
  end

  assign busy = state != IDLE || out_valid || skid_valid;

endmodule
