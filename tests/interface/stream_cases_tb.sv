`timescale 1ns / 1ps

module stream_cases_tb;

  `include "latency.svh"

  localparam int SPECTRUM_WORDS = 258;
  localparam int FRAME_PAIRS = 256;
  localparam int STROBE_TO_FRAME = 3;      // core edges from the capturing edge to the frame's first pair
  localparam int ENDLESS = 32'h7FFF_FFFF;

  localparam logic [31:0] STATUS = 32'h1;
  localparam logic [31:0] COMMAND = 32'h2;
  localparam logic [31:0] INTEG_LENGTH = 32'h3;
  localparam logic [31:0] WEIGHT_BASE = 32'h1000;
  localparam logic [31:0] CAPTURE_A = 32'h2000;
  localparam logic [31:0] CAPTURE_B = 32'h2100;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] NOT_READY = 8'h05;

  localparam logic [31:0] SWAP = 32'h1;
  localparam logic [31:0] START_CAPTURE = 32'h2;
  localparam logic [31:0] CLEAR_ALARMS = 32'h4;

  localparam int ALIGNED = 0;
  localparam int CAPTURE_BUSY = 3;
  localparam int INTEGRATING = 4;
  localparam logic [31:0] ALARMS = 32'h700;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        adca_clk = 1'b0;
  logic        adca_rst_n = 1'b0;
  logic        adca_valid = 1'b0;
  logic [31:0] adca_data = '0;
  logic        adcb_clk = 1'b0;
  logic        adcb_rst_n = 1'b0;
  logic        adcb_valid = 1'b0;
  logic [31:0] adcb_data = '0;
  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic [63:0] link_rx_tdata = '0;
  logic        link_rx_tvalid = 1'b0;
  logic        link_rx_tlast = 1'b0;
  wire         link_rx_tready;
  wire  [63:0] link_tx_tdata;
  wire         link_tx_tvalid;
  wire         link_tx_tlast;
  logic        link_tx_tready = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  dbe_slice dut (.*);

  // CHECKS
  int checks = 0;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void check(input bit condition, input string what);
    if (finished)
      return;
    checks++;
    if (condition)
      $display("[%0.3f ns] ok      %s", $realtime, what);
    else begin
      errors++;
      $display("[%0.3f ns] FAILED  %s", $realtime, what);
    end
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("INTERFACE PASS");
      $finish;
    end else begin
      $display("INTERFACE FAIL");
      $fatal(1);
    end
  endtask

  // A run that cannot reach its remaining checks ends here
  task automatic abort(input string what);
    check(1'b0, what);
    finish_run();
  endtask

  // CLOCKS
  // Times are kept in whole picoseconds. Each ADC clock rises at offset + k * adc_ps; a new offset takes effect
  // at the next rising edge, after a low phase of at least half a period, so a phase change never makes a runt.
  real    core_period = 1.0;
  real    adc_period;
  real    link_period = 6.4;
  longint core_ps;
  longint core_first_ps;
  longint adc_ps;
  longint adc_offset_ps [2];
  localparam longint LINK_FIRST_PS = 700;

  // The time goes through a variable, since Verilator truncates $realtime to whole units inside a cast
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint to_ps(input realtime t);
    return longint'(t * 1000.0);
  endfunction

  // First point of first + k * period at or after t
  function automatic longint grid_at_or_after(input longint t, input longint first, input longint period);
    if (t <= first)
      return first - ((first - t) / period) * period;
    return first + ((t - first + period - 1) / period) * period;
  endfunction

  task automatic wait_until_ps(input longint t);
    longint now = now_ps();
    if (t > now)
      #(real'(t - now) / 1000.0);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic adc_clock(input int port);
    longint rise;
    longint low = 0;
    forever begin
      rise = grid_at_or_after(now_ps() + low, adc_offset_ps[port], adc_ps);
      wait_until_ps(rise);
      if (port == 0)
        adca_clk = 1'b1;
      else
        adcb_clk = 1'b1;
      #(real'(adc_ps / 2) / 1000.0);
      if (port == 0)
        adca_clk = 1'b0;
      else
        adcb_clk = 1'b0;
      low = adc_ps - adc_ps / 2;
    end
  endtask

  // The core period is split into whole picoseconds, as half of 0.909 ns would round to 0.455 ns and leave the
  // core slower than the ADC clocks
  task automatic start_clocks();
    core_ps = longint'(core_period * 1000.0);
    core_period = real'(core_ps) / 1000.0;
    core_first_ps = core_ps - core_ps / 2;
    adc_ps = 2 * core_ps;
    adc_period = real'(adc_ps) / 1000.0;
    adc_offset_ps[0] = adc_ps * 15 / 100;
    adc_offset_ps[1] = adc_ps * 55 / 100;
    fork
      forever begin
        #(real'(core_ps - core_ps / 2) / 1000.0) core_clk = 1'b1;
        #(real'(core_ps / 2) / 1000.0) core_clk = 1'b0;
      end
      adc_clock(0);
      adc_clock(1);
      begin
        #(real'(LINK_FIRST_PS) / 1000.0);
        forever begin
          link_clk = 1'b1;
          #(link_period / 2.0);
          link_clk = 1'b0;
          #(link_period / 2.0);
        end
      end
    join_none
  endtask

  // ADC STREAMS
  // A plan is a list of bursts, the same on both ports: each burst is a run of valid words, then valid low for its
  // gap of ADC cycles. Each port begins at its first rising edge at or after plan_start. Word w of a burst carries
  // w in its low 24 bits, so a captured word shows which word it was.
  localparam int BURSTS = 14;
  localparam int LISTED_BURSTS = 4;     // bursts that start_plan takes as lists
  real     drive_delay = 0.5;          // data and valid after the forwarded edge
  int      plan_words [BURSTS];
  int      plan_gaps [BURSTS];
  int      plan_bursts = 0;
  realtime plan_start = 0.0;
  int      plan_id = 0;
  int      port_plan [2] = '{0, 0};
  int      port_burst [2] = '{0, 0};
  int      port_word [2] = '{0, 0};
  int      port_gap [2] = '{0, 0};
  bit      port_done [2] = '{1'b1, 1'b1};
  realtime first_edge [2][BURSTS];      // edge after which word 0 of each burst is driven
  realtime last_edge [2][BURSTS];

  function automatic logic [31:0] adc_value(input int port, input int word);
    return {port == 0 ? 8'hA5 : 8'h5B, 24'(word)};
  endfunction

  task automatic adc_step(input int port);
    logic valid = 1'b0;
    logic [31:0] data = '0;
    int burst;
    if (port_plan[port] != plan_id && $realtime >= plan_start) begin
      port_plan[port] = plan_id;
      port_burst[port] = 0;
      port_word[port] = 0;
      port_gap[port] = 0;
      port_done[port] = 1'b0;
    end
    if (port_plan[port] == plan_id && port_burst[port] < plan_bursts) begin
      burst = port_burst[port];
      if (port_word[port] < plan_words[burst]) begin
        valid = 1'b1;
        data = adc_value(port, port_word[port]);
        if (port_word[port] == 0)
          first_edge[port][burst] = $realtime;
        if (port_word[port] == plan_words[burst] - 1) begin
          last_edge[port][burst] = $realtime;
          if (burst == plan_bursts - 1)
            port_done[port] = 1'b1;
        end
        port_word[port]++;
      end else if (port_gap[port] < ENDLESS) begin
        port_gap[port]++;
        if (port_gap[port] >= plan_gaps[burst]) begin
          port_burst[port]++;
          port_word[port] = 0;
          port_gap[port] = 0;
        end
      end
    end
    #(drive_delay);
    if (port == 0) begin
      adca_valid = valid;
      adca_data = data;
    end else begin
      adcb_valid = valid;
      adcb_data = data;
    end
  endtask

  always @(posedge adca_clk) adc_step(0);
  always @(posedge adcb_clk) adc_step(1);

  // Starts a plan at the given time, or at port A's first edge at least ahead_ns later when start is negative,
  // and waits until both ports have driven word 0
  task automatic start_plan(input int words [LISTED_BURSTS], input int gaps [LISTED_BURSTS], input int bursts,
                            input realtime start = -1.0, input real ahead_ns = 20.0);
    for (int k = 0; k < LISTED_BURSTS; k++) begin
      plan_words[k] = words[k];
      plan_gaps[k] = gaps[k];
    end
    launch_plan(bursts, start, ahead_ns);
  endtask

  // Starts the plan already in plan_words and plan_gaps, as start_plan does
  task automatic launch_plan(input int bursts, input realtime start = -1.0, input real ahead_ns = 20.0);
    plan_bursts = bursts;
    if (start < 0.0)
      start = real'(grid_at_or_after(now_ps() + to_ps(ahead_ns), adc_offset_ps[0], adc_ps)) / 1000.0;
    plan_start = start - 0.001;
    plan_id++;
    wait (port_plan[0] == plan_id && port_plan[1] == plan_id);
  endtask

  task automatic wait_burst(input int burst);
    wait (port_plan[0] == plan_id && port_plan[1] == plan_id && port_burst[0] >= burst && port_burst[1] >= burst);
  endtask

  task automatic wait_word0(input int burst);
    wait (port_plan[0] == plan_id && port_plan[1] == plan_id && port_burst[0] == burst && port_burst[1] == burst
          && port_word[0] != 0 && port_word[1] != 0);
  endtask

  task automatic wait_plan_done();
    wait (port_done[0] && port_done[1]);
  endtask

  // STROBE
  realtime strobe_edge;

  // The capturing edge is the first core edge at or after the target, and at least one cycle ahead
  task automatic strobe_at(input realtime target);
    longint capture = grid_at_or_after(to_ps(target), core_first_ps, core_ps);
    if (capture < now_ps() + core_ps)
      capture = grid_at_or_after(now_ps() + core_ps, core_first_ps, core_ps);
    wait_until_ps(capture - core_ps + core_ps / 10);
    frame_strobe = 1'b1;
    wait_until_ps(capture + core_ps / 10);
    frame_strobe = 1'b0;
    strobe_edge = real'(capture) / 1000.0;
  endtask

  // Time at which the first pair of frame f of a strobe enters the data path
  function automatic realtime frame_start(input realtime strobe, input int frame);
    return strobe + (STROBE_TO_FRAME + real'(FRAME_PAIRS) * frame) * core_period;
  endfunction

  // Latest arrival of the spectrum of an integration that closes at the start of a frame
  function automatic realtime spectrum_deadline(input realtime frame_time);
    return frame_time + (DATAPATH_DELAY + FULL_CLOSE_HEADER + FRAME_PAIRS) * core_period
           + 2.0 * SPECTRUM_WORDS * link_period;
  endfunction

  // LINK RECEIVE DRIVER
  // Inputs change just after the link_clk edge at which the slice samples them
  logic [64:0] rx_queue [$];

  always @(posedge link_clk) begin
    if (link_rx_tvalid && link_rx_tready === 1'b1 && rx_queue.size() != 0)
      void'(rx_queue.pop_front());
    if (rx_queue.size() != 0) begin
      link_rx_tvalid <= 1'b1;
      link_rx_tdata <= rx_queue[0][63:0];
      link_rx_tlast <= rx_queue[0][64];
    end else begin
      link_rx_tvalid <= 1'b0;
      link_rx_tlast <= 1'b0;
    end
  end

  // LINK TRANSMIT RECEIVER
  // Spectra and responses are collected in arrival order, the response words with their tlast
  logic [63:0] packet [$];
  realtime     packet_time;
  logic [63:0] spectrum_words [$];
  realtime     spectrum_times [$];
  int          spectra_seen = 0;
  logic [64:0] response_words [$];
  int          responses_seen = 0;

  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1)
      packet.delete();
    else begin
      if (link_tx_tvalid !== 1'b0 && link_tx_tvalid !== 1'b1)
        check(1'b0, "link_tx_tvalid is known out of the link reset");
      if (link_tx_tvalid === 1'b1 && link_tx_tready) begin
        if (packet.size() == 0)
          packet_time = $realtime;
        packet.push_back(link_tx_tdata);
        if (link_tx_tlast === 1'b1) begin
          if (packet[0][63:56] == 8'h90) begin
            spectra_seen++;
            if (packet.size() != SPECTRUM_WORDS)
              check(1'b0, $sformatf("spectrum of %0d words, %0d expected", packet.size(), SPECTRUM_WORDS));
            else begin
              foreach (packet[i])
                spectrum_words.push_back(packet[i]);
              spectrum_times.push_back(packet_time);
            end
          end else begin
            responses_seen++;
            foreach (packet[i])
              response_words.push_back({i == packet.size() - 1, packet[i]});
          end
          packet.delete();
        end
      end
    end
  end

  // SPECTRA
  typedef struct {
    realtime arrival;
    bit      alarm;
    bit      short_flag;
    int      frames;
    int      frame_stamp;
    int      sample_stamp;
    int      dropped;
  } spectrum_t;

  function automatic string describe(input spectrum_t s);
    return {$sformatf("spectrum at %0.1f ns: frames %0d, frame stamp %0d, ", s.arrival, s.frames, s.frame_stamp),
            $sformatf("sample stamp %0d, alarm %0d, short %0d, dropped %0d", s.sample_stamp, s.alarm, s.short_flag,
                      s.dropped)};
  endfunction

  // Takes the next spectrum that has arrived by the deadline; got is 0 if none
  task automatic next_spectrum(output spectrum_t s, output bit got, input realtime deadline);
    logic [63:0] header [2];
    while (spectrum_times.size() == 0 && $realtime < deadline)
      @(posedge link_clk);
    got = spectrum_times.size() != 0;
    if (!got)
      return;
    header[0] = spectrum_words.pop_front();
    header[1] = spectrum_words.pop_front();
    for (int k = 0; k < 256; k++)
      void'(spectrum_words.pop_front());
    s.arrival = spectrum_times.pop_front();
    s.alarm = header[0][48];
    s.short_flag = header[0][49];
    s.frames = int'(header[0][31:0]);
    s.frame_stamp = int'(header[1][63:32]);
    s.sample_stamp = int'(header[1][31:16]);
    s.dropped = int'(header[1][15:0]);
    $display("[%0.3f ns] %s", $realtime, describe(s));
  endtask

  task automatic discard_spectra();
    spectrum_words.delete();
    spectrum_times.delete();
  endtask

  // LINK REQUESTS
  int tag_next = 0;

  // One request and its response; a read gives its data words when the status is ok
  task automatic request(input logic [7:0] opcode, input logic [31:0] address, input int count,
                         input logic [63:0] data [$], output logic [7:0] status, output logic [63:0] reply [$]);
    logic [7:0] tag = 8'(tag_next++);
    logic [63:0] words [$];
    realtime limit = $realtime + 20000.0;
    bit last = 1'b0;
    rx_queue.push_back({opcode == READ, opcode, tag, 7'd0, 9'(count), address});
    if (opcode == WRITE)
      foreach (data[i])
        rx_queue.push_back({i == data.size() - 1, data[i]});
    while (!last) begin
      while (response_words.size() == 0 && $realtime < limit)
        @(posedge link_clk);
      if (response_words.size() == 0) begin
        abort($sformatf("response to request %0h at %h within 20 us", opcode, address));
        return;
      end
      words.push_back(response_words[0][63:0]);
      last = response_words[0][64];
      void'(response_words.pop_front());
    end
    status = words[0][47:40];
    if (words[0][63:56] != (opcode | 8'h80) || words[0][55:48] != tag || words[0][31:0] != address)
      check(1'b0, $sformatf("response header %h to request %0h at %h with tag %0h", words[0], opcode, address, tag));
    reply.delete();
    if (opcode == READ && status == OK) begin
      if (words.size() != count + 1)
        check(1'b0, $sformatf("read of %0d words at %h answered with %0d", count, address, words.size() - 1));
      for (int i = 1; i < words.size(); i++)
        reply.push_back(words[i]);
    end else if (words.size() != 1)
      check(1'b0, $sformatf("response to request %0h at %h has %0d words", opcode, address, words.size()));
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value);
    logic [7:0] status;
    logic [63:0] reply [$];
    request(WRITE, address, 1, '{{32'd0, value}}, status, reply);
    if (status != OK)
      check(1'b0, $sformatf("write of %h to register %0h answered status %0h", value, address, status));
  endtask

  task automatic read_block(input logic [31:0] address, input int count, output logic [63:0] data [$]);
    logic [7:0] status;
    logic [63:0] none [$];
    request(READ, address, count, none, status, data);
    if (status != OK)
      check(1'b0, $sformatf("read of %0d words at %h answered status %0h", count, address, status));
  endtask

  task automatic status_read(output logic [31:0] value);
    logic [63:0] data [$];
    read_block(STATUS, 1, data);
    value = data.size() == 1 ? data[0][31:0] : 32'hFFFF_FFFF;
    $display("[%0.3f ns] STATUS %h", $realtime, value);
  endtask

  // After a core reset the core answers not ready until the link side has seen the release
  task automatic wait_core_ready();
    logic [7:0] status;
    logic [63:0] none [$];
    logic [63:0] data [$];
    for (int i = 0; i < 40; i++) begin
      request(READ, STATUS, 1, none, status, data);
      if (status == OK)
        return;
      if (status != NOT_READY)
        check(1'b0, $sformatf("STATUS read after a core reset answered status %0h", status));
      wait_ns(50.0);
    end
    abort("the core answers after its reset");
  endtask

  // SETUP
  task automatic power_up();
    core_rst_n = 1'b0;
    adca_rst_n = 1'b0;
    adcb_rst_n = 1'b0;
    link_rst_n = 1'b0;
    wait_ns(100.0);
    @(negedge adca_clk) adca_rst_n = 1'b1;
    @(negedge adcb_clk) adcb_rst_n = 1'b1;
    @(negedge link_clk) link_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    wait_ns(100.0);
    wait_core_ready();
  endtask

  task automatic reset_core();
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // New phases, then all resets with the clocks running. Port B's clock rises b_percent of an ADC period after port
  // A's, or before it when negative.
  task automatic set_adc_phases(input int a_percent, input int b_percent);
    longint b_offset;
    adc_offset_ps[0] = adc_ps * a_percent / 100;
    b_offset = adc_offset_ps[0] + adc_ps * b_percent / 100;
    adc_offset_ps[1] = (b_offset % adc_ps + adc_ps) % adc_ps;
    wait_ns(3.0 * adc_period);
    core_rst_n = 1'b0;
    adca_rst_n = 1'b0;
    adcb_rst_n = 1'b0;
    repeat (6) @(negedge adca_clk);
    adca_rst_n = 1'b1;
    @(negedge adcb_clk) adcb_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Plan start at which port B takes word 0 b_percent of an ADC period after port A, or before it when negative
  function automatic realtime skewed_start(input int b_percent);
    realtime a_edge = real'(grid_at_or_after(now_ps() + 20000, adc_offset_ps[0], adc_ps)) / 1000.0;
    return b_percent < 0 ? a_edge + real'(adc_ps * b_percent / 100) / 1000.0 : a_edge;
  endfunction

  // Aborts the run unless port B's word 0 of the given burst followed port A's by b_percent of an ADC period
  task automatic check_skew(input int burst, input int b_percent, input string name);
    if (to_ps(first_edge[1][burst]) - to_ps(first_edge[0][burst]) != adc_ps * b_percent / 100)
      abort($sformatf("%s: the bench put word 0 at %0.3f ns on A and %0.3f ns on B", name, first_edge[0][burst],
                      first_edge[1][burst]));
  endtask

  // Weights are unknown after power-up, so both banks take zeros and every bin reads 0
  task automatic setup(input int length);
    logic [7:0] status;
    logic [63:0] reply [$];
    logic [63:0] zeros [$];
    for (int k = 0; k < 256; k++)
      zeros.push_back(64'd0);
    reg_write(INTEG_LENGTH, length);
    for (int bank = 0; bank < 2; bank++) begin
      request(WRITE, WEIGHT_BASE, 256, zeros, status, reply);
      if (status != OK)
        check(1'b0, $sformatf("weight write answered status %0h", status));
      if (bank == 0)
        reg_write(COMMAND, SWAP);
    end
  endtask

  function automatic void check_quiet_status(input logic [31:0] value, input string when);
    check((value & ALARMS) == 0, $sformatf("%s: no alarm in STATUS (bits 10:8 %b)", when, value[10:8]));
    check(!value[INTEGRATING], $sformatf("%s: STATUS bit 4 clear, no integration", when));
  endfunction

  // SHORT GAP BETWEEN TWO SCANS
  // Any fall of valid on both ports is a scan end, however few cycles valid stays low. The first scan's
  // integration closes short with the frames completed after its strobe, and the second scan, which has no strobe,
  // integrates nothing, so the strobe after it sends nothing either.
  localparam int GAP_FIRST_WORDS = 3136;
  localparam int GAP_SECOND_WORDS = 3072;

  task automatic run_gap_scan_end();
    int gaps [8] = '{1, 2, 4, 8, 12, 16, 19, 24};
    logic [31:0] value;
    spectrum_t s;
    bit got;
    realtime last_strobe;
    realtime deadline;
    int expected_frames;
    string name;

    setup(64);
    foreach (gaps[i]) begin
      name = $sformatf("gap of %0d ADC cycles", gaps[i]);
      $display("[%0.3f ns] %s", $realtime, name);
      reset_core();
      discard_spectra();
      start_plan('{GAP_FIRST_WORDS, GAP_SECOND_WORDS, 0, 0}, '{gaps[i], ENDLESS, 0, 0}, 2);
      strobe_at(first_edge[0][0] + 200.0 * core_period);

      wait_burst(1);
      wait_ns(3000.0);
      status_read(value);
      check_quiet_status(value, {name, ", in the second scan"});

      wait_plan_done();
      wait_ns(3000.0);
      strobe_at($realtime);
      last_strobe = strobe_edge;
      wait_ns(real'(4 * FRAME_PAIRS + DATAPATH_DELAY) * core_period + 2.0 * SPECTRUM_WORDS * link_period);
      status_read(value);
      check_quiet_status(value, {name, ", after the strobe that follows the second scan"});

      deadline = spectrum_deadline(last_edge[0][0] + 4.0 * FRAME_PAIRS * core_period);
      next_spectrum(s, got, $realtime);
      check(got, {name, ": a spectrum at the end of the first scan"});
      if (got) begin
        expected_frames = (2 * GAP_FIRST_WORDS - s.sample_stamp) / FRAME_PAIRS;
        check(s.sample_stamp > 120 && s.sample_stamp < 200,
              $sformatf("%s: sample stamp %0d of a strobe 200 cycles into the scan", name, s.sample_stamp));
        check(s.short_flag && !s.alarm && s.frame_stamp == 0 && s.frames == expected_frames,
              $sformatf("%s: short, no alarm, frame stamp 0, %0d frames up to the first scan's end", name,
                        expected_frames));
        check(s.arrival < deadline && s.arrival < last_strobe,
              $sformatf("%s: sent by %0.1f ns, before the strobe at %0.1f ns", name, deadline, last_strobe));
        next_spectrum(s, got, $realtime);
        check(!got, {name, ": no spectrum from the second scan or its later strobe"});
        discard_spectra();
      end
    end
  endtask

  // SHORT GAP BETWEEN TWO SCANS, ACROSS THE PHASES OF THE ADC CLOCKS
  // Port B takes each word up to 0.95 of an ADC period before or after port A. The first scan either carries a
  // strobe and closes its integration short at its end, or is too short for reading to start and leaves nothing.
  // Either way the strobe of the second scan opens a clean integration of 8 frames, and the second scan ends in the
  // frame after it, too early for another slot.
  // The short scan's words are still in both FIFOs when it ends, and after a gap of one ADC cycle valid is high again
  // before the slice sees the fall, so the scan end drops them while the next scan fills. Words left behind would
  // overflow port B's FIFO, and only the alarm bits of STATUS would show it, as the realignment ends before the strobe.
  localparam int LONG_FIRST_WORDS = 768;
  localparam int SHORT_FIRST_WORDS = 10;
  localparam int STROBED_SECOND_WORDS = 1322;
  localparam int SECOND_STROBE_CYCLES = 500;      // from the second scan's word 0 on port A

  task automatic run_gap_scan_phase();
    int b_phases [10] = '{-95, -70, -50, -30, -10, 10, 30, 50, 70, 95};     // percent of an ADC period
    int gaps [4] = '{1, 2, 4, 12};
    int first_words [2] = '{LONG_FIRST_WORDS, SHORT_FIRST_WORDS};
    logic [31:0] value;
    spectrum_t s;
    bit got;
    bit long_first;
    realtime strobe;
    int expected_frames;
    string name;

    setup(8);
    foreach (b_phases[p])
      foreach (gaps[g])
        foreach (first_words[f]) begin
          long_first = first_words[f] == LONG_FIRST_WORDS;
          name = $sformatf("B %0d%% of an ADC period %s A, gap of %0d ADC cycles after %0d words",
                           b_phases[p] < 0 ? -b_phases[p] : b_phases[p], b_phases[p] < 0 ? "before" : "after",
                           gaps[g], first_words[f]);
          $display("[%0.3f ns] %s", $realtime, name);
          set_adc_phases(15, b_phases[p]);
          discard_spectra();
          start_plan('{first_words[f], STROBED_SECOND_WORDS, 0, 0}, '{gaps[g], ENDLESS, 0, 0}, 2,
                     skewed_start(b_phases[p]));
          check_skew(0, b_phases[p], name);
          if (long_first)
            strobe_at(first_edge[0][0] + 200.0 * core_period);

          wait_word0(1);
          check_skew(1, b_phases[p], name);
          strobe_at(first_edge[0][1] + SECOND_STROBE_CYCLES * core_period);
          strobe = strobe_edge;
          wait_until_ps(to_ps(frame_start(strobe, 2) + DATAPATH_DELAY * core_period));
          status_read(value);
          check(value[ALIGNED] && value[INTEGRATING] && (value & ALARMS) == 0,
                $sformatf("%s: STATUS aligned and integrating, no alarm, in the second scan (bits 10:8 %b)", name,
                          value[10:8]));

          if (long_first) begin
            next_spectrum(s, got, spectrum_deadline(last_edge[0][0] + 4.0 * FRAME_PAIRS * core_period));
            check(got, {name, ": a spectrum at the end of the first scan"});
            if (got) begin
              expected_frames = (2 * LONG_FIRST_WORDS - s.sample_stamp) / FRAME_PAIRS;
              check(s.short_flag && !s.alarm && s.frame_stamp == 0 && s.frames == expected_frames
                    && s.sample_stamp > 120 && s.sample_stamp < 200,
                    $sformatf("%s: short, no alarm, frame stamp 0, %0d frames up to the first scan's end", name,
                              expected_frames));
            end
          end

          next_spectrum(s, got, spectrum_deadline(frame_start(strobe, 8)));
          check(got, {name, ": a spectrum of the second scan's strobe"});
          if (got)
            check(!s.short_flag && !s.alarm && s.frame_stamp == 0 && s.frames == 8 && s.dropped == 0
                  && s.sample_stamp > SECOND_STROBE_CYCLES - 80 && s.sample_stamp < SECOND_STROBE_CYCLES,
                  $sformatf("%s: second scan, clean integration of 8 frames at frame stamp 0 from its strobe", name));

          wait_plan_done();
          status_read(value);
          check_quiet_status(value, {name, ", after the second scan"});
          next_spectrum(s, got, $realtime);
          check(!got, {name, ": nothing more from the second scan"});
        end
  endtask

  // INTEGRATION WITH NO SLOT AT A SCAN END
  // A strobe captured before valid falls belongs to the scan that ends. When the data stops within the strobe's
  // first frame the integration holds no slot and sends nothing, and the next scan, without a strobe of its own,
  // integrates nothing.
  localparam int EMPTY_FIRST_WORDS = 20 * FRAME_PAIRS / 2;
  localparam int EMPTY_SECOND_WORDS = 30 * FRAME_PAIRS / 2;

  task automatic run_empty_scan_end();
    int distances [7] = '{20, 50, 80, 110, 140, 170, 200};
    logic [31:0] value;
    spectrum_t s;
    bit got;
    realtime last_pin;
    realtime deadline;
    string name;
    int gap = int'(3000.0 / adc_period);

    setup(8);
    foreach (distances[i]) begin
      name = $sformatf("strobe %0d core cycles before the last word", distances[i]);
      $display("[%0.3f ns] %s", $realtime, name);
      reset_core();
      discard_spectra();
      start_plan('{EMPTY_FIRST_WORDS, EMPTY_SECOND_WORDS, 0, 0}, '{gap, ENDLESS, 0, 0}, 2);
      last_pin = first_edge[0][0] + (EMPTY_FIRST_WORDS - 1) * adc_period + drive_delay;
      strobe_at(last_pin - distances[i] * core_period);
      check(strobe_edge < last_pin, $sformatf("%s: strobe captured at %0.3f ns, last word at %0.3f ns", name,
                                              strobe_edge, last_pin));

      wait_burst(1);
      wait_ns(3000.0);
      status_read(value);
      check_quiet_status(value, {name, ", in the second scan"});

      wait_plan_done();
      deadline = spectrum_deadline(last_edge[0][1] + 4.0 * FRAME_PAIRS * core_period);
      next_spectrum(s, got, deadline);
      check(!got, {name, ": no spectrum from either scan"});
      status_read(value);
      check_quiet_status(value, {name, ", after the second scan"});
      discard_spectra();
    end

    // The same setup with the strobe early in the scan sends its full integrations
    name = "strobe 200 cycles into the scan";
    $display("[%0.3f ns] %s", $realtime, name);
    reset_core();
    start_plan('{EMPTY_FIRST_WORDS, 0, 0, 0}, '{ENDLESS, 0, 0, 0}, 1);
    strobe_at(first_edge[0][0] + 200.0 * core_period);
    for (int k = 0; k < 2; k++) begin
      next_spectrum(s, got, spectrum_deadline(frame_start(strobe_edge, 8 * (k + 1))));
      check(got && !s.short_flag && !s.alarm && s.frames == 8 && s.frame_stamp == 8 * k,
            $sformatf("%s: full integration of 8 frames at frame stamp %0d", name, 8 * k));
    end
    wait_plan_done();
    next_spectrum(s, got, spectrum_deadline(last_edge[0][0] + 4.0 * FRAME_PAIRS * core_period));
    if (got)
      check(s.short_flag && s.frame_stamp == 16 && s.frames == 3,
            {name, ": only the short integration of the 3 frames after the last full close may follow"});
  endtask

  // ADC PORT RESET
  // Words lost in a port reset, and the realignment after it, touch one or more frames. Each touched frame takes
  // its slot without being added, the integrations still close after 8 slots, and the later ones are clean.
  task automatic port_reset(input int port, input int cycles);
    if (port == 0) begin
      @(negedge adca_clk) adca_rst_n = 1'b0;
      repeat (cycles) @(negedge adca_clk);
      adca_rst_n = 1'b1;
    end else begin
      @(negedge adcb_clk) adcb_rst_n = 1'b0;
      repeat (cycles) @(negedge adcb_clk);
      adcb_rst_n = 1'b1;
    end
  endtask

  // A strobe opens a new integration whatever state the last one was left in. The spectrum of the integration
  // that it cuts, if any, is short and is passed over.
  task automatic restart_integration(input string name, output realtime strobe, output int stamp);
    spectrum_t s;
    bit got;
    strobe_at($realtime + 10.0);
    strobe = strobe_edge;
    forever begin
      next_spectrum(s, got, spectrum_deadline(frame_start(strobe, 8)));
      if (!got) begin
        abort({name, ": integrations resume after a new strobe"});
        return;
      end
      if (!s.short_flag)
        break;
    end
    stamp = s.sample_stamp;
    check(s.frame_stamp == 0 && !s.alarm && s.frames == 8,
          {name, ": after a new strobe, a clean integration of 8 frames at frame stamp 0"});
  endtask

  task automatic run_port_reset_late();
    int offsets [6] = '{40, 100, 160, 190, 220, 250};
    int slots [2] = '{3, 7};
    localparam int LENGTH = 8;
    logic [31:0] value;
    spectrum_t s;
    bit got;
    bit stalled;
    realtime strobe;
    realtime now;
    realtime deadline;
    int stamp = -1;
    int next_stamp = 0;
    int frame;
    int lost;
    int touched;
    int event_index = 0;
    string name;

    setup(LENGTH);
    start_plan('{ENDLESS, 0, 0, 0}, '{ENDLESS, 0, 0, 0}, 1);
    strobe_at(first_edge[0][0] + 200.0 * core_period);
    strobe = strobe_edge;

    for (int port = 0; port < 2; port++)
      foreach (offsets[i]) begin
        // Reset in a frame that lies at slot 3 or 7 of an integration, so that the frames it touches fall in
        // one integration or reach into the next. The offset counts core cycles from the time at which the
        // frame's first pair enters the data path.
        now = $realtime;
        frame = int'((now - frame_start(strobe, 0)) / (FRAME_PAIRS * core_period)) + 2;
        while (frame % LENGTH != slots[event_index % 2] || frame < next_stamp)
          frame++;
        event_index++;
        name = $sformatf("%s reset %0d cycles into frame %0d", port == 0 ? "IF-A" : "IF-B", offsets[i], frame);
        $display("[%0.3f ns] %s", $realtime, name);
        fork
          begin
            #(frame_start(strobe, frame) + offsets[i] * core_period - now);
            port_reset(port, 20);
          end
        join_none

        // Spectra up to two clean integrations after the touched frames
        lost = 0;
        touched = 0;
        stalled = 1'b0;
        while (next_stamp <= frame + 2 + 2 * LENGTH) begin
          deadline = spectrum_deadline(frame_start(strobe, next_stamp + LENGTH));
          next_spectrum(s, got, deadline);
          if (!got) begin
            check(1'b0, $sformatf("%s: a spectrum for frame stamp %0d by %0.1f ns", name, next_stamp, deadline));
            status_read(value);
            check(value[INTEGRATING], {name, ": STATUS bit 4 set while the data flows"});
            stalled = 1'b1;
            break;
          end
          if (stamp < 0)
            stamp = s.sample_stamp;
          check(s.frame_stamp == next_stamp && !s.short_flag && s.sample_stamp == stamp && s.dropped == 0,
                $sformatf("%s: integration of %0d slots at frame stamp %0d, not short, sample stamp %0d", name,
                          LENGTH, next_stamp, stamp));
          if (next_stamp + LENGTH > frame - 1 && next_stamp <= frame + 2 && s.alarm) begin
            check(s.frames >= LENGTH - 3 && s.frames < LENGTH,
                  $sformatf("%s: alarm integration adds the %0d untouched frames", name, s.frames));
            lost += LENGTH - s.frames;
            touched++;
          end else
            check(!s.alarm && s.frames == LENGTH, $sformatf("%s: clean integration of %0d frames", name, LENGTH));
          next_stamp += LENGTH;
        end

        if (stalled) begin
          restart_integration(name, strobe, stamp);
          next_stamp = LENGTH;
        end else begin
          check(touched > 0 && lost >= 1 && lost <= 3,
                $sformatf("%s: %0d touched frames in %0d integrations with the alarm flag", name, lost, touched));
          status_read(value);
          check(value[ALIGNED] && value[INTEGRATING] && (value & ALARMS) != 0,
                $sformatf("%s: STATUS streams aligned, integrating, alarm raised", name));
        end
        reg_write(COMMAND, CLEAR_ALARMS);
        status_read(value);
        check((value & ALARMS) == 0, {name, ": alarms cleared"});
      end
  endtask

  // WORD 0 AT DIFFERENT TIMES ON THE TWO PORTS
  // Both ports start a scan together, each at its own clock edge, so port B takes word 0 a fraction of an ADC
  // period before or after port A. A capture started in idle holds pairs 0 to 1,023 of both IFs whatever the
  // phases of the three clocks.
  localparam int CAPTURE_WORDS = 256;
  localparam int PHASE_WORDS = 700;

  // Returns the number of capture words that differ and the pair at which the capture started
  function automatic int capture_errors(input int port, input logic [63:0] data [$], output int start_pair);
    int wrong = 0;
    start_pair = data.size() != 0 ? 2 * int'(data[0][23:0]) : -1;
    if (data.size() != CAPTURE_WORDS)
      return CAPTURE_WORDS;
    for (int w = 0; w < CAPTURE_WORDS; w++)
      if (data[w] !== {adc_value(port, 2 * w + 1), adc_value(port, 2 * w)})
        wrong++;
    return wrong;
  endfunction

  task automatic run_word0_phase();
    int a_phases [4] = '{5, 30, 55, 80};     // percent of an ADC period
    logic [31:0] value;
    logic [63:0] data [$];
    int wrong;
    int start_pair;
    int failures = 0;
    int runs = 0;
    string side;
    string name;

    setup(8);
    foreach (a_phases[p])
      for (int step = -19; step <= 19; step++) begin
        side = step < 0 ? "before" : "after";
        name = $sformatf("A at %0d%%, B word 0 %0d%% of an ADC period %s A", a_phases[p],
                         step < 0 ? -5 * step : 5 * step, side);

        set_adc_phases(a_phases[p], 5 * step);

        reg_write(COMMAND, START_CAPTURE);
        status_read(value);
        check(value[CAPTURE_BUSY] && (value & ALARMS) == 0, {name, ": capture running in idle, no alarm"});

        start_plan('{PHASE_WORDS, 0, 0, 0}, '{ENDLESS, 0, 0, 0}, 1, skewed_start(5 * step));
        check_skew(0, 5 * step, name);
        wait_plan_done();
        wait_ns(200.0);
        status_read(value);
        check(!value[CAPTURE_BUSY] && (value & ALARMS) == 0, {name, ": capture done, no alarm"});

        runs++;
        read_block(CAPTURE_A, CAPTURE_WORDS, data);
        wrong = capture_errors(0, data, start_pair);
        check(wrong == 0, $sformatf("%s: capture A holds pairs 0 to 1023 (starts at pair %0d, %0d words differ)",
                                    name, start_pair, wrong));
        failures += wrong != 0;
        read_block(CAPTURE_B, CAPTURE_WORDS, data);
        wrong = capture_errors(1, data, start_pair);
        check(wrong == 0, $sformatf("%s: capture B holds pairs 0 to 1023 (starts at pair %0d, %0d words differ)",
                                    name, start_pair, wrong));
      end
    $display("capture A starts elsewhere than pair 0 in %0d of %0d phase settings", failures, runs);
  endtask

  // A CHAIN OF SCANS WITH SHORT GAPS
  // Fourteen scans follow each other after 1 or 2 ADC cycles of valid low. Each scan end raises no alarm, and each
  // scan is read from its word 0 once both FIFOs hold 16 of its words, so the delay through the FIFOs stays the
  // same over the chain. A strobe at the same place in the first and the last scan shows the delay: each opens an
  // integration that closes short at its scan's end, and the two sample stamps agree. The scans between carry no
  // strobe and send nothing.
  localparam int CHAIN_SCANS = BURSTS;
  localparam int CHAIN_WORDS = 640;
  localparam int CHAIN_STROBE_CYCLES = 300;       // from word 0 on port A

  task automatic run_scan_chain();
    int b_phases [4] = '{-95, -50, 50, 95};        // percent of an ADC period
    int gaps [2] = '{1, 2};
    int stamps [2];
    logic [31:0] value;
    spectrum_t s;
    bit got;
    string name;
    string side;

    setup(8);
    foreach (b_phases[p])
      foreach (gaps[g]) begin
        side = b_phases[p] < 0 ? "before" : "after";
        name = $sformatf("chain of %0d scans with gaps of %0d ADC cycles, port B %0d%% of a period %s port A",
                         CHAIN_SCANS, gaps[g], b_phases[p] < 0 ? -b_phases[p] : b_phases[p], side);
        $display("[%0.3f ns] %s", $realtime, name);
        set_adc_phases(15, b_phases[p]);
        discard_spectra();
        for (int k = 0; k < CHAIN_SCANS; k++) begin
          plan_words[k] = CHAIN_WORDS;
          plan_gaps[k] = k == CHAIN_SCANS - 1 ? ENDLESS : gaps[g];
        end
        launch_plan(CHAIN_SCANS, skewed_start(b_phases[p]));
        check_skew(0, b_phases[p], name);
        for (int k = 0; k < CHAIN_SCANS; k += CHAIN_SCANS - 1) begin
          wait_word0(k);
          if (k != 0) begin
            next_spectrum(s, got, $realtime);
            check(!got, $sformatf("%s: scans 2 to %0d send nothing", name, k));
          end
          strobe_at(first_edge[0][k] + CHAIN_STROBE_CYCLES * core_period);
          if (k < CHAIN_SCANS - 1)
            wait_burst(k + 1);
          else
            wait_plan_done();
          next_spectrum(s, got, spectrum_deadline(last_edge[0][k] + 4.0 * FRAME_PAIRS * core_period));
          check(got, $sformatf("%s: a spectrum at the end of scan %0d", name, k + 1));
          if (got) begin
            stamps[k == 0 ? 0 : 1] = s.sample_stamp;
            check(s.short_flag && !s.alarm && s.frames == (2 * CHAIN_WORDS - s.sample_stamp) / FRAME_PAIRS,
                  $sformatf("%s: scan %0d closes short, without alarm, with the frames after its strobe", name,
                            k + 1));
            next_spectrum(s, got, $realtime);
            check(!got, $sformatf("%s: one spectrum by the end of scan %0d", name, k + 1));
          end
          discard_spectra();
        end
        wait_plan_done();
        wait_ns(40.0 * adc_period);
        status_read(value);
        check_quiet_status(value, {name, ", after the last scan"});
        check(stamps[1] - stamps[0] <= 2 && stamps[0] - stamps[1] <= 2,
              $sformatf("%s: sample stamps %0d and %0d in the first and the last scan, a word apart at most", name,
                        stamps[0], stamps[1]));
        for (int k = 1; k < CHAIN_SCANS; k++)
          check_skew(k, b_phases[p], name);
      end
  endtask

  // A SHORT SCAN BETWEEN TWO SCANS
  // A scan of a few words between two long scans, after gaps of 1 or 3 ADC cycles, ends before reading has reached
  // the end of the scan ahead of it. Its words are not added to that scan, which ends 6 pairs short of a frame, so a
  // single added word would complete a frame and add it to the integration. No alarm is raised, and the scan after
  // it is read with the same delay through the FIFOs, as the sample stamps of strobes in the first and the third
  // scan show. The third scan's strobe comes once the first scan's spectrum has been sent.
  localparam int BETWEEN_FIRST_WORDS = 765;
  localparam int BETWEEN_THIRD_WORDS = 1400;
  localparam int BETWEEN_STROBE_CYCLES = 300;     // from word 0 on port A
  localparam int BETWEEN_THIRD_STROBE_CYCLES = 1500;

  task automatic run_short_scan_between();
    int b_phases [2] = '{-50, 50};                 // percent of an ADC period
    int short_words [4] = '{3, 10, 15, 18};
    int gaps [2] = '{1, 3};
    int stamp;
    int rest;
    int shift = BETWEEN_THIRD_STROBE_CYCLES - BETWEEN_STROBE_CYCLES;    // pairs between the two strobes' stamps
    logic [31:0] value;
    spectrum_t s;
    bit got;
    string name;
    string side;

    setup(8);
    foreach (b_phases[p]) begin
      set_adc_phases(15, b_phases[p]);
      side = b_phases[p] < 0 ? "before" : "after";
      foreach (short_words[w])
        foreach (gaps[g]) begin
          name = $sformatf("scan of %0d words between two scans, gaps of %0d ADC cycles, port B %0d%% of a period %s",
                           short_words[w], gaps[g], b_phases[p] < 0 ? -b_phases[p] : b_phases[p], side);
          $display("[%0.3f ns] %s", $realtime, name);
          reset_core();
          discard_spectra();
          start_plan('{BETWEEN_FIRST_WORDS, short_words[w], BETWEEN_THIRD_WORDS, 0}, '{gaps[g], gaps[g], ENDLESS, 0}, 3,
                     skewed_start(b_phases[p]));
          check_skew(0, b_phases[p], name);
          strobe_at(first_edge[0][0] + BETWEEN_STROBE_CYCLES * core_period);
          wait_word0(2);
          strobe_at(first_edge[0][2] + BETWEEN_THIRD_STROBE_CYCLES * core_period);
          wait_plan_done();

          next_spectrum(s, got, spectrum_deadline(last_edge[0][2] + 4.0 * FRAME_PAIRS * core_period));
          check(got, {name, ": a spectrum at the end of the first scan"});
          stamp = s.sample_stamp;
          rest = (2 * BETWEEN_FIRST_WORDS - stamp) % FRAME_PAIRS;
          if (got && (rest < FRAME_PAIRS - 8 || rest > FRAME_PAIRS - 4))
            abort($sformatf("%s: the first scan ends %0d pairs into its last frame, not 4 to 8 short of it", name,
                            rest));
          if (got)
            check(s.short_flag && !s.alarm && s.frames == (2 * BETWEEN_FIRST_WORDS - stamp) / FRAME_PAIRS,
                  $sformatf("%s: the first scan closes short, without alarm, with its own %0d frames", name,
                            (2 * BETWEEN_FIRST_WORDS - stamp) / FRAME_PAIRS));

          next_spectrum(s, got, spectrum_deadline(last_edge[0][2] + 4.0 * FRAME_PAIRS * core_period));
          check(got, {name, ": a spectrum at the end of the third scan"});
          if (got)
            check(s.short_flag && !s.alarm && s.frames == (2 * BETWEEN_THIRD_WORDS - s.sample_stamp) / FRAME_PAIRS
                  && s.sample_stamp - stamp - shift <= 2 && stamp + shift - s.sample_stamp <= 2,
                  $sformatf("%s: the third scan closes short, without alarm, sample stamp %0d against %0d", name,
                            s.sample_stamp, stamp + shift));
          next_spectrum(s, got, $realtime);
          check(!got, {name, ": no other spectrum"});
          wait_ns(40.0 * adc_period);
          status_read(value);
          check_quiet_status(value, {name, ", after the third scan"});
          for (int k = 1; k < 3; k++)
            check_skew(k, b_phases[p], name);
        end
    end
  endtask

  // RANDOM SCANS, CHECKED INSIDE
  // Plans of 14 scans of random lengths (1 to 400 words) and gaps (mostly 1 to 3 ADC cycles, else up to 25), at
  // random phases of port B. This run looks inside the slice, at the pairs that the stream alignment hands to the
  // data path and at its scan-end mark: between two marks the pairs must be one whole scan, counts 0 to 2n - 1 in
  // order, or none. Scans are taken in the order they came, a scan of 24 words or more is never left out, and no
  // alarm is raised. Scans shorter than that may end before both FIFOs are seen to hold 16 of their words.
  localparam int RANDOM_PLANS = 30;
  localparam int RANDOM_READ_WORDS = 24;

  bit   segment_watch = 1'b0;
  int   segment [$];
  int   segment_sizes [$];
  bit   segment_whole [$];
  int   watched_alarms = 0;

  always @(posedge core_clk)
    if (segment_watch) begin
      if (dut.u_stream_align.scan_end) begin
        bit whole = 1'b1;
        foreach (segment[i])
          if (segment[i] != i)
            whole = 1'b0;
        segment_sizes.push_back(segment.size());
        segment_whole.push_back(whole);
        segment = {};
      end
      if (dut.u_stream_align.next_real)
        segment.push_back(int'(dut.u_stream_align.next_pair_count));
      if (dut.u_stream_align.alarm_overflow || dut.u_stream_align.alarm_underflow
          || dut.u_stream_align.alarm_mismatch)
        watched_alarms++;
    end

  task automatic run_random_scans();
    int b_phases [6] = '{-95, -60, -20, 20, 60, 95};   // percent of an ADC period
    int seed = 1;
    int b_phase;
    int scan;
    int misses;
    string plan_text;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int n = 0; n < RANDOM_PLANS; n++) begin
      b_phase = b_phases[$urandom_range(0, 5)];
      set_adc_phases(15, b_phase);
      plan_text = "";
      for (int k = 0; k < BURSTS; k++) begin
        int kind = $urandom_range(0, 9);
        plan_words[k] = kind < 4 ? $urandom_range(1, 30) : kind < 6 ? $urandom_range(31, 60) : $urandom_range(100, 400);
        if (k == BURSTS - 1)
          plan_gaps[k] = ENDLESS;
        else
          plan_gaps[k] = $urandom_range(0, 2) == 0 ? $urandom_range(1, 25) : $urandom_range(1, 3);
        plan_text = {plan_text, $sformatf(" %0d", plan_words[k])};
        if (k < BURSTS - 1)
          plan_text = {plan_text, $sformatf("/%0d", plan_gaps[k])};
      end
      segment = {};
      segment_sizes = {};
      segment_whole = {};
      watched_alarms = 0;
      segment_watch = 1'b1;
      launch_plan(BURSTS, skewed_start(b_phase));
      wait_plan_done();
      wait_ns(100.0 * adc_period);
      segment_watch = 1'b0;

      // Each segment with pairs is the next scan of its length; the scans passed over must be short
      misses = 0;
      scan = 0;
      foreach (segment_sizes[i])
        if (segment_sizes[i] != 0) begin
          while (scan < BURSTS && 2 * plan_words[scan] != segment_sizes[i]) begin
            misses += plan_words[scan] >= RANDOM_READ_WORDS;
            scan++;
          end
          misses += scan == BURSTS || !segment_whole[i];
          scan++;
        end
      for (; scan < BURSTS; scan++)
        misses += plan_words[scan] >= RANDOM_READ_WORDS;
      check(misses == 0 && watched_alarms == 0 && segment.size() == 0,
            $sformatf("plan %0d, port B %0d%% (words/gap:%s): %0d scan ends, %0d misses, %0d alarms", n,
                      b_phase, plan_text, segment_sizes.size(), misses, watched_alarms));
    end
  endtask

  // RUN SELECTION
  initial begin
    static string test = "";
    real limit_ns;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    start_clocks();
    $display("run %s, core_clk period %0.3f ns", test, core_period);
    limit_ns = test == "word0_phase" ? 3.0e6 : 1.0e6;
    fork
      begin
        #(limit_ns);
        abort($sformatf("run %s ends within %0.0f ns", test, limit_ns));
      end
    join_none

    power_up();
    case (test)
      "gap_scan_end": run_gap_scan_end();
      "gap_scan_phase": run_gap_scan_phase();
      "empty_scan_end": run_empty_scan_end();
      "port_reset_late": run_port_reset_late();
      "word0_phase": run_word0_phase();
      "scan_chain": run_scan_chain();
      "short_scan_between": run_short_scan_between();
      "random_scans": run_random_scans();
      default: abort($sformatf("known run name (%s)", test));
    endcase
    finish_run();
  end

endmodule
