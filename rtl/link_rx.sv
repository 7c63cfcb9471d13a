// Inbound request parser, with its input stage on the ungated link clock.
module link_rx (
  input  logic        root_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] rx_tdata,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  output logic        rx_tready,
  output logic        input_pending,
  input  logic        core_not_ready,
  output logic        request_valid,
  output logic [65:0] request_entry,
  input  logic        request_ready,
  output logic        stage_clear,
  output logic        stage_write,
  output logic [3:0]  stage_address,
  output logic [31:0] stage_data,
  output logic        pending_valid,
  output logic        pending_read,
  output logic        pending_core,
  output logic        pending_registers,
  output logic [7:0]  pending_type,
  output logic [7:0]  pending_tag,
  output logic [7:0]  pending_status,
  output logic [31:0] pending_address,
  output logic [8:0]  pending_count,
  input  logic        pending_done,
  input  logic        reply_valid,
  input  logic [7:0]  reply_status,
  output logic        busy
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_OPCODE = 8'h01;
  localparam logic [7:0] STATUS_LENGTH = 8'h02;
  localparam logic [7:0] STATUS_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_NOT_READY = 8'h05;

  localparam logic [1:0] ENTRY_HEADER = 2'd0;
  localparam logic [1:0] ENTRY_DATA = 2'd1;
  localparam logic [1:0] ENTRY_LAST = 2'd2;
  localparam logic [1:0] ENTRY_ABORT = 2'd3;

  typedef enum logic [2:0] {
    HEADER,
    FORWARD,
    DATA,
    DISCARD,
    RESPOND
  } state_t;

  // INPUT BUFFER
  // The pins are written straight into two slots. tready is registered, so it stays high only
  // while a slot is left for the word that can arrive in the next cycle.
  logic        ready_q;
  logic        accept;
  logic [64:0] slot [2];
  logic        slot_write;
  logic        slot_read;
  logic [1:0]  slot_count;
  logic [1:0]  slot_count_next;
  logic        head_valid;
  logic [63:0] head;
  logic        head_last;
  logic        take;

  assign accept = rx_tvalid && ready_q;
  assign slot_count_next = slot_count + {1'b0, accept} - {1'b0, take};

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      slot_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      ready_q <= slot_count_next != 2'd2;
      if (accept) begin
        slot_write <= !slot_write;
      end
      if (take) begin
        slot_read <= !slot_read;
      end
    end
  end

  // The slots take the port's data straight from its pins, so they stay on the free-running clock: behind a gate
  // they needed about 240 hold buffers on link_rx_tdata (run 65) for under 30 uW
  always_ff @(posedge root_clk) begin
    if (accept) begin
      slot[slot_write] <= {rx_tlast, rx_tdata};
    end
  end

  assign rx_tready = ready_q && rst_n;
  assign head_valid = slot_count != 2'd0;
  assign head = slot[slot_read][63:0];
  assign head_last = slot[slot_read][64];
  assign input_pending = head_valid;

  // HEADER DECODE
  logic [7:0]  head_opcode;
  logic [8:0]  head_count;
  logic [31:0] head_address;
  logic        head_read;
  logic        opcode_known;
  logic        count_in_range;
  logic [9:0]  window_end;
  logic        in_registers;
  logic        in_weights;
  logic        in_capture;
  logic        address_valid;
  logic        touches_core_registers;
  logic        to_core;
  logic [7:0]  header_status;

  assign head_opcode = head[63:56];
  assign head_count = head[40:32];
  assign head_address = head[31:0];
  assign head_read = head_opcode == OPCODE_READ;
  assign opcode_known = head_opcode == OPCODE_WRITE || head_opcode == OPCODE_READ;
  assign count_in_range = head_count != 9'd0 && head_count <= 9'd256;
  assign window_end = {2'b0, head_address[7:0]} + {1'b0, head_count};

  assign in_registers = head_address[31:4] == 28'h0;
  assign in_weights = head_address[31:8] == 24'h000010;
  assign in_capture = head_address[31:9] == 23'h000010;
  assign address_valid = in_registers ? window_end <= 10'd16 : (in_weights || (in_capture && head_read)) && window_end <= 10'd256;

  // STATUS is 0x1, COMMAND 0x2, COEF_A and COEF_B 0xC and 0xD
  assign touches_core_registers = (head_address[3:0] <= 4'd2 && window_end >= 10'd2) || (head_address[3:0] <= 4'd13 && window_end >= 10'd13);
  assign to_core = in_weights || in_capture || (in_registers && touches_core_registers);

  always_comb begin
    if (!opcode_known) begin
      header_status = STATUS_OPCODE;
    end else if (!count_in_range || head_read != head_last) begin
      header_status = STATUS_LENGTH;
    end else if (!address_valid) begin
      header_status = STATUS_ADDRESS;
    end else if (to_core && core_not_ready) begin
      header_status = STATUS_NOT_READY;
    end else begin
      header_status = STATUS_OK;
    end
  end

  // PARSER
  state_t      state;
  logic        core;
  logic [8:0]  remaining;
  logic [3:0]  register_address;
  logic        last_expected;
  logic        length_wrong;
  logic        core_lost;
  logic        core_replied;
  logic        reply_arrives;

  assign last_expected = remaining == 9'd1;
  assign length_wrong = head_last != last_expected;
  assign core_lost = core && core_not_ready;
  assign reply_arrives = core && reply_valid && !core_replied && state != HEADER;

  always_comb begin
    take = 1'b0;
    request_valid = 1'b0;
    request_entry = {ENTRY_DATA, head};
    case (state)
      HEADER: begin
        take = head_valid;
      end
      FORWARD: begin
        request_valid = !core_not_ready;
        request_entry = {ENTRY_HEADER, pending_type & 8'h7f, 8'h00, 7'h00, pending_count, pending_address};
      end
      DATA: begin
        take = head_valid && !core_lost && (!core || request_ready);
        request_valid = head_valid && core && !core_not_ready;
        if (length_wrong) begin
          request_entry = {ENTRY_ABORT, head};
        end else if (last_expected) begin
          request_entry = {ENTRY_LAST, head};
        end
      end
      DISCARD: begin
        take = head_valid;
      end
      default: begin
        take = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      core <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (head_valid) begin
            core <= to_core && header_status == STATUS_OK;
            if (head_last) begin
              state <= (to_core && header_status == STATUS_OK) ? FORWARD : RESPOND;
            end else if (header_status == STATUS_OPCODE || !count_in_range || head_read) begin
              state <= DISCARD;
            end else begin
              state <= (to_core && header_status == STATUS_OK) ? FORWARD : DATA;
            end
          end
        end
        FORWARD: begin
          if (core_not_ready) begin
            core <= 1'b0;
          end
          if (core_not_ready || request_ready) begin
            state <= pending_read ? RESPOND : DATA;
          end
        end
        DATA: begin
          if (core_lost) begin
            core <= 1'b0;
          end else if (take) begin
            if (head_last) begin
              state <= RESPOND;
            end else if (last_expected) begin
              state <= DISCARD;
            end
          end
        end
        DISCARD: begin
          if (take && head_last) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (core_lost) begin
            core <= 1'b0;
          end
          if (pending_done) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // REQUEST DESCRIPTOR
  logic descriptor_load;
  logic descriptor_clk;

  assign descriptor_load = (state == HEADER && head_valid) || (take && state == DATA);

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (state == HEADER && head_valid) begin
      pending_read <= head_read;
      pending_type <= {1'b1, head_opcode[6:0]};
      pending_tag <= head[55:48];
      pending_address <= head_address;
      pending_count <= head_count;
      pending_registers <= in_registers;
      remaining <= head_count;
      register_address <= head_address[3:0];
    end else if (take && state == DATA) begin
      remaining <= remaining - 9'd1;
      register_address <= register_address + 4'd1;
    end
  end

  // REQUEST STATUS
  // The first word of the core's reply carries the status that the core gave the request. It is
  // kept here as it arrives, since a core reset flushes the reply crossing. A request that the core
  // has answered keeps that status through a later core reset, except a read with data, which then
  // has no data to send and becomes not ready like a request that the core has not answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_replied <= 1'b0;
    end else if (state == HEADER && head_valid) begin
      core_replied <= 1'b0;
    end else if (reply_arrives) begin
      core_replied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_status <= STATUS_OK;
    end else if (state == HEADER && head_valid) begin
      pending_status <= header_status;
    end else if (take && state == DATA && length_wrong) begin
      pending_status <= STATUS_LENGTH;
    end else if (reply_arrives && pending_status == STATUS_OK) begin
      pending_status <= reply_status;
    end else if (core_lost && state != HEADER && pending_status == STATUS_OK && !(core_replied && !pending_read)) begin
      pending_status <= STATUS_NOT_READY;
    end
  end

  // A core request whose core was reset expects no reply, so it is answered from here
  assign pending_core = core;
  assign pending_valid = state == RESPOND;

  // STAGING OF LINK REGISTERS
  assign stage_clear = state == HEADER && head_valid;
  assign stage_write = take && state == DATA && pending_registers && pending_status == STATUS_OK;
  assign stage_address = register_address;
  assign stage_data = head[31:0];

  assign busy = state != HEADER;

endmodule
