diff -ruN a/tb/dbe_slice_tb.sv b/tb/dbe_slice_tb.sv
--- a/tb/dbe_slice_tb.sv
+++ b/tb/dbe_slice_tb.sv
@@ -39,6 +39,7 @@
   localparam int CAPTURE_BUSY = 1 << 3;
   localparam int INTEGRATING = 1 << 4;
   localparam int ALARMS = 32'h700;
+  localparam int OVERFLOW_SEEN = 1 << 11;
 
   localparam int FLAG_ALARM = 1 << 0;
   localparam int FLAG_SHORT = 1 << 1;
@@ -75,6 +76,11 @@
   dbe_slice dut (.*);
 
   // CASES
+  // The folder of the case files is named from the folder that the runs start in
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/bench"
+`endif
+
   logic [63:0] pattern_memory [PATTERNS * PATTERN_WORDS];
   logic [63:0] weight_memory [WEIGHT_SETS * 256];
   logic [63:0] table_memory [TABLES * TABLE_WORDS];
@@ -86,15 +92,15 @@
   logic [63:0] link_mask_memory [LINK_RESPONSE_WORDS];
 
   initial begin
-    $readmemh("tests/cases/bench/patterns.hex", pattern_memory);
-    $readmemh("tests/cases/bench/weights.hex", weight_memory);
-    $readmemh("tests/cases/bench/tables.hex", table_memory);
-    $readmemh("tests/cases/bench/rich_adc.hex", rich_adc_memory);
-    $readmemh("tests/cases/bench/rich_spectra.hex", rich_spectrum_memory);
-    $readmemh("tests/cases/bench/estimator_adc.hex", estimator_adc_memory);
-    $readmemh("tests/cases/bench/link_requests.hex", link_request_memory);
-    $readmemh("tests/cases/bench/link_responses.hex", link_response_memory);
-    $readmemh("tests/cases/bench/link_masks.hex", link_mask_memory);
+    $readmemh({`CASE_FOLDER, "/patterns.hex"}, pattern_memory);
+    $readmemh({`CASE_FOLDER, "/weights.hex"}, weight_memory);
+    $readmemh({`CASE_FOLDER, "/tables.hex"}, table_memory);
+    $readmemh({`CASE_FOLDER, "/rich_adc.hex"}, rich_adc_memory);
+    $readmemh({`CASE_FOLDER, "/rich_spectra.hex"}, rich_spectrum_memory);
+    $readmemh({`CASE_FOLDER, "/estimator_adc.hex"}, estimator_adc_memory);
+    $readmemh({`CASE_FOLDER, "/link_requests.hex"}, link_request_memory);
+    $readmemh({`CASE_FOLDER, "/link_responses.hex"}, link_response_memory);
+    $readmemh({`CASE_FOLDER, "/link_masks.hex"}, link_mask_memory);
   end
 
   // A case file that did not load, or does not belong to cases.svh, stops the run
@@ -571,6 +577,8 @@
   endfunction
 
   // Workload spectra, chosen among the candidate sample stamps
+  int rich_candidate = -1;
+
   function automatic void check_rich(int index, int nominal);
     int stamp = int'(words[1][31:16]);
     int candidate = stamp - nominal - CANDIDATE_FIRST;
@@ -581,6 +589,7 @@
                      nominal + CANDIDATE_FIRST, nominal + CANDIDATE_FIRST + CANDIDATES - 1));
       return;
     end
+    rich_candidate = candidate;
     base = (candidate * RICH_SPECTRA + index) * SPECTRUM_WORDS;
     if (words[0][51] != rich_spectrum_memory[base][51])
       fail($sformatf("workload spectrum %0d: overflow flag %0d, %0d expected", index, words[0][51],
@@ -782,6 +791,20 @@
     $display("[%0.3f ns] STATUS %h", $realtime, value);
   endtask
 
+  // Bit 11 of a STATUS value, and the unused bits, which read 0
+  function automatic void check_overflow_seen(input logic [31:0] status, input bit expected, input string name);
+    if (status[11] !== expected)
+      fail($sformatf("%s: STATUS bit 11 is %b, %0d expected", name, status[11], expected));
+    if (status[31:12] != 20'd0 || status[7:5] != 3'd0)
+      fail($sformatf("%s: STATUS %h sets an unused bit", name, status));
+  endfunction
+
+  task automatic expect_overflow_seen(input bit expected, input string name);
+    logic [31:0] status;
+    status_read(status);
+    check_overflow_seen(status, expected, name);
+  endtask
+
   // SETUP
   task automatic configure(input logic [31:0] values [11]);
     logic [63:0] data [$];
@@ -1037,6 +1060,9 @@
   endtask
 
   // WORKLOAD
+  logic [31:0] workload_status;
+  bit          workload_status_read = 1'b0;
+
   task automatic run_workload();
     realtime arrival [RICH_SPECTRA];
     int nominal;
@@ -1050,6 +1076,17 @@
       abort($sformatf("bench timing gives a nominal stamp of %0d, the cases assume %0d", nominal, RICH_NOMINAL));
     $display("FIGURE workload_start_ns %0d", int'(strobe_time));
 
+    // STATUS is read once the last full spectrum has started to leave, which ends the steady stretch, and before
+    // the header of the short spectrum is formed
+    fork
+      begin
+        wait (spectra_started == RICH_SPECTRA - 1);
+        @(negedge link_clk);
+        status_read(workload_status);
+        workload_status_read = 1'b1;
+      end
+    join_none
+
     for (int i = 0; i < RICH_SPECTRA; i++) begin
       next_spectrum(arrival[i], 6000.0);
       check_rich(i, nominal);
@@ -1061,10 +1098,14 @@
     if (arrival[RICH_SPECTRA - 1] < adc_stop_time[0])
       fail("the short spectrum left before the data stopped");
 
+    wait (workload_status_read);
+    check_overflow_seen(workload_status, RICH_OVERFLOW_SEEN[rich_candidate][RICH_SPECTRA - 2],
+                        "workload, after the full spectra");
     wait_ns(1500.0);
     status_read(status);
     if (status & (RUNNING | INTEGRATING | ALARMS))
       fail("the data path still runs, integrates or shows an alarm after the scan");
+    check_overflow_seen(status, RICH_OVERFLOW_SEEN[rich_candidate][RICH_SPECTRA - 1], "workload, after the scan");
   endtask
 
   // IDLE
@@ -1082,7 +1123,7 @@
     monitor_quiet = 1'b0;
     expect_register(ID, 32'hDBE5_0100, 32'hFFFF_FFFF);
     status_read(status);
-    if (status & (RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | ALARMS))
+    if (status & (RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | ALARMS | OVERFLOW_SEEN))
       fail("STATUS shows activity in idle");
     expect_register(INTEG_LENGTH, 1024, 32'hFFFF_FFFF);
     expect_no_spectrum(200.0);
@@ -1252,7 +1293,7 @@
       fail($sformatf("%s: streams not aligned after the realignment", name));
     reg_write(COMMAND, CLEAR_ALARMS);
     status_read(status);
-    if (status & ALARMS)
+    if (status & (ALARMS | OVERFLOW_SEEN))
       fail($sformatf("%s: alarms not cleared", name));
   endtask
 
@@ -1409,7 +1450,7 @@
     restrobe("clock slip, locked again", TABLE_BASE_FIRST, ep, 7);
     take_cut_and_first(earlier, ep);
     status_read(status);
-    if (status & ALARMS)
+    if (status & (ALARMS | OVERFLOW_SEEN))
       fail("alarm raised with locked clocks");
     end_epoch(ep, 7);
   endtask
@@ -1517,6 +1558,7 @@
     if (words[0][51])
       fail("strong tone, shift 5: overflow flag");
     end_epoch(ep, 7);
+    expect_overflow_seen(1'b0, "strong tone, spectra clipped without the overflow flag");
 
     // IF-B alone at a gain of 3 clips its corrected samples, and nothing else saturates. These two scans stop a
     // frame or two into their third integration, which is dropped and counted in the next header. Their last
@@ -1540,8 +1582,11 @@
     end_epoch(ep, 1);
 
     // Full-scale tones at a gain of 3 and weights near 2 clip the corrected samples, both sums and both
-    // accumulators
+    // accumulators. Their first spectrum sets STATUS bit 11, which the two cases before set too and which is
+    // cleared before it.
     wait_ns(1000.0);
+    reg_write(COMMAND, CLEAR_ALARMS);
+    expect_overflow_seen(1'b0, "cleared before the full-scale case");
     configure(CLIP_CONFIG);
     load_weights(WEIGHTS_LARGE);
     reg_write(COMMAND, SWAP);
@@ -1551,6 +1596,7 @@
       fail("full scale at a gain of 3: the accumulators did not clip");
     if (!words[0][51])
       fail("full scale at a gain of 3: no overflow flag");
+    expect_overflow_seen(1'b1, "full scale at a gain of 3");
 
     // Which twiddle products and sums clip depends on the alignment, so strobes move it through the few that
     // the model finds to reach every such place. Each integration is cut after 7 frames by the next strobe, and
@@ -1568,6 +1614,160 @@
     end
     ep = chain[chain.size() - 1];
     end_epoch(ep, 7);
+    overflow_seen_cases();
+  endtask
+
+  // OVERFLOW SEEN
+  task automatic overflow_seen_cases();
+    logic [63:0] data [$];
+    epoch_t ep;
+    epoch_t earlier;
+    epoch_t dropped;
+    int drop_alignment = -1;
+    int clean_alignment = -1;
+
+    // Clean spectra leave bit 11 set, and the clear of the alarms clears it
+    wait_ns(1500.0);
+    configure(BASE_CONFIG);
+    load_weights(WEIGHTS_FIRST);
+    reg_write(COMMAND, SWAP);
+    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
+    open_epoch("clean spectra after the overflow", TABLE_BASE_FIRST, ep);
+    take_full(ep, 2 * ep.length);
+    expect_overflow_seen(1'b1, "after two clean spectra");
+    reg_write(COMMAND, CLEAR_ALARMS);
+    expect_overflow_seen(1'b0, "cleared with the alarms");
+    end_epoch(ep, 7);
+    expect_overflow_seen(1'b0, "clean spectra after the clear");
+
+    // An integration whose frames saturate separation sums, dropped because it closes too soon after the last
+    // spectrum, forms no header and leaves bit 11 clear. The model gives the alignments of the strong tone
+    // with and without the overflow flag.
+    for (int a = PATTERN_PAIRS - 1; a >= 0; a--)
+      if (TABLE_OVERFLOW[TABLE_STRONG_RICH][a])
+        drop_alignment = a;
+      else
+        clean_alignment = a;
+    if (drop_alignment < 0 || clean_alignment < 0)
+      abort("the strong tone with the workload's weights needs alignments with and without the overflow flag");
+    wait_ns(1500.0);
+    load_weights(WEIGHTS_RICH);
+    reg_write(COMMAND, SWAP);
+    start_scan(SOURCE_PATTERN, PATTERN_STRONG, FOREVER);
+    open_epoch("strong tone, sums saturated", TABLE_STRONG_RICH, ep);
+    earlier = ep;
+    restrobe("strong tone, clean alignment", TABLE_STRONG_RICH, ep, 7, 1'b0, clean_alignment);
+    take_cut_and_first(earlier, ep);
+    reg_write(COMMAND, CLEAR_ALARMS);
+    earlier = ep;
+    restrobe("strong tone, saturating alignment", TABLE_STRONG_RICH, ep, 2, 1'b0, drop_alignment);
+    dropped = ep;
+    restrobe("strong tone, clean alignment again", TABLE_STRONG_RICH, ep, 3, 1'b0, clean_alignment);
+    take_cut(earlier, dropped);
+    take_cut_and_first(dropped, ep);
+    expect_overflow_seen(1'b0, "dropped integration with the overflow flag");
+    end_epoch(ep, 7);
+
+    // Every full-scale spectrum carries the flag. After a clear, a STATUS read in the cycle in which a header is
+    // formed still reads bit 11 clear. A clear a cycle before that cycle, in it and a cycle after it leave bit 11
+    // set, set and clear, which shows that the middle one met the header.
+    wait_ns(1500.0);
+    configure(CLIP_CONFIG);
+    load_weights(WEIGHTS_LARGE);
+    reg_write(COMMAND, SWAP);
+    start_scan(SOURCE_PATTERN, PATTERN_FULL, FOREVER);
+    open_epoch("full scale, aimed clears", TABLE_FULL_LARGE, ep);
+    aimed_clear(ep, -READ_DELAY, "full scale, STATUS read in the cycle of the header");
+    aimed_clear(ep, -1, "full scale, clear a cycle before the header");
+    aimed_clear(ep, 0, "full scale, clear in the cycle of the header");
+    aimed_clear(ep, 1, "full scale, clear a cycle after the header");
+    end_epoch(ep, 7);
+    expect_overflow_seen(1'b1, "full scale, after the scan");
+
+    // A core reset clears it
+    @(posedge core_clk);
+    #(0.3 * core_period) core_rst_n = 1'b0;
+    wait_ns(20.0);
+    @(negedge core_clk) core_rst_n = 1'b1;
+    for (int i = 0; i < 20 && data.size() == 0; i++) begin
+      read_words(STATUS, 1, data, ALLOW_OK | ALLOW_NOT_READY);
+      if (data.size() == 0)
+        wait_ns(20.0);
+    end
+    if (data.size() == 0)
+      fail("STATUS still not ready after the core reset");
+    else
+      check_overflow_seen(data[0][31:0], 1'b0, "after a core reset");
+  endtask
+
+  // AIMED CLEAR
+  // The link and core clocks meet in the same way every 32 ns. A COMMAND write whose header is offered at a link
+  // edge LINK_AIM_NS past a multiple of 32 ns clears the alarms at the core edge CLEAR_DELAY_NS after that link
+  // edge, and a STATUS read offered right after the write samples the register READ_DELAY core edges later. A
+  // full close forms its header at the core edge HEADER_DELAY_NS after the start of the frame that follows its
+  // last one. These hold for core and link periods of 1 ns and 6.4 ns.
+  localparam real LINK_AIM_NS = 0.7;
+  localparam real CLEAR_DELAY_NS = 29.8;
+  localparam int READ_DELAY = 32;
+  localparam real HEADER_DELAY_NS = 554.0;
+
+  // A strobe 7 frames into an integration of ep, placed so that the first integration after it forms its header
+  // at the core edge offset cycles before a COMMAND write clears the alarms, and a STATUS read after the clear.
+  // Bit 11 must read set when the clear comes no later than the header and the read after it.
+  task automatic aimed_clear(inout epoch_t ep, input int offset, input string name);
+    epoch_t earlier = ep;
+    realtime earliest = frame_start(ep.strobe, frame_ahead(ep, 100.0, 7)) + 128.0 * core_period;
+    realtime lead = (STROBE_LATENCY + 256.0 * ep.length) * core_period + HEADER_DELAY_NS + offset;
+    realtime offer = LINK_AIM_NS + 32.0 * $ceil((earliest + lead - CLEAR_DELAY_NS - LINK_AIM_NS) / 32.0);
+    realtime header;
+    realtime arrival;
+    logic [63:0] response [$];
+    logic [7:0] tag;
+
+    if (core_period != 1.0 || link_period != 6.4) begin
+      fail("the aimed clear needs a core period of 1 ns and a link period of 6.4 ns");
+      return;
+    end
+
+    // Strobe
+    strobe_at(offer + CLEAR_DELAY_NS - lead);
+    ep = new_epoch(name, TABLE_FULL_LARGE, strobe_time);
+    ep.sample_stamp = (earlier.sample_stamp + int'($floor((strobe_time - earlier.strobe) / core_period + 0.001)))
+                      % 32768;
+    ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
+    header = frame_start(ep.strobe, ep.length) + HEADER_DELAY_NS;
+    if (header + offset != offer + CLEAR_DELAY_NS)
+      fail($sformatf("%s: strobe at %0.3f ns does not put the header at the aimed edge", name, strobe_time));
+    take_cut(earlier, ep);
+
+    // COMMAND write, then a STATUS read, from the falling link edge before the aimed one
+    if ($realtime > offer - 0.5 * link_period) begin
+      fail($sformatf("%s: the cut spectrum left too late to aim the write", name));
+      return;
+    end
+    wait_until(offer - 0.5 * link_period);
+    tag = 8'(tag_counter);
+    tag_counter += 2;
+    rx_fifo.push_back({1'b0, 8'h01, tag, 7'd0, 9'd1, COMMAND});
+    rx_fifo.push_back({1'b1, 64'(CLEAR_ALARMS)});
+    rx_fifo.push_back({1'b1, 8'h02, tag + 8'd1, 7'd0, 9'd1, STATUS});
+    $display("[%0.3f ns] %s: header formed at %0.3f ns, alarms cleared at %0.3f ns, STATUS sampled at %0.3f ns",
+             $realtime, name, header, offer + CLEAR_DELAY_NS, offer + CLEAR_DELAY_NS + READ_DELAY);
+    next_response(response, 4000.0);
+    if (response.size() != 1 || response[0][63:40] != {8'h81, tag, OK})
+      fail($sformatf("%s: COMMAND write answered %h", name, response[0]));
+    next_response(response, 4000.0);
+    if (response.size() != 2 || response[0][63:40] != {8'h82, tag + 8'd1, OK})
+      fail($sformatf("%s: STATUS read answered %h", name, response[0]));
+    else begin
+      $display("  %s: STATUS %h", name, response[1][31:0]);
+      check_overflow_seen(response[1][31:0], offset <= 0 && offset + READ_DELAY > 0, name);
+    end
+
+    // First integration after the strobe
+    next_spectrum(arrival, 8000.0);
+    check({name, ", first integration"}, full_expectation(ep));
+    ep.next_stamp = ep.length;
   endtask
 
   // LINK ERRORS AND BACK-PRESSURE
@@ -2020,7 +2220,7 @@
     void'($value$plusargs("period_ns=%f", core_period));
     start_clocks();
 
-    limit_ns = test == "idle" ? 10000.0 : 80000.0;
+    limit_ns = test == "idle" ? 10000.0 : test == "saturation" ? 200000.0 : 80000.0;
     fork
       begin
         #(limit_ns);
@@ -2031,7 +2231,7 @@
     $display("run %s, core_clk period %0.3f ns", test, core_period);
     #0;
     if (!cases_loaded())
-      abort("the case files in tests/cases/bench did not load or do not match cases.svh");
+      abort({"the case files in ", `CASE_FOLDER, " did not load or do not match cases.svh"});
     power_up();
     case (test)
       "workload": selected = 0;
