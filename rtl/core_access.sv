// Core side of the link requests to registers, weights and capture buffers.
module core_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        link_lost,
  input  logic        request_valid,
  input  logic [65:0] request_entry,
  output logic        request_pop,
  output logic        reply_valid,
  output logic [63:0] reply_data,
  input  logic        reply_ready,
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
  input  logic        mismatch_alarm,
  output logic        busy
);

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BUSY = 8'h04;

  localparam logic [1:0] ENTRY_HEADER = 2'd0;
  localparam logic [1:0] ENTRY_LAST = 2'd2;
  localparam logic [1:0] ENTRY_ABORT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    APPLY_A,
    APPLY_B,
    REPLY_STATUS,
    READ_ISSUE,
    READ_WAIT
  } state_t;

  typedef enum logic [1:0] {
    REGISTERS,
    WEIGHTS,
    CAPTURE
  } resource_t;

  state_t      state;
  resource_t   resource;
  logic        read;
  logic [7:0]  status;
  logic [7:0]  offset;
  logic        capture_b;
  logic [8:0]  remaining;
  logic [1:0]  entry_kind;
  logic [63:0] entry_word;
  logic        header_read;
  resource_t   header_resource;

  assign entry_kind = request_entry[65:64];
  assign entry_word = request_entry[63:0];
  assign header_read = entry_word[57];

  always_comb begin
    if (entry_word[13]) begin
      header_resource = CAPTURE;
    end else if (entry_word[12]) begin
      header_resource = WEIGHTS;
    end else begin
      header_resource = REGISTERS;
    end
  end

  // STATUS REGISTER
  logic [2:0]  alarms;
  logic        overflow_seen;
  logic        drop_seen;
  logic        clear_alarms;
  logic [31:0] status_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarms <= 3'b0;
    end else begin
      alarms <= (alarms & ~{3{clear_alarms}}) | {mismatch_alarm, underflow_alarm, overflow_alarm};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= (overflow_seen & !clear_alarms) | overflow_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= (drop_seen & !clear_alarms) | integration_dropped;
    end
  end

  assign status_word = {19'h0, drop_seen, overflow_seen, alarms, 3'h0, integrating, capture_busy, swap_pending, dp_running, streams_aligned};

  // REGISTER READ DATA
  // Link registers read 0 here and are filled in on the link side.
  logic [63:0] register_word;

  always_comb begin
    case (offset[3:0])
      4'h1: register_word = {32'h0, status_word};
      4'hC: register_word = {32'h0, coef_a_skew, coef_a_bandwidth};
      4'hD: register_word = {32'h0, coef_b_skew, coef_b_bandwidth};
      default: register_word = 64'h0;
    endcase
  end

  // SEQUENCE
  logic        last_word;
  logic [2:0]  command;
  logic        command_written;
  logic [31:0] coef_a_value;
  logic        coef_a_written;
  logic [31:0] coef_b_value;
  logic        coef_b_written;

  assign last_word = remaining == 9'd1;

  always_comb begin
    request_pop = 1'b0;
    reply_valid = 1'b0;
    reply_data = register_word;
    case (state)
      IDLE: begin
        request_pop = request_valid;
      end
      WRITE: begin
        request_pop = request_valid;
      end
      REPLY_STATUS: begin
        reply_valid = 1'b1;
        reply_data = {56'h0, status};
      end
      READ_ISSUE: begin
        reply_valid = resource == REGISTERS;
      end
      READ_WAIT: begin
        if (resource == WEIGHTS) begin
          reply_valid = table_read_valid;
          reply_data = table_read_data;
        end else begin
          reply_valid = capture_read_valid;
          reply_data = capture_read_data;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_lost) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid && entry_kind == ENTRY_HEADER) begin
            state <= header_read ? REPLY_STATUS : WRITE;
          end
        end
        WRITE: begin
          if (request_valid && entry_kind == ENTRY_LAST) begin
            state <= (status == STATUS_OK) ? APPLY_A : REPLY_STATUS;
          end else if (request_valid && entry_kind == ENTRY_ABORT) begin
            state <= REPLY_STATUS;
          end
        end
        APPLY_A: begin
          state <= APPLY_B;
        end
        APPLY_B: begin
          state <= REPLY_STATUS;
        end
        REPLY_STATUS: begin
          if (reply_ready) begin
            state <= (read && status == STATUS_OK) ? READ_ISSUE : IDLE;
          end
        end
        READ_ISSUE: begin
          if (reply_ready) begin
            if (resource != REGISTERS) begin
              state <= READ_WAIT;
            end else if (last_word) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (reply_valid) begin
            state <= last_word ? IDLE : READ_ISSUE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // One read is in flight at a time and it is issued only while the reply crossing has room,
  // so its data never waits.
  logic request_load;
  logic request_step;
  logic request_fields_load;
  logic request_fields_clk;

  assign request_load = state == IDLE && request_valid;
  assign request_step = (state == WRITE && request_valid) || (state == READ_WAIT && reply_valid) || (state == READ_ISSUE && reply_ready && resource == REGISTERS);
  assign request_fields_load = !rst_n || request_load || request_step;

  clock_gate u_request_fields_gate (
    .clk         (clk),
    .enable      (request_fields_load),
    .test_enable (test_enable),
    .gated_clk   (request_fields_clk)
  );

  always_ff @(posedge request_fields_clk) begin
    if (request_load) begin
      read <= header_read;
      resource <= header_resource;
      offset <= entry_word[7:0];
      capture_b <= entry_word[8];
      remaining <= entry_word[40:32];
    end else if (request_step) begin
      offset <= offset + 8'd1;
      remaining <= remaining - 9'd1;
    end
  end

  always_ff @(posedge request_fields_clk) begin
    if (!rst_n) begin
      status <= STATUS_OK;
    end else if (request_load) begin
      if (header_read && header_resource == CAPTURE && capture_busy) begin
        status <= STATUS_BUSY;
      end else if (!header_read && header_resource == WEIGHTS && swap_pending) begin
        status <= STATUS_BUSY;
      end else begin
        status <= STATUS_OK;
      end
    end
  end

  // STAGED COMMANDS AND COEFFICIENTS
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      command_written <= 1'b0;
      coef_a_written <= 1'b0;
      coef_b_written <= 1'b0;
    end else if (state == WRITE && request_valid && entry_kind != ENTRY_ABORT && resource == REGISTERS) begin
      case (offset[3:0])
        4'h2: command_written <= 1'b1;
        4'hC: coef_a_written <= 1'b1;
        4'hD: coef_b_written <= 1'b1;
        default: ;
      endcase
    end
  end

  logic register_write;
  logic register_clk;

  assign register_write = state == WRITE && request_valid && resource == REGISTERS;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    case (offset[3:0])
      4'h2: command <= entry_word[2:0];
      4'hC: coef_a_value <= entry_word[31:0];
      4'hD: coef_b_value <= entry_word[31:0];
      default: ;
    endcase
  end

  // CORE PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
      capture_start <= 1'b0;
      clear_alarms <= 1'b0;
      coef_write_a <= 1'b0;
      coef_write_b <= 1'b0;
    end else begin
      swap_request <= state == APPLY_A && command_written && command[0];
      capture_start <= state == APPLY_A && command_written && command[1];
      clear_alarms <= state == APPLY_A && command_written && command[2];
      coef_write_a <= state == APPLY_A && coef_a_written;
      coef_write_b <= state == APPLY_B && coef_b_written;
    end
  end

  assign coef_write_value = coef_write_b ? coef_b_value : coef_a_value;

  // MEMORY PORTS
  // The ports are driven straight from the request word and the offset, since the memory
  // wrappers register their inputs.
  assign table_request = !link_lost && resource == WEIGHTS && ((state == WRITE && request_valid && status == STATUS_OK && entry_kind != ENTRY_ABORT) || (state == READ_ISSUE && reply_ready));
  assign table_write = state == WRITE;
  assign table_address = offset;
  assign table_write_data = entry_word;
  assign capture_request = !link_lost && resource == CAPTURE && state == READ_ISSUE && reply_ready;
  assign capture_select = capture_b;
  assign capture_address = offset;

  assign busy = state != IDLE || swap_request || capture_start || clear_alarms || coef_write_a || coef_write_b;

endmodule
