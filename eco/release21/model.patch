diff -ruN a/model/backend.py b/model/backend.py
--- a/model/backend.py
+++ b/model/backend.py
@@ -31,8 +31,9 @@
     closes while the previous one is still being sent: that integration is then dropped and counted in the next
     header. A spectrum that a link reset cuts counts as sent.
 
-    ``backend.overflow_seen`` is STATUS bit 11 and ``backend.clear_alarms()`` is COMMAND bit 2. The model has no
-    cycles, so a clear acts after every spectrum of the calls before it. A new BackEnd stands for a core reset.
+    ``backend.overflow_seen`` is STATUS bit 11, ``backend.drop_seen`` is STATUS bit 12 and
+    ``backend.clear_alarms()`` is COMMAND bit 2. The model has no cycles, so a clear acts after every spectrum and
+    drop of the calls before it. A new BackEnd stands for a core reset.
 
 Integration rules, as the RTL implements them
     * A frame takes a slot when it has samples or carries the alarm flag. An alarm frame is not added.
@@ -50,6 +51,8 @@
       its frame_info or saturates a separation sum.
     * STATUS bit 11 is set by every spectrum sent with the overflow flag, and a dropped integration sets nothing.
       It holds until a clear of the alarms or a core reset.
+    * STATUS bit 12 is set by every integration that is dropped, also once the dropped count has saturated, and
+      holds in the same way. A spectrum sent leaves it as it is.
     * A swap of the weight banks acts at once while no integration runs (waiting for a strobe, or between a strobe
       and the first slot). Otherwise it is pending until the next boundary: a full close (the next frame uses the
       new weights), a strobe frame, or a scan end.
@@ -220,6 +223,7 @@
         self.sample_stamp = 0
         self.dropped = 0
         self.overflow_seen = False
+        self.drop_seen = False
         self._open = False
 
     # WEIGHT TABLES
@@ -254,6 +258,7 @@
 
     def clear_alarms(self):
         self.overflow_seen = False
+        self.drop_seen = False
 
     # INTEGRATION
 
@@ -275,6 +280,7 @@
         self._open = False
         if self.link_busy:
             self.dropped = min(self.dropped + 1, 0xFFFF)
+            self.drop_seen = True
             return None
         flags = (FLAG_ALARM if self.alarm else 0) | (FLAG_SHORT if short else 0) | (FLAG_CLIPPED if self.clipped else 0)
         flags |= FLAG_OVERFLOW if self.overflow else 0
diff -ruN a/model/dbe_model.py b/model/dbe_model.py
--- a/model/dbe_model.py
+++ b/model/dbe_model.py
@@ -181,12 +181,13 @@
 
 # SPECTRA
 
-def strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped=None, overflow_seen=None):
+def strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped=None, overflow_seen=None,
+                   drop_seen=None):
     """Spectra that follow one strobe in a scan whose pairs 0 .. last_pair are samples, with no alarm.
 
     The scan ends after last_pair, and the frame in which it ends closes the last integration short. clipped
-    marks the pairs whose correction saturated, on either IF. A list given as overflow_seen takes STATUS bit 11
-    after each spectrum.
+    marks the pairs whose correction saturated, on either IF. Lists given as overflow_seen and drop_seen take
+    STATUS bits 11 and 12 after each spectrum.
     """
     integrator = backend.BackEnd()
     integrator.integ_length = model.settings.integ_length
@@ -208,6 +209,8 @@
         spectra += closed
         if overflow_seen is not None:
             overflow_seen += [integrator.overflow_seen] * len(closed)
+        if drop_seen is not None:
+            drop_seen += [integrator.drop_seen] * len(closed)
         first += FRAME_PAIRS
     return spectra
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -213,16 +213,20 @@
     corrected_b, clipped_b = model.correct_marked(b, "b")
     spectra = []
     overflow_seen = []
+    drop_seen = []
     for offset in CANDIDATES:
         strobe_pair = nominal + offset
         status = []
-        found = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped_a | clipped_b, status)
+        drops = []
+        found = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped_a | clipped_b, status,
+                               drops)
         assert [packet[0] & 0xFFFFFFFF for packet in found] == [RICH.integ_length] * RICH_INTEGRATIONS + [
             RICH_SHORT_FRAMES]
         spectra += found
         overflow_seen.append(sum(int(seen) << index for index, seen in enumerate(status)))
+        drop_seen.append(sum(int(seen) << index for index, seen in enumerate(drops)))
     adc = [int(word_b) << 32 | int(word_a) for word_a, word_b in zip(samples_to_words(a), samples_to_words(b))]
-    return nominal, words, adc, spectra, overflow_seen
+    return nominal, words, adc, spectra, overflow_seen, drop_seen
 
 
 def estimator_case():
@@ -328,7 +332,8 @@
     return f"localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{{body}}};"
 
 
-def write_header(rich_nominal, rich_words, rich_overflow_seen, link_requests, link_responses, estimator_bounds,
+def write_header(rich_nominal, rich_words, rich_overflow_seen, rich_drop_seen, link_requests, link_responses,
+                 estimator_bounds,
                  clip_alignments, table_overflow):
     names = list(TABLES)
     settings = {
@@ -372,6 +377,8 @@
     lines.append(svh_array("TABLE_OVERFLOW", PATTERN_PAIRS, table_overflow))
     lines.append("// STATUS bit 11 after each workload spectrum, bit spectrum, for each candidate sample stamp")
     lines.append(svh_array("RICH_OVERFLOW_SEEN", RICH_INTEGRATIONS + 1, rich_overflow_seen))
+    lines.append("// STATUS bit 12 after each workload spectrum, in the same order")
+    lines.append(svh_array("RICH_DROP_SEEN", RICH_INTEGRATIONS + 1, rich_drop_seen))
     lines.append(svh_array("CONFIG_ADDRESS", 32, addresses))
     for name, value in settings.items():
         lines.append(svh_array(f"{name}_CONFIG", 32, [v for _, v in value.register_writes()]))
@@ -396,7 +403,7 @@
         overflow.append(sum(int(mark) << alignment for alignment, mark in enumerate(marks)))
     write_hex("tables.hex", table_lines, 16)
 
-    nominal, words, adc, spectra, overflow_seen = rich_case()
+    nominal, words, adc, spectra, overflow_seen, drop_seen = rich_case()
     write_hex("rich_adc.hex", adc, 16)
     write_hex("rich_spectra.hex", [word for packet in spectra for word in packet], 16)
 
@@ -412,7 +419,7 @@
     sites = saturation_sites(PATTERNS[pattern], settings)
     clip = covering_alignments(sites, 6)
 
-    write_header(nominal, words, overflow_seen, requests, responses, bounds, clip, overflow)
+    write_header(nominal, words, overflow_seen, drop_seen, requests, responses, bounds, clip, overflow)
 
 
 if __name__ == "__main__":
diff -ruN a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -64,6 +64,7 @@
 UNDERFLOW = 1 << 9
 MISMATCH = 1 << 10
 OVERFLOW_SEEN = 1 << 11
+DROP_SEEN = 1 << 12
 STATUS_LIVE = STREAMS_ALIGNED | RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | OVERFLOW | UNDERFLOW | MISMATCH
 
 # COMMAND BITS
@@ -126,9 +127,9 @@
 class LinkModel:
     """Responses to a stream of request words, for requests whose outcome the data path cannot change.
 
-    A read of STATUS, which the core changes on its own, is compared only in the bits of known_bits. Bit 11 is
-    known: it reads overflow_seen, which no spectrum sets here and a clear of the alarms clears. A request with
-    several faults takes the first of opcode, length, address, not ready and busy.
+    A read of STATUS, which the core changes on its own, is compared only in the bits of known_bits. Bits 11 and
+    12 are known: they read overflow_seen and drop_seen, which no spectrum or drop sets here and a clear of the
+    alarms clears. A request with several faults takes the first of opcode, length, address, not ready and busy.
     """
 
     def __init__(self, weights=None):
@@ -138,6 +139,7 @@
         self.swap_pending = False
         self.capture_busy = False
         self.overflow_seen = False
+        self.drop_seen = False
         self.known_bits = {STATUS: WORD_MASK ^ STATUS_LIVE}
 
     # REQUEST STREAM
@@ -215,6 +217,7 @@
                     self.registers[target] = value & 0xFFFFFFFF
                 elif target == COMMAND and value & CLEAR_ALARMS:
                     self.overflow_seen = False
+                    self.drop_seen = False
             elif WINDOWS["weights"][0] <= target < WINDOWS["weights"][0] + 0x100:
                 self.weights[target - WINDOWS["weights"][0]] = value & WORD_MASK
 
@@ -222,7 +225,9 @@
         if address < 0x10:
             if address in self.known_bits:
                 mask = self.known_bits[address]
-                value = OVERFLOW_SEEN if address == STATUS and self.overflow_seen else self.registers.get(address, 0)
+                value = self.registers.get(address, 0)
+                if address == STATUS:
+                    value = (OVERFLOW_SEEN if self.overflow_seen else 0) | (DROP_SEEN if self.drop_seen else 0)
                 return value & mask, mask
             if address == COMMAND:
                 return 0, 0
diff -ruN a/model/test_backend.py b/model/test_backend.py
--- a/model/test_backend.py
+++ b/model/test_backend.py
@@ -342,3 +342,62 @@
         assert backend.frame(pairs, info) == []
     assert backend.dropped == 1
     assert not backend.overflow_seen
+
+
+# STATUS BIT 12
+
+def test_drop_seen_set_by_each_drop_and_cleared_with_the_alarms():
+    backend = BackEnd()
+    backend.integ_length = 8
+    pairs = frame_with({0: (2, 0)})
+    infos = [INFO_SAMPLES | INFO_STROBE] + [INFO_SAMPLES] * 15
+    seen = []
+    for index, info in enumerate(infos):
+        backend.link_busy = index == 15
+        backend.frame(pairs, info)
+        seen.append(backend.drop_seen)
+    assert seen == [False] * 15 + [True]
+    assert backend.dropped == 1
+    backend.clear_alarms()
+    assert not backend.drop_seen
+
+
+def test_short_close_dropped_sets_drop_seen():
+    backend = BackEnd()
+    backend.integ_length = 8
+    pairs = frame_with({0: (2, 0)})
+    backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
+    backend.link_busy = True
+    assert backend.frame(pairs, INFO_SAMPLES | INFO_STROBE) == []
+    assert backend.drop_seen
+
+
+def test_drop_seen_once_the_dropped_count_saturates():
+    backend = BackEnd()
+    backend.integ_length = 8
+    pairs = frame_with({0: (2, 0)})
+    backend.link_busy = True
+    backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
+
+    # Alarm frames take their slot without being added, which keeps the loop short
+    for _ in range(0xFFFF):
+        backend.frame(pairs, INFO_ALARM | INFO_STROBE)
+    assert backend.dropped == 0xFFFF
+    backend.clear_alarms()
+    backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
+    assert backend.dropped == 0xFFFF
+    assert backend.drop_seen
+    backend.link_busy = False
+    packets = backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
+    assert header(packets[0])["dropped"] == 0xFFFF
+    assert backend.drop_seen
+
+
+def test_sent_spectra_leave_drop_seen_clear():
+    backend = BackEnd()
+    backend.integ_length = 8
+    pairs = frame_with({0: (2, 0)})
+    infos = [INFO_SAMPLES | INFO_STROBE] + [INFO_SAMPLES] * 23
+    sent = sum(len(backend.frame(pairs, info)) for info in infos)
+    assert sent == 3
+    assert not backend.drop_seen
diff -ruN a/model/test_packets.py b/model/test_packets.py
--- a/model/test_packets.py
+++ b/model/test_packets.py
@@ -116,3 +116,13 @@
     responses = model.respond(words)
     assert [responses[0][1].value, responses[2][1].value] == [packets.OVERFLOW_SEEN, 0]
     assert responses[0][1].mask == packets.WORD_MASK ^ 0x71F
+
+
+def test_status_bit_12_is_known_and_cleared_with_the_alarms():
+    model = LinkModel()
+    model.drop_seen = True
+    words = read_request(1, packets.STATUS, 1) + write_request(2, packets.COMMAND, [packets.CLEAR_ALARMS])
+    words += read_request(3, packets.STATUS, 1)
+    responses = model.respond(words)
+    assert [responses[0][1].value, responses[2][1].value] == [packets.DROP_SEEN, 0]
+    assert responses[0][1].mask & packets.DROP_SEEN
