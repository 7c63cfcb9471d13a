diff -ruN a/tb/dbe_slice_tb.sv b/tb/dbe_slice_tb.sv
--- a/tb/dbe_slice_tb.sv
+++ b/tb/dbe_slice_tb.sv
@@ -40,6 +40,7 @@
   localparam int INTEGRATING = 1 << 4;
   localparam int ALARMS = 32'h700;
   localparam int OVERFLOW_SEEN = 1 << 11;
+  localparam int DROP_SEEN = 1 << 12;
 
   localparam int FLAG_ALARM = 1 << 0;
   localparam int FLAG_SHORT = 1 << 1;
@@ -795,10 +796,24 @@
   function automatic void check_overflow_seen(input logic [31:0] status, input bit expected, input string name);
     if (status[11] !== expected)
       fail($sformatf("%s: STATUS bit 11 is %b, %0d expected", name, status[11], expected));
-    if (status[31:12] != 20'd0 || status[7:5] != 3'd0)
+    if (status[31:13] != 19'd0 || status[7:5] != 3'd0)
       fail($sformatf("%s: STATUS %h sets an unused bit", name, status));
   endfunction
 
+  // Bit 12, set by every integration dropped since the last clear of the alarms or core reset
+  function automatic void check_drop_seen(input logic [31:0] status, input bit expected, input string name);
+    if (status[12] !== expected)
+      fail($sformatf("%s: STATUS bit 12 is %b, %0d expected", name, status[12], expected));
+    if (status[31:13] != 19'd0 || status[7:5] != 3'd0)
+      fail($sformatf("%s: STATUS %h sets an unused bit", name, status));
+  endfunction
+
+  task automatic expect_drop_seen(input bit expected, input string name);
+    logic [31:0] status;
+    status_read(status);
+    check_drop_seen(status, expected, name);
+  endtask
+
   task automatic expect_overflow_seen(input bit expected, input string name);
     logic [31:0] status;
     status_read(status);
@@ -1101,11 +1116,14 @@
     wait (workload_status_read);
     check_overflow_seen(workload_status, RICH_OVERFLOW_SEEN[rich_candidate][RICH_SPECTRA - 2],
                         "workload, after the full spectra");
+    check_drop_seen(workload_status, RICH_DROP_SEEN[rich_candidate][RICH_SPECTRA - 2],
+                    "workload, after the full spectra");
     wait_ns(1500.0);
     status_read(status);
     if (status & (RUNNING | INTEGRATING | ALARMS))
       fail("the data path still runs, integrates or shows an alarm after the scan");
     check_overflow_seen(status, RICH_OVERFLOW_SEEN[rich_candidate][RICH_SPECTRA - 1], "workload, after the scan");
+    check_drop_seen(status, RICH_DROP_SEEN[rich_candidate][RICH_SPECTRA - 1], "workload, after the scan");
   endtask
 
   // IDLE
@@ -1123,7 +1141,7 @@
     monitor_quiet = 1'b0;
     expect_register(ID, 32'hDBE5_0100, 32'hFFFF_FFFF);
     status_read(status);
-    if (status & (RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | ALARMS | OVERFLOW_SEEN))
+    if (status & (RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | ALARMS | OVERFLOW_SEEN | DROP_SEEN))
       fail("STATUS shows activity in idle");
     expect_register(INTEG_LENGTH, 1024, 32'hFFFF_FFFF);
     expect_no_spectrum(200.0);
@@ -1293,7 +1311,7 @@
       fail($sformatf("%s: streams not aligned after the realignment", name));
     reg_write(COMMAND, CLEAR_ALARMS);
     status_read(status);
-    if (status & (ALARMS | OVERFLOW_SEEN))
+    if (status & (ALARMS | OVERFLOW_SEEN | DROP_SEEN))
       fail($sformatf("%s: alarms not cleared", name));
   endtask
 
@@ -1450,7 +1468,7 @@
     restrobe("clock slip, locked again", TABLE_BASE_FIRST, ep, 7);
     take_cut_and_first(earlier, ep);
     status_read(status);
-    if (status & (ALARMS | OVERFLOW_SEEN))
+    if (status & (ALARMS | OVERFLOW_SEEN | DROP_SEEN))
       fail("alarm raised with locked clocks");
     end_epoch(ep, 7);
   endtask
@@ -1849,6 +1867,7 @@
     status_read(status);
     if (status[3])
       fail("the capture still runs after 1,024 pairs");
+    check_drop_seen(status, 1'b0, "no integration dropped yet");
     read_words(CAPTURE_A, 256, data_a);
     read_words(CAPTURE_B, 256, data_b);
     if (data_a.size() == 256 && data_b.size() == 256)
@@ -1883,6 +1902,7 @@
     status_read(status);
     if (!status[2])
       fail("STATUS does not show the swap pending during an integration");
+    check_drop_seen(status, 1'b1, "full closes dropped under back-pressure");
     write_words(WEIGHT_BASE + 3, '{64'h1234}, ALLOW_BUSY);
     stop_scan();
     wait_ns(3000.0);
@@ -1916,6 +1936,7 @@
     expect_register(INTEG_LENGTH, 8, 32'hFFFF_FFFF);
     @(negedge core_clk) core_rst_n = 1'b1;
     expect_register_when_ready(COEF_B, 32'd0);
+    expect_drop_seen(1'b0, "after a core reset");
   endtask
 
   // STROBES
@@ -1955,12 +1976,18 @@
     ep.alignment = (earlier.alignment + int'($floor((ep.strobe - frame_start(earlier.strobe, earlier.next_stamp))
                                                     / core_period + 0.001)) + STROBE_LATENCY) % PATTERN_PAIRS;
     take_cut_and_first(earlier, ep);
+    expect_drop_seen(1'b0, "integration cut by a strobe and sent");
 
     // Strobe 2 frames into an integration: the cut integration closes while the last spectrum is sent,
     // so it is dropped and the next header counts it
     earlier = ep;
     restrobe("strobe soon after a close", TABLE_BASE_FIRST, ep, 2);
     take_cut_and_first(earlier, ep);
+    expect_drop_seen(1'b1, "short close while the last spectrum is sent");
+    reg_write(COMMAND, CLEAR_ALARMS);
+    expect_drop_seen(1'b0, "cleared with the alarms");
+    take_full(ep, 2 * ep.length);
+    expect_drop_seen(1'b0, "full closes sent after the clear");
 
     // Strobe 3 us before the data. The data path stops after four frames and counts none until the data wakes
     // it, and that frame holds zeros until the FIFOs fill, so the first frame of samples is frame 5.
@@ -2004,6 +2031,149 @@
     expect_no_spectrum(2000.0);
     open_epoch("new data in the flush", TABLE_OTHER_FIRST, ep);
     end_epoch(ep, 7);
+    drop_seen_cases();
+  endtask
+
+  // DROP SEEN
+  // A strobe 3 frames after a spectrum is sent closes the integration while that spectrum is read out. Each
+  // strobe is placed so that this drop falls offset cycles before a COMMAND write clears the alarms, as for the
+  // aimed clear of bit 11, and a STATUS read samples the register READ_DELAY cycles after the clear. The drop
+  // comes DROP_DELAY_NS after the start of the strobe's frame, in the cycle in which it reaches the integrator,
+  // four cycles before the header of a short close that is sent.
+  localparam real DROP_DELAY_NS = HEADER_DELAY_NS - 4.0;
+
+  task automatic drop_seen_cases();
+    epoch_t ep;
+
+    wait_ns(1500.0);
+    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
+    open_epoch("aimed clears", TABLE_BASE_FIRST, ep);
+    aimed_drop(ep, -1, "clear a cycle before the drop");
+    aimed_drop(ep, 0, "clear in the cycle of the drop");
+    aimed_drop(ep, 1, "clear a cycle after the drop");
+    end_epoch(ep, 7);
+  endtask
+
+  task automatic aimed_drop(inout epoch_t ep, input int offset, input string name);
+    epoch_t earlier = ep;
+    epoch_t sent;
+    realtime earliest;
+    realtime lead = STROBE_LATENCY * core_period + DROP_DELAY_NS + offset;
+    realtime offer;
+    realtime drop;
+    logic [63:0] response [$];
+    logic [7:0] tag;
+
+    if (core_period != 1.0 || link_period != 6.4) begin
+      fail("the aimed drop needs a core period of 1 ns and a link period of 6.4 ns");
+      return;
+    end
+
+    // A cut of 7 frames, sent, then a strobe in its epoch's frame 3
+    restrobe({name, ", cut sent"}, TABLE_BASE_FIRST, ep, 7);
+    sent = ep;
+    earliest = frame_start(sent.strobe, 3) + 100.0 * core_period;
+    offer = LINK_AIM_NS + 32.0 * $ceil((earliest + lead - CLEAR_DELAY_NS - LINK_AIM_NS) / 32.0);
+    strobe_at(offer + CLEAR_DELAY_NS - lead);
+    ep = new_epoch(name, TABLE_BASE_FIRST, strobe_time);
+    ep.sample_stamp = (sent.sample_stamp + int'($floor((strobe_time - sent.strobe) / core_period + 0.001))) % 32768;
+    ep.alignment = ep.sample_stamp % PATTERN_PAIRS;
+    drop = frame_start(ep.strobe, 0) + DROP_DELAY_NS;
+    if (drop + offset != offer + CLEAR_DELAY_NS)
+      fail($sformatf("%s: strobe at %0.3f ns does not put the drop at the aimed edge", name, strobe_time));
+
+    // COMMAND write, then a STATUS read, from the falling link edge before the aimed one. Both answers wait
+    // behind the spectrum in readout.
+    if ($realtime > offer - 0.5 * link_period) begin
+      fail($sformatf("%s: the strobe came too late to aim the write", name));
+      return;
+    end
+    wait_until(offer - 0.5 * link_period);
+    tag = 8'(tag_counter);
+    tag_counter += 2;
+    rx_fifo.push_back({1'b0, 8'h01, tag, 7'd0, 9'd1, COMMAND});
+    rx_fifo.push_back({1'b1, 64'(CLEAR_ALARMS)});
+    rx_fifo.push_back({1'b1, 8'h02, tag + 8'd1, 7'd0, 9'd1, STATUS});
+    $display("[%0.3f ns] %s: drop at %0.3f ns, alarms cleared at %0.3f ns, STATUS sampled at %0.3f ns",
+             $realtime, name, drop, offer + CLEAR_DELAY_NS, offer + CLEAR_DELAY_NS + READ_DELAY);
+    next_response(response, 4000.0);
+    if (response.size() != 1 || response[0][63:40] != {8'h81, tag, OK})
+      fail($sformatf("%s: COMMAND write answered %h", name, response[0]));
+    next_response(response, 4000.0);
+    if (response.size() != 2 || response[0][63:40] != {8'h82, tag + 8'd1, OK})
+      fail($sformatf("%s: STATUS read answered %h", name, response[0]));
+    else begin
+      $display("  %s: STATUS %h", name, response[1][31:0]);
+      check_drop_seen(response[1][31:0], offset <= 0, name);
+    end
+
+    // The cut spectrum, then the first integration after the strobe, which counts the drop
+    take_cut(earlier, sent);
+    take_cut_and_first(sent, ep);
+  endtask
+
+  // DROPPED COUNT SATURATED
+  // This run takes about 17 ms of simulated time, far beyond the budget of the sign-off runs, so it is run on its
+  // own. The link holds a spectrum in readout while a strobe every frame closes an integration of one frame, until
+  // the dropped count has saturated. The alarms are then cleared and one more integration is dropped. The reply
+  // FIFO holds only the write's answer while the link is held, so STATUS is read once the spectrum has left.
+  localparam int SATURATED = 65535;
+
+  task automatic run_drop_count();
+    realtime arrival;
+    epoch_t ep;
+    expectation_t e;
+    logic [63:0] response [$];
+    logic [7:0] tag;
+    int started;
+
+    setup(BASE_CONFIG, WEIGHTS_FIRST);
+    start_scan(SOURCE_PATTERN, PATTERN_BASE, FOREVER);
+    open_epoch("dropped count", TABLE_BASE_FIRST, ep);
+    expect_drop_seen(1'b0, "before the drops");
+
+    // The next spectrum stays in readout
+    started = spectra_started;
+    wait (spectra_started != started);
+    tready_low = 100;
+    for (int i = 0; i < SATURATED; i++)
+      strobe_at(strobe_time + 256.0 * core_period);
+
+    // Clear once the last of these drops has come, then drop one more at the saturated count
+    wait_ns(1000.0);
+    tag = 8'(tag_counter++);
+    rx_fifo.push_back({1'b0, 8'h01, tag, 7'd0, 9'd1, COMMAND});
+    rx_fifo.push_back({1'b1, 64'(CLEAR_ALARMS)});
+    wait_ns(300.0);
+    strobe_at($realtime);
+    wait_ns(1000.0);
+    tready_low = 0;
+
+    // The held spectrum, the write's answer, then the first spectrum sent, which counts the saturated drops
+    next_spectrum(arrival, 8000.0);
+    check({ep.name, ", spectrum held in readout"}, full_expectation(ep));
+    next_response(response, 4000.0);
+    if (response.size() != 1 || response[0][63:40] != {8'h81, tag, OK})
+      fail($sformatf("COMMAND write answered %h", response[0]));
+    next_spectrum(arrival, 8000.0);
+    e = pattern_spectrum(TABLE_BASE_FIRST);
+    e.frames = 8;
+    e.dropped = SATURATED;
+    check({ep.name, ", first spectrum sent after the drops"}, e);
+    expect_drop_seen(1'b1, "a drop at the saturated count, after the clear");
+    reg_write(COMMAND, CLEAR_ALARMS);
+    expect_drop_seen(1'b0, "cleared after the saturated count is sent");
+
+    // The rest of the scan
+    stop_scan();
+    wait_ns(4000.0);
+    while (spectrum_fifo.size() >= SPECTRUM_WORDS) begin
+      next_spectrum(arrival, 100.0);
+      e = pattern_spectrum(TABLE_BASE_FIRST);
+      e.short_flag = -1;
+      e.dropped = -1;
+      check({ep.name, ", rest of the scan"}, e);
+    end
   endtask
 
   // SWAP AND COEFFICIENTS
@@ -2213,6 +2383,12 @@
   end
 
   initial begin
+    wait (selected == 12);
+    run_drop_count();
+    finish_run();
+  end
+
+  initial begin
     string test;
     real limit_ns;
     test = "workload";
@@ -2220,7 +2396,8 @@
     void'($value$plusargs("period_ns=%f", core_period));
     start_clocks();
 
-    limit_ns = test == "idle" ? 10000.0 : test == "saturation" ? 200000.0 : 80000.0;
+    limit_ns = test == "idle" ? 10000.0 : test == "saturation" ? 200000.0 : test == "strobe" ? 120000.0
+               : test == "drop_count" ? 20.0e6 : 80000.0;
     fork
       begin
         #(limit_ns);
@@ -2246,6 +2423,7 @@
       "link_errors": selected = 9;
       "strobe": selected = 10;
       "swap_coef": selected = 11;
+      "drop_count": selected = 12;
       default: abort($sformatf("unknown run %s", test));
     endcase
   end
