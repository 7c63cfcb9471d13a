diff -ruN a/rtl/core_access.sv b/rtl/core_access.sv
--- a/rtl/core_access.sv
+++ b/rtl/core_access.sv
@@ -34,6 +34,7 @@
   input  logic        dp_running,
   input  logic        swap_pending,
   input  logic        integrating,
+  input  logic        overflow_header,
   input  logic        overflow_alarm,
   input  logic        underflow_alarm,
   input  logic        mismatch_alarm,
@@ -91,6 +92,7 @@
 
   // STATUS REGISTER
   logic [2:0]  alarms;
+  logic        overflow_seen;
   logic        clear_alarms;
   logic [31:0] status_word;
 
@@ -102,7 +104,15 @@
     end
   end
 
-  assign status_word = {21'h0, alarms, 3'h0, integrating, capture_busy, swap_pending, dp_running, streams_aligned};
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow_seen <= 1'b0;
+    end else begin
+      overflow_seen <= (overflow_seen & !clear_alarms) | overflow_header;
+    end
+  end
+
+  assign status_word = {20'h0, overflow_seen, alarms, 3'h0, integrating, capture_busy, swap_pending, dp_running, streams_aligned};
 
   // REGISTER READ DATA
   // Link registers read 0 here and are filled in on the link side.
diff -ruN a/rtl/dbe_slice.sv b/rtl/dbe_slice.sv
--- a/rtl/dbe_slice.sv
+++ b/rtl/dbe_slice.sv
@@ -526,6 +526,7 @@
   // POWER INTEGRATION
   logic        swap_request;
   logic        integrating;
+  logic        overflow_header;
   logic        spectrum_valid;
   logic [63:0] spectrum_data;
   logic        spectrum_ready;
@@ -552,6 +553,7 @@
     .bank_select     (bank_select),
     .swap_pending    (swap_pending),
     .integrating     (integrating),
+    .overflow_header (overflow_header),
     .readout_active  (readout_active),
     .spectrum_valid  (spectrum_valid),
     .spectrum_data   (spectrum_data),
@@ -643,6 +645,7 @@
     .dp_running         (data_running),
     .swap_pending       (swap_pending),
     .integrating        (integrating),
+    .overflow_header    (overflow_header),
     .overflow_alarm     (alarm_overflow),
     .underflow_alarm    (alarm_underflow),
     .mismatch_alarm     (alarm_mismatch)
diff -ruN a/rtl/link_if.sv b/rtl/link_if.sv
--- a/rtl/link_if.sv
+++ b/rtl/link_if.sv
@@ -54,6 +54,7 @@
   input  logic        dp_running,
   input  logic        swap_pending,
   input  logic        integrating,
+  input  logic        overflow_header,
   input  logic        overflow_alarm,
   input  logic        underflow_alarm,
   input  logic        mismatch_alarm
@@ -330,6 +331,7 @@
     .dp_running         (dp_running),
     .swap_pending       (swap_pending),
     .integrating        (integrating),
+    .overflow_header    (overflow_header),
     .overflow_alarm     (overflow_alarm),
     .underflow_alarm    (underflow_alarm),
     .mismatch_alarm     (mismatch_alarm),
diff -ruN a/rtl/power_integ.sv b/rtl/power_integ.sv
--- a/rtl/power_integ.sv
+++ b/rtl/power_integ.sv
@@ -20,6 +20,7 @@
   output logic               bank_select,
   output logic               swap_pending,
   output logic               integrating,
+  output logic               overflow_header,     // a header is formed with its overflow flag set
   output logic               readout_active,
   output logic               spectrum_valid,
   output logic [63:0]        spectrum_data,
@@ -233,6 +234,8 @@
       header_overflow <= overflow_running;
   end
 
+  assign overflow_header = marker & send_pending & overflow_running;
+
   // WEIGHT BANK SWAP
   // Boundaries are strobe frames, scan ends and full closes. They reach the mem_clk side as a toggle, which
   // stays valid while clk is stopped.
