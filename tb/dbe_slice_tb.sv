`timescale 1ns / 1ps

module dbe_slice_tb;

  `include "cases.svh"
  `include "latency.svh"

  localparam int SPECTRUM_WORDS = 258;
  localparam int TABLE_WORDS = PATTERN_PAIRS * 256;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF;
  localparam logic [63:0] CEILING = 64'hFFFF_FFFF;
  localparam int SOURCE_PATTERN = 0;
  localparam int SOURCE_RICH = 1;
  localparam int SOURCE_ESTIMATOR = 2;

  localparam logic [31:0] ID = 32'h0;
  localparam logic [31:0] STATUS = 32'h1;
  localparam logic [31:0] COMMAND = 32'h2;
  localparam logic [31:0] INTEG_LENGTH = 32'h3;
  localparam logic [31:0] POWER_SHIFT = 32'h4;
  localparam logic [31:0] COEF_A = 32'hC;
  localparam logic [31:0] COEF_B = 32'hD;
  localparam logic [31:0] WEIGHT_BASE = 32'h1000;
  localparam logic [31:0] CAPTURE_A = 32'h2000;
  localparam logic [31:0] CAPTURE_B = 32'h2100;

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] BUSY = 8'h04;
  localparam logic [7:0] NOT_READY = 8'h05;
  localparam int ALLOW_OK = 1 << 0;
  localparam int ALLOW_BUSY = 1 << 4;
  localparam int ALLOW_NOT_READY = 1 << 5;

  localparam int SWAP = 1 << 0;
  localparam int START_CAPTURE = 1 << 1;
  localparam int CLEAR_ALARMS = 1 << 2;

  localparam int RUNNING = 1 << 1;
  localparam int SWAP_PENDING = 1 << 2;
  localparam int CAPTURE_BUSY = 1 << 3;
  localparam int INTEGRATING = 1 << 4;
  localparam int ALARMS = 32'h700;
  localparam int OVERFLOW_SEEN = 1 << 11;
  localparam int DROP_SEEN = 1 << 12;

  localparam int FLAG_ALARM = 1 << 0;
  localparam int FLAG_SHORT = 1 << 1;
  localparam int FLAG_CLIPPED = 1 << 2;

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

  // CASES
  // The folder of the case files is named from the folder that the runs start in
`ifndef CASE_FOLDER
`define CASE_FOLDER "tests/cases/bench"
`endif

  logic [63:0] pattern_memory [PATTERNS * PATTERN_WORDS];
  logic [63:0] weight_memory [WEIGHT_SETS * 256];
  logic [63:0] table_memory [TABLES * TABLE_WORDS];
  logic [63:0] rich_adc_memory [RICH_WORDS];
  logic [63:0] rich_spectrum_memory [CANDIDATES * RICH_SPECTRA * SPECTRUM_WORDS];
  logic [63:0] estimator_adc_memory [ESTIMATOR_WORDS];
  logic [64:0] link_request_memory [LINK_REQUEST_WORDS];
  logic [64:0] link_response_memory [LINK_RESPONSE_WORDS];
  logic [63:0] link_mask_memory [LINK_RESPONSE_WORDS];

  initial begin
    $readmemh({`CASE_FOLDER, "/patterns.hex"}, pattern_memory);
    $readmemh({`CASE_FOLDER, "/weights.hex"}, weight_memory);
    $readmemh({`CASE_FOLDER, "/tables.hex"}, table_memory);
    $readmemh({`CASE_FOLDER, "/rich_adc.hex"}, rich_adc_memory);
    $readmemh({`CASE_FOLDER, "/rich_spectra.hex"}, rich_spectrum_memory);
    $readmemh({`CASE_FOLDER, "/estimator_adc.hex"}, estimator_adc_memory);
    $readmemh({`CASE_FOLDER, "/link_requests.hex"}, link_request_memory);
    $readmemh({`CASE_FOLDER, "/link_responses.hex"}, link_response_memory);
    $readmemh({`CASE_FOLDER, "/link_masks.hex"}, link_mask_memory);
  end

  // A case file that did not load, or does not belong to cases.svh, stops the run
  function automatic bit cases_loaded();
    logic [63:0] sum [7] = '{default: 64'd0};
    logic [64:0] link_sum [2] = '{default: 65'd0};
    foreach (pattern_memory[i]) sum[0] ^= pattern_memory[i];
    foreach (weight_memory[i]) sum[1] ^= weight_memory[i];
    foreach (table_memory[i]) sum[2] ^= table_memory[i];
    foreach (rich_adc_memory[i]) sum[3] ^= rich_adc_memory[i];
    foreach (rich_spectrum_memory[i]) sum[4] ^= rich_spectrum_memory[i];
    foreach (link_mask_memory[i]) sum[5] ^= link_mask_memory[i];
    foreach (estimator_adc_memory[i]) sum[6] ^= estimator_adc_memory[i];
    foreach (link_request_memory[i]) link_sum[0] ^= link_request_memory[i];
    foreach (link_response_memory[i]) link_sum[1] ^= link_response_memory[i];
    return sum[0] === CHECKSUM_PATTERNS && sum[1] === CHECKSUM_WEIGHTS && sum[2] === CHECKSUM_TABLES
           && sum[3] === CHECKSUM_RICH_ADC && sum[4] === CHECKSUM_RICH_SPECTRA && sum[5] === CHECKSUM_LINK_MASKS
           && sum[6] === CHECKSUM_ESTIMATOR_ADC
           && link_sum[0] === CHECKSUM_LINK_REQUESTS && link_sum[1] === CHECKSUM_LINK_RESPONSES;
  endfunction

  // ERRORS
  int errors = 0;
  bit stopped = 1'b0;          // the verdict is out; later steps of this time step stay silent

  // COMPARISONS
  // Each run prints what it compared: data words (spectrum bins, table, capture and response words), fields
  // (spectrum and response header fields, register values) and flags (spectrum flags and STATUS bits)
  int compared_words = 0;
  int compared_fields = 0;
  int compared_flags = 0;

  function automatic void fail(string message);
    if (stopped)
      return;
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  task automatic abort(string message);
    fail(message);
    errors = errors == 0 ? 1 : errors;
    $display("BENCH FAIL (%0d errors)", errors);
    stopped = 1'b1;
    $finish;
  endtask

  // Repeatable across simulators, unlike $urandom
  int unsigned random_state = 32'h2545_F491;

  function automatic int percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100);
  endfunction

  // CLOCKS
  real core_period = 1.0;
  real adc_scale = 1.0;        // ADC period over twice the core period
  real link_period = 6.4;
  longint core_ps = 1000;
  longint link_ps = 6400;
  localparam longint LINK_FIRST_PS = 700;

  // The core period is taken in whole picoseconds and split into a low and a high phase, since half of 0.909 ns
  // would be rounded to 0.455 ns and leave the core 0.1% slower than the ADC clocks
  task automatic start_clocks();
    core_ps = longint'(core_period * 1000.0);
    core_period = real'(core_ps) / 1000.0;
    link_ps = longint'(link_period * 1000.0);
    fork
      forever begin
        #(real'(core_ps - core_ps / 2) / 1000.0) core_clk = 1'b1;
        #(real'(core_ps / 2) / 1000.0) core_clk = 1'b0;
      end
      begin
        #(0.3 * core_period);
        forever begin
          adca_clk = 1'b1;
          #(core_period * adc_scale);
          adca_clk = 1'b0;
          #(core_period * adc_scale);
        end
      end
      begin
        #(1.1 * core_period);
        forever begin
          adcb_clk = 1'b1;
          #(core_period * adc_scale);
          adcb_clk = 1'b0;
          #(core_period * adc_scale);
        end
      end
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

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // EDGES
  // The bench works out the core and link edges that a crossing meets from the two periods. Times are rounded to
  // picoseconds, the simulator's step.
  function automatic longint to_ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic realtime edge_after(realtime t, longint first, longint period);
    longint p = to_ps(t);
    return real'(first + (p < first ? 0 : (p - first) / period + 1) * period) / 1000.0;
  endfunction

  function automatic realtime core_edge_after(realtime t);
    return edge_after(t, core_ps - core_ps / 2, core_ps);
  endfunction

  function automatic realtime link_edge_after(realtime t);
    return edge_after(t, LINK_FIRST_PS, link_ps);
  endfunction

  // Picoseconds from t to the nearest edge of a clock
  function automatic longint edge_distance(realtime t, longint first, longint period);
    longint offset = ((to_ps(t) - first) % period + period) % period;
    return offset < period - offset ? offset : period - offset;
  endfunction

  // A crossing whose launching edge lies this close to a capturing edge may be taken a cycle early or late
  localparam longint EDGE_MARGIN_PS = 50;

  function automatic bit near_core_edge(realtime t);
    return edge_distance(t, core_ps - core_ps / 2, core_ps) < EDGE_MARGIN_PS;
  endfunction

  function automatic bit near_link_edge(realtime t);
    return edge_distance(t, LINK_FIRST_PS, link_ps) < EDGE_MARGIN_PS;
  endfunction

  // Longest wait for a spectrum that closes within the given number of frames: the frames, the pipeline and two
  // spectra on the link
  function automatic real spectrum_wait(int frames);
    return (frames + 4) * 256.0 * core_period + 2.0 * SPECTRUM_WORDS * link_period;
  endfunction

  // ADC STREAMS
  // A scan starts when scan_id changes and ends after scan_limit words, on both ports alike.
  int      scan_id = 0;
  longint  scan_limit = 0;
  int      scan_source = 0;
  int      scan_pattern = 0;
  int      adc_scan_seen [2] = '{0, 0};
  longint  adc_index [2] = '{0, 0};
  realtime adc_first_edge [2];
  realtime adc_stop_time [2];
  bit      adc_active [2] = '{1'b0, 1'b0};

  function automatic logic [31:0] adc_word(int port, longint index);
    logic [63:0] both;
    if (scan_source == SOURCE_RICH)
      both = index < RICH_WORDS ? rich_adc_memory[int'(index)] : 64'd0;
    else if (scan_source == SOURCE_ESTIMATOR)
      both = index < ESTIMATOR_WORDS ? estimator_adc_memory[int'(index)] : 64'd0;
    else
      both = pattern_memory[scan_pattern * PATTERN_WORDS + int'(index % PATTERN_WORDS)];
    return port == 0 ? both[31:0] : both[63:32];
  endfunction

  task automatic adc_next(input int port, output logic valid, output logic [31:0] data);
    if (adc_scan_seen[port] != scan_id) begin
      adc_scan_seen[port] = scan_id;
      adc_index[port] = 0;
    end
    valid = 1'b0;
    data = '0;
    if (adc_index[port] < scan_limit) begin
      if (adc_index[port] == 0)
        adc_first_edge[port] = $realtime;
      valid = 1'b1;
      data = adc_word(port, adc_index[port]);
      adc_index[port]++;
    end
    if (adc_active[port] && !valid)
      adc_stop_time[port] = $realtime;
    adc_active[port] = valid;
  endtask

  // Data and valid change half a core period after the forwarded edge, inside the 0.2 to 0.9 ns window
  always @(posedge adca_clk) begin
    logic valid;
    logic [31:0] data;
    adc_next(0, valid, data);
    #(0.5 * core_period);
    adca_valid = valid;
    adca_data = data;
  end

  always @(posedge adcb_clk) begin
    logic valid;
    logic [31:0] data;
    adc_next(1, valid, data);
    #(0.5 * core_period);
    adcb_valid = valid;
    adcb_data = data;
  end

  task automatic start_scan(input int source, input int pattern, input longint count);
    scan_source = source;
    scan_pattern = pattern;
    scan_limit = count;
    scan_id++;
    wait (adc_scan_seen[0] == scan_id && adc_scan_seen[1] == scan_id && adc_active[0] && adc_active[1]);
  endtask

  // Both ports stop after the same word
  task automatic stop_scan();
    scan_limit = (adc_index[0] > adc_index[1] ? adc_index[0] : adc_index[1]) + 1;
    wait (!adc_active[0] && !adc_active[1]);
  endtask

  // STROBE
  realtime strobe_time;        // capturing edge of the last strobe

  // The capturing edge is the first core edge at or after the target
  task automatic strobe_at(input realtime target);
    forever begin
      @(posedge core_clk);
      if ($realtime + core_period > target - 0.001)
        break;
    end
    #(0.1 * core_period) frame_strobe = 1'b1;
    @(posedge core_clk);
    strobe_time = $realtime;
    #(0.1 * core_period) frame_strobe = 1'b0;
  endtask

  function automatic int nominal_stamp(realtime strobe, realtime first_word);
    return int'($floor((strobe - first_word) / core_period + 0.001)) + STROBE_LATENCY - NOMINAL_DELAY;
  endfunction

  // Start of frame f after the strobe, as the time its first pair enters the data path
  function automatic realtime frame_start(realtime strobe, longint frame);
    return strobe + (STROBE_LATENCY + 256.0 * frame) * core_period;
  endfunction

  // LINK RECEIVE DRIVER
  logic [64:0] rx_fifo [$];
  int          rx_gap = 0;           // percent of cycles without a word offered
  int          rx_taken = 0;

  always @(posedge link_clk) begin
    if (link_rx_tvalid && link_rx_tready && rx_fifo.size() != 0) begin
      void'(rx_fifo.pop_front());
      rx_taken++;
    end
    if (!link_rx_tvalid || link_rx_tready || rx_fifo.size() == 0) begin
      if (rx_fifo.size() != 0 && percent() >= rx_gap) begin
        link_rx_tvalid <= 1'b1;
        link_rx_tdata <= rx_fifo[0][63:0];
        link_rx_tlast <= rx_fifo[0][64];
      end else begin
        link_rx_tvalid <= 1'b0;
        link_rx_tlast <= 1'b0;
      end
    end
  end

  // LINK TRANSMIT MONITOR
  logic [63:0] packet_words [$];
  realtime     packet_time;
  logic [63:0] spectrum_fifo [$];
  realtime     spectrum_times [$];
  int          spectra_started = 0;
  int          stamps_seen = 0;
  longint      last_header_stamp;    // frame stamp of the last spectrum header
  logic [64:0] response_fifo [$];
  int          tx_words = 0;
  int          tready_low = 0;       // percent of cycles with tready low
  bit          tx_waiting = 1'b0;
  logic [64:0] tx_offer;
  bit          monitor_quiet = 1'b0; // no word may leave

  task automatic take_packet();
    if (packet_words[0][63:56] == 8'h90) begin
      if (packet_words.size() != SPECTRUM_WORDS)
        fail($sformatf("spectrum of %0d words", packet_words.size()));
      else begin
        foreach (packet_words[i])
          spectrum_fifo.push_back(packet_words[i]);
        spectrum_times.push_back(packet_time);
      end
    end else begin
      foreach (packet_words[i])
        response_fifo.push_back({i == packet_words.size() - 1, packet_words[i]});
    end
    packet_words.delete();
  endtask

  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1) begin
      packet_words.delete();
      tx_waiting = 1'b0;
    end else begin
      if (link_tx_tvalid !== 1'b0 && link_tx_tvalid !== 1'b1)
        fail("link_tx_tvalid is unknown");
      if (tx_waiting && (link_tx_tvalid !== 1'b1 || {link_tx_tlast, link_tx_tdata} !== tx_offer))
        fail("link_tx word withdrawn or changed before it was taken");
      tx_waiting = link_tx_tvalid === 1'b1 && !link_tx_tready;
      tx_offer = {link_tx_tlast, link_tx_tdata};
      if (link_tx_tvalid === 1'b1 && link_tx_tready) begin
        tx_words++;
        if (monitor_quiet)
          fail($sformatf("word %h left the link while it should be quiet", link_tx_tdata));
        if (packet_words.size() == 0) begin
          packet_time = $realtime;
          if (link_tx_tdata[63:56] == 8'h90)
            spectra_started++;
        end
        if (packet_words.size() == 1 && packet_words[0][63:56] == 8'h90) begin
          last_header_stamp = longint'(link_tx_tdata[63:32]);
          stamps_seen++;
        end
        packet_words.push_back(link_tx_tdata);
        if (link_tx_tlast)
          take_packet();
      end
    end
    link_tx_tready <= percent() >= tready_low;
  end

  task automatic finish_run();
    $display("COMPARED words %0d fields %0d flags %0d", compared_words, compared_fields, compared_flags);
    if (spectrum_fifo.size() != 0)
      fail($sformatf("%0d spectrum words arrived that no step expected", spectrum_fifo.size()));
    if (response_fifo.size() != 0)
      fail($sformatf("%0d response words arrived that no request expected", response_fifo.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    stopped = 1'b1;
    $finish;
  endtask

  // SPECTRA
  logic [63:0] words [SPECTRUM_WORDS];   // the last spectrum taken
  realtime     spectrum_arrival = -1.0e6; // its header's arrival

  task automatic take_spectrum(output realtime arrival, input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (spectrum_fifo.size() < SPECTRUM_WORDS && $realtime < limit)
      @(posedge link_clk);
    if (spectrum_fifo.size() < SPECTRUM_WORDS) begin
      abort($sformatf("no spectrum within %0.0f ns", timeout_ns));
      return;
    end
    for (int i = 0; i < SPECTRUM_WORDS; i++)
      words[i] = spectrum_fifo.pop_front();
    arrival = spectrum_times.pop_front();
    spectrum_arrival = arrival;
    if (!stopped)
      $display("[%0.3f ns] spectrum flags %0h shift %0d frames %0d frame stamp %0d sample stamp %0d dropped %0d",
             arrival, words[0][55:48], words[0][47:40], words[0][31:0], words[1][63:32], words[1][31:16],
             words[1][15:0]);
  endtask

  // DROP WINDOW
  // A close is dropped while the readout of the last spectrum sent still runs. The readout ends when its last word
  // enters the spectrum crossing, SPECTRUM_END_CORE core edges after the first core edge that follows the freeing
  // of that word's slot, SPECTRUM_FREE_LINK link cycles after the header's transfer. This holds while the link
  // takes every word, so runs with back-pressure do not use it.
  function automatic realtime readout_end(realtime header);
    return core_edge_after(header + SPECTRUM_FREE_LINK * link_period) + SPECTRUM_END_CORE * core_period;
  endfunction

  // The core edge of a short close at the start of a frame of a strobe's grid
  function automatic realtime close_edge(realtime strobe, longint frame);
    return frame_start(strobe, frame) + DATAPATH_DELAY * core_period;
  endfunction

  // Whether a close at a core edge is sent, after the last spectrum taken. A close within two cycles of the end
  // of the readout fails the run, since the stimulus must leave no doubt.
  function automatic bit close_sent(realtime close, string name);
    realtime last = readout_end(spectrum_arrival);
    if (close > last - 2.0 * core_period && close < last + 2.0 * core_period)
      fail($sformatf("%s: a close at %0.3f ns may be sent or dropped, the readout ends at %0.3f ns", name, close,
                     last));
    return close > last;
  endfunction

  task automatic expect_no_spectrum(input real time_ns);
    int earlier = spectra_started;
    wait_ns(time_ns);
    compared_fields++;
    if (spectra_started != earlier || spectrum_fifo.size() != 0)
      fail("a spectrum arrived where none was due");
  endtask

  function automatic logic [63:0] term(logic [31:0] power, int shift);
    return shift == 0 ? 64'(power) : (64'(power) + (64'd1 << (shift - 1))) >> shift;
  endfunction

  // Bins expected from frames1 frames at alignment1 and frames2 frames at alignment2
  function automatic logic [63:0] expected_word(int table_index, int k, int alignment1, int frames1,
                                                int alignment2, int frames2, int shift, output bit clipped);
    logic [63:0] power1 = table_memory[table_index * TABLE_WORDS + alignment1 * 256 + k];
    logic [63:0] power2 = table_memory[table_index * TABLE_WORDS + alignment2 * 256 + k];
    logic [63:0] usb = term(power1[31:0], shift) * 64'(frames1) + term(power2[31:0], shift) * 64'(frames2);
    logic [63:0] lsb = term(power1[63:32], shift) * 64'(frames1) + term(power2[63:32], shift) * 64'(frames2);
    clipped = usb > CEILING || lsb > CEILING;
    if (usb > CEILING)
      usb = CEILING;
    if (lsb > CEILING)
      lsb = CEILING;
    return {lsb[31:0], usb[31:0]};
  endfunction

  function automatic bit bins_match(int table_index, int alignment1,
                                    int frames1, int alignment2, int frames2, int shift, output bit clipped);
    bit clip;
    clipped = 1'b0;
    for (int k = 0; k < 256; k++) begin
      if (words[2 + k] != expected_word(table_index, k, alignment1, frames1, alignment2, frames2, shift, clip))
        return 1'b0;
      clipped |= clip;
    end
    return 1'b1;
  endfunction

  function automatic void report_bins(string name, int table_index,
                                      int alignment, int frames, int shift);
    int shown = 0;
    bit clip;
    logic [63:0] expected;
    for (int k = 0; k < 256 && shown < 4; k++) begin
      expected = expected_word(table_index, k, alignment, frames, 0, 0, shift, clip);
      if (words[2 + k] != expected) begin
        $display("  %s bin %0d: expected USB %0d LSB %0d, seen USB %0d LSB %0d", name, k, expected[31:0],
                 expected[63:32], words[2 + k][31:0], words[2 + k][63:32]);
        shown++;
      end
    end
  endfunction

  int drops_due = 0;           // integrations dropped since the last spectrum checked

  // What a spectrum of a repeating pattern must show; -1 leaves a field open, a negative table the bins
  typedef struct {
    int     table_index;
    int     shift;
    int     frames;
    int     alignment;        // pair count of the first integrated pair, modulo PATTERN_PAIRS
    bit     alarm_allowed;    // alarm spectra may hold frames of two alignments
    int     short_flag;
    int     alarm_flag;
    longint frame_stamp;
    int     sample_stamp;
    int     dropped;
  } expectation_t;

  function automatic expectation_t pattern_spectrum(int table_index);
    expectation_t e;
    e.table_index = table_index;
    e.shift = 0;
    e.frames = -1;
    e.alignment = -1;
    e.alarm_allowed = 1'b0;
    e.short_flag = 0;
    e.alarm_flag = 0;
    e.frame_stamp = -1;
    e.sample_stamp = -1;
    e.dropped = drops_due;
    return e;
  endfunction

  // Checks a spectrum of a repeating pattern and returns the alignment that it holds, -1 if none
  function automatic int pattern_check(string name, expectation_t e);
    int frames = int'(words[0][31:0]);
    int flags = int'(words[0][55:48]);
    int shift = int'(words[0][47:40]);
    longint frame_stamp = longint'(words[1][63:32]);
    int sample_stamp = int'(words[1][31:16]);
    int found = -1;
    int first_alignment;
    int last_alignment;
    bit clipped;
    bit overflow;

    // HEADER
    compared_fields += 6 + (e.frames >= 0) + (e.frame_stamp >= 0) + (e.sample_stamp >= 0) + (e.dropped >= 0);
    compared_flags += (e.short_flag >= 0) + (e.alarm_flag >= 0);
    if (words[0][63:56] != 8'h90 || words[0][39:32] != 8'h00 || words[0][55:52] != 4'd0)
      fail($sformatf("%s: header word %h", name, words[0]));
    if (shift != e.shift)
      fail($sformatf("%s: POWER_SHIFT %0d in the header, %0d expected", name, shift, e.shift));
    if (e.frames >= 0 && frames != e.frames)
      fail($sformatf("%s: %0d frames added, %0d expected", name, frames, e.frames));
    if (e.short_flag >= 0 && flags[1] != e.short_flag[0])
      fail($sformatf("%s: short flag %0d, %0d expected", name, flags[1], e.short_flag));
    if (e.alarm_flag >= 0 && flags[0] != e.alarm_flag[0])
      fail($sformatf("%s: alarm flag %0d, %0d expected", name, flags[0], e.alarm_flag));
    if (e.frame_stamp >= 0 && frame_stamp != e.frame_stamp)
      fail($sformatf("%s: frame stamp %0d, %0d expected", name, frame_stamp, e.frame_stamp));
    if (e.sample_stamp >= 0 && sample_stamp != e.sample_stamp)
      fail($sformatf("%s: sample stamp %0d, %0d expected", name, sample_stamp, e.sample_stamp));
    if (words[1][31])
      fail($sformatf("%s: sample stamp %0d is not a 15-bit pair count", name, sample_stamp));
    if (e.dropped >= 0 && words[1][15:0] != 16'(e.dropped))
      fail($sformatf("%s: %0d integrations dropped, %0d expected", name, words[1][15:0], e.dropped));
    if (frames > 1 << 24)
      fail($sformatf("%s: %0d frames added", name, frames));

    // BINS
    if (e.table_index < 0)
      return -1;
    if (frames == 0) begin
      compared_words += 256;
      compared_flags++;
      for (int k = 0; k < 256; k++)
        if (words[2 + k] != 64'd0) begin
          fail($sformatf("%s: bin %0d is not zero in a spectrum without frames", name, k));
          break;
        end
      if (flags[3])
        fail($sformatf("%s: overflow flag in a spectrum without frames", name));
      return e.alignment >= 0 ? e.alignment : 0;
    end
    first_alignment = e.alignment >= 0 ? e.alignment : 0;
    last_alignment = e.alignment >= 0 ? e.alignment : PATTERN_PAIRS - 1;
    for (int a = first_alignment; a <= last_alignment && found < 0; a++)
      if (bins_match(e.table_index, a, frames, 0, 0, shift, clipped)) begin
        found = a;
        overflow = TABLE_OVERFLOW[e.table_index][a];
      end
    if (found < 0 && e.alarm_allowed && flags[0]) begin
      for (int a1 = 0; a1 < PATTERN_PAIRS && found < 0; a1++)
        for (int a2 = 0; a2 < PATTERN_PAIRS && found < 0; a2++)
          for (int n = 1; n < frames && found < 0; n++)
            if (a1 != a2 && bins_match(e.table_index, a1, n, a2, frames - n, shift, clipped)) begin
              found = a2;
              overflow = TABLE_OVERFLOW[e.table_index][a1] | TABLE_OVERFLOW[e.table_index][a2];
              $display("  %s holds %0d frames at alignment %0d and %0d at %0d", name, n, a1, frames - n, a2);
            end
    end
    if (found < 0) begin
      fail($sformatf("%s: the bins match no alignment of the pattern with %0d frames", name, frames));
      report_bins(name, e.table_index, first_alignment, frames, shift);
      return -1;
    end
    compared_words += 256;
    compared_flags += 2;
    if (flags[2] != clipped)
      fail($sformatf("%s: clipped flag %0d, %0d expected", name, flags[2], clipped));
    if (flags[3] != overflow)
      fail($sformatf("%s: overflow flag %0d, %0d expected", name, flags[3], overflow));
    return found;
  endfunction

  // Workload spectra, chosen among the candidate sample stamps
  int rich_candidate = -1;

  function automatic void check_rich(int index, int nominal);
    int stamp = int'(words[1][31:16]);
    int candidate = stamp - nominal - CANDIDATE_FIRST;
    int base;
    int shown = 0;
    compared_fields++;
    if (candidate < 0 || candidate >= CANDIDATES) begin
      fail($sformatf("workload spectrum %0d: sample stamp %0d outside %0d .. %0d", index, stamp,
                     nominal + CANDIDATE_FIRST, nominal + CANDIDATE_FIRST + CANDIDATES - 1));
      return;
    end
    rich_candidate = candidate;
    base = (candidate * RICH_SPECTRA + index) * SPECTRUM_WORDS;
    compared_words += SPECTRUM_WORDS;
    compared_flags++;
    if (words[0][51] != rich_spectrum_memory[base][51])
      fail($sformatf("workload spectrum %0d: overflow flag %0d, %0d expected", index, words[0][51],
                     rich_spectrum_memory[base][51]));
    for (int i = 0; i < SPECTRUM_WORDS; i++)
      if (words[i] != rich_spectrum_memory[base + i]) begin
        if (shown == 0)
          fail($sformatf("workload spectrum %0d differs from the model (sample stamp %0d)", index, stamp));
        if (shown < 4)
          $display("  word %0d: expected %h, seen %h", i, rich_spectrum_memory[base + i], words[i]);
        shown++;
      end
    if (shown > 0)
      $display("  %0d words differ", shown);
  endfunction

  function automatic int stamp_window(int stamp, int nominal);
    int offset = stamp - nominal;
    compared_fields++;
    if (offset < CANDIDATE_FIRST || offset >= CANDIDATE_FIRST + CANDIDATES)
      fail($sformatf("sample stamp %0d outside %0d .. %0d", stamp, nominal + CANDIDATE_FIRST,
                     nominal + CANDIDATE_FIRST + CANDIDATES - 1));
    return offset;
  endfunction

  // LINK REQUESTS
  int tag_counter = 0;

  task automatic next_response(output logic [63:0] packet [$], input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    bit complete = 1'b0;
    packet.delete();
    while (!complete) begin
      while (response_fifo.size() == 0 && $realtime < limit)
        @(posedge link_clk);
      if (response_fifo.size() == 0) begin
        abort($sformatf("no response within %0.0f ns", timeout_ns));
        return;
      end
      packet.push_back(response_fifo[0][63:0]);
      complete = response_fifo[0][64];
      void'(response_fifo.pop_front());
    end
  endtask

  // One request and its response; allowed holds a bit per acceptable status
  task automatic request_body(input logic [7:0] opcode, input logic [31:0] address, input int count,
                              input logic [63:0] data [$], input int allowed, output logic [7:0] status,
                              output logic [63:0] read_data [$]);
    logic [7:0] tag = 8'(tag_counter++);
    logic [63:0] response [$];
    rx_fifo.push_back({opcode == 8'h02, opcode, tag, 7'd0, 9'(count), address});
    if (opcode == 8'h01)
      foreach (data[i])
        rx_fifo.push_back({i == data.size() - 1, data[i]});
    next_response(response, 20000.0);
    status = response[0][47:40];
    read_data.delete();
    compared_fields += 5;
    if (response[0][63:56] != (opcode | 8'h80) || response[0][55:48] != tag || response[0][39:32] != 8'd0
        || response[0][31:0] != address)
      fail($sformatf("response header %h to request %0h at %h with tag %0h", response[0], opcode, address, tag));
    if (!allowed[status])
      fail($sformatf("status %0h for request %0h at %h, allowed set %b", status, opcode, address, allowed));
    if (opcode == 8'h02 && status == OK) begin
      if (response.size() != count + 1)
        fail($sformatf("read of %0d words at %h answered with %0d", count, address, response.size() - 1));
      for (int i = 1; i < response.size(); i++)
        read_data.push_back(response[i]);
    end else if (response.size() != 1)
      fail($sformatf("response to request %0h at %h has %0d words", opcode, address, response.size()));
  endtask

  // CHECK SERVERS
  // Each heavy check runs in one process and the run steps call it through a small task, so the simulator
  // compiles its body once rather than at every call.
  int          last_alignment;
  string       check_name;
  expectation_t check_expectation;
  int          check_requests = 0;
  int          checks_done = 0;

  initial forever begin
    wait (check_requests != checks_done);
    last_alignment = pattern_check(check_name, check_expectation);
    checks_done++;
  end

  task automatic check(input string name, input expectation_t e);
    check_name = name;
    check_expectation = e;
    check_requests++;
    wait (checks_done == check_requests);
    drops_due = 0;
  endtask

  real         spectrum_timeout;
  realtime     served_arrival;
  int          spectrum_requests = 0;
  int          spectra_taken = 0;

  initial forever begin
    wait (spectrum_requests != spectra_taken);
    take_spectrum(served_arrival, spectrum_timeout);
    spectra_taken++;
  end

  task automatic next_spectrum(output realtime arrival, input real timeout_ns);
    spectrum_timeout = timeout_ns;
    spectrum_requests++;
    wait (spectra_taken == spectrum_requests);
    arrival = served_arrival;
  endtask

  logic [7:0]  request_opcode;
  logic [31:0] request_address;
  int          request_count;
  int          request_allowed;
  logic [63:0] request_data [$];
  logic [7:0]  reply_status;
  logic [63:0] reply_data [$];
  int          requests = 0;
  int          requests_done = 0;

  initial forever begin
    wait (requests != requests_done);
    request_body(request_opcode, request_address, request_count, request_data, request_allowed, reply_status,
                 reply_data);
    requests_done++;
  end

  task automatic access(input logic [7:0] opcode, input logic [31:0] address, input int count,
                        input logic [63:0] data [$], input int allowed, output logic [7:0] status,
                        output logic [63:0] read_data [$]);
    request_opcode = opcode;
    request_address = address;
    request_count = count;
    request_data = data;
    request_allowed = allowed;
    requests++;
    wait (requests_done == requests);
    status = reply_status;
    read_data = reply_data;
  endtask

  task automatic write_words(input logic [31:0] address, input logic [63:0] data [$], input int allowed = ALLOW_OK);
    logic [7:0] status;
    logic [63:0] unused [$];
    access(8'h01, address, data.size(), data, allowed, status, unused);
  endtask

  task automatic read_words(input logic [31:0] address, input int count, output logic [63:0] data [$],
                            input int allowed = ALLOW_OK);
    logic [7:0] status;
    logic [63:0] none [$];
    access(8'h02, address, count, none, allowed, status, data);
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value, input int allowed = ALLOW_OK);
    logic [63:0] data [$];
    data.push_back({32'd0, value});
    write_words(address, data, allowed);
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value, input int allowed = ALLOW_OK);
    logic [63:0] data [$];
    read_words(address, 1, data, allowed);
    value = 32'hDEAD_BEEF;
    if (data.size() == 1) begin
      value = data[0][31:0];
      if (data[0][63:32] != 32'd0)
        fail($sformatf("register %0h reads %h, upper half not zero", address, data[0]));
      compared_fields++;
    end
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] seen;
    reg_read(address, seen);
    compared_fields++;
    if ((seen & mask) != (value & mask))
      fail($sformatf("register %0h reads %h, expected %h under mask %h", address, seen, value, mask));
  endtask

  // After a core reset the link may answer not ready until it has seen the reset end
  task automatic expect_register_when_ready(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] seen;
    logic [63:0] data [$];
    for (int i = 0; i < 20; i++) begin
      read_words(address, 1, data, ALLOW_OK | ALLOW_NOT_READY);
      if (data.size() == 1)
        break;
      wait_ns(20.0);
    end
    compared_fields++;
    if (data.size() != 1)
      fail($sformatf("register %0h still not ready after the core reset", address));
    else if (data[0] != {32'd0, value})
      fail($sformatf("register %0h reads %h after the core reset, expected %h", address, data[0], value));
  endtask

  task automatic status_read(output logic [31:0] value);
    reg_read(STATUS, value);
    $display("[%0.3f ns] STATUS %h", $realtime, value);
  endtask

  // Bit 11 of a STATUS value, and the unused bits, which read 0
  function automatic void check_overflow_seen(input logic [31:0] status, input bit expected, input string name);
    compared_flags += 2;
    if (status[11] !== expected)
      fail($sformatf("%s: STATUS bit 11 is %b, %0d expected", name, status[11], expected));
    if (status[31:13] != 19'd0 || status[7:5] != 3'd0)
      fail($sformatf("%s: STATUS %h sets an unused bit", name, status));
  endfunction

  // Bit 12, set by every integration dropped since the last clear of the alarms or core reset
  function automatic void check_drop_seen(input logic [31:0] status, input bit expected, input string name);
    compared_flags += 2;
    if (status[12] !== expected)
      fail($sformatf("%s: STATUS bit 12 is %b, %0d expected", name, status[12], expected));
    if (status[31:13] != 19'd0 || status[7:5] != 3'd0)
      fail($sformatf("%s: STATUS %h sets an unused bit", name, status));
  endfunction

  task automatic expect_drop_seen(input bit expected, input string name);
    logic [31:0] status;
    status_read(status);
    check_drop_seen(status, expected, name);
  endtask

  task automatic expect_overflow_seen(input bit expected, input string name);
    logic [31:0] status;
    status_read(status);
    check_overflow_seen(status, expected, name);
  endtask

  // SETUP
  task automatic configure(input logic [31:0] values [11]);
    logic [63:0] data [$];
    foreach (values[i])
      data.push_back({32'd0, values[i]});
    write_words(CONFIG_ADDRESS[0], data);
  endtask

  task automatic load_weights(input int set);
    logic [63:0] data [$];
    for (int k = 0; k < 256; k++)
      data.push_back(weight_memory[set * 256 + k]);
    write_words(WEIGHT_BASE, data);
  endtask

  task automatic check_weights(input int set, input string name);
    logic [63:0] data [$];
    int wrong = 0;
    read_words(WEIGHT_BASE, 256, data);
    compared_words += data.size();
    foreach (data[k])
      if (data[k] != weight_memory[set * 256 + k]) begin
        if (wrong == 0)
          fail($sformatf("%s: weight %0d reads %h, expected %h", name, k, data[k], weight_memory[set * 256 + k]));
        wrong++;
      end
  endtask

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
  endtask

  // Loads the settings, then the weights into the active bank through the shadow bank
  task automatic setup(input logic [31:0] values [11], input int weights);
    logic [31:0] status;
    configure(values);
    load_weights(weights);
    reg_write(COMMAND, SWAP);
    status_read(status);
    compared_flags++;
    if (status & SWAP_PENDING)
      fail("a swap without an integration stays pending");
  endtask

  // EPOCHS
  // The spectra that follow one strobe, on the strobe's frame grid
  typedef struct {
    string   name;
    int      table_index;
    int      shift;
    int      length;
    int      alignment;      // -1 until known
    int      sample_stamp;   // -1 while the pair count does not follow the grid
    realtime strobe;
    longint  next_stamp;     // frame stamp of the next full integration
  } epoch_t;

  function automatic epoch_t new_epoch(string name, int table_index, realtime strobe);
    epoch_t ep;
    ep.name = name;
    ep.table_index = table_index;
    ep.shift = 0;
    ep.length = 8;
    ep.alignment = -1;
    ep.sample_stamp = -1;
    ep.strobe = strobe;
    ep.next_stamp = 0;
    return ep;
  endfunction

  task automatic wait_until(input realtime target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // First frame at least lead_ns ahead that lies offset frames into an integration of the epoch
  function automatic longint frame_ahead(epoch_t ep, real lead_ns, int offset);
    longint frame = longint'($floor(($realtime + lead_ns - frame_start(ep.strobe, 0)) / (256.0 * core_period))) + 1;
    while ((frame - ep.next_stamp) % ep.length != offset || frame < ep.next_stamp)
      frame++;
    return frame;
  endfunction

  // Strobe at the bench's standard distance from the scan's first word; returns the nominal sample stamp
  task automatic standard_strobe(output int nominal);
    strobe_at(adc_first_edge[0] + STROBE_DELAY * core_period);
    nominal = nominal_stamp(strobe_time, adc_first_edge[0]);
  endtask

  function automatic expectation_t full_expectation(epoch_t ep);
    expectation_t e = pattern_spectrum(ep.table_index);
    e.shift = ep.shift;
    e.frames = ep.length;
    e.alignment = ep.alignment;
    e.frame_stamp = ep.next_stamp;
    e.sample_stamp = ep.sample_stamp;
    return e;
  endfunction

  // Takes the epoch's full integrations that start before frame upto
  task automatic take_full(inout epoch_t ep, input longint upto);
    realtime arrival;
    while (ep.next_stamp < upto) begin
      next_spectrum(arrival, spectrum_wait(ep.length));
      check($sformatf("%s, frame %0d", ep.name, ep.next_stamp), full_expectation(ep));
      if (ep.table_index >= 0)
        ep.alignment = last_alignment;
      ep.next_stamp += ep.length;
    end
  endtask

  // Opens an epoch with a standard strobe in a scan that runs, from its first spectrum
  task automatic open_epoch(input string name, input int table_index, output epoch_t ep, input int length = 8,
                            input int shift = 0);
    realtime arrival;
    int nominal;
    standard_strobe(nominal);
    ep = new_epoch(name, table_index, strobe_time);
    ep.length = length;
    ep.shift = shift;
    next_spectrum(arrival, spectrum_wait(length));
    ep.sample_stamp = int'(words[1][31:16]);
    void'(stamp_window(ep.sample_stamp, nominal));
    ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
    check({name, ", first integration"}, full_expectation(ep));
    ep.next_stamp = ep.length;
  endtask

  // A strobe in a scan that runs, 128 pairs into the frame that lies offset frames into an integration of the
  // epoch, or later pairs after its start when on_boundary is set, or up to 31 pairs later at a pair count of
  // alignment modulo PATTERN_PAIRS. The new epoch's pair count follows from the earlier one's.
  task automatic restrobe(input string name, input int table_index, inout epoch_t ep, input int offset,
                          input bit on_boundary = 1'b0, input int alignment = -1, input int later = 0);
    realtime previous = ep.strobe;
    int sample_stamp = ep.sample_stamp;
    longint frame = frame_ahead(ep, 100.0, offset);
    realtime target = frame_start(ep.strobe, frame) + 128.0 * core_period;
    if (on_boundary)
      target = frame_start(ep.strobe, frame) + (later - STROBE_LATENCY) * core_period
               + (sample_stamp >= 0 ? sample_stamp % 2 : 0) * core_period;
    if (alignment >= 0) begin
      int pairs = int'($floor((target - previous) / core_period + 0.001));
      int delay = ((alignment - sample_stamp - pairs) % PATTERN_PAIRS + PATTERN_PAIRS) % PATTERN_PAIRS;
      target = target + delay * core_period;
    end
    strobe_at(target);
    ep = new_epoch(name, table_index, strobe_time);
    if (sample_stamp >= 0) begin
      ep.sample_stamp = (sample_stamp + int'($floor((strobe_time - previous) / core_period + 0.001))) % 32768;
      ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
    end
  endtask

  // Frame of an earlier epoch in which a later epoch's strobe frame starts
  function automatic longint strobe_frame(epoch_t earlier, epoch_t ep);
    return longint'($floor((frame_start(ep.strobe, 0) - frame_start(earlier.strobe, 0)) / (256.0 * core_period)
                           + 0.001));
  endfunction

  // The integration that a strobe cuts holds the frames completed before the strobe's frame; it is sent when it
  // closes late enough after the one before, and dropped and counted otherwise
  task automatic take_cut(inout epoch_t earlier, input epoch_t ep);
    realtime arrival;
    expectation_t e;
    longint frame = strobe_frame(earlier, ep);
    longint first = earlier.next_stamp + earlier.length * ((frame - earlier.next_stamp) / earlier.length);
    take_full(earlier, first);
    if (frame == first)
      return;
    if (close_sent(close_edge(ep.strobe, 0), earlier.name)) begin
      next_spectrum(arrival, spectrum_wait(8));
      e = full_expectation(earlier);
      e.frames = int'(frame - first);
      e.short_flag = 1;
      e.frame_stamp = first;
      check({earlier.name, ", integration cut by a strobe"}, e);
    end else begin
      $display("  %s: the cut of %0d frames is dropped", earlier.name, frame - first);
      drops_due++;
    end
  endtask

  // First spectrum of an epoch opened by restrobe(), after the cut one of the epoch before
  task automatic take_cut_and_first(inout epoch_t earlier, inout epoch_t ep);
    realtime arrival;
    take_cut(earlier, ep);
    next_spectrum(arrival, spectrum_wait(16));
    compared_fields += ep.alignment >= 0;
    if (ep.alignment >= 0 && int'(words[1][31:16]) % PATTERN_PAIRS != ep.alignment)
      fail($sformatf("%s: sample stamp %0d, a pair count of %0d modulo %0d expected", ep.name, words[1][31:16],
                     ep.alignment, PATTERN_PAIRS));
    if (ep.sample_stamp < 0)
      ep.sample_stamp = int'(words[1][31:16]);
    if (ep.alignment < 0)
      ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
    check({ep.name, ", first integration"}, full_expectation(ep));
    ep.next_stamp = ep.length;
  endtask

  // Stops the data at least min_offset frames into an integration, 100 pairs into that frame, and returns the
  // frame and its offset. With the epoch's pair count known the last pair is chosen exactly, otherwise by time
  // with the nominal delay.
  task automatic stop_in_frame(inout epoch_t ep, input int min_offset, output longint frame, output int offset);
    frame = longint'($floor(($realtime + 300.0 - frame_start(ep.strobe, 0)) / (256.0 * core_period))) + 1;
    while (frame < ep.next_stamp || (frame - ep.next_stamp) % ep.length < min_offset)
      frame++;
    offset = int'((frame - ep.next_stamp) % ep.length);
    if (ep.sample_stamp >= 0)
      scan_limit = (ep.sample_stamp + 256 * frame + 99 + 2) / 2;
    else begin
      wait_until(frame_start(ep.strobe, frame) + (128.0 - NOMINAL_DELAY) * core_period);
      stop_scan();
    end
  endtask

  // Takes the rest of an epoch whose data stopped offset frames into an integration
  task automatic take_short(inout epoch_t ep, input longint frame, input int offset);
    realtime arrival;
    expectation_t e;
    take_full(ep, frame - offset);
    if (offset == 0)
      return;
    if (!close_sent(close_edge(ep.strobe, frame), ep.name)) begin
      $display("  %s: the short integration of %0d frames is dropped", ep.name, offset);
      drops_due++;
      return;
    end
    next_spectrum(arrival, spectrum_wait(ep.length));
    e = full_expectation(ep);
    e.frames = offset;
    e.short_flag = 1;
    e.frame_stamp = frame - offset;
    check({ep.name, ", scan end"}, e);
    compared_fields++;
    if (spectrum_arrival < adc_stop_time[0])
      fail($sformatf("%s: the scan's last spectrum left before the data stopped", ep.name));
  endtask

  task automatic end_epoch(inout epoch_t ep, input int min_offset);
    longint frame;
    int offset;
    stop_in_frame(ep, min_offset, frame, offset);
    take_short(ep, frame, offset);
    wait (!adc_active[0] && !adc_active[1]);
  endtask

  // WORKLOAD
  logic [31:0] workload_status;
  bit          workload_status_read = 1'b0;

  task automatic run_workload();
    realtime arrival [RICH_SPECTRA];
    int nominal;
    real cycles;
    logic [31:0] status;
    logic [63:0] short_header [2];
    longint short_frame;
    bit short_sent;
    int last;

    setup(RICH_CONFIG, WEIGHTS_RICH);
    start_scan(SOURCE_RICH, 0, RICH_WORDS);
    standard_strobe(nominal);
    if (nominal != RICH_NOMINAL)
      abort($sformatf("bench timing gives a nominal stamp of %0d, the cases assume %0d", nominal, RICH_NOMINAL));
    $display("FIGURE workload_start_ns %0d", int'(strobe_time));

    // STATUS is read once the last full spectrum has started to leave, which ends the steady stretch, and before
    // the header of the short spectrum is formed
    fork
      begin
        wait (spectra_started == RICH_SPECTRA - 1);
        @(negedge link_clk);
        status_read(workload_status);
        workload_status_read = 1'b1;
      end
    join_none

    for (int i = 0; i < RICH_SPECTRA - 1; i++) begin
      next_spectrum(arrival[i], spectrum_wait(8));
      check_rich(i, nominal);
    end

    // The short integration closes at the start of the frame in which the data stops. Where a spectrum takes
    // longer than its frames to send (7.1 frames at 1.1 GHz), it is dropped.
    short_header[0] = rich_spectrum_memory[(RICH_SPECTRA - 1) * SPECTRUM_WORDS];
    short_header[1] = rich_spectrum_memory[(RICH_SPECTRA - 1) * SPECTRUM_WORDS + 1];
    short_frame = longint'(short_header[1][63:32]) + longint'(short_header[0][31:0]);
    short_sent = close_sent(close_edge(strobe_time, short_frame), "workload");
    if (short_sent) begin
      next_spectrum(arrival[RICH_SPECTRA - 1], spectrum_wait(8));
      check_rich(RICH_SPECTRA - 1, nominal);
    end else begin
      $display("  workload: the short integration of %0d frames is dropped", short_header[0][31:0]);
      expect_no_spectrum(spectrum_wait(8));
    end

    cycles = (arrival[RICH_SPECTRA - 2] - arrival[0]) / core_period / (8.0 * (RICH_SPECTRA - 2));
    $display("FIGURE workload_end_ns %0d", int'(arrival[RICH_SPECTRA - 2]));
    $display("FIGURE cycles_per_frame %0d", int'(cycles));
    compared_fields++;
    if (short_sent && arrival[RICH_SPECTRA - 1] < adc_stop_time[0])
      fail("the short spectrum left before the data stopped");

    wait (workload_status_read);
    check_overflow_seen(workload_status, RICH_OVERFLOW_SEEN[rich_candidate][RICH_SPECTRA - 2],
                        "workload, after the full spectra");
    check_drop_seen(workload_status, RICH_DROP_SEEN[rich_candidate][RICH_SPECTRA - 2],
                    "workload, after the full spectra");
    wait_ns(1500.0);
    status_read(status);
    compared_flags++;
    if (status & (RUNNING | INTEGRATING | ALARMS))
      fail("the data path still runs, integrates or shows an alarm after the scan");
    // A dropped short integration forms no header, so bit 11 keeps the value of the last full spectrum
    last = short_sent ? RICH_SPECTRA - 1 : RICH_SPECTRA - 2;
    check_overflow_seen(status, RICH_OVERFLOW_SEEN[rich_candidate][last], "workload, after the scan");
    check_drop_seen(status, short_sent ? RICH_DROP_SEEN[rich_candidate][last] : 1'b1, "workload, after the scan");
  endtask

  // IDLE
  task automatic run_idle();
    logic [31:0] status;

    // The slice settles for about 1.1 us after the reset, so the idle window starts well after that
    wait_ns(2000.0);
    monitor_quiet = 1'b1;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_ns(4000.0);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    compared_fields++;
    if (tx_words != 0)
      fail($sformatf("%0d words left the link in idle", tx_words));
    monitor_quiet = 1'b0;
    expect_register(ID, 32'hDBE5_0100, 32'hFFFF_FFFF);
    status_read(status);
    compared_flags++;
    if (status & (RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | ALARMS | OVERFLOW_SEEN | DROP_SEEN))
      fail("STATUS shows activity in idle");
    expect_register(INTEG_LENGTH, 1024, 32'hFFFF_FFFF);
    expect_no_spectrum(200.0);
  endtask

  // RESET HELPERS
  // A spectrum in readout when the core is reset goes on at its length with zero words
  task automatic check_cut_spectrum(input epoch_t ep);
    logic [63:0] expected;
    bit clip;
    int first_zero = SPECTRUM_WORDS;
    compared_fields += 2;
    compared_words += SPECTRUM_WORDS - 2;
    if (words[0] != {8'h90, 8'h00, 8'(ep.shift), 8'h00, 32'(ep.length)}
        || words[1] != {32'(ep.next_stamp), 1'b0, 15'(ep.sample_stamp), 16'd0})
      fail($sformatf("%s: header %h %h of the spectrum cut by the core reset", ep.name, words[0], words[1]));
    for (int k = 0; k < 256; k++) begin
      expected = expected_word(ep.table_index, k, ep.alignment, ep.length, 0, 0, ep.shift, clip);
      if (words[2 + k] != expected) begin
        first_zero = 2 + k;
        break;
      end
    end
    for (int i = first_zero; i < SPECTRUM_WORDS; i++)
      if (words[i] != 64'd0) begin
        fail($sformatf("%s: word %0d is %h after the cut at word %0d", ep.name, i, words[i], first_zero));
        break;
      end
    $display("  %s: %0d words of the spectrum sent before the core reset, zeros from there", ep.name, first_zero);
    if (first_zero == SPECTRUM_WORDS)
      fail($sformatf("%s: the core reset cut nothing", ep.name));
  endtask

  task automatic wait_header(output longint stamp);
    int headers = stamps_seen;
    wait (stamps_seen > headers);
    stamp = last_header_stamp;
  endtask

  // CORE RESET
  task automatic run_reset_core();
    logic [63:0] response [$];
    logic [31:0] value;
    realtime arrival;
    expectation_t e;
    epoch_t ep;
    longint cut_stamp;
    logic [7:0] tag;

    // Bank 1 active with the first set, bank 0 behind the window with the second
    setup(BASE_CONFIG, WEIGHTS_FIRST);
    load_weights(WEIGHTS_SECOND);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("core reset", TABLE_BASE_FIRST, ep);

    // Reset while a spectrum is sent; requests made in the reset wait behind that spectrum
    wait_header(cut_stamp);
    wait_ns(150.0);
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b0;
    expect_register(INTEG_LENGTH, 8, 32'hFFFF_FFFF);
    reg_read(STATUS, value, ALLOW_NOT_READY);
    reg_read(COEF_A, value, ALLOW_NOT_READY);
    write_words(WEIGHT_BASE, '{64'd1}, ALLOW_NOT_READY);
    ep.next_stamp = cut_stamp;
    next_spectrum(arrival, 3000.0);
    check_cut_spectrum(ep);

    // First cycle after the release: a strobe on core_clk and a STATUS read on the link
    @(negedge link_clk);
    tag = 8'(tag_counter++);
    rx_fifo.push_back({1'b1, 8'h02, tag, 7'd0, 9'd1, STATUS});
    @(posedge link_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    frame_strobe = 1'b1;
    @(posedge core_clk);
    #(0.1) frame_strobe = 1'b0;
    next_response(response, 2000.0);
    compared_fields++;
    if (response[0][63:40] != {8'h82, tag, OK} && response[0][63:40] != {8'h82, tag, NOT_READY})
      fail($sformatf("STATUS read in the first cycle after the core reset answered %h", response[0]));
    $display("  STATUS read in the first cycle after the core reset: status %0h", response[0][47:40]);
    expect_register(INTEG_LENGTH, 8, 32'hFFFF_FFFF);

    // The reset makes bank 0 active, so the window reaches bank 1 and the spectra use the second set
    check_weights(WEIGHTS_FIRST, "window after the core reset");

    // The FIFOs refill from the running stream; a strobe in mid-traffic starts the integration.
    // The strobe of the first cycle may have been taken, and then its integration is cut here.
    wait_ns(800.0);
    strobe_at($realtime + 20.0);
    ep = new_epoch("core reset, after the reset", TABLE_BASE_SECOND, strobe_time);
    next_spectrum(arrival, spectrum_wait(16));
    if (words[0][49]) begin
      e = pattern_spectrum(TABLE_BASE_SECOND);
      e.short_flag = 1;
      check("core reset, strobe of the first cycle", e);
      next_spectrum(arrival, spectrum_wait(16));
    end
    ep.sample_stamp = int'(words[1][31:16]);
    ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
    check({ep.name, ", first integration"}, full_expectation(ep));
    ep.next_stamp = 8;
    end_epoch(ep, 7);

    // Coefficients return to zero in a reset with the data stopped. Bank 0 takes the first set beforehand, since
    // the next scan is checked against it.
    wait_ns(1500.0);
    reg_write(COMMAND, SWAP);
    load_weights(WEIGHTS_FIRST);
    reg_write(COEF_A, 32'h0010_0020);
    expect_register(COEF_A, 32'h0010_0020, 32'hFFFF_FFFF);
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b0;
    wait_ns(20.0);
    @(negedge core_clk) core_rst_n = 1'b1;
    expect_register_when_ready(COEF_A, 32'd0);

    // The reset also clears the count of a short integration dropped at the scan end (at 1.1 GHz)
    drops_due = 0;

    // ADC restart with another pattern
    start_scan(SOURCE_PATTERN, PATTERN_OTHER, FOREVER);
    open_epoch("core reset, next scan", TABLE_OTHER_FIRST, ep);
    end_epoch(ep, 7);
  endtask

  // ADC RESETS
  task automatic adc_reset_case(inout epoch_t ep, input int port);
    logic [31:0] status;
    realtime arrival;
    expectation_t e;
    longint frame = frame_ahead(ep, 200.0, 4);
    string name = port == 0 ? "IF-A reset" : "IF-B reset";

    // Reset in frame 4 of an integration, data running through it
    wait_until(frame_start(ep.strobe, frame));
    if (port == 0) begin
      @(negedge adca_clk) adca_rst_n = 1'b0;
      repeat (5) @(negedge adca_clk);
      adca_rst_n = 1'b1;
    end else begin
      @(negedge adcb_clk) adcb_rst_n = 1'b0;
      repeat (5) @(negedge adcb_clk);
      adcb_rst_n = 1'b1;
    end

    take_full(ep, frame - 4);
    next_spectrum(arrival, spectrum_wait(16));
    e = full_expectation(ep);
    e.frames = -1;
    e.alarm_flag = 1;
    e.alarm_allowed = 1'b1;
    e.alignment = -1;
    check({name, ", integration across it"}, e);
    compared_fields++;
    if (words[0][31:0] >= ep.length)
      fail($sformatf("%s: every frame was added although the reset lost words", name));
    ep.next_stamp += ep.length;

    // Realigned by count: the next integration holds correctly paired frames at a new alignment
    ep.alignment = -1;
    ep.sample_stamp = -1;
    next_spectrum(arrival, spectrum_wait(16));
    check({name, ", next integration"}, full_expectation(ep));
    ep.alignment = last_alignment;
    ep.next_stamp += ep.length;

    status_read(status);
    compared_flags += 3;
    if ((status & ALARMS) == 0)
      fail($sformatf("%s: no alarm in STATUS", name));
    if (!status[0])
      fail($sformatf("%s: streams not aligned after the realignment", name));
    reg_write(COMMAND, CLEAR_ALARMS);
    status_read(status);
    if (status & (ALARMS | OVERFLOW_SEEN | DROP_SEEN))
      fail($sformatf("%s: alarms not cleared", name));
  endtask

  task automatic run_reset_adc();
    epoch_t ep;
    epoch_t earlier;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("ADC reset", TABLE_BASE_FIRST, ep);
    adc_reset_case(ep, 0);
    adc_reset_case(ep, 1);

    // A strobe after both realignments, then an ADC restart
    earlier = ep;
    restrobe("ADC reset, after the realignments", TABLE_BASE_FIRST, ep, 7);
    take_cut_and_first(earlier, ep);
    end_epoch(ep, 7);
    wait_ns(1500.0);
    start_scan(SOURCE_PATTERN, PATTERN_OTHER, FOREVER);
    open_epoch("ADC reset, next scan", TABLE_OTHER_FIRST, ep);
    end_epoch(ep, 7);
  endtask

  // LINK RESET
  bit watch_link_reset = 1'b0;
  int link_reset_edges = 0;          // rising edges since the release

  always @(posedge link_clk) begin
    if (watch_link_reset) begin
      if (link_rst_n && link_reset_edges < 8)
        link_reset_edges++;
      if (!link_rst_n || link_reset_edges <= 2) begin
        if (link_rx_tready !== 1'b0)
          fail("link_rx_tready is not low during the link reset or the two cycles after it");
        if (link_tx_tvalid !== 1'b0)
          fail("link_tx_tvalid is not low during the link reset or the two cycles after it");
      end
    end
  end

  task automatic run_reset_link();
    logic [63:0] response [$];
    realtime arrival;
    epoch_t ep;
    epoch_t earlier;
    longint cut_stamp;
    int taken;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("link reset", TABLE_BASE_FIRST, ep);

    // Reset in the middle of a spectrum and of a write request
    wait_header(cut_stamp);
    repeat (20) @(posedge link_clk);
    taken = rx_taken;
    rx_fifo.push_back({1'b0, 8'h01, 8'hE0, 7'd0, 9'd2, INTEG_LENGTH});
    rx_fifo.push_back({1'b0, 64'd16});
    rx_fifo.push_back({1'b1, 64'd3});
    wait (rx_taken > taken);
    @(negedge link_clk);
    #(0.4) link_rst_n = 1'b0;
    link_reset_edges = 0;
    watch_link_reset = 1'b1;
    rx_fifo.delete();
    link_rx_tvalid = 1'b0;
    repeat (6) @(negedge link_clk);

    // A read offered from the first cycle after the release sees the reset values
    rx_fifo.push_back({1'b1, 8'h02, 8'hE1, 7'd0, 9'd2, INTEG_LENGTH});
    link_rst_n = 1'b1;
    next_response(response, 2000.0);
    watch_link_reset = 1'b0;
    compared_fields++;
    compared_words += 2;
    if (response.size() != 3 || response[0] != {8'h82, 8'hE1, 8'h00, 8'h00, INTEG_LENGTH}
        || response[1] != 64'd1024 || response[2] != 64'd0)
      fail($sformatf("the first read after the link reset gives %h %h", response[0], response[1]));
    configure(BASE_CONFIG);

    // The spectrum in readout is lost without being counted as dropped; the integration that runs closes as usual
    ep.next_stamp = cut_stamp + ep.length;
    next_spectrum(arrival, spectrum_wait(16));
    check({ep.name, ", integration across it"}, full_expectation(ep));
    ep.next_stamp += ep.length;

    earlier = ep;
    restrobe("link reset, after the strobe", TABLE_BASE_FIRST, ep, 7);
    take_cut_and_first(earlier, ep);
    end_epoch(ep, 7);
  endtask

  // ADC CLOCK OFF FREQUENCY
  // Spectra until one carries the alarm; every frame added must be a correctly paired frame of the pattern
  task automatic slip_until_alarm(inout epoch_t ep, input string name, input int expected_bit,
                                  input realtime change);
    logic [31:0] status;
    realtime arrival;
    expectation_t e;
    bit alarm = 1'b0;
    for (int i = 0; i < 10 && !alarm; i++) begin
      next_spectrum(arrival, spectrum_wait(16));
      e = full_expectation(ep);
      e.alarm_flag = -1;
      e.alarm_allowed = 1'b1;
      e.frames = -1;
      e.alignment = -1;
      e.sample_stamp = -1;
      check(name, e);
      alarm = words[0][48] && frame_start(ep.strobe, longint'(words[1][63:32])) > change;
      ep.next_stamp = longint'(words[1][63:32]) + ep.length;
    end
    compared_flags += 2;
    if (!alarm)
      fail($sformatf("%s: no spectrum carries the alarm flag", name));
    status_read(status);
    if (!status[expected_bit])
      fail($sformatf("%s: STATUS bit %0d not set", name, expected_bit));
    reg_write(COMMAND, CLEAR_ALARMS);
  endtask

  task automatic run_clock_slip();
    logic [31:0] status;
    realtime arrival;
    expectation_t e;
    epoch_t ep;
    epoch_t earlier;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("clock slip", TABLE_BASE_FIRST, ep);

    adc_scale = 0.99;
    slip_until_alarm(ep, "ADC clocks 1% fast", 8, $realtime);
    adc_scale = 1.01;
    reg_write(COMMAND, CLEAR_ALARMS);
    slip_until_alarm(ep, "ADC clocks 1% slow", 9, $realtime);
    adc_scale = 1.0;

    // Locked again: two integrations to settle, then no alarm and a clean integration after a strobe
    for (int i = 0; i < 2; i++) begin
      next_spectrum(arrival, spectrum_wait(16));
      e = full_expectation(ep);
      e.alarm_flag = -1;
      e.alarm_allowed = 1'b1;
      e.frames = -1;
      e.alignment = -1;
      e.sample_stamp = -1;
      check("clock slip, settling", e);
      ep.next_stamp += ep.length;
    end
    reg_write(COMMAND, CLEAR_ALARMS);
    ep.alignment = -1;
    ep.sample_stamp = -1;
    earlier = ep;
    restrobe("clock slip, locked again", TABLE_BASE_FIRST, ep, 7);
    take_cut_and_first(earlier, ep);
    status_read(status);
    compared_flags++;
    if (status & (ALARMS | OVERFLOW_SEEN | DROP_SEEN))
      fail("alarm raised with locked clocks");
    end_epoch(ep, 7);
  endtask

  // SCAN END
  task automatic run_scan_end();
    logic [31:0] status;
    epoch_t ep;
    epoch_t earlier;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("scan end", TABLE_BASE_FIRST, ep);

    // A strobe that puts a frame boundary on a word boundary, then the data stops with the last pair of
    // the new epoch's frame 6, so that the frame holding the last samples is complete
    earlier = ep;
    restrobe("scan end at a frame boundary", TABLE_BASE_FIRST, ep, 7, 1'b1, -1, 32);
    scan_limit = (ep.sample_stamp + 7 * 256) / 2;

    // Phase wander before the end
    // The ADC clocks run 1% slow for 1.2 us, a wander of 12 ns that takes six words out of each FIFO. The last
    // word then lands in the upper half of IF-B's FIFO, 16 words ahead of the read pointer that the write side
    // sees, where a write clock that stops too early would keep the word from the core.
    adc_scale = 1.01;
    wait_ns(1200.0);
    adc_scale = 1.0;
    take_cut(earlier, ep);
    take_short(ep, 7, 7);
    $display("  last spectrum %0.0f ns after the data stopped", spectrum_arrival - adc_stop_time[0]);

    wait_ns(1200.0);
    status_read(status);
    compared_flags++;
    if (status & (RUNNING | INTEGRATING))
      fail("the data path still runs or integrates after the flush");
    expect_no_spectrum(400.0);

    // Next scan: no frame of the last one may remain; its data stops in mid-frame 7 frames after a full close.
    // That short integration is sent at 1.0 GHz and dropped at 1.1 GHz, where it sets bit 12 and the next scan's
    // first header counts it.
    reg_write(COMMAND, CLEAR_ALARMS);
    start_scan(SOURCE_PATTERN, PATTERN_OTHER, FOREVER);
    open_epoch("scan end, next scan", TABLE_OTHER_FIRST, ep);
    end_epoch(ep, 7);
    expect_no_spectrum(1500.0);
    expect_drop_seen(drops_due != 0, "scan end 7 frames after a full close");

    // A scan end too soon after a close drops the short integration, and the next scan's header counts it
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("scan end, third scan", TABLE_BASE_FIRST, ep);
    end_epoch(ep, 3);
    wait_ns(1500.0);
    start_scan(SOURCE_PATTERN, PATTERN_OTHER, FOREVER);
    open_epoch("scan end, fourth scan", TABLE_OTHER_FIRST, ep);
    end_epoch(ep, 7);
  endtask

  // TABLES AND A LONG INTEGRATION
  task automatic run_tables();
    logic [31:0] status;
    epoch_t ep;
    int quiet_from;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    load_weights(WEIGHTS_SECOND);
    check_weights(WEIGHTS_SECOND, "shadow bank after its load");
    reg_write(COMMAND, SWAP);
    status_read(status);
    compared_flags++;
    if (status & SWAP_PENDING)
      fail("a swap in idle stays pending");
    check_weights(WEIGHTS_FIRST, "window after the swap");
    reg_write(INTEG_LENGTH, 24);

    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    quiet_from = tx_words;
    open_epoch("long integration, link quiet", TABLE_BASE_SECOND, ep, 24);
    compared_fields++;
    if (tx_words != quiet_from + SPECTRUM_WORDS)
      fail("words other than the spectrum left during the long integration");
    end_epoch(ep, 7);
  endtask

  // CLIPPING AND POWER_SHIFT
  task automatic run_saturation();
    epoch_t ep;
    epoch_t chain [$];

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    reg_write(INTEG_LENGTH, 16);
    start_scan(SOURCE_PATTERN, PATTERN_STRONG, FOREVER);
    open_epoch("strong tone, no shift", TABLE_STRONG_FIRST, ep, 16);
    compared_flags += 2;
    if (!words[0][50])
      fail("strong tone, no shift: the accumulators did not clip");
    if (words[0][51])
      fail("strong tone, no shift: overflow flag, although nothing ahead of the integrator saturates");
    end_epoch(ep, 7);

    // Between scans the longer integration and its shift are set
    begin
      logic [63:0] data [$];
      data.push_back(64'd48);
      data.push_back(64'd5);
      write_words(INTEG_LENGTH, data);
    end
    wait_ns(1000.0);
    start_scan(SOURCE_PATTERN, PATTERN_STRONG, FOREVER);
    open_epoch("strong tone, shift 5", TABLE_STRONG_FIRST, ep, 48, 5);
    compared_flags += 2;
    if (words[0][50])
      fail("strong tone, shift 5: clipped");
    if (words[0][51])
      fail("strong tone, shift 5: overflow flag");
    end_epoch(ep, 7);
    expect_overflow_seen(1'b0, "strong tone, spectra clipped without the overflow flag");

    // IF-B alone at a gain of 3 clips its corrected samples, and nothing else saturates. These two scans stop a
    // frame or two into their third integration, which is dropped and counted in the next header. Their last
    // spectrum leaves after the flush, so the next scan's settings need no pause.
    configure(GAIN_B_CONFIG);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("IF-B at a gain of 3", TABLE_BASE_GAIN_B, ep);
    compared_flags++;
    if (!words[0][51])
      fail("IF-B at a gain of 3: no overflow flag");
    end_epoch(ep, 1);

    // The strong tone with the workload's weights saturates separation sums alone, at most alignments and at the
    // one that the standard strobe gives
    configure(BASE_CONFIG);
    load_weights(WEIGHTS_RICH);
    reg_write(COMMAND, SWAP);
    start_scan(SOURCE_PATTERN, PATTERN_STRONG, FOREVER);
    open_epoch("strong tone, sums saturated", TABLE_STRONG_RICH, ep);
    compared_flags++;
    if (!words[0][51])
      fail("strong tone, sums saturated: no overflow flag");
    end_epoch(ep, 1);

    // Full-scale tones at a gain of 3 and weights near 2 clip the corrected samples, both sums and both
    // accumulators. Their first spectrum sets STATUS bit 11, which the two cases before set too and which is
    // cleared before it.
    wait_ns(1000.0);
    reg_write(COMMAND, CLEAR_ALARMS);
    expect_overflow_seen(1'b0, "cleared before the full-scale case");
    configure(CLIP_CONFIG);
    load_weights(WEIGHTS_LARGE);
    reg_write(COMMAND, SWAP);
    start_scan(SOURCE_PATTERN, PATTERN_FULL, FOREVER);
    open_epoch("full scale at a gain of 3", TABLE_FULL_LARGE, ep);
    compared_flags += 2;
    if (!words[0][50])
      fail("full scale at a gain of 3: the accumulators did not clip");
    if (!words[0][51])
      fail("full scale at a gain of 3: no overflow flag");
    expect_overflow_seen(1'b1, "full scale at a gain of 3");

    // Which twiddle products and sums clip depends on the alignment, so strobes move it through the few that
    // the model finds to reach every such place. Each integration is cut after 7 frames by the next strobe, and
    // the spectra are taken once the strobes are out.
    chain.push_back(ep);
    for (int i = 0; i < $size(CLIP_ALIGNMENTS); i++) begin
      epoch_t next = chain[chain.size() - 1];
      restrobe($sformatf("full scale at alignment %0d", CLIP_ALIGNMENTS[i]), TABLE_FULL_LARGE, next, 7, 1'b0,
               CLIP_ALIGNMENTS[i]);
      chain.push_back(next);
    end
    for (int i = 0; i < $size(CLIP_ALIGNMENTS); i++) begin
      epoch_t earlier = chain[i];
      take_cut(earlier, chain[i + 1]);
    end
    ep = chain[chain.size() - 1];
    end_epoch(ep, 7);
    overflow_seen_cases();
  endtask

  // OVERFLOW SEEN
  task automatic overflow_seen_cases();
    logic [63:0] data [$];
    epoch_t ep;
    epoch_t earlier;
    epoch_t dropped;
    int drop_alignment = -1;
    int clean_alignment = -1;

    // Clean spectra leave bit 11 set, and the clear of the alarms clears it
    wait_ns(1500.0);
    configure(BASE_CONFIG);
    load_weights(WEIGHTS_FIRST);
    reg_write(COMMAND, SWAP);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("clean spectra after the overflow", TABLE_BASE_FIRST, ep);
    take_full(ep, 2 * ep.length);
    expect_overflow_seen(1'b1, "after two clean spectra");
    reg_write(COMMAND, CLEAR_ALARMS);
    expect_overflow_seen(1'b0, "cleared with the alarms");
    end_epoch(ep, 7);
    expect_overflow_seen(1'b0, "clean spectra after the clear");

    // An integration whose frames saturate separation sums, dropped because it closes too soon after the last
    // spectrum, forms no header and leaves bit 11 clear. The model gives the alignments of the strong tone
    // with and without the overflow flag.
    for (int a = PATTERN_PAIRS - 1; a >= 0; a--)
      if (TABLE_OVERFLOW[TABLE_STRONG_RICH][a])
        drop_alignment = a;
      else
        clean_alignment = a;
    if (drop_alignment < 0 || clean_alignment < 0)
      abort("the strong tone with the workload's weights needs alignments with and without the overflow flag");
    wait_ns(1500.0);
    load_weights(WEIGHTS_RICH);
    reg_write(COMMAND, SWAP);
    start_scan(SOURCE_PATTERN, PATTERN_STRONG, FOREVER);
    open_epoch("strong tone, sums saturated", TABLE_STRONG_RICH, ep);
    earlier = ep;
    restrobe("strong tone, clean alignment", TABLE_STRONG_RICH, ep, 7, 1'b0, clean_alignment);
    take_cut_and_first(earlier, ep);
    reg_write(COMMAND, CLEAR_ALARMS);
    earlier = ep;
    restrobe("strong tone, saturating alignment", TABLE_STRONG_RICH, ep, 2, 1'b0, drop_alignment);
    dropped = ep;
    restrobe("strong tone, clean alignment again", TABLE_STRONG_RICH, ep, 3, 1'b0, clean_alignment);
    take_cut(earlier, dropped);
    take_cut_and_first(dropped, ep);
    expect_overflow_seen(1'b0, "dropped integration with the overflow flag");
    end_epoch(ep, 7);

    // Every full-scale spectrum carries the flag. After a clear, a STATUS read in the cycle in which a header is
    // formed still reads bit 11 clear. A clear a cycle before that cycle, in it and a cycle after it leave bit 11
    // set, set and clear, which shows that the middle one met the header.
    wait_ns(1500.0);
    configure(CLIP_CONFIG);
    load_weights(WEIGHTS_LARGE);
    reg_write(COMMAND, SWAP);
    start_scan(SOURCE_PATTERN, PATTERN_FULL, FOREVER);
    open_epoch("full scale, aimed clears", TABLE_FULL_LARGE, ep);
    aimed_clear(ep, 0, 1'b1, "full scale, STATUS read in the cycle of the header");
    aimed_clear(ep, -1, 1'b0, "full scale, clear a cycle before the header");
    aimed_clear(ep, 0, 1'b0, "full scale, clear in the cycle of the header");
    aimed_clear(ep, 1, 1'b0, "full scale, clear a cycle after the header");
    end_epoch(ep, 7);
    expect_overflow_seen(1'b1, "full scale, after the scan");

    // A core reset clears it
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b0;
    wait_ns(20.0);
    @(negedge core_clk) core_rst_n = 1'b1;
    for (int i = 0; i < 20 && data.size() == 0; i++) begin
      read_words(STATUS, 1, data, ALLOW_OK | ALLOW_NOT_READY);
      if (data.size() == 0)
        wait_ns(20.0);
    end
    compared_fields++;
    if (data.size() == 0)
      fail("STATUS still not ready after the core reset");
    else
      check_overflow_seen(data[0][31:0], 1'b0, "after a core reset");
  endtask

  // AIMED CLEAR
  // A COMMAND write offered at a link edge clears the alarms CLEAR_CORE_CYCLES core edges after the first core edge
  // that follows its last entry into the request crossing, CLEAR_LINK_CYCLES link edges after the offer. A STATUS
  // read offered right after it is taken once the write's response has left, and samples the register
  // READ_CORE_CYCLES core edges after the first core edge that follows its own entry. Offers whose crossings lie
  // within EDGE_MARGIN_PS of an edge of the other clock are passed over.
  function automatic realtime clear_edge(realtime offer);
    return core_edge_after(offer + CLEAR_LINK_CYCLES * link_period) + CLEAR_CORE_CYCLES * core_period;
  endfunction

  function automatic realtime read_entry(realtime clear);
    return link_edge_after(clear + REPLY_CORE_CYCLES * core_period) + READ_LINK_CYCLES * link_period;
  endfunction

  // Core cycles from the clear to the edge that samples STATUS, while the link is free for the write's response
  function automatic int read_delay(realtime clear);
    realtime sample = core_edge_after(read_entry(clear)) + READ_CORE_CYCLES * core_period;
    return int'((sample - clear) / core_period);
  endfunction

  function automatic bit clear_aimable(realtime offer, bit with_read);
    realtime clear = clear_edge(offer);
    if (near_core_edge(offer + CLEAR_LINK_CYCLES * link_period))
      return 1'b0;
    return !with_read || (!near_link_edge(clear + REPLY_CORE_CYCLES * core_period)
                          && !near_core_edge(read_entry(clear)));
  endfunction

  // First offer at or after the given time whose clear lets a strobe lead cycles ahead of it come no earlier than
  // earliest. With at_read the clear is placed read_delay() cycles ahead of the aimed edge, else offset cycles
  // after it.
  task automatic aim_offer(input realtime from, input realtime earliest, input int lead, input int offset,
                           input bit at_read, input bit with_read, output realtime offer, output int aim);
    offer = link_edge_after(from);
    forever begin
      aim = at_read ? -read_delay(clear_edge(offer)) : offset;
      if (clear_aimable(offer, with_read) && clear_edge(offer) - (aim + lead) * core_period > earliest - 0.0005)
        break;
      offer = link_edge_after(offer);
    end
  endtask

  // A full close forms its header FULL_CLOSE_HEADER core edges after its last bin, which reaches the integrator a
  // cycle before the next frame does
  localparam int HEADER_DELAY = DATAPATH_DELAY - 1 + FULL_CLOSE_HEADER;

  // A strobe 7 frames into an integration of ep, placed so that the first integration after it forms its header
  // at the core edge offset cycles before a COMMAND write clears the alarms, and a STATUS read after the clear.
  // Bit 11 must read set when the clear comes no later than the header and the read after it. With at_read the
  // read samples STATUS in the header's cycle.
  task automatic aimed_clear(inout epoch_t ep, input int offset, input bit at_read, input string name);
    epoch_t earlier = ep;
    realtime earliest = frame_start(ep.strobe, frame_ahead(ep, 100.0, 7)) + 128.0 * core_period;
    int lead = STROBE_LATENCY + 256 * ep.length + HEADER_DELAY;
    int aim;
    int delay;
    realtime offer;
    realtime clear;
    realtime header;
    realtime arrival;
    logic [63:0] response [$];
    logic [7:0] tag;

    // Strobe
    aim_offer(earliest + (lead - 64) * core_period, earliest, lead, offset, at_read, 1'b1, offer, aim);
    clear = clear_edge(offer);
    delay = read_delay(clear);
    strobe_at(clear - (aim + lead) * core_period);
    ep = new_epoch(name, TABLE_FULL_LARGE, strobe_time);
    ep.sample_stamp = (earlier.sample_stamp + int'($floor((strobe_time - earlier.strobe) / core_period + 0.001)))
                      % 32768;
    ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
    header = frame_start(ep.strobe, ep.length) + HEADER_DELAY * core_period;
    if (header + aim * core_period > clear + 0.0005 || header + aim * core_period < clear - 0.0005)
      fail($sformatf("%s: strobe at %0.3f ns does not put the header at the aimed edge", name, strobe_time));
    take_cut(earlier, ep);

    // COMMAND write, then a STATUS read, from the falling link edge before the aimed one
    if ($realtime > offer - 0.5 * link_period) begin
      fail($sformatf("%s: the cut spectrum left too late to aim the write", name));
      return;
    end
    wait_until(offer - 0.5 * link_period);
    tag = 8'(tag_counter);
    tag_counter += 2;
    rx_fifo.push_back({1'b0, 8'h01, tag, 7'd0, 9'd1, COMMAND});
    rx_fifo.push_back({1'b1, 64'(CLEAR_ALARMS)});
    rx_fifo.push_back({1'b1, 8'h02, tag + 8'd1, 7'd0, 9'd1, STATUS});
    $display("[%0.3f ns] %s: header formed at %0.3f ns, alarms cleared at %0.3f ns, STATUS sampled at %0.3f ns",
             $realtime, name, header, clear, clear + delay * core_period);
    next_response(response, 4000.0);
    compared_fields += 2;
    if (response.size() != 1 || response[0][63:40] != {8'h81, tag, OK})
      fail($sformatf("%s: COMMAND write answered %h", name, response[0]));
    next_response(response, 4000.0);
    if (response.size() != 2 || response[0][63:40] != {8'h82, tag + 8'd1, OK})
      fail($sformatf("%s: STATUS read answered %h", name, response[0]));
    else begin
      $display("  %s: STATUS %h", name, response[1][31:0]);
      check_overflow_seen(response[1][31:0], aim <= 0 && aim + delay > 0, name);
    end

    // First integration after the strobe
    next_spectrum(arrival, spectrum_wait(16));
    check({name, ", first integration"}, full_expectation(ep));
    ep.next_stamp = ep.length;
  endtask

  // LINK ERRORS AND BACK-PRESSURE
  task automatic check_capture(input logic [63:0] data_a [$], input logic [63:0] data_b [$]);
    int phase = -1;
    logic [63:0] expected;
    for (int p = 0; p < PATTERN_WORDS && phase < 0; p++)
      if (data_a[0] == {pattern_memory[PATTERN_BASE * PATTERN_WORDS + (p + 1) % PATTERN_WORDS][31:0],
                        pattern_memory[PATTERN_BASE * PATTERN_WORDS + p][31:0]})
        phase = p;
    if (phase < 0) begin
      fail($sformatf("capture A word 0 %h is no part of the pattern", data_a[0]));
      return;
    end
    compared_fields++;
    if (phase % 2 != 0)
      fail("the capture does not start at a pair count that is a multiple of 4");
    for (int w = 0; w < 256; w++) begin
      expected = {pattern_memory[PATTERN_BASE * PATTERN_WORDS + (phase + 2 * w + 1) % PATTERN_WORDS][31:0],
                  pattern_memory[PATTERN_BASE * PATTERN_WORDS + (phase + 2 * w) % PATTERN_WORDS][31:0]};
      compared_words++;
      if (data_a[w] != expected) begin
        fail($sformatf("capture A word %0d is %h, expected %h", w, data_a[w], expected));
        break;
      end
      expected = {pattern_memory[PATTERN_BASE * PATTERN_WORDS + (phase + 2 * w + 1) % PATTERN_WORDS][63:32],
                  pattern_memory[PATTERN_BASE * PATTERN_WORDS + (phase + 2 * w) % PATTERN_WORDS][63:32]};
      compared_words++;
      if (data_b[w] != expected) begin
        fail($sformatf("capture B word %0d is %h, expected %h (pairing with IF-A)", w, data_b[w], expected));
        break;
      end
    end
  endtask

  task automatic run_link_errors();
    logic [63:0] response [$];
    logic [63:0] data_a [$];
    logic [63:0] data_b [$];
    logic [31:0] status;
    realtime arrival;
    expectation_t e;
    epoch_t ep;
    int nominal;
    int index = 0;
    longint last_stamp;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    load_weights(WEIGHTS_FIRST);

    // Malformed and ordinary requests, offered with gaps
    rx_gap = 30;
    for (int i = 0; i < LINK_REQUEST_WORDS; i++)
      rx_fifo.push_back(link_request_memory[i]);
    while (index < LINK_RESPONSE_WORDS) begin
      next_response(response, 20000.0);
      foreach (response[i]) begin
        if (index >= LINK_RESPONSE_WORDS) begin
          fail("more response words than requests");
          break;
        end
        compared_words++;
        if ((response[i] & link_mask_memory[index]) != (link_response_memory[index][63:0] & link_mask_memory[index])
            || (i == response.size() - 1) != link_response_memory[index][64])
          fail($sformatf("response word %0d is %h, expected %h under mask %h", index, response[i],
                         link_response_memory[index][63:0], link_mask_memory[index]));
        index++;
      end
    end
    rx_gap = 0;
    $display("[%0.3f ns] %0d request words answered as expected", $realtime, LINK_REQUEST_WORDS);

    // Capture: busy while it runs, then both buffers hold the same pairs
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    wait_ns(300.0);
    reg_write(COMMAND, START_CAPTURE);
    read_words(CAPTURE_A, 1, data_a, ALLOW_BUSY);
    status_read(status);
    compared_flags++;
    if (!status[3])
      fail("STATUS does not show the capture running");
    reg_write(COMMAND, START_CAPTURE);
    wait_ns(1200.0);
    status_read(status);
    compared_flags++;
    if (status[3])
      fail("the capture still runs after 1,024 pairs");
    check_drop_seen(status, 1'b0, "no integration dropped yet");
    read_words(CAPTURE_A, 256, data_a);
    read_words(CAPTURE_B, 256, data_b);
    if (data_a.size() == 256 && data_b.size() == 256)
      check_capture(data_a, data_b);

    // Back-pressure: slow readout drops integrations and counts them
    standard_strobe(nominal);
    ep = new_epoch("back-pressure", TABLE_BASE_FIRST, strobe_time);
    tready_low = 65;
    last_stamp = -8;
    for (int i = 0; i < 3; i++) begin
      next_spectrum(arrival, spectrum_wait(8) + 4.0 * SPECTRUM_WORDS * link_period);
      if (i == 0) begin
        ep.sample_stamp = int'(words[1][31:16]);
        ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
        void'(stamp_window(ep.sample_stamp, nominal));
      end
      ep.next_stamp = longint'(words[1][63:32]);
      e = full_expectation(ep);
      e.dropped = int'((ep.next_stamp - last_stamp) / 8 - 1);
      compared_fields++;
      if (ep.next_stamp % 8 != 0)
        fail("frame stamp not on an integration boundary");
      check(ep.name, e);
      last_stamp = ep.next_stamp;
    end
    compared_fields++;
    if (last_stamp < 24)
      fail("no integration was dropped under back-pressure");
    tready_low = 0;

    // Weight write while a swap is pending
    reg_write(COMMAND, SWAP);
    status_read(status);
    compared_flags++;
    if (!status[2])
      fail("STATUS does not show the swap pending during an integration");
    check_drop_seen(status, 1'b1, "full closes dropped under back-pressure");
    write_words(WEIGHT_BASE + 3, '{64'h1234}, ALLOW_BUSY);
    stop_scan();
    wait_ns(3000.0);
    while (spectrum_fifo.size() >= SPECTRUM_WORDS) begin
      next_spectrum(arrival, 100.0);
      e = full_expectation(ep);
      e.frames = -1;
      e.frame_stamp = -1;
      e.short_flag = -1;
      e.dropped = -1;
      check({ep.name, ", rest of the scan"}, e);
    end
    status_read(status);
    compared_flags++;
    if (status[2])
      fail("the swap still pends after the scan end");
    begin
      logic [63:0] data [$];
      read_words(WEIGHT_BASE + 3, 1, data);
      compared_words += data.size();
      if (data.size() == 1 && data[0] != weight_memory[WEIGHTS_FIRST * 256 + 3])
        fail("the busy weight write changed the table");
    end

    // Core resources while the core is in reset
    core_rst_n = 1'b0;
    wait_ns(20.0);
    reg_read(STATUS, status, ALLOW_NOT_READY);
    read_words(WEIGHT_BASE, 1, data_a, ALLOW_NOT_READY);
    read_words(CAPTURE_B, 1, data_a, ALLOW_NOT_READY);
    reg_write(COMMAND, SWAP, ALLOW_NOT_READY);
    reg_write(COEF_B, 32'h5, ALLOW_NOT_READY);
    expect_register(INTEG_LENGTH, 8, 32'hFFFF_FFFF);
    @(negedge core_clk) core_rst_n = 1'b1;
    expect_register_when_ready(COEF_B, 32'd0);
    expect_drop_seen(1'b0, "after a core reset");
  endtask

  // STROBES
  task automatic run_strobe();
    realtime arrival;
    epoch_t ep;
    epoch_t earlier;
    expectation_t e;
    longint frame;
    int offset;
    int started;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    reg_write(INTEG_LENGTH, 3);

    // Strobe in idle: frames count from it, the integration opens with the first frame of samples
    strobe_at($realtime + 20.0);
    ep = new_epoch("strobe in idle", TABLE_BASE_FIRST, strobe_time);
    wait_ns(400.0);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    next_spectrum(arrival, spectrum_wait(16));
    ep.next_stamp = longint'(words[1][63:32]);
    e = full_expectation(ep);
    e.sample_stamp = 0;
    check(ep.name, e);
    ep.alignment = last_alignment;
    compared_fields++;
    if (frame_start(ep.strobe, ep.next_stamp) < adc_first_edge[0] + 34.0 * core_period
        || frame_start(ep.strobe, ep.next_stamp - 1)
           > adc_first_edge[0] + (NOMINAL_DELAY + CANDIDATE_FIRST + CANDIDATES) * core_period)
      fail($sformatf("strobe in idle: frame %0d is not the first frame of samples", ep.next_stamp));
    $display("  strobe in idle: sample stamp %0d, first frame %0d", words[1][31:16], ep.next_stamp);
    ep.next_stamp += ep.length;

    // Strobe in mid-frame 7 frames into an integration: the cut frame is discarded, the 7 before are sent
    earlier = ep;
    restrobe("strobe in mid-frame", TABLE_BASE_FIRST, ep, 7);
    ep.alignment = (earlier.alignment + int'($floor((ep.strobe - frame_start(earlier.strobe, earlier.next_stamp))
                                                    / core_period + 0.001)) + STROBE_LATENCY) % PATTERN_PAIRS;
    take_cut_and_first(earlier, ep);
    expect_drop_seen(1'b0, "integration cut by a strobe and sent");

    // Strobe 2 frames into an integration: the cut integration closes while the last spectrum is sent,
    // so it is dropped and the next header counts it
    earlier = ep;
    restrobe("strobe soon after a close", TABLE_BASE_FIRST, ep, 2);
    take_cut_and_first(earlier, ep);
    expect_drop_seen(1'b1, "short close while the last spectrum is sent");
    reg_write(COMMAND, CLEAR_ALARMS);
    expect_drop_seen(1'b0, "cleared with the alarms");
    take_full(ep, 2 * ep.length);
    expect_drop_seen(1'b0, "full closes sent after the clear");

    // Strobe 3 us before the data. The data path stops after four frames and counts none until the data wakes
    // it, and that frame holds zeros until the FIFOs fill, so the first frame of samples is frame 5.
    end_epoch(ep, 7);
    wait_ns(1500.0);
    strobe_at($realtime + 20.0);
    ep = new_epoch("strobe 3 us before the data", TABLE_BASE_FIRST, strobe_time);
    wait_ns(3000.0);
    started = spectra_started;
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    ep.next_stamp = 5;
    ep.sample_stamp = 0;

    // The data stops as the first spectrum leaves, so the second integration closes 2 or 3 frames after the
    // first and is dropped
    wait (spectra_started != started);
    stop_scan();
    next_spectrum(arrival, spectrum_wait(16));
    check(ep.name, full_expectation(ep));
    drops_due++;

    // Strobe while the FIFOs fill
    wait_ns(1500.0);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    strobe_at(adc_first_edge[0] + 10.0 * core_period);
    ep = new_epoch("strobe while the FIFOs fill", TABLE_BASE_FIRST, strobe_time);
    next_spectrum(arrival, spectrum_wait(16));
    ep.next_stamp = 1;
    e = full_expectation(ep);
    e.sample_stamp = 0;
    check(ep.name, e);
    ep.alignment = last_alignment;
    $display("  strobe while the FIFOs fill: sample stamp %0d", words[1][31:16]);
    ep.next_stamp += ep.length;

    // New data during the flush, integrated only after the next strobe
    stop_in_frame(ep, 7, frame, offset);
    wait_ns(300.0);
    start_scan(SOURCE_PATTERN, PATTERN_OTHER, FOREVER);
    take_short(ep, frame, offset);
    expect_no_spectrum(2000.0);
    open_epoch("new data in the flush", TABLE_OTHER_FIRST, ep);
    end_epoch(ep, 7);
    drop_seen_cases();
  endtask

  // DROP SEEN
  // A strobe 3 frames after a spectrum is sent closes the integration while that spectrum is read out. Each
  // strobe is placed so that this drop falls offset cycles before a COMMAND write clears the alarms, as for the
  // aimed clear of bit 11. The drop comes in the cycle in which the strobe's frame reaches the integrator,
  // DATAPATH_DELAY cycles after its start.
  task automatic drop_seen_cases();
    epoch_t ep;

    wait_ns(1500.0);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("aimed clears", TABLE_BASE_FIRST, ep);
    aimed_drop(ep, -1, "clear a cycle before the drop");
    aimed_drop(ep, 0, "clear in the cycle of the drop");
    aimed_drop(ep, 1, "clear a cycle after the drop");
    end_epoch(ep, 7);
  endtask

  task automatic aimed_drop(inout epoch_t ep, input int offset, input string name);
    epoch_t earlier = ep;
    epoch_t sent;
    realtime earliest;
    int lead = STROBE_LATENCY + DATAPATH_DELAY;
    int aim;
    realtime offer;
    realtime clear;
    realtime drop;
    logic [63:0] response [$];
    logic [7:0] tag;

    // A cut of 7 frames, sent, then a strobe in its epoch's frame 3
    restrobe({name, ", cut sent"}, TABLE_BASE_FIRST, ep, 7);
    sent = ep;
    earliest = frame_start(sent.strobe, 3) + 100.0 * core_period;
    aim_offer(earliest + (lead - 64) * core_period, earliest, lead, offset, 1'b0, 1'b0, offer, aim);
    clear = clear_edge(offer);
    strobe_at(clear - (aim + lead) * core_period);
    ep = new_epoch(name, TABLE_BASE_FIRST, strobe_time);
    ep.sample_stamp = (sent.sample_stamp + int'($floor((strobe_time - sent.strobe) / core_period + 0.001))) % 32768;
    ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
    drop = close_edge(ep.strobe, 0);
    if (drop + aim * core_period > clear + 0.0005 || drop + aim * core_period < clear - 0.0005)
      fail($sformatf("%s: strobe at %0.3f ns does not put the drop at the aimed edge", name, strobe_time));

    // COMMAND write, then a STATUS read, from the falling link edge before the aimed one. Both answers wait
    // behind the spectrum in readout.
    if ($realtime > offer - 0.5 * link_period) begin
      fail($sformatf("%s: the strobe came too late to aim the write", name));
      return;
    end
    wait_until(offer - 0.5 * link_period);
    tag = 8'(tag_counter);
    tag_counter += 2;
    rx_fifo.push_back({1'b0, 8'h01, tag, 7'd0, 9'd1, COMMAND});
    rx_fifo.push_back({1'b1, 64'(CLEAR_ALARMS)});
    rx_fifo.push_back({1'b1, 8'h02, tag + 8'd1, 7'd0, 9'd1, STATUS});
    $display("[%0.3f ns] %s: drop at %0.3f ns, alarms cleared at %0.3f ns", $realtime, name, drop, clear);
    next_response(response, 4000.0);
    compared_fields += 2;
    if (response.size() != 1 || response[0][63:40] != {8'h81, tag, OK})
      fail($sformatf("%s: COMMAND write answered %h", name, response[0]));
    next_response(response, 4000.0);
    if (response.size() != 2 || response[0][63:40] != {8'h82, tag + 8'd1, OK})
      fail($sformatf("%s: STATUS read answered %h", name, response[0]));
    else begin
      $display("  %s: STATUS %h", name, response[1][31:0]);
      check_drop_seen(response[1][31:0], offset <= 0, name);
    end

    // The cut spectrum, then the first integration after the strobe, which counts the drop
    take_cut(earlier, sent);
    take_cut_and_first(sent, ep);
  endtask

  // DROPPED COUNT SATURATED
  // This run takes about 17 ms of simulated time, far beyond the budget of the sign-off runs, so it is run on its
  // own. The link holds a spectrum in readout while a strobe every frame closes an integration of one frame, until
  // the dropped count has saturated. The alarms are then cleared and one more integration is dropped. The reply
  // FIFO holds only the write's answer while the link is held, so STATUS is read once the spectrum has left.
  localparam int SATURATED = 65535;

  task automatic run_drop_count();
    realtime arrival;
    epoch_t ep;
    expectation_t e;
    logic [63:0] response [$];
    logic [7:0] tag;
    int started;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("dropped count", TABLE_BASE_FIRST, ep);
    expect_drop_seen(1'b0, "before the drops");

    // The next spectrum stays in readout
    started = spectra_started;
    wait (spectra_started != started);
    tready_low = 100;
    for (int i = 0; i < SATURATED; i++)
      strobe_at(strobe_time + 256.0 * core_period);

    // Clear once the last of these drops has come, then drop one more at the saturated count
    wait_ns(1000.0);
    tag = 8'(tag_counter++);
    rx_fifo.push_back({1'b0, 8'h01, tag, 7'd0, 9'd1, COMMAND});
    rx_fifo.push_back({1'b1, 64'(CLEAR_ALARMS)});
    wait_ns(300.0);
    strobe_at($realtime);
    wait_ns(1000.0);
    tready_low = 0;

    // The held spectrum, the write's answer, then the first spectrum sent, which counts the saturated drops
    next_spectrum(arrival, spectrum_wait(16));
    check({ep.name, ", spectrum held in readout"}, full_expectation(ep));
    next_response(response, 4000.0);
    compared_fields++;
    if (response.size() != 1 || response[0][63:40] != {8'h81, tag, OK})
      fail($sformatf("COMMAND write answered %h", response[0]));
    next_spectrum(arrival, spectrum_wait(16));
    e = pattern_spectrum(TABLE_BASE_FIRST);
    e.frames = 8;
    e.dropped = SATURATED;
    check({ep.name, ", first spectrum sent after the drops"}, e);
    expect_drop_seen(1'b1, "a drop at the saturated count, after the clear");
    reg_write(COMMAND, CLEAR_ALARMS);
    expect_drop_seen(1'b0, "cleared after the saturated count is sent");

    // The rest of the scan
    stop_scan();
    wait_ns(4000.0);
    while (spectrum_fifo.size() >= SPECTRUM_WORDS) begin
      next_spectrum(arrival, 100.0);
      e = pattern_spectrum(TABLE_BASE_FIRST);
      e.short_flag = -1;
      e.dropped = -1;
      check({ep.name, ", rest of the scan"}, e);
    end
  endtask

  // SWAP AND COEFFICIENTS
  // Link cycles that an integration leaves for responses between two spectra
  function automatic int response_room(int frames);
    return int'((frames * 256.0 * core_period - SPECTRUM_WORDS * link_period) / link_period);
  endfunction

  task automatic run_swap_coef();
    logic [31:0] status;
    epoch_t ep;
    epoch_t earlier;
    longint frame;
    int swap_length;

    setup(BASE_CONFIG, WEIGHTS_FIRST);
    load_weights(WEIGHTS_SECOND);

    // Coefficients written with the estimators off hold and reach the correction
    reg_write(COEF_A, COEF_CONFIG[9]);
    reg_write(COEF_B, COEF_CONFIG[10]);
    expect_register(COEF_A, COEF_CONFIG[9], 32'hFFFF_FFFF);
    expect_register(COEF_B, COEF_CONFIG[10], 32'hFFFF_FFFF);
    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
    open_epoch("coefficients written", TABLE_BASE_FIRST_COEF, ep);

    // Cleared in the second integration, which is then checked for its header only
    begin
      logic [63:0] data [$];
      data.push_back(64'd0);
      data.push_back(64'd0);
      write_words(COEF_A, data);
    end
    frame = longint'($floor(($realtime - frame_start(ep.strobe, 0)) / (256.0 * core_period)));
    ep.table_index = -1;
    take_full(ep, ep.length * (frame / ep.length + 1));
    ep.table_index = TABLE_BASE_FIRST;

    // The four requests of the swap case must fit between two spectra. They do in the 62 link cycles that an
    // 8-frame integration leaves at 1.0 GHz but not in the 33 at 1.1 GHz, where the case runs on 16-frame ones.
    swap_length = response_room(8) >= 48 ? 8 : 16;
    if (swap_length != 8)
      reg_write(INTEG_LENGTH, swap_length);
    earlier = ep;
    restrobe("coefficients cleared", TABLE_BASE_FIRST, ep, 7);
    ep.length = swap_length;
    take_cut_and_first(earlier, ep);

    // Swap five frames into an integration, which the integrator, some 570 cycles behind, is then well into:
    // pending, weight writes busy, a second swap changes nothing
    frame = frame_ahead(ep, 50.0, 5);
    wait_until(frame_start(ep.strobe, frame));
    reg_write(COMMAND, SWAP);
    status_read(status);
    compared_flags++;
    if (!status[2])
      fail("the swap does not pend during an integration");
    write_words(WEIGHT_BASE + 5, '{64'h0BAD_0BAD_0BAD_0BAD}, ALLOW_BUSY);
    reg_write(COMMAND, SWAP);
    take_full(ep, frame + ep.length - 5);
    ep.table_index = TABLE_BASE_SECOND;

    // Length and shift written in an open integration act from the next one. The write follows the last
    // spectrum out, so that no spectrum holds back its response, and must be answered well before the next
    // integration's first frame reaches the integrator, about 570 cycles after it enters the data path.
    write_words(INTEG_LENGTH, '{64'(2 * swap_length), 64'd2});
    compared_fields++;
    if ($realtime > frame_start(ep.strobe, ep.next_stamp + ep.length) + 400.0 * core_period)
      fail("the settings write was answered too close to the end of the integration it was made in");
    take_full(ep, ep.next_stamp + ep.length);
    ep.length = 2 * swap_length;
    ep.shift = 2;
    take_full(ep, ep.next_stamp + ep.length);
    status_read(status);
    compared_flags++;
    if (status[2])
      fail("the swap still pends after the integration boundary");
    end_epoch(ep, 7);

    // A table read runs for 257 link cycles, so it waits for the scan end
    check_weights(WEIGHTS_FIRST, "window after the pending swap");

    // ESTIMATORS
    // A late, slow sub-ADC 1 on IF-A and an early, fast one on IF-B: each coefficient must be inside the range
    // that the model's loop holds once settled
    configure(ESTIMATOR_CONFIG);
    start_scan(SOURCE_ESTIMATOR, 0, ESTIMATOR_WORDS);
    wait_until(adc_first_edge[0] + (ESTIMATOR_SETTLED + 1500.0) * core_period);
    check_coefficients("mismatched sub-ADCs");
    wait (!adc_active[0] && !adc_active[1]);

    // The largest step drives each coefficient to an end of its range, where it saturates
    wait_ns(1500.0);
    begin
      logic [63:0] data [$];
      data.push_back(64'hFFFF);
      data.push_back(64'd0);
      write_words(CONFIG_ADDRESS[7], data);
    end
    start_scan(SOURCE_ESTIMATOR, 0, ESTIMATOR_WORDS);
    wait_ns(1500.0);
    for (int i = 0; i < 2; i++) begin
      logic [31:0] value;
      reg_read(i == 0 ? COEF_A : COEF_B, value);
      compared_fields += 2;
      if ((value[15:0] != 16'h7FFF && value[15:0] != 16'h8000) || (value[31:16] != 16'h7FFF && value[31:16] != 16'h8000))
        fail($sformatf("coefficients %h with the largest step are not at the ends of their range", value));
    end
    stop_scan();

    // A tone at fs/4 moves neither coefficient, even with no threshold. The estimators start disabled, which
    // clears the steps left due at the last scan's end, and are enabled once the data path runs.
    wait_ns(1500.0);
    begin
      logic [63:0] data [$];
      data.push_back(64'd0);
      data.push_back(64'h1000);
      write_words(CONFIG_ADDRESS[6], data);
      data.delete();
      data.push_back(64'd0);
      data.push_back(64'd0);
      write_words(COEF_A, data);
    end
    start_scan(SOURCE_PATTERN, PATTERN_QUARTER, FOREVER);
    wait_ns(300.0);
    reg_write(CONFIG_ADDRESS[6], 32'hF);
    wait_ns(2500.0);
    expect_register(COEF_A, 32'd0, 32'hFFFF_FFFF);
    expect_register(COEF_B, 32'd0, 32'hFFFF_FFFF);
    stop_scan();
  endtask

  task automatic check_coefficients(input string name);
    logic [31:0] value;
    int coefficient;
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0)
        reg_read(i == 0 ? COEF_A : COEF_B, value);
      coefficient = i % 2 == 0 ? int'(signed'(value[15:0])) : int'(signed'(value[31:16]));
      compared_fields++;
      if (coefficient < ESTIMATOR_BOUNDS[2 * i] || coefficient > ESTIMATOR_BOUNDS[2 * i + 1])
        fail($sformatf("%s: %s %s coefficient %0d outside %0d .. %0d", name, i < 2 ? "IF-A" : "IF-B",
                       i % 2 == 0 ? "bandwidth" : "skew", coefficient, ESTIMATOR_BOUNDS[2 * i],
                       ESTIMATOR_BOUNDS[2 * i + 1]));
      else if (i % 2 == 1)
        $display("  %s: %s coefficients %0d and %0d", name, i < 2 ? "IF-A" : "IF-B",
                 int'(signed'(value[15:0])), int'(signed'(value[31:16])));
    end
  endtask

  // RUN SELECTION
  // Each run is a process of its own, which keeps the compiled processes small
  int selected = -1;

  initial begin
    wait (selected == 0);
    run_workload();
    finish_run();
  end

  initial begin
    wait (selected == 1);
    run_idle();
    finish_run();
  end

  initial begin
    wait (selected == 2);
    run_reset_core();
    finish_run();
  end

  initial begin
    wait (selected == 3);
    run_reset_adc();
    finish_run();
  end

  initial begin
    wait (selected == 4);
    run_reset_link();
    finish_run();
  end

  initial begin
    wait (selected == 5);
    run_clock_slip();
    finish_run();
  end

  initial begin
    wait (selected == 6);
    run_scan_end();
    finish_run();
  end

  initial begin
    wait (selected == 7);
    run_tables();
    finish_run();
  end

  initial begin
    wait (selected == 8);
    run_saturation();
    finish_run();
  end

  initial begin
    wait (selected == 9);
    run_link_errors();
    finish_run();
  end

  initial begin
    wait (selected == 10);
    run_strobe();
    finish_run();
  end

  initial begin
    wait (selected == 11);
    run_swap_coef();
    finish_run();
  end

  initial begin
    wait (selected == 12);
    run_drop_count();
    finish_run();
  end

  initial begin
    string test;
    real limit_ns;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    start_clocks();

    limit_ns = test == "idle" ? 10000.0 : test == "saturation" ? 200000.0 : test == "strobe" ? 120000.0
               : test == "drop_count" ? 20.0e6 : 80000.0;
    fork
      begin
        #(limit_ns);
        abort($sformatf("watchdog: run %s still going at %0.0f ns", test, limit_ns));
      end
    join_none

    $display("run %s, core_clk period %0.3f ns", test, core_period);
    #0;
    if (!cases_loaded())
      abort({"the case files in ", `CASE_FOLDER, " did not load or do not match cases.svh"});
    power_up();
    case (test)
      "workload": selected = 0;
      "idle": selected = 1;
      "reset_core": selected = 2;
      "reset_adc": selected = 3;
      "reset_link": selected = 4;
      "clock_slip": selected = 5;
      "scan_end": selected = 6;
      "tables": selected = 7;
      "saturation": selected = 8;
      "link_errors": selected = 9;
      "strobe": selected = 10;
      "swap_coef": selected = 11;
      "drop_count": selected = 12;
      default: abort($sformatf("unknown run %s", test));
    endcase
  end

endmodule
