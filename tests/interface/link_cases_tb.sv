`timescale 1ns / 1ps

module link_cases_tb;

  `include "latency.svh"

  // ADDRESS MAP
  localparam logic [31:0] STATUS = 32'h1;
  localparam logic [31:0] COMMAND = 32'h2;
  localparam logic [31:0] INTEG_LENGTH = 32'h3;
  localparam logic [31:0] POWER_SHIFT = 32'h4;
  localparam logic [31:0] GAIN_A = 32'h5;
  localparam logic [31:0] GAIN_B = 32'h7;
  localparam logic [31:0] WEIGHTS = 32'h1000;
  localparam logic [31:0] CAPTURE_A = 32'h2000;
  localparam logic [31:0] CAPTURE_B = 32'h2100;

  // CODES
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] BUSY = 8'h04;
  localparam logic [7:0] NOT_READY = 8'h05;
  localparam logic [7:0] SPECTRUM_TYPE = 8'h90;
  localparam logic [63:0] SWAP = 64'h1;
  localparam logic [63:0] START_CAPTURE = 64'h2;
  localparam int SWAP_PENDING = 2;
  localparam int CAPTURE_BUSY = 3;

  localparam int SPECTRUM_WORDS = 258;
  localparam int FRAME_CYCLES = 256;
  localparam int STROBE_LATENCY = 3;           // core edges from the strobe's capturing edge to its frame's first pair
  localparam real LINK_PERIOD = 6.4;
  localparam longint LINK_FIRST_PS = 700;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF;

  typedef logic [63:0] words_t [$];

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

  // VERDICT
  int  checks = 0;
  int  failures = 0;
  bit  ended = 1'b0;

  function automatic void check(bit condition, string message);
    if (ended)
      return;
    checks++;
    if (condition)
      $display("[%0.3f ns] ok    %s", $realtime, message);
    else begin
      failures++;
      $display("[%0.3f ns] FAIL  %s", $realtime, message);
    end
  endfunction

  // Rules that hold throughout print a line only when broken
  function automatic void require(bit condition, string message);
    if (!condition)
      check(1'b0, message);
  endfunction

  function automatic void note(string message);
    if (!ended)
      $display("[%0.3f ns]       %s", $realtime, message);
  endfunction

  task automatic end_run();
    if (ended)
      return;
    $display("%0d checks, %0d failed", checks, failures);
    ended = 1'b1;
    if (failures == 0 && checks != 0) begin
      $display("INTERFACE PASS");
      $finish;
    end else begin
      $display("INTERFACE FAIL");
      $fatal(1, "%0d of %0d checks failed", failures, checks);
    end
  endtask

  task automatic give_up(string message);
    check(1'b0, message);
    end_run();
  endtask

  // CLOCKS
  real    core_period = 1.0;
  longint core_ps = 1000;
  longint core_first_ps = 500;

  // The core period is taken in whole picoseconds and split into a low and a high phase, so that the ADC clocks,
  // at twice the period, stay locked to it at 0.909 ns
  task automatic start_clocks();
    core_ps = longint'(core_period * 1000.0);
    core_period = real'(core_ps) / 1000.0;
    core_first_ps = core_ps - core_ps / 2;
    fork
      forever begin
        #(real'(core_ps - core_ps / 2) / 1000.0) core_clk = 1'b1;
        #(real'(core_ps / 2) / 1000.0) core_clk = 1'b0;
      end
      begin
        #(0.3 * core_period);
        forever begin
          adca_clk = 1'b1;
          #(core_period);
          adca_clk = 1'b0;
          #(core_period);
        end
      end
      begin
        #(1.1 * core_period);
        forever begin
          adcb_clk = 1'b1;
          #(core_period);
          adcb_clk = 1'b0;
          #(core_period);
        end
      end
      begin
        #(real'(LINK_FIRST_PS) / 1000.0);
        forever begin
          link_clk = 1'b1;
          #(LINK_PERIOD / 2.0);
          link_clk = 1'b0;
          #(LINK_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  task automatic wait_until(input realtime target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  function automatic realtime edge_at_or_after(realtime t, longint first, longint period);
    longint p = longint'(t * 1000.0);
    longint k = p <= first ? 0 : (p - first + period - 1) / period;
    return real'(first + k * period) / 1000.0;
  endfunction

  function automatic realtime core_edge_at_or_after(realtime t);
    return edge_at_or_after(t, core_first_ps, core_ps);
  endfunction

  function automatic realtime link_edge_at_or_after(realtime t);
    return edge_at_or_after(t, LINK_FIRST_PS, longint'(LINK_PERIOD * 1000.0));
  endfunction

  // ADC STREAMS
  // Each port sends a constant sample while a scan runs, and both stop after the same word
  int         scan_number = 0;
  longint     scan_words = 0;
  logic [7:0] sample [2] = '{8'd0, 8'd0};
  int         port_scan [2] = '{0, 0};
  longint     port_words [2] = '{0, 0};
  bit         port_sending [2] = '{1'b0, 1'b0};

  task automatic adc_step(input int port, output logic valid, output logic [31:0] data);
    if (port_scan[port] != scan_number) begin
      port_scan[port] = scan_number;
      port_words[port] = 0;
    end
    valid = port_words[port] < scan_words;
    data = valid ? {4{sample[port]}} : 32'd0;
    if (valid)
      port_words[port]++;
    port_sending[port] = valid;
  endtask

  // Data and valid change half a core period after the forwarded edge
  always @(posedge adca_clk) begin
    logic valid;
    logic [31:0] data;
    adc_step(0, valid, data);
    #(0.5 * core_period);
    adca_valid = valid;
    adca_data = data;
  end

  always @(posedge adcb_clk) begin
    logic valid;
    logic [31:0] data;
    adc_step(1, valid, data);
    #(0.5 * core_period);
    adcb_valid = valid;
    adcb_data = data;
  end

  // Returns once both FIFOs have filled, so that a strobe then opens an integration with its own frame
  task automatic start_scan(input logic [7:0] sample_a, input logic [7:0] sample_b);
    sample[0] = sample_a;
    sample[1] = sample_b;
    scan_words = FOREVER;
    scan_number++;
    wait (port_scan[0] == scan_number && port_scan[1] == scan_number && port_sending[0] && port_sending[1]);
    wait_ns(200.0);
  endtask

  task automatic stop_scan();
    scan_words = (port_words[0] > port_words[1] ? port_words[0] : port_words[1]) + 1;
    wait (!port_sending[0] && !port_sending[1]);
  endtask

  // STROBE
  realtime strobe_time;

  task automatic strobe_at(input realtime capturing);
    wait_until(capturing - 0.9 * core_period);
    frame_strobe = 1'b1;
    wait_until(capturing + 0.1 * core_period);
    frame_strobe = 1'b0;
    strobe_time = capturing;
  endtask

  task automatic strobe_soon();
    strobe_at(core_edge_at_or_after($realtime + 20.0));
  endtask

  // First pair of a frame at the data path
  function automatic realtime frame_start(realtime strobe, longint f);
    return strobe + (STROBE_LATENCY + real'(FRAME_CYCLES) * f) * core_period;
  endfunction

  // Strobe's frame at the integrator
  function automatic realtime strobe_boundary(realtime strobe);
    return frame_start(strobe, 0) + DATAPATH_DELAY * core_period;
  endfunction

  // RESETS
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
    wait_ns(200.0);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // LINK RECEIVE DRIVER
  // A word is offered from its not_before time on, and a marked one records when it is taken
  typedef struct {
    logic [63:0] data;
    bit          last;
    realtime     not_before;
    int          mark;
  } inbound_t;

  inbound_t inbound [$];
  realtime  taken_time [int];
  int       next_mark = 1;

  always @(posedge link_clk) begin
    if (link_rx_tvalid && link_rx_tready === 1'b1 && inbound.size() != 0) begin
      if (inbound[0].mark > 0)
        taken_time[inbound[0].mark] = $realtime;
      void'(inbound.pop_front());
    end
    if (!link_rx_tvalid || link_rx_tready === 1'b1) begin
      if (inbound.size() != 0 && $realtime >= inbound[0].not_before - 0.001) begin
        link_rx_tvalid <= 1'b1;
        link_rx_tdata <= inbound[0].data;
        link_rx_tlast <= inbound[0].last;
      end else begin
        link_rx_tvalid <= 1'b0;
        link_rx_tdata <= '0;
        link_rx_tlast <= 1'b0;
      end
    end
  end

  // LINK TRANSMIT MONITOR
  class Packet;
    logic [63:0] words [$];
    longint      first_cycle;
    longint      last_cycle;
    realtime     first_time;

    function bit is_spectrum();
      return words[0][63:56] === SPECTRUM_TYPE;
    endfunction

    function logic [7:0] tag();
      return words[0][55:48];
    endfunction

    function logic [7:0] status();
      return words[0][47:40];
    endfunction

    function longint frames();
      return longint'(words[0][31:0]);
    endfunction

    function longint frame_stamp();
      return longint'(words[1][63:32]);
    endfunction

    function int dropped();
      return int'(words[1][15:0]);
    endfunction

    function logic [7:0] flags();
      return words[0][55:48];
    endfunction
  endclass

  Packet  packets [$];           // every packet, in the order of its last word
  Packet  spectra [$];           // spectra that no step has taken yet
  Packet  responses [$];         // responses that no step has taken yet
  Packet  current;
  longint link_cycle = 0;
  int     spectra_started = 0;
  int     stall_left = 0;        // link cycles that tready stays low
  int     stall_at_word = -1;    // spectrum words taken that start a stall of stall_length cycles
  int     stall_length = 0;
  bit     offer_waiting = 1'b0;
  logic [64:0] offer;

  task automatic take_word();
    if (current == null) begin
      current = new();
      current.first_cycle = link_cycle;
      current.first_time = $realtime;
    end
    current.words.push_back(link_tx_tdata);
    if (current.is_spectrum() && current.words.size() == 1)
      spectra_started++;
    if (current.is_spectrum() && current.words.size() == stall_at_word) begin
      stall_left = stall_length + 1;
      stall_at_word = -1;
    end
    if (link_tx_tlast === 1'b1 || (current.is_spectrum() && current.words.size() == SPECTRUM_WORDS)) begin
      if (current.is_spectrum())
        require(current.words.size() == SPECTRUM_WORDS && link_tx_tlast === 1'b1,
                $sformatf("a spectrum of %0d words with tlast %b on its last", current.words.size(), link_tx_tlast));
      current.last_cycle = link_cycle;
      packets.push_back(current);
      if (current.is_spectrum())
        spectra.push_back(current);
      else
        responses.push_back(current);
      current = null;
    end
  endtask

  always @(posedge link_clk) begin
    link_cycle++;
    if (link_rst_n !== 1'b1) begin
      current = null;
      offer_waiting = 1'b0;
    end else begin
      require(link_tx_tvalid === 1'b0 || link_tx_tvalid === 1'b1, "link_tx_tvalid is unknown");
      require(!offer_waiting || (link_tx_tvalid === 1'b1 && {link_tx_tlast, link_tx_tdata} === offer),
              "a link_tx word was withdrawn or changed before it was taken");
      offer_waiting = link_tx_tvalid === 1'b1 && link_tx_tready !== 1'b1;
      offer = {link_tx_tlast, link_tx_tdata};
      if (link_tx_tvalid === 1'b1 && link_tx_tready === 1'b1)
        take_word();
    end
    if (stall_left > 0)
      stall_left--;
    link_tx_tready <= stall_left == 0;
  end

  // Stall from the next link edge
  task automatic start_stall(input int cycles);
    @(negedge link_clk);
    stall_left = cycles;
    link_tx_tready = 1'b0;
  endtask

  // LINK REQUESTS
  class Request;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [31:0] address;
    int          count;
    int          mark;           // of its last word
  endclass

  int next_tag = 0;

  // The header goes at once, the data words from data_not_before on
  function automatic Request queue_request(input logic [7:0] opcode, input logic [31:0] address, input int count,
                                           input words_t data, input realtime data_not_before = 0.0);
    Request r = new();
    inbound_t item;
    r.opcode = opcode;
    r.tag = 8'(next_tag++);
    r.address = address;
    r.count = count;
    r.mark = next_mark++;
    item.data = {opcode, r.tag, 7'd0, 9'(count), address};
    item.last = opcode != WRITE;
    item.not_before = 0.0;
    item.mark = item.last ? r.mark : 0;
    inbound.push_back(item);
    if (opcode == WRITE)
      foreach (data[i]) begin
        item.data = data[i];
        item.last = i == data.size() - 1;
        item.not_before = data_not_before;
        item.mark = item.last ? r.mark : 0;
        inbound.push_back(item);
      end
    return r;
  endfunction

  function automatic Request queue_read(input logic [31:0] address, input int count);
    words_t none;
    return queue_request(READ, address, count, none);
  endfunction

  // Requests are answered in order, so the next response must answer this one
  task automatic await_response(input Request r, output Packet p, input real timeout_ns = 30000.0);
    realtime limit = $realtime + timeout_ns;
    while (responses.size() == 0 && $realtime < limit)
      @(posedge link_clk);
    if (responses.size() == 0) begin
      give_up($sformatf("no response to request %0h at %h (tag %0h) within %0.0f ns", r.opcode, r.address, r.tag,
                        timeout_ns));
      return;
    end
    p = responses.pop_front();
    require(p.words[0][63:56] == (r.opcode | 8'h80) && p.tag() == r.tag && p.words[0][39:32] == 8'd0
            && p.words[0][31:0] == r.address,
            $sformatf("response header %h to request %0h at %h with tag %0h", p.words[0], r.opcode, r.address, r.tag));
    if (r.opcode == READ && p.status() == OK)
      require(p.words.size() == r.count + 1,
              $sformatf("read of %0d words at %h answered with %0d", r.count, r.address, p.words.size() - 1));
    else
      require(p.words.size() == 1,
              $sformatf("response to request %0h at %h has %0d words", r.opcode, r.address, p.words.size()));
  endtask

  task automatic transact(input logic [7:0] opcode, input logic [31:0] address, input int count,
                          input words_t data, output logic [7:0] status, output words_t read_data);
    Request r = queue_request(opcode, address, count, data);
    Packet p;
    await_response(r, p);
    status = p.status();
    read_data.delete();
    for (int i = 1; i < p.words.size(); i++)
      read_data.push_back(p.words[i]);
  endtask

  task automatic write_words(input logic [31:0] address, input words_t data);
    logic [7:0] status;
    words_t unused;
    transact(WRITE, address, data.size(), data, status, unused);
    require(status == OK, $sformatf("write of %0d words at %h answered %h", data.size(), address, status));
  endtask

  task automatic read_words(input logic [31:0] address, input int count, output words_t data);
    logic [7:0] status;
    words_t none;
    transact(READ, address, count, none, status, data);
    require(status == OK, $sformatf("read of %0d words at %h answered %h", count, address, status));
  endtask

  // After a core reset STATUS answers 0x05 until the link has seen the release, so the read is repeated
  task automatic read_status(output logic [31:0] value);
    logic [7:0] status;
    words_t none;
    words_t data;
    for (int i = 0; i < 50; i++) begin
      transact(READ, STATUS, 1, none, status, data);
      if (status == OK) begin
        value = data[0][31:0];
        return;
      end
      require(status == NOT_READY, $sformatf("STATUS read answered %h", status));
      wait_ns(50.0);
    end
    give_up("STATUS still answers 05 after 50 reads");
  endtask

  // SETUP
  // Unity gains, no offsets, estimators off
  task automatic configure(input int length, input int shift);
    words_t values;
    values.push_back(64'(length));
    values.push_back(64'(shift));
    values.push_back(64'h4000_4000);
    values.push_back(64'h0);
    values.push_back(64'h4000_4000);
    values.push_back(64'h0);
    values.push_back(64'h0);
    write_words(INTEG_LENGTH, values);
  endtask

  function automatic words_t table_of(logic [63:0] value);
    words_t data;
    for (int k = 0; k < 256; k++)
      data.push_back(value);
    return data;
  endfunction

  // Swap with no integration running
  task automatic swap_now();
    logic [31:0] value;
    write_words(COMMAND, '{SWAP});
    read_status(value);
    require(!value[SWAP_PENDING], "a swap with no integration running stays pending");
  endtask

  // Starts from the state after a core reset, with bank 0 active and the window at bank 1
  task automatic load_banks(input logic [63:0] bank0, input logic [63:0] bank1, input bit active1);
    write_words(WEIGHTS, table_of(bank1));
    swap_now();
    write_words(WEIGHTS, table_of(bank0));
    if (!active1)
      swap_now();
  endtask

  task automatic capture_now();
    logic [31:0] value;
    write_words(COMMAND, '{START_CAPTURE});
    for (int i = 0; i < 40; i++) begin
      wait_ns(100.0);
      read_status(value);
      if (!value[CAPTURE_BUSY])
        return;
    end
    give_up("the capture still runs 4 us after its start");
  endtask

  // SPECTRA
  task automatic await_spectrum(output Packet p, input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (spectra.size() == 0 && $realtime < limit)
      @(posedge link_clk);
    if (spectra.size() == 0) begin
      give_up($sformatf("no spectrum within %0.0f ns", timeout_ns));
      return;
    end
    p = spectra.pop_front();
    note($sformatf("spectrum at %0.1f ns: flags %h, %0d frames, frame stamp %0d, %0d dropped",
                   p.first_time, p.flags(), p.frames(), p.frame_stamp(), p.dropped()));
  endtask

  // Longest wait for the spectrum of an integration under way
  function automatic real spectrum_wait(int frames);
    return (frames + 4) * 256.0 * core_period + 2.0 * SPECTRUM_WORDS * LINK_PERIOD;
  endfunction

  // GAIN AND OFFSET OF ONE REQUEST
  // A constant sample of 100 LSB is corrected to 1600 by unity gain with no offset, and also by the gain
  // 65535/16384 with an offset of 1200/16 LSB. A pair corrected with one setting's gain and the other's offset
  // gives 6400, which saturates, or 400. So every spectrum must equal the first, and none may carry the overflow
  // flag, whichever setting each pair saw.
  localparam logic [15:0] UNITY_GAIN = 16'h4000;
  localparam logic [15:0] HIGH_GAIN = 16'hFFFF;
  localparam logic [11:0] HIGH_OFFSET = 12'd1200;

  function automatic void check_like_reference(Packet p, Packet reference, string label);
    logic [7:0] flags = p.flags();
    int differing = 0;
    int first = -1;
    for (int i = 2; i < SPECTRUM_WORDS; i++)
      if (p.words[i] !== reference.words[i]) begin
        differing++;
        if (first < 0)
          first = i;
      end
    check(!flags[3], $sformatf("%s, frame stamp %0d: no overflow flag (flags %h)", label, p.frame_stamp(), flags));
    check(p.frames() == 8 && differing == 0,
          $sformatf("%s, frame stamp %0d: %0d frames, bins equal to the first spectrum's (%0d differ%s)", label,
                    p.frame_stamp(), p.frames(), differing,
                    first < 0 ? "" : $sformatf(", bin %0d is %h against %h", first - 2, p.words[first],
                                               reference.words[first])));
  endfunction

  task automatic run_gain_offset_together();
    Packet reference;
    Packet p;
    string names [6] = '{"sub-ADC 0 to the high setting", "sub-ADC 0 back to unity", "sub-ADC 1 to the high setting",
                         "sub-ADC 1 back to unity", "both sub-ADCs to the high setting", "both sub-ADCs back to unity"};
    bit [1:0] high [6] = '{2'b01, 2'b00, 2'b10, 2'b00, 2'b11, 2'b00};
    bit nonzero;
    realtime settled;

    configure(8, 2);
    load_banks(64'd0, 64'd0, 1'b1);
    start_scan(8'd100, 8'd100);
    strobe_soon();
    await_spectrum(reference, spectrum_wait(8));
    nonzero = reference.words[2] != 64'd0;
    for (int k = 1; k < 256; k++)
      nonzero &= reference.words[2 + k] === 64'd0;
    check(reference.flags() == 8'h00 && reference.frames() == 8 && nonzero,
          $sformatf("first spectrum: flags %h, %0d frames, power in bin 0 alone", reference.flags(),
                    reference.frames()));

    // Changes a spectrum apart
    for (int port = 0; port < 2; port++)
      for (int step = 0; step < 6; step++) begin
        logic [31:0] gain = {high[step][1] ? HIGH_GAIN : UNITY_GAIN, high[step][0] ? HIGH_GAIN : UNITY_GAIN};
        logic [31:0] offset = {4'd0, high[step][1] ? HIGH_OFFSET : 12'd0, 4'd0, high[step][0] ? HIGH_OFFSET : 12'd0};
        string label = $sformatf("IF-%s %s", port == 0 ? "A" : "B", names[step]);
        write_words(port == 0 ? GAIN_A : GAIN_B, '{{32'd0, gain}, {32'd0, offset}});
        note($sformatf("%s: gain %h and offset %h written by one request", label, gain, offset));
        settled = $realtime + (16 + DATAPATH_DELAY + 9 * FRAME_CYCLES) * core_period;
        do begin
          await_spectrum(p, spectrum_wait(8));
          check_like_reference(p, reference, label);
        end while (p.first_time < settled);
      end
  endtask

  // READ RATE
  function automatic void check_read_rate(string name, Packet p, int count);
    check(p.status() == OK && p.words.size() == count + 1 && p.last_cycle - p.first_cycle == longint'(count),
          $sformatf("%s: status %h, %0d words in %0d link cycles with tready high, %0d in %0d expected", name,
                    p.status(), p.words.size(), p.last_cycle - p.first_cycle + 1, count + 1, count + 1));
  endfunction

  task automatic timed_read(input string name, input logic [31:0] address, input int count);
    Request r = queue_read(address, count);
    Packet p;
    await_response(r, p);
    check_read_rate(name, p, count);
  endtask

  task automatic run_read_rate();
    // Shortest integrations that leave room for a table read
    int length = core_period < 0.95 ? 15 : 13;
    int first;
    realtime limit;
    Request r;
    Packet p;
    Packet s;

    configure(length, 2);
    load_banks(64'h0004_0003_0002_0001, 64'h0008_0007_0006_0005, 1'b1);
    timed_read("weight window read", WEIGHTS, 256);
    timed_read("read of registers 0x0 to 0xD", 32'h0, 14);
    start_scan(8'd37, 8'd91);
    capture_now();
    timed_read("capture A read", CAPTURE_A, 256);
    timed_read("capture B read", CAPTURE_B, 256);

    // Table read behind each spectrum
    note($sformatf("integrations of %0d frames, a weight window read behind each spectrum", length));
    first = spectra_started;
    strobe_soon();
    for (int i = 0; i < 8; i++) begin
      limit = $realtime + spectrum_wait(length);
      while (spectra_started < first + i + 1 && $realtime < limit)
        @(posedge link_clk);
      if (spectra_started < first + i + 1)
        give_up($sformatf("spectrum %0d did not start", i));
      if (i < 7)
        r = queue_read(WEIGHTS, 256);
      await_spectrum(s, spectrum_wait(length));
      check(s.frame_stamp() == longint'(i * length) && s.frames() == longint'(length) && s.dropped() == 0,
            $sformatf("spectrum %0d: frame stamp %0d, %0d frames, %0d dropped; %0d, %0d and 0 expected", i,
                      s.frame_stamp(), s.frames(), s.dropped(), i * length, length));
      if (i < 7) begin
        await_response(r, p);
        check_read_rate($sformatf("weight window read behind spectrum %0d", i), p, 256);
      end
    end
  endtask

  // RESPONSE ORDER
  function automatic string kind_of(Packet p);
    if (p.is_spectrum())
      return $sformatf("spectrum at frame stamp %0d", p.frame_stamp());
    return $sformatf("response %h tag %0h", p.words[0][63:56], p.tag());
  endfunction

  task automatic await_packets(input int count, input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (packets.size() < count && $realtime < limit)
      @(posedge link_clk);
    if (packets.size() < count)
      give_up($sformatf("%0d packets within %0.0f ns, %0d expected", packets.size(), timeout_ns, count));
  endtask

  function automatic bit is_response(Packet p, Request r);
    return !p.is_spectrum() && p.tag() == r.tag && p.words[0][63:56] == (r.opcode | 8'h80);
  endfunction

  task automatic run_response_order();
    realtime epoch;
    realtime close;
    realtime limit;
    int first;
    bit offered = 1'b0;
    Request write;
    Request read;
    Packet p;
    Packet s;

    configure(16, 2);
    load_banks(64'd0, 64'd0, 1'b1);
    start_scan(8'd60, 8'd20);
    strobe_soon();
    epoch = strobe_time;
    await_spectrum(s, spectrum_wait(16));

    // Stall across the second close
    close = frame_start(epoch, 32) + DATAPATH_DELAY * core_period;
    wait_until(close - 150 * LINK_PERIOD);
    require(current == null, "a packet is under way where the stall begins");
    first = packets.size();
    start_stall(300);
    write = queue_request(WRITE, POWER_SHIFT, 1, '{64'd2});
    for (int i = 0; i < 40 && !offered; i++) begin
      @(posedge link_clk);
      offered = link_tx_tvalid === 1'b1 && link_tx_tdata[63:48] === {8'h81, write.tag};
    end
    check(offered && stall_left > 0, "the write response is offered while tready is low");
    read = queue_read(STATUS, 1);
    await_packets(first + 3, 300 * LINK_PERIOD + spectrum_wait(16));
    note($sformatf("after the stall: %s, then %s, then %s", kind_of(packets[first]), kind_of(packets[first + 1]),
                   kind_of(packets[first + 2])));
    check(is_response(packets[first], write) && packets[first + 1].is_spectrum()
          && packets[first + 1].frame_stamp() == 16 && is_response(packets[first + 2], read),
          {"after a stall: the write response offered, then the spectrum that closed in the stall, then the read ",
           "response"});
    await_response(write, p);
    await_spectrum(s, 100.0);
    await_response(read, p);

    // Stall on a last word across the fourth close
    first = packets.size();
    stall_length = 500;
    stall_at_word = SPECTRUM_WORDS - 1;
    limit = $realtime + spectrum_wait(16);
    while (stall_left == 0 && $realtime < limit)
      @(posedge link_clk);
    if (stall_left == 0)
      give_up("the third spectrum did not reach its last word");
    repeat (20) @(posedge link_clk);
    read = queue_read(STATUS, 1);
    await_packets(first + 3, 500 * LINK_PERIOD + spectrum_wait(16));
    note($sformatf("after the stall: %s, then %s, then %s", kind_of(packets[first]), kind_of(packets[first + 1]),
                   kind_of(packets[first + 2])));
    check(packets[first].is_spectrum() && packets[first].frame_stamp() == 32 && packets[first + 1].is_spectrum()
          && packets[first + 1].frame_stamp() == 48 && is_response(packets[first + 2], read),
          {"after a stall on a spectrum's last word: that spectrum, then the one that closed in the stall, then ",
           "the read response"});
    await_spectrum(s, 100.0);
    await_spectrum(s, 100.0);
    await_response(read, p);
  endtask

  // SWAP AT A STROBE
  // Both IFs carry a constant, so every frame after a strobe is the same and only bin 0 holds power. The banks
  // differ in the weights of bin 0, so the bin 0 powers of a spectrum tell which bank each of its frames used.
  localparam logic [63:0] WEIGHTS_PLAIN = 64'h0;
  localparam logic [63:0] WEIGHTS_HALF = {16'h0, 16'hE000, 16'h0, 16'h2000};   // Wu 0.5, Wl -0.5
  longint usb_power [2];
  longint lsb_power [2];
  int     active_bank;

  // A command this far ahead of a boundary, measured from its data word at the link, reaches the core more than
  // 8 cycles ahead of it, whatever the crossing's phase
  function automatic real certain_lead();
    return 8.0 + CLEAR_CORE_CYCLES + 2.0 + (CLEAR_LINK_CYCLES + 2) * LINK_PERIOD / core_period + 16.0;
  endfunction

  function automatic bit only_bin_zero(Packet p);
    for (int k = 1; k < 256; k++)
      if (p.words[2 + k] !== 64'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int bank_of(Packet p);
    longint frames = p.frames();
    if (!only_bin_zero(p))
      return -1;
    for (int b = 0; b < 2; b++)
      if (longint'(p.words[2][31:0]) == frames * usb_power[b] && longint'(p.words[2][63:32]) == frames * lsb_power[b])
        return b;
    return -1;
  endfunction

  function automatic string describe_bins(Packet p);
    longint frames = p.frames();
    longint usb = longint'(p.words[2][31:0]);
    longint lsb = longint'(p.words[2][63:32]);
    string text = $sformatf("bin 0 USB %0d LSB %0d", usb, lsb);
    if (!only_bin_zero(p))
      text = {text, ", power outside bin 0"};
    for (longint j = 1; j < frames; j++)
      if (usb == j * usb_power[0] + (frames - j) * usb_power[1]
          && lsb == j * lsb_power[0] + (frames - j) * lsb_power[1])
        text = {text, $sformatf(", the sum of %0d frames of bank 0 and %0d of bank 1", j, frames - j)};
    return text;
  endfunction

  function automatic string bank_name(int allowed);
    return allowed == 3 ? "either bank" : allowed == 1 ? "bank 0" : "bank 1";
  endfunction

  // One of the allowed banks, a bit each, in every frame
  function automatic void check_bank(Packet p, int allowed, string label);
    int bank = bank_of(p);
    check(bank >= 0 && allowed[bank],
          $sformatf("%s: frame stamp %0d, %0d frames with %s, %s expected (%s)", label, p.frame_stamp(), p.frames(),
                    bank < 0 ? "no single bank" : bank_name(1 << bank), bank_name(allowed), describe_bins(p)));
  endfunction

  function automatic void calibrate(Packet p, int bank);
    check(p.frames() == 8 && only_bin_zero(p) && p.words[2][31:0] % 8 == 0 && p.words[2][63:32] % 8 == 0,
          $sformatf("bank %0d alone: 8 frames, bin 0 powers %0d and %0d, power in bin 0 alone", bank,
                    p.words[2][31:0], p.words[2][63:32]));
    usb_power[bank] = longint'(p.words[2][31:0]) / 8;
    lsb_power[bank] = longint'(p.words[2][63:32]) / 8;
  endfunction

  // Strobe and swap command
  task automatic swap_with_strobe(input realtime strobe, input realtime data_edge, output Request r);
    fork
      strobe_at(strobe);
      begin
        wait_until(data_edge - 100.0);
        r = queue_request(WRITE, COMMAND, 1, '{SWAP}, data_edge - LINK_PERIOD);
      end
    join
  endtask

  task automatic await_swap_answer(input Request r, input realtime strobe, output real lead);
    Packet p;
    await_response(r, p);
    require(p.status() == OK, $sformatf("swap command answered %h", p.status()));
    lead = (strobe_boundary(strobe) - taken_time[r.mark]) / core_period;
  endtask

  // The strobe goes about 96 cycles into frame 3 of an integration, where the link edge of the swap's data word
  // puts it offset cycles ahead of the strobe's boundary
  task automatic swap_before_boundary(inout realtime epoch, input int offset);
    longint f = 0;
    realtime nominal;
    realtime data_edge;
    realtime strobe;
    real lead;
    int old_bank = active_bank;
    int allowed;
    string label;
    Request r;
    Packet p;

    while (frame_start(epoch, f + 3) < $realtime + 300.0)
      f += 8;
    nominal = frame_start(epoch, f + 3) + (96 - STROBE_LATENCY) * core_period;
    data_edge = link_edge_at_or_after(nominal + (STROBE_LATENCY + DATAPATH_DELAY - offset) * core_period);
    strobe = core_edge_at_or_after(data_edge - (STROBE_LATENCY + DATAPATH_DELAY - offset) * core_period);
    swap_with_strobe(strobe, data_edge, r);
    await_swap_answer(r, strobe, lead);
    allowed = lead >= certain_lead() ? 2 >> old_bank : lead <= 0.0 ? 1 << old_bank : 3;
    label = $sformatf("swap data word %0.1f cycles before a strobe's boundary", lead);

    // Integrations before the strobe
    do begin
      await_spectrum(p, spectrum_wait(16));
      if (p.frame_stamp() != 0)
        check_bank(p, 1 << old_bank, {label, ", integration before the strobe"});
    end while (p.frame_stamp() != 0);
    check_bank(p, allowed, {label, ", first integration after the strobe"});
    await_spectrum(p, spectrum_wait(16));
    require(p.frame_stamp() == 8, $sformatf("frame stamp %0d after the first integration", p.frame_stamp()));
    check_bank(p, 2 >> old_bank, {label, ", second integration"});
    active_bank = 1 - old_bank;
    epoch = strobe;
  endtask

  // A core reset leaves bank 0 active and no integration running, so the swap acts at once, while the strobe's
  // frame approaches or passes the separation
  task automatic swap_without_integration(input int offset);
    realtime strobe;
    realtime data_edge;
    real lead;
    int allowed;
    string label;
    Request r;
    Packet p;

    core_reset(8);
    active_bank = 0;
    wait_ns(600.0);
    strobe = core_edge_at_or_after($realtime + 100.0);
    data_edge = link_edge_at_or_after(strobe_boundary(strobe) - offset * core_period);
    strobe = core_edge_at_or_after(data_edge + offset * core_period) - (STROBE_LATENCY + DATAPATH_DELAY) * core_period;
    swap_with_strobe(strobe, data_edge, r);
    await_swap_answer(r, strobe, lead);
    // A swap a frame and 64 cycles ahead of the boundary acts before the strobe's frame reaches the separation,
    // which lies less than 64 cycles ahead of the integrator
    allowed = lead >= FRAME_CYCLES + 64.0 + certain_lead() ? 2 : lead <= 0.0 ? 1 : 3;
    label = $sformatf("swap with no integration running, data word %0.1f cycles before the first boundary", lead);
    do begin
      await_spectrum(p, spectrum_wait(16));
      if (p.frame_stamp() != 0)
        note("a spectrum of the integration that the core reset cut");
    end while (p.frame_stamp() != 0);
    check_bank(p, allowed, {label, ", first integration"});
    await_spectrum(p, spectrum_wait(16));
    require(p.frame_stamp() == 8, $sformatf("frame stamp %0d after the first integration", p.frame_stamp()));
    check_bank(p, 2, {label, ", second integration"});
  endtask

  task automatic run_swap_at_strobe();
    Packet p;
    Packet held [2];
    realtime epoch;
    int before_boundary [$];
    int without_integration [$];

    before_boundary = '{128, 96, 64};
    for (int d = 40; d >= 0; d--)
      before_boundary.push_back(d);
    before_boundary.push_back(-2);
    before_boundary.push_back(-6);
    without_integration = '{480, 416, 352, 288, 224, 160, 96, 64};
    for (int d = 40; d >= 0; d--)
      without_integration.push_back(d);
    without_integration.push_back(-16);

    configure(8, 0);
    load_banks(WEIGHTS_HALF, WEIGHTS_PLAIN, 1'b1);
    start_scan(8'd20, 8'd12);
    strobe_soon();
    epoch = strobe_time;

    // Per-frame powers
    await_spectrum(p, spectrum_wait(8));
    calibrate(p, 1);
    wait_until(frame_start(epoch, 12));
    write_words(COMMAND, '{SWAP});
    await_spectrum(held[0], spectrum_wait(8));
    await_spectrum(held[1], spectrum_wait(8));
    await_spectrum(p, spectrum_wait(8));
    calibrate(p, 0);
    check(usb_power[0] != usb_power[1] && lsb_power[0] != lsb_power[1],
          $sformatf("per-frame powers differ between the banks: USB %0d and %0d, LSB %0d and %0d", usb_power[0],
                    usb_power[1], lsb_power[0], lsb_power[1]));
    check_bank(held[0], 2, "integration in which the swap arrives");
    check_bank(held[1], 1, "integration after the full close that takes the swap");
    active_bank = 0;

    foreach (before_boundary[i])
      swap_before_boundary(epoch, before_boundary[i]);
    foreach (without_integration[i])
      swap_without_integration(without_integration[i]);
  endtask

  // CORE RESET AND ANSWERS
  localparam logic [63:0] WEIGHTS_FIRST = 64'h1111_2222_3333_4444;
  logic [7:0]  captured [2];       // the sample that each capture buffer holds
  logic [63:0] window_word;        // every word of the weight window

  task automatic read_capture(output words_t a, output words_t b);
    logic [7:0] status;
    logic [31:0] value;
    words_t none;
    read_status(value);
    for (int i = 0; i < 50; i++) begin
      transact(READ, CAPTURE_A, 256, none, status, a);
      if (status != BUSY)
        break;
      wait_ns(100.0);
    end
    require(status == OK, $sformatf("capture A read answered %h", status));
    read_words(CAPTURE_B, 256, b);
  endtask

  function automatic bit all_words(words_t data, logic [63:0] value);
    if (data.size() != 256)
      return 1'b0;
    foreach (data[i])
      if (data[i] !== value)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string capture_contents(words_t a, words_t b);
    if (a.size() != 256 || b.size() != 256)
      return "not read";
    return $sformatf("words 0 %h and %h, words 255 %h and %h", a[0], b[0], a[255], b[255]);
  endfunction

  function automatic string contents_name(bit holds_new, bit holds_old, string what);
    if (holds_new)
      return {"the new ", what};
    if (holds_old)
      return {"the ", what, " before"};
    return "neither";
  endfunction

  // A spectrum held by tready low for 2,000 link cycles, with a capture start or a weight write behind it that
  // the core carries out before a core reset, which is released within the stall
  task automatic held_across_reset(input bit weight_write, input int reset_cycles, input logic [7:0] sample_a,
                                   input logic [7:0] sample_b, input logic [63:0] weights);
    Request r;
    Packet p;
    logic [7:0] status;
    words_t a;
    words_t b;
    words_t window;
    bit holds_new;
    bit holds_old;
    realtime limit;
    string label = $sformatf("%s held across a %0d-cycle core reset", weight_write ? "weight write" : "capture start",
                             reset_cycles);

    sample[0] = sample_a;
    sample[1] = sample_b;
    wait_ns(300.0);
    strobe_soon();
    stall_length = 2000;
    stall_at_word = 10;
    limit = $realtime + spectrum_wait(8);
    while (stall_left == 0 && $realtime < limit)
      @(posedge link_clk);
    if (stall_left == 0)
      give_up("no spectrum to hold");
    if (weight_write)
      r = queue_request(WRITE, WEIGHTS, 256, table_of(weights));
    else
      r = queue_request(WRITE, COMMAND, 1, '{START_CAPTURE});
    limit = $realtime + 3000.0;
    while (!taken_time.exists(r.mark) && $realtime < limit)
      @(posedge link_clk);
    if (!taken_time.exists(r.mark))
      give_up($sformatf("%s: the request was not taken within 3 us of the stall's start", label));

    // Capture or write done in the core
    wait_ns(2000.0);
    require(stall_left > 200 && responses.size() == 0, "the response is held when the core reset begins");
    core_reset(reset_cycles);
    require(stall_left > 100, "the stall outlasts the core reset");
    note($sformatf("%s: released %0d link cycles before the stall ends", label, stall_left));

    await_spectrum(p, spectrum_wait(8) + 2000 * LINK_PERIOD);
    await_response(r, p);
    status = p.status();

    // Answer against effect
    if (weight_write) begin
      read_words(WEIGHTS, 256, window);
      holds_new = all_words(window, weights);
      holds_old = all_words(window, window_word);
      check((status == OK && holds_new) || (status == NOT_READY && holds_old),
            $sformatf("%s: answered %h, the window holds %s (word 0 %h)", label, status,
                      contents_name(holds_new, holds_old, "weights"), window.size() > 0 ? window[0] : 64'bx));
      if (holds_new)
        window_word = weights;
    end else begin
      read_capture(a, b);
      holds_new = all_words(a, {8{sample_a}}) && all_words(b, {8{sample_b}});
      holds_old = all_words(a, {8{captured[0]}}) && all_words(b, {8{captured[1]}});
      check((status == OK && holds_new) || (status == NOT_READY && holds_old),
            $sformatf("%s: answered %h, the buffers hold %s (%s)", label, status,
                      contents_name(holds_new, holds_old, "capture"), capture_contents(a, b)));
      if (holds_new) begin
        captured[0] = sample_a;
        captured[1] = sample_b;
      end
    end
  endtask

  // Requests in a core reset
  task automatic offered_in_reset(input logic [7:0] sample_a, input logic [7:0] sample_b, input logic [63:0] weights);
    Request capture;
    Request write;
    Packet p;
    words_t a;
    words_t b;
    words_t window;
    realtime limit;

    sample[0] = sample_a;
    sample[1] = sample_b;
    wait_ns(300.0);
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b0;
    wait_ns(100.0);
    capture = queue_request(WRITE, COMMAND, 1, '{START_CAPTURE});
    write = queue_request(WRITE, WEIGHTS, 256, table_of(weights));
    limit = $realtime + 5000.0;
    while (!taken_time.exists(write.mark) && $realtime < limit)
      @(posedge link_clk);
    require(taken_time.exists(write.mark), "the weight write was not taken within 5 us of the core reset");
    wait_ns(100.0);
    @(negedge core_clk) core_rst_n = 1'b1;
    await_response(capture, p);
    check(p.status() == NOT_READY, $sformatf("capture start in a core reset answered %h, 05 expected", p.status()));
    await_response(write, p);
    check(p.status() == NOT_READY, $sformatf("weight write in a core reset answered %h, 05 expected", p.status()));

    // Buffers and window unchanged
    wait_ns(2000.0);
    read_capture(a, b);
    check(all_words(a, {8{captured[0]}}) && all_words(b, {8{captured[1]}}),
          $sformatf("capture buffers after a capture start answered 05: as before (%s)", capture_contents(a, b)));
    read_words(WEIGHTS, 256, window);
    check(all_words(window, window_word), $sformatf("weight window after a write answered 05: as before (word 0 %h)",
                                                    window.size() > 0 ? window[0] : 64'bx));
  endtask

  task automatic run_core_reset_status();
    words_t a;
    words_t b;

    // Window at bank 1 as after every core reset
    configure(8, 2);
    load_banks(WEIGHTS_PLAIN, WEIGHTS_FIRST, 1'b0);
    window_word = WEIGHTS_FIRST;

    // First scan
    start_scan(8'h11, 8'h12);
    capture_now();
    read_capture(a, b);
    check(all_words(a, {8{8'h11}}) && all_words(b, {8{8'h12}}),
          $sformatf("capture of the first scan read back (%s)", capture_contents(a, b)));
    captured[0] = 8'h11;
    captured[1] = 8'h12;
    stop_scan();
    wait_ns(2000.0);

    // Second scan
    start_scan(8'h21, 8'h22);
    held_across_reset(1'b0, 20, 8'h21, 8'h22, 64'h0);
    held_across_reset(1'b1, 20, 8'h21, 8'h22, 64'h5555_6666_7777_8888);
    held_across_reset(1'b0, 60, 8'h31, 8'h32, 64'h0);
    held_across_reset(1'b1, 60, 8'h31, 8'h32, 64'h9999_AAAA_BBBB_CCCC);
    offered_in_reset(8'h41, 8'h42, 64'hDDDD_EEEE_FFFF_0123);
  endtask

  // RUN SELECTION
  initial begin
    string test;
    real limit_ns;
    test = "";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    start_clocks();
    limit_ns = test == "swap_at_strobe" ? 1.0e6 : 200000.0;
    fork
      begin
        #(limit_ns);
        give_up($sformatf("run %s still going at %0.0f ns", test, limit_ns));
      end
    join_none
    $display("run %s, core_clk period %0.3f ns", test, core_period);
    power_up();
    case (test)
      "gain_offset_together": run_gain_offset_together();
      "read_rate": run_read_rate();
      "response_order": run_response_order();
      "swap_at_strobe": run_swap_at_strobe();
      "core_reset_status": run_core_reset_status();
      default: give_up($sformatf("unknown run '%s'", test));
    endcase
    end_run();
  end

endmodule
