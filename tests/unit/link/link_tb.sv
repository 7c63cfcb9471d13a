// Unit testbench of the link interface, with a simple model of the core side.
module link_tb;

  // CLOCKS AND RESETS
  logic link_clk;
  logic core_clk;
  logic link_pin_rst_n;
  logic core_pin_rst_n;
  logic link_rst_n;
  logic core_rst_n;

  initial begin
    link_clk = 1'b0;
    forever #3200 link_clk = !link_clk;
  end

  initial begin
    core_clk = 1'b0;
    #137;
    forever #500 core_clk = !core_clk;
  end

  reset_sync u_link_reset_sync (
    .clk         (link_clk),
    .reset_in_n  (link_pin_rst_n),
    .reset_out_n (link_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_pin_rst_n),
    .reset_out_n (core_rst_n)
  );

  // CLOCK GATES
  // Latch-based models of the root gates, so that the stopped branches are exercised
  logic link_wake;
  logic access_pending;
  logic link_gate_open;
  logic link_gclk;
  logic memory_enable;
  logic memory_gate_open;
  logic clk_mem;
  logic source_busy;
  logic alarm_window;
  int   source_requested;
  int   source_started = 0;

  always_latch begin
    if (!link_clk) begin
      link_gate_open = link_wake;
    end
  end

  assign link_gclk = link_clk && link_gate_open;
  assign memory_enable = access_pending || source_busy || source_requested != source_started || alarm_window || !core_rst_n;

  always_latch begin
    if (!core_clk) begin
      memory_gate_open = memory_enable;
    end
  end

  assign clk_mem = core_clk && memory_gate_open;

  // DEVICE UNDER TEST
  logic [63:0] link_rx_tdata;
  logic        link_rx_tvalid;
  logic        link_rx_tlast;
  logic        link_rx_tready;
  logic [63:0] link_tx_tdata;
  logic        link_tx_tvalid;
  logic        link_tx_tlast;
  logic        link_tx_tready;
  logic        link_reset_seen;
  logic [23:0] cfg_integ_length;
  logic [4:0]  cfg_power_shift;
  logic [31:0] cfg_gain_a;
  logic [31:0] cfg_offset_a;
  logic [31:0] cfg_gain_b;
  logic [31:0] cfg_offset_b;
  logic [3:0]  cfg_est_control;
  logic [15:0] cfg_est_step;
  logic [31:0] cfg_est_threshold;
  logic        spectrum_valid;
  logic [63:0] spectrum_data;
  logic        spectrum_ready;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_read_valid;
  logic [63:0] table_read_data;
  logic        capture_request;
  logic        capture_select;
  logic [7:0]  capture_address;
  logic        capture_read_valid;
  logic [63:0] capture_read_data;
  logic        capture_busy;
  logic        swap_request;
  logic        capture_start;
  logic        coef_write_a;
  logic        coef_write_b;
  logic [31:0] coef_write_value;
  logic [31:0] coef_a;
  logic [31:0] coef_b;
  logic        streams_aligned;
  logic        dp_running;
  logic        swap_pending;
  logic        integrating;
  logic        overflow_header;
  logic        integration_dropped;
  logic        overflow_alarm;
  logic        underflow_alarm;
  logic        mismatch_alarm;

  link_if u_dut (
    .link_root_clk      (link_clk),
    .link_gclk          (link_gclk),
    .link_rst_n         (link_rst_n),
    .test_enable        (1'b0),
    .link_wake          (link_wake),
    .link_rx_tdata      (link_rx_tdata),
    .link_rx_tvalid     (link_rx_tvalid),
    .link_rx_tlast      (link_rx_tlast),
    .link_rx_tready     (link_rx_tready),
    .link_tx_tdata      (link_tx_tdata),
    .link_tx_tvalid     (link_tx_tvalid),
    .link_tx_tlast      (link_tx_tlast),
    .link_tx_tready     (link_tx_tready),
    .clk_ctl            (core_clk),
    .clk_mem            (clk_mem),
    .core_rst_n         (core_rst_n),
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
    .coef_a_bandwidth   (coef_a[15:0]),
    .coef_a_skew        (coef_a[31:16]),
    .coef_b_bandwidth   (coef_b[15:0]),
    .coef_b_skew        (coef_b[31:16]),
    .streams_aligned    (streams_aligned),
    .dp_running         (dp_running),
    .swap_pending       (swap_pending),
    .integrating        (integrating),
    .overflow_header    (overflow_header),
    .integration_dropped (integration_dropped),
    .overflow_alarm     (overflow_alarm),
    .underflow_alarm    (underflow_alarm),
    .mismatch_alarm     (mismatch_alarm)
  );

  // ERROR COUNT
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CORE MODEL: WEIGHT TABLE AND CAPTURE BUFFERS
  // Both answer three cycles after the request, as the memory wrappers do
  logic [63:0] weights [256];
  logic [63:0] capture_a [256];
  logic [63:0] capture_b [256];
  logic [2:0]  table_pipe_valid;
  logic [63:0] table_pipe_data [3];
  logic [2:0]  capture_pipe_valid;
  logic [63:0] capture_pipe_data [3];

  always @(posedge clk_mem) begin
    table_pipe_valid <= core_rst_n ? {table_pipe_valid[1:0], table_request && !table_write} : 3'b0;
    table_pipe_data[0] <= weights[table_address];
    table_pipe_data[1] <= table_pipe_data[0];
    table_pipe_data[2] <= table_pipe_data[1];
    if (table_request && table_write) begin
      weights[table_address] <= table_write_data;
    end
  end

  always @(posedge clk_mem) begin
    capture_pipe_valid <= core_rst_n ? {capture_pipe_valid[1:0], capture_request} : 3'b0;
    capture_pipe_data[0] <= capture_select ? capture_b[capture_address] : capture_a[capture_address];
    capture_pipe_data[1] <= capture_pipe_data[0];
    capture_pipe_data[2] <= capture_pipe_data[1];
  end

  assign table_read_valid = table_pipe_valid[2];
  assign table_read_data = table_pipe_data[2];
  assign capture_read_valid = capture_pipe_valid[2];
  assign capture_read_data = capture_pipe_data[2];

  // CORE MODEL: COMMANDS AND COEFFICIENTS
  int swap_count = 0;
  int capture_start_count = 0;

  always @(posedge clk_mem) begin
    if (!core_rst_n) begin
      coef_a <= 32'h0;
      coef_b <= 32'h0;
    end else begin
      if (coef_write_a) begin
        coef_a <= coef_write_value;
      end
      if (coef_write_b) begin
        coef_b <= coef_write_value;
      end
      if (swap_request) begin
        swap_count <= swap_count + 1;
      end
      if (capture_start) begin
        capture_start_count <= capture_start_count + 1;
      end
    end
  end

  // CORE MODEL: SPECTRUM READOUT
  // Spectra are numbered from 1, and every word of a spectrum is nonzero, so that padding shows
  logic [31:0] source_id = 32'h0;
  int          source_index = 0;

  function automatic logic [63:0] spectrum_word(input logic [31:0] id, input int index);
    if (index == 0) begin
      return {8'h90, 24'h0, id};
    end
    return {id[15:0] + 16'h1000, index[15:0], ~id[15:0], ~index[15:0]};
  endfunction

  assign spectrum_valid = source_busy;
  assign spectrum_data = spectrum_word(source_id, source_index);

  always @(posedge clk_mem) begin
    if (!core_rst_n) begin
      source_busy <= 1'b0;
      source_started <= source_requested;
    end else if (link_reset_seen) begin
      source_busy <= 1'b0;
    end else if (source_busy) begin
      if (spectrum_ready) begin
        source_index <= source_index + 1;
        if (source_index == 257) begin
          source_busy <= 1'b0;
        end
      end
    end else if (source_requested > source_started) begin
      source_started <= source_started + 1;
      source_id <= source_id + 1;
      source_index <= 0;
      source_busy <= 1'b1;
    end
  end

  // HOST SENDER
  // Words are driven at the falling edge and counted as sent at the rising edge
  logic [63:0] send_data [$];
  logic        send_last [$];
  int          send_percent;
  logic        sent;

  always @(posedge link_clk) begin
    sent <= link_rx_tvalid && link_rx_tready;
  end

  always @(negedge link_clk) begin
    if (sent && send_data.size() != 0) begin
      void'(send_data.pop_front());
      void'(send_last.pop_front());
    end
    if (!link_pin_rst_n) begin
      link_rx_tvalid <= 1'b0;
    end else if (link_rx_tvalid && !sent) begin
      link_rx_tvalid <= 1'b1;
    end else if (send_data.size() != 0 && $urandom_range(99) < send_percent) begin
      link_rx_tvalid <= 1'b1;
      link_rx_tdata <= send_data[0];
      link_rx_tlast <= send_last[0];
    end else begin
      link_rx_tvalid <= 1'b0;
    end
  end

  task automatic push_word(input logic [63:0] data, input logic last);
    send_data.push_back(data);
    send_last.push_back(last);
  endtask

  function automatic logic [63:0] header(input logic [7:0] opcode, input logic [7:0] tag, input int count, input logic [31:0] address);
    return {opcode, tag, 7'h0, 9'(count), address};
  endfunction

  // HOST RECEIVER
  int          tready_percent;
  logic [63:0] packet [$];
  logic [63:0] expect_data [$];
  int          expect_length [$];
  logic        expect_flexible [$];
  logic [63:0] expected [$];
  logic [7:0]  packet_types [$];
  logic        pad_allowed;
  int          spectra_received;
  logic [31:0] last_spectrum_id;
  int          packet_first_edge;
  int          packet_cycles;
  int          link_edges = 0;

  always @(posedge link_clk) begin
    link_edges <= link_edges + 1;
  end

  always @(negedge link_clk) begin
    link_tx_tready <= $urandom_range(99) < tready_percent;
  end

  always @(posedge link_clk) begin
    if (!link_pin_rst_n) begin
      packet.delete();
    end else if (link_tx_tvalid && link_tx_tready) begin
      if (packet.size() == 0) begin
        packet_first_edge = link_edges;
      end
      packet.push_back(link_tx_tdata);
      if (link_tx_tlast) begin
        packet_cycles = link_edges - packet_first_edge + 1;
        check_packet();
        packet.delete();
      end
    end
  end

  task automatic check_packet();
    packet_types.push_back(packet[0][63:56]);
    if (packet[0][63:56] == 8'h90) begin
      check_spectrum();
    end else begin
      check_response();
    end
  endtask

  task automatic check_spectrum();
    logic [31:0] id;
    logic        padding;
    logic        good;

    id = packet[0][31:0];
    good = packet.size() == 258 && id > last_spectrum_id;
    padding = 1'b0;
    for (int k = 1; k < packet.size(); k++) begin
      if (padding) begin
        good = good && packet[k] == 64'h0;
      end else if (packet[k] != spectrum_word(id, k)) begin
        padding = pad_allowed && packet[k] == 64'h0;
        good = good && padding;
      end
    end
    if (!good) begin
      fail($sformatf("spectrum %0d: %0d words, padding %0d", id, packet.size(), padding));
    end else if (padding) begin
      $display("NOTE spectrum %0d padded", id);
    end
    last_spectrum_id = id;
    spectra_received++;
  endtask

  task automatic check_response();
    int          length;
    logic        flexible;
    logic        good;
    int          first_zero;
    logic [63:0] not_ready;

    if (expect_length.size() == 0) begin
      fail($sformatf("unexpected response %h", packet[0]));
      return;
    end
    length = expect_length.pop_front();
    flexible = expect_flexible.pop_front();
    expected.delete();
    for (int i = 0; i < length; i++) begin
      expected.push_back(expect_data.pop_front());
    end

    good = packet.size() == length;
    for (int i = 0; i < length && good; i++) begin
      good = packet[i] == expected[i];
    end

    // A core reset may turn a core request into status 0x05, or pad a read in flight
    if (!good && flexible) begin
      not_ready = expected[0];
      not_ready[47:40] = 8'h05;
      if (packet.size() == 1 && packet[0] == not_ready) begin
        good = 1'b1;
        $display("NOTE response %h answered not ready", packet[0]);
      end else if (packet.size() == length && packet[0] == expected[0]) begin
        first_zero = 1;
        while (first_zero < length && packet[first_zero] == expected[first_zero]) begin
          first_zero++;
        end
        good = 1'b1;
        for (int i = first_zero; i < length; i++) begin
          good = good && packet[i] == 64'h0;
        end
        $display("NOTE response %h padded from word %0d", packet[0], first_zero);
      end
    end

    if (!good) begin
      fail($sformatf("response %h (%0d words), expected %h (%0d words)", packet[0], packet.size(), expected[0], length));
      for (int i = 1; i < length && i < packet.size(); i++) begin
        if (packet[i] != expected[i]) begin
          $display("  word %0d: %h, expected %h", i, packet[i], expected[i]);
        end
      end
    end
  endtask

  // REFERENCE MODEL
  logic [31:0] model_registers [16];
  logic [63:0] model_weights [256];
  logic [31:0] model_coef_a;
  logic [31:0] model_coef_b;
  logic [2:0]  model_alarms;
  logic        model_overflow_seen;
  logic        model_drop_seen;
  int          model_swaps;
  int          model_capture_starts;

  function automatic logic [31:0] register_mask(input int address);
    case (address)
      3: return 32'h00FFFFFF;
      4: return 32'h0000001F;
      5: return 32'hFFFFFFFF;
      6: return 32'h0FFF0FFF;
      7: return 32'hFFFFFFFF;
      8: return 32'h0FFF0FFF;
      9: return 32'h0000000F;
      10: return 32'h0000FFFF;
      11: return 32'hFFFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_reset_registers();
    for (int i = 0; i < 16; i++) begin
      model_registers[i] = 32'h0;
    end
    model_registers[0] = 32'hDBE50100;
    model_registers[3] = 32'd1024;
    model_registers[5] = 32'h40004000;
    model_registers[7] = 32'h40004000;
    model_registers[9] = 32'hF;
    model_registers[10] = 32'd1;
    model_registers[11] = 32'h01000000;
  endtask

  function automatic logic [63:0] model_read(input logic [31:0] address);
    if (address >= 32'h2100) begin
      return capture_b[address[7:0]];
    end else if (address >= 32'h2000) begin
      return capture_a[address[7:0]];
    end else if (address >= 32'h1000) begin
      return model_weights[address[7:0]];
    end else if (address == 32'h1) begin
      return {51'h0, model_drop_seen, model_overflow_seen, model_alarms, 3'h0, integrating, capture_busy, swap_pending,
              dp_running, streams_aligned};
    end else if (address == 32'hC) begin
      return {32'h0, model_coef_a};
    end else if (address == 32'hD) begin
      return {32'h0, model_coef_b};
    end
    return {32'h0, model_registers[address[3:0]]};
  endfunction

  task automatic model_write(input logic [31:0] address, input logic [63:0] data);
    if (address >= 32'h1000) begin
      model_weights[address[7:0]] = data;
    end else if (address == 32'h2) begin
      model_swaps += int'(data[0]);
      model_capture_starts += int'(data[1]);
      if (data[2]) begin
        model_alarms = 3'b0;
        model_overflow_seen = 1'b0;
        model_drop_seen = 1'b0;
      end
    end else if (address == 32'hC) begin
      model_coef_a = data[31:0];
    end else if (address == 32'hD) begin
      model_coef_b = data[31:0];
    end else if (register_mask(int'(address)) != 32'h0) begin
      model_registers[address[3:0]] = data[31:0] & register_mask(int'(address));
    end
  endtask

  // REQUESTS
  logic [63:0] payload [$];

  task automatic expect_response(input logic [7:0] kind, input logic [7:0] tag, input logic [7:0] status, input logic [31:0] address, input int words, input logic flexible);
    expect_data.push_back({kind, tag, status, 8'h0, address});
    expect_length.push_back(words + 1);
    expect_flexible.push_back(flexible);
  endtask

  task automatic read_request(input logic [7:0] tag, input logic [31:0] address, input int count, input logic [7:0] status, input logic flexible = 1'b0);
    push_word(header(8'h02, tag, count, address), 1'b1);
    expect_response(8'h82, tag, status, address, (status == 8'h0) ? count : 0, flexible);
    if (status == 8'h0) begin
      for (int i = 0; i < count; i++) begin
        expect_data.push_back(model_read(address + 32'(i)));
      end
    end
  endtask

  task automatic write_request(input logic [7:0] tag, input logic [31:0] address, input logic [7:0] status);
    push_word(header(8'h01, tag, payload.size(), address), 1'b0);
    for (int i = 0; i < payload.size(); i++) begin
      push_word(payload[i], i == payload.size() - 1);
    end
    expect_response(8'h81, tag, status, address, 0, 1'b0);
    if (status == 8'h0) begin
      for (int i = 0; i < payload.size(); i++) begin
        model_write(address + 32'(i), payload[i]);
      end
    end
    payload.delete();
  endtask

  task automatic wait_done();
    int cycles;

    cycles = 0;
    while ((expect_length.size() != 0 || send_data.size() != 0) && cycles < 100000) begin
      @(posedge link_clk);
      cycles++;
    end
    if (cycles == 100000) begin
      fail($sformatf("timeout with %0d responses missing", expect_length.size()));
      expect_length.delete();
      expect_data.delete();
      expect_flexible.delete();
    end
  endtask

  task automatic check_read_cycles(input int count, input string window);
    if (packet_cycles != count + 1) begin
      fail($sformatf("read of %0d words of %s took %0d link cycles", count, window, packet_cycles));
    end
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic check_configuration();
    if (cfg_integ_length != ((model_registers[3] < 8) ? 24'd8 : model_registers[3][23:0])) fail("cfg_integ_length");
    if (cfg_power_shift != model_registers[4][4:0]) fail("cfg_power_shift");
    if (cfg_gain_a != model_registers[5]) fail("cfg_gain_a");
    if (cfg_offset_a != model_registers[6]) fail("cfg_offset_a");
    if (cfg_gain_b != model_registers[7]) fail("cfg_gain_b");
    if (cfg_offset_b != model_registers[8]) fail("cfg_offset_b");
    if (cfg_est_control != model_registers[9][3:0]) fail("cfg_est_control");
    if (cfg_est_step != model_registers[10][15:0]) fail("cfg_est_step");
    if (cfg_est_threshold != model_registers[11]) fail("cfg_est_threshold");
  endtask

  // CONFIGURATION CHANGES
  // Every value of one request must reach the core in the same cycle
  logic [208:0] configuration;
  logic [208:0] configuration_before;
  int           configuration_changes = 0;

  assign configuration = {cfg_integ_length, cfg_power_shift, cfg_gain_a, cfg_offset_a, cfg_gain_b, cfg_offset_b, cfg_est_control, cfg_est_step, cfg_est_threshold};

  always @(posedge core_clk) begin
    configuration_before <= configuration;
    if (configuration != configuration_before) begin
      configuration_changes <= configuration_changes + 1;
    end
  end

  // RESET MONITORS
  // tready and tvalid stay low from the link reset until two link cycles after its release
  int link_release_edges = 0;
  logic checks_on;

  always @(posedge link_clk) begin
    if (!link_pin_rst_n) begin
      link_release_edges <= 0;
    end else if (link_release_edges < 8) begin
      link_release_edges <= link_release_edges + 1;
    end
  end

  always @(posedge link_clk or negedge link_clk) begin
    #1;
    if (checks_on && (!link_pin_rst_n || link_release_edges < 2) && (link_rx_tready || link_tx_tvalid)) begin
      fail($sformatf("link port active in reset: tready %b, tvalid %b, %0d edges", link_rx_tready, link_tx_tvalid, link_release_edges));
    end
    if (checks_on && $isunknown({link_rx_tready, link_tx_tvalid, link_tx_tlast, link_wake})) begin
      fail("unknown link control");
    end
  end

  always @(negedge link_pin_rst_n) begin
    #1;
    if (link_rx_tready || link_tx_tvalid) begin
      fail("link port active at reset assertion");
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && $isunknown({access_pending, spectrum_ready, link_reset_seen, table_request, capture_request, swap_request, capture_start, coef_write_a, coef_write_b})) begin
      fail("unknown core control");
    end
  end

  // GATED CLOCK ACTIVITY
  int link_gated_edges = 0;
  int memory_edges = 0;

  always @(posedge link_gclk) begin
    link_gated_edges <= link_gated_edges + 1;
  end

  always @(posedge clk_mem) begin
    memory_edges <= memory_edges + 1;
  end

  // TEST SEQUENCE
  int passed;
  int failed;
  int phase_errors;

  task automatic phase_begin();
    phase_errors = errors;
  endtask

  task automatic phase_end(input string name);
    if (errors == phase_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // One cycle of the integrator's pulse for a header formed with the overflow flag
  task automatic pulse_overflow_header();
    @(negedge core_clk);
    alarm_window = 1'b1;
    repeat (2) @(negedge core_clk);
    overflow_header = 1'b1;
    @(negedge core_clk);
    overflow_header = 1'b0;
    repeat (2) @(negedge core_clk);
    alarm_window = 1'b0;
  endtask

  // One cycle of the integrator's pulse for an integration that closes while the last one is read out
  task automatic pulse_integration_dropped();
    @(negedge core_clk);
    alarm_window = 1'b1;
    repeat (2) @(negedge core_clk);
    integration_dropped = 1'b1;
    @(negedge core_clk);
    integration_dropped = 1'b0;
    repeat (2) @(negedge core_clk);
    alarm_window = 1'b0;
  endtask

  task automatic pulse_alarms(input logic [2:0] which);
    @(negedge core_clk);
    alarm_window = 1'b1;
    repeat (2) @(negedge core_clk);
    {mismatch_alarm, underflow_alarm, overflow_alarm} = which;
    @(negedge core_clk);
    {mismatch_alarm, underflow_alarm, overflow_alarm} = 3'b0;
    repeat (2) @(negedge core_clk);
    alarm_window = 1'b0;
  endtask

  initial begin
    int changes;
    int edges_link;
    int edges_memory;
    int spectra;

    errors = 0;
    passed = 0;
    failed = 0;
    checks_on = 1'b0;
    send_percent = 100;
    tready_percent = 100;
    pad_allowed = 1'b0;
    last_spectrum_id = 32'h0;
    spectra_received = 0;
    source_requested = 0;
    alarm_window = 1'b0;
    link_rx_tvalid = 1'b0;
    link_rx_tdata = 64'h0;
    link_rx_tlast = 1'b0;
    streams_aligned = 1'b1;
    dp_running = 1'b0;
    swap_pending = 1'b0;
    integrating = 1'b1;
    capture_busy = 1'b0;
    overflow_header = 1'b0;
    integration_dropped = 1'b0;
    overflow_alarm = 1'b0;
    underflow_alarm = 1'b0;
    mismatch_alarm = 1'b0;
    model_coef_a = 32'h0;
    model_coef_b = 32'h0;
    model_alarms = 3'b0;
    model_overflow_seen = 1'b0;
    model_drop_seen = 1'b0;
    model_swaps = 0;
    model_capture_starts = 0;
    model_reset_registers();
    for (int i = 0; i < 256; i++) begin
      capture_a[i] = {16'hCA0A, 8'(i), 8'h11, 16'h5A5A, 8'(i), 8'h22};
      capture_b[i] = {16'hCA0B, 8'(i), 8'h33, 16'hA5A5, 8'(i), 8'h44};
    end

    // Power-up with both resets
    link_pin_rst_n = 1'b1;
    core_pin_rst_n = 1'b1;
    #10;
    link_pin_rst_n = 1'b0;
    core_pin_rst_n = 1'b0;
    link_cycles(6);
    link_pin_rst_n = 1'b1;
    core_pin_rst_n = 1'b1;
    link_cycles(2);
    checks_on = 1'b1;
    link_cycles(20);

    // RESET VALUES
    phase_begin();
    read_request(8'h01, 32'h0, 1, 8'h00);
    read_request(8'h02, 32'h3, 9, 8'h00);
    read_request(8'h03, 32'h0, 16, 8'h00);
    wait_done();
    check_configuration();
    phase_end("reset values");

    // REGISTER WRITES
    phase_begin();
    changes = configuration_changes;
    payload = '{64'hFFFF_FFFF_0000_0123, 64'h25, 64'h3F00_4100, 64'hF876_F543, 64'h4111_3EEE, 64'h0012_0FED, 64'h5, 64'h22, 64'h1234_5678};
    write_request(8'h10, 32'h3, 8'h00);
    wait_done();
    repeat (16) @(posedge core_clk);
    check_configuration();
    if (configuration_changes != changes + 1) begin
      fail($sformatf("one write changed the core copy in %0d steps", configuration_changes - changes));
    end
    read_request(8'h11, 32'h3, 9, 8'h00);
    payload = '{64'h3};
    write_request(8'h12, 32'h3, 8'h00);
    payload = '{64'h7};
    write_request(8'h13, 32'h4, 8'h00);
    payload = '{64'h9};
    write_request(8'h14, 32'h4, 8'h00);
    read_request(8'h15, 32'h3, 2, 8'h00);
    payload = '{64'hFFFF_FFFF};
    write_request(8'h16, 32'h0, 8'h00);
    payload = '{64'h1, 64'h2};
    write_request(8'h17, 32'hE, 8'h00);
    read_request(8'h18, 32'h0, 1, 8'h00);
    read_request(8'h19, 32'hE, 2, 8'h00);
    wait_done();
    repeat (16) @(posedge core_clk);
    check_configuration();
    phase_end("register writes");

    // COMMANDS, STATUS AND COEFFICIENTS
    phase_begin();
    pulse_alarms(3'b101);
    model_alarms = 3'b101;
    pulse_overflow_header();
    model_overflow_seen = 1'b1;
    pulse_integration_dropped();
    model_drop_seen = 1'b1;
    read_request(8'h20, 32'h1, 1, 8'h00);
    wait_done();
    payload = '{64'h4};
    write_request(8'h21, 32'h2, 8'h00);
    read_request(8'h22, 32'h1, 1, 8'h00);
    payload = '{64'h3};
    write_request(8'h23, 32'h2, 8'h00);
    payload = '{64'h1234_8765, 64'hFEDC_0042};
    write_request(8'h24, 32'hC, 8'h00);
    read_request(8'h25, 32'hC, 2, 8'h00);
    payload = '{64'h0, 64'h40, 64'h3};
    write_request(8'h26, 32'h2, 8'h00);
    read_request(8'h27, 32'h0, 16, 8'h00);
    wait_done();
    if (swap_count != model_swaps || capture_start_count != model_capture_starts) begin
      fail($sformatf("commands: %0d swaps, %0d capture starts", swap_count, capture_start_count));
    end
    repeat (16) @(posedge core_clk);
    check_configuration();
    phase_end("commands and coefficients");

    // WEIGHTS AND CAPTURE
    phase_begin();
    for (int i = 0; i < 256; i++) begin
      payload.push_back({8'(i), 24'hABCDEF, 8'(255 - i), 24'h123456});
    end
    write_request(8'h30, 32'h1000, 8'h00);
    read_request(8'h31, 32'h1000, 256, 8'h00);
    payload = '{64'h1, 64'h2, 64'h3, 64'h4};
    write_request(8'h32, 32'h10FC, 8'h00);
    read_request(8'h33, 32'h10FE, 2, 8'h00);
    read_request(8'h34, 32'h2000, 256, 8'h00);
    read_request(8'h35, 32'h2180, 16, 8'h00);
    wait_done();
    swap_pending = 1'b1;
    payload = '{64'hDEAD, 64'hBEEF};
    write_request(8'h36, 32'h1000, 8'h04);
    read_request(8'h37, 32'h1000, 4, 8'h00);
    wait_done();
    swap_pending = 1'b0;
    capture_busy = 1'b1;
    read_request(8'h38, 32'h2000, 8, 8'h04);
    read_request(8'h39, 32'h1000, 2, 8'h00);
    wait_done();
    capture_busy = 1'b0;
    for (int i = 0; i < 256; i++) begin
      if (weights[i] != model_weights[i]) begin
        fail($sformatf("weight %0d", i));
      end
    end
    phase_end("weights and capture");

    // READ THROUGHPUT
    // With tready high, a read response leaves at one word a link cycle from every window
    phase_begin();
    read_request(8'h3A, 32'h1000, 256, 8'h00);
    wait_done();
    check_read_cycles(256, "weights");
    read_request(8'h3B, 32'h2000, 256, 8'h00);
    wait_done();
    check_read_cycles(256, "capture A");
    read_request(8'h3C, 32'h2140, 64, 8'h00);
    wait_done();
    check_read_cycles(64, "capture B");
    read_request(8'h3D, 32'h0, 16, 8'h00);
    wait_done();
    check_read_cycles(16, "registers");
    phase_end("read throughput");

    // MALFORMED PACKETS
    phase_begin();
    push_word(header(8'h07, 8'h40, 2, 32'h3), 1'b0);
    push_word(64'h11, 1'b0);
    push_word(64'h22, 1'b1);
    expect_response(8'h87, 8'h40, 8'h01, 32'h3, 0, 1'b0);
    push_word(header(8'hA5, 8'h41, 1, 32'h0), 1'b1);
    expect_response(8'hA5, 8'h41, 8'h01, 32'h0, 0, 1'b0);
    push_word(header(8'h01, 8'h42, 0, 32'h3), 1'b0);
    push_word(64'h33, 1'b1);
    expect_response(8'h81, 8'h42, 8'h02, 32'h3, 0, 1'b0);
    push_word(header(8'h02, 8'h43, 257, 32'h1000), 1'b1);
    expect_response(8'h82, 8'h43, 8'h02, 32'h1000, 0, 1'b0);
    push_word(header(8'h01, 8'h44, 4, 32'h3), 1'b0);
    push_word(64'h55, 1'b0);
    push_word(64'h66, 1'b1);
    expect_response(8'h81, 8'h44, 8'h02, 32'h3, 0, 1'b0);
    push_word(header(8'h01, 8'h45, 2, 32'hA), 1'b0);
    push_word(64'h77, 1'b0);
    push_word(64'h88, 1'b0);
    push_word(64'h99, 1'b0);
    push_word(64'hAA, 1'b1);
    expect_response(8'h81, 8'h45, 8'h02, 32'hA, 0, 1'b0);
    push_word(header(8'h01, 8'h46, 1, 32'h2), 1'b0);
    push_word(64'h7, 1'b0);
    push_word(64'h7, 1'b1);
    expect_response(8'h81, 8'h46, 8'h02, 32'h2, 0, 1'b0);
    push_word(header(8'h02, 8'h47, 1, 32'h3), 1'b0);
    push_word(64'hBB, 1'b1);
    expect_response(8'h82, 8'h47, 8'h02, 32'h3, 0, 1'b0);
    push_word(header(8'h01, 8'h48, 1, 32'h3), 1'b1);
    expect_response(8'h81, 8'h48, 8'h02, 32'h3, 0, 1'b0);
    read_request(8'h49, 32'h10, 1, 8'h03);
    read_request(8'h4A, 32'h3000, 1, 8'h03);
    read_request(8'h4B, 32'hE, 3, 8'h03);
    read_request(8'h4C, 32'h10FF, 2, 8'h03);
    read_request(8'h4D, 32'h8000_1000, 1, 8'h03);
    payload = '{64'hCC};
    write_request(8'h4E, 32'h2000, 8'h03);
    payload = '{64'h1, 64'h2, 64'h3};
    write_request(8'h4F, 32'h20, 8'h03);
    push_word(header(8'h01, 8'h50, 3, 32'h20), 1'b0);
    push_word(64'h1, 1'b1);
    expect_response(8'h81, 8'h50, 8'h02, 32'h20, 0, 1'b0);
    read_request(8'h51, 32'h0, 16, 8'h00);
    payload = '{64'h99};
    write_request(8'h52, 32'h3, 8'h00);
    read_request(8'h53, 32'h3, 2, 8'h00);
    wait_done();
    if (swap_count != model_swaps || capture_start_count != model_capture_starts) begin
      fail("a malformed command acted");
    end
    repeat (16) @(posedge core_clk);
    check_configuration();
    phase_end("malformed packets");

    // BACK-PRESSURE
    phase_begin();
    tready_percent = 30;
    send_percent = 60;
    for (int i = 0; i < 64; i++) begin
      payload.push_back({32'h5EED_0000, 32'(i * 7)});
    end
    write_request(8'h60, 32'h1040, 8'h00);
    read_request(8'h61, 32'h1000, 256, 8'h00);
    payload = '{64'h0000_0444, 64'h3};
    write_request(8'h62, 32'h3, 8'h00);
    read_request(8'h63, 32'h0, 16, 8'h00);
    read_request(8'h64, 32'h2100, 256, 8'h00);
    wait_done();
    tready_percent = 0;
    read_request(8'h65, 32'h1000, 32, 8'h00);
    read_request(8'h66, 32'h3, 9, 8'h00);
    link_cycles(300);
    tready_percent = 100;
    send_percent = 100;
    wait_done();
    phase_end("back-pressure");

    // SPECTRA AGAINST RESPONSES
    phase_begin();
    spectra = spectra_received;
    tready_percent = 70;
    source_requested += 3;
    for (int i = 0; i < 6; i++) begin
      read_request(8'(8'h70 + i), 32'h1000 + 32'(i * 40), 40, 8'h00);
      read_request(8'(8'h78 + i), 32'h3, 9, 8'h00);
    end
    wait_done();
    link_cycles(1200);
    if (spectra_received != spectra + 3) begin
      fail($sformatf("%0d spectra of 3", spectra_received - spectra));
    end

    // A spectrum waiting at a packet boundary goes before a waiting response
    tready_percent = 0;
    source_requested += 1;
    link_cycles(40);
    read_request(8'h7F, 32'h3, 1, 8'h00);
    link_cycles(40);
    source_requested += 1;
    link_cycles(40);
    packet_types.delete();
    tready_percent = 100;
    wait_done();
    link_cycles(600);
    if (packet_types.size() != 3 || packet_types[0] != 8'h90 || packet_types[1] != 8'h90 || packet_types[2] != 8'h82) begin
      fail($sformatf("packet order with %0d packets", packet_types.size()));
    end

    // A read answered while a write response waits at the output does not pass a spectrum that comes later
    tready_percent = 0;
    packet_types.delete();
    payload = '{64'h6};
    write_request(8'h7D, 32'h4, 8'h00);
    read_request(8'h7E, 32'h1, 1, 8'h00);
    link_cycles(60);
    source_requested += 1;
    link_cycles(60);
    tready_percent = 100;
    wait_done();
    link_cycles(600);
    if (packet_types.size() != 3 || packet_types[0] != 8'h81 || packet_types[1] != 8'h90 || packet_types[2] != 8'h82) begin
      fail($sformatf("packet order behind a waiting write response with %0d packets", packet_types.size()));
    end
    phase_end("spectra against responses");

    // IDLE
    phase_begin();
    link_cycles(20);
    edges_link = link_gated_edges;
    edges_memory = memory_edges;
    link_cycles(100);
    if (link_gated_edges != edges_link || memory_edges != edges_memory) begin
      fail($sformatf("idle: %0d link and %0d memory edges", link_gated_edges - edges_link, memory_edges - edges_memory));
    end
    read_request(8'h80, 32'h3, 1, 8'h00);
    pulse_integration_dropped();
    model_drop_seen = 1'b1;
    read_request(8'h81, 32'h1, 1, 8'h00);
    wait_done();
    phase_end("idle and wake");

    // LINK RESET
    phase_begin();
    tready_percent = 80;
    for (int i = 0; i < 256; i++) begin
      payload.push_back(64'hF00D_0000 + 64'(i));
    end
    write_request(8'h90, 32'h1000, 8'h00);
    source_requested += 1;
    link_cycles(120);
    @(negedge link_clk);
    link_pin_rst_n = 1'b0;
    link_cycles(6);
    send_data.delete();
    send_last.delete();
    expect_length.delete();
    expect_data.delete();
    expect_flexible.delete();
    model_reset_registers();
    for (int i = 0; i < 256; i++) begin
      model_weights[i] = weights[i];
    end
    @(negedge link_clk);
    link_pin_rst_n = 1'b1;
    read_request(8'h91, 32'h3, 9, 8'h00);
    wait_done();
    repeat (40) @(posedge core_clk);
    check_configuration();
    read_request(8'h92, 32'h1000, 256, 8'h00);
    source_requested += 1;
    spectra = spectra_received;
    wait_done();
    link_cycles(800);
    if (spectra_received != spectra + 1) begin
      fail("no spectrum after the link reset");
    end
    phase_end("link reset");

    // CORE RESET
    phase_begin();
    payload = '{64'h0000_0777, 64'h4, 64'h3F00_3F00};
    write_request(8'hA0, 32'h3, 8'h00);
    payload = '{64'h0005_0006, 64'h0007_0008};
    write_request(8'hA1, 32'hC, 8'h00);
    wait_done();

    // In the middle of a table read, then of a spectrum
    tready_percent = 50;
    pad_allowed = 1'b1;
    read_request(8'hA2, 32'h1000, 256, 8'h00, 1'b1);
    link_cycles(150);
    @(posedge core_clk);
    core_pin_rst_n = 1'b0;
    model_coef_a = 32'h0;
    model_coef_b = 32'h0;
    model_alarms = 3'b0;
    model_overflow_seen = 1'b0;
    model_drop_seen = 1'b0;
    repeat (6) @(posedge core_clk);
    core_pin_rst_n = 1'b1;
    wait_done();
    spectra = spectra_received;
    source_requested += 1;
    link_cycles(150);
    @(posedge core_clk);
    core_pin_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    core_pin_rst_n = 1'b1;
    link_cycles(800);
    if (spectra_received != spectra + 1) begin
      fail("no padded spectrum after the core reset");
    end
    pad_allowed = 1'b0;

    // Held in reset, link registers answer and core resources do not
    tready_percent = 100;
    @(posedge core_clk);
    core_pin_rst_n = 1'b0;
    link_cycles(10);
    read_request(8'hA3, 32'h3, 9, 8'h00);
    read_request(8'hA4, 32'h1, 1, 8'h05);
    read_request(8'hA5, 32'h0, 16, 8'h05);
    payload = '{64'h1};
    write_request(8'hA6, 32'h1000, 8'h05);
    payload = '{64'h2, 64'h3};
    write_request(8'hA7, 32'hC, 8'h05);
    payload = '{64'h15};
    write_request(8'hA8, 32'h4, 8'h00);
    wait_done();

    // An access in the first cycle after the release, and the settings back at once
    @(posedge link_clk);
    core_pin_rst_n = 1'b1;
    read_request(8'hA9, 32'hC, 2, 8'h00, 1'b1);
    wait (core_rst_n);
    repeat (3) @(posedge core_clk);
    check_configuration();
    wait_done();
    repeat (40) @(posedge core_clk);
    check_configuration();
    read_request(8'hAA, 32'hC, 2, 8'h00);
    read_request(8'hAB, 32'h0, 16, 8'h00);
    read_request(8'hB0, 32'h1, 1, 8'h00);
    wait_done();

    // Requests that the core has answered behind a stalled spectrum keep their status through a core reset that
    // comes before their response leaves
    pad_allowed = 1'b1;
    for (int i = 0; i < 2; i++) begin
      tready_percent = 100;
      source_requested += 1;
      link_cycles(30);
      tready_percent = 0;
      if (i == 0) begin
        payload = '{64'h2};
        write_request(8'hB1, 32'h2, 8'h00);
      end else begin
        for (int k = 0; k < 8; k++) begin
          payload.push_back(64'hC0DE_0000 + 64'(k));
        end
        write_request(8'hB2, 32'h1010, 8'h00);
      end
      link_cycles(60);
      @(posedge core_clk);
      core_pin_rst_n = 1'b0;
      repeat (6) @(posedge core_clk);
      core_pin_rst_n = 1'b1;
      link_cycles(40);
      tready_percent = 100;
      wait_done();
      link_cycles(300);
    end
    pad_allowed = 1'b0;
    if (capture_start_count != model_capture_starts) begin
      fail($sformatf("%0d capture starts, %0d answered ok", capture_start_count, model_capture_starts));
    end
    for (int i = 0; i < 256; i++) begin
      if (weights[i] != model_weights[i]) begin
        fail($sformatf("weight %0d after the core reset", i));
      end
    end

    // Short resets after one and after two updates, so that both toggle levels are seen
    for (int i = 0; i < 2; i++) begin
      payload = '{64'(i + 2)};
      write_request(8'(8'hAC + i), 32'h4, 8'h00);
      wait_done();
      repeat (20) @(posedge core_clk);
      core_pin_rst_n = 1'b0;
      repeat (6) @(posedge core_clk);
      core_pin_rst_n = 1'b1;
      wait (core_rst_n);
      repeat (3) @(posedge core_clk);
      check_configuration();
    end
    phase_end("core reset");

    $display("link: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "link unit test failed with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200ms;
    $fatal(1, "watchdog");
  end

endmodule
