diff -ruN a/rtl/core_access.sv b/rtl/core_access.sv
--- a/rtl/core_access.sv
+++ b/rtl/core_access.sv
@@ -35,6 +35,7 @@
   input  logic        swap_pending,
   input  logic        integrating,
   input  logic        overflow_header,
+  input  logic        integration_dropped,
   input  logic        overflow_alarm,
   input  logic        underflow_alarm,
   input  logic        mismatch_alarm,
@@ -93,6 +94,7 @@
   // STATUS REGISTER
   logic [2:0]  alarms;
   logic        overflow_seen;
+  logic        drop_seen;
   logic        clear_alarms;
   logic [31:0] status_word;
 
@@ -112,7 +114,15 @@
     end
   end
 
-  assign status_word = {20'h0, overflow_seen, alarms, 3'h0, integrating, capture_busy, swap_pending, dp_running, streams_aligned};
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else begin
+      drop_seen <= (drop_seen & !clear_alarms) | integration_dropped;
+    end
+  end
+
+  assign status_word = {19'h0, drop_seen, overflow_seen, alarms, 3'h0, integrating, capture_busy, swap_pending, dp_running, streams_aligned};
 
   // REGISTER READ DATA
   // Link registers read 0 here and are filled in on the link side.
diff -ruN a/rtl/dbe_slice.sv b/rtl/dbe_slice.sv
--- a/rtl/dbe_slice.sv
+++ b/rtl/dbe_slice.sv
@@ -527,6 +527,7 @@
   logic        swap_request;
   logic        integrating;
   logic        overflow_header;
+  logic        integration_dropped;
   logic        spectrum_valid;
   logic [63:0] spectrum_data;
   logic        spectrum_ready;
@@ -554,6 +555,7 @@
     .swap_pending    (swap_pending),
     .integrating     (integrating),
     .overflow_header (overflow_header),
+    .integration_dropped (integration_dropped),
     .readout_active  (readout_active),
     .spectrum_valid  (spectrum_valid),
     .spectrum_data   (spectrum_data),
@@ -646,6 +648,7 @@
     .swap_pending       (swap_pending),
     .integrating        (integrating),
     .overflow_header    (overflow_header),
+    .integration_dropped (integration_dropped),
     .overflow_alarm     (alarm_overflow),
     .underflow_alarm    (alarm_underflow),
     .mismatch_alarm     (alarm_mismatch)
diff -ruN a/rtl/link_if.sv b/rtl/link_if.sv
--- a/rtl/link_if.sv
+++ b/rtl/link_if.sv
@@ -55,6 +55,7 @@
   input  logic        swap_pending,
   input  logic        integrating,
   input  logic        overflow_header,
+  input  logic        integration_dropped,
   input  logic        overflow_alarm,
   input  logic        underflow_alarm,
   input  logic        mismatch_alarm
@@ -332,6 +333,7 @@
     .swap_pending       (swap_pending),
     .integrating        (integrating),
     .overflow_header    (overflow_header),
+    .integration_dropped (integration_dropped),
     .overflow_alarm     (overflow_alarm),
     .underflow_alarm    (underflow_alarm),
     .mismatch_alarm     (mismatch_alarm),
diff -ruN a/rtl/power_integ.sv b/rtl/power_integ.sv
--- a/rtl/power_integ.sv
+++ b/rtl/power_integ.sv
@@ -21,6 +21,7 @@
   output logic               swap_pending,
   output logic               integrating,
   output logic               overflow_header,     // a header is formed with its overflow flag set
+  output logic               integration_dropped, // an integration closes while the last one is read out
   output logic               readout_active,
   output logic               spectrum_valid,
   output logic [63:0]        spectrum_data,
@@ -164,6 +165,7 @@
   assign close = short_close | full_close;
   assign busy = readout_active | send_pending | (readout_toggle ^ readout_seen);
   assign send = close & !busy;
+  assign integration_dropped = close & busy;
 
   // The marker reaches the add stage with the first bin after the close, so that the clipped flag of the closed
   // integration is complete.
