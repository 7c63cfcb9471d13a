diff -ruN a/model/backend.py b/model/backend.py
--- a/model/backend.py
+++ b/model/backend.py
@@ -31,6 +31,9 @@
     closes while the previous one is still being sent: that integration is then dropped and counted in the next
     header. A spectrum that a link reset cuts counts as sent.
 
+    ``backend.overflow_seen`` is STATUS bit 11 and ``backend.clear_alarms()`` is COMMAND bit 2. The model has no
+    cycles, so a clear acts after every spectrum of the calls before it. A new BackEnd stands for a core reset.
+
 Integration rules, as the RTL implements them
     * A frame takes a slot when it has samples or carries the alarm flag. An alarm frame is not added.
     * After a reset or a scan end nothing is integrated until a strobe frame. After a strobe, frames without
@@ -45,6 +48,8 @@
       spectrum without an added frame carries zero bins.
     * The overflow flag is set when a frame added to the integration, the first one included, carries bit 3 of
       its frame_info or saturates a separation sum.
+    * STATUS bit 11 is set by every spectrum sent with the overflow flag, and a dropped integration sets nothing.
+      It holds until a clear of the alarms or a core reset.
     * A swap of the weight banks acts at once while no integration runs (waiting for a strobe, or between a strobe
       and the first slot). Otherwise it is pending until the next boundary: a full close (the next frame uses the
       new weights), a strobe frame, or a scan end.
@@ -214,6 +219,7 @@
         self.frame_index = 0
         self.sample_stamp = 0
         self.dropped = 0
+        self.overflow_seen = False
         self._open = False
 
     # WEIGHT TABLES
@@ -244,6 +250,11 @@
             self.bank_select ^= 1
             self.swap_pending = False
 
+    # STATUS
+
+    def clear_alarms(self):
+        self.overflow_seen = False
+
     # INTEGRATION
 
     def _begin(self, frame_index):
@@ -269,6 +280,7 @@
         flags |= FLAG_OVERFLOW if self.overflow else 0
         words = spectrum_header(flags, self.shift, self.frames_added, self.first_frame, self.sample_stamp,
                                 self.dropped)
+        self.overflow_seen |= self.overflow
         self.dropped = 0
         for k in range(256):
             usb = self.usb_sum[k] if self.frames_added else 0
diff -ruN a/model/dbe_model.py b/model/dbe_model.py
--- a/model/dbe_model.py
+++ b/model/dbe_model.py
@@ -181,11 +181,12 @@
 
 # SPECTRA
 
-def strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped=None):
+def strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped=None, overflow_seen=None):
     """Spectra that follow one strobe in a scan whose pairs 0 .. last_pair are samples, with no alarm.
 
     The scan ends after last_pair, and the frame in which it ends closes the last integration short. clipped
-    marks the pairs whose correction saturated, on either IF.
+    marks the pairs whose correction saturated, on either IF. A list given as overflow_seen takes STATUS bit 11
+    after each spectrum.
     """
     integrator = backend.BackEnd()
     integrator.integ_length = model.settings.integ_length
@@ -203,7 +204,10 @@
             pairs = backend.fft_pairs(fft.fft512_frame(corrected_a[window], corrected_b[window], sites))
             if sites or (clipped is not None and np.any(clipped[first:first + FRAME_PAIRS])):
                 info |= backend.INFO_OVERFLOW
-        spectra += integrator.frame(pairs, info, strobe_pair)
+        closed = integrator.frame(pairs, info, strobe_pair)
+        spectra += closed
+        if overflow_seen is not None:
+            overflow_seen += [integrator.overflow_seen] * len(closed)
         first += FRAME_PAIRS
     return spectra
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -212,14 +212,17 @@
     corrected_a, clipped_a = model.correct_marked(a, "a")
     corrected_b, clipped_b = model.correct_marked(b, "b")
     spectra = []
+    overflow_seen = []
     for offset in CANDIDATES:
         strobe_pair = nominal + offset
-        found = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped_a | clipped_b)
+        status = []
+        found = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped_a | clipped_b, status)
         assert [packet[0] & 0xFFFFFFFF for packet in found] == [RICH.integ_length] * RICH_INTEGRATIONS + [
             RICH_SHORT_FRAMES]
         spectra += found
+        overflow_seen.append(sum(int(seen) << index for index, seen in enumerate(status)))
     adc = [int(word_b) << 32 | int(word_a) for word_a, word_b in zip(samples_to_words(a), samples_to_words(b))]
-    return nominal, words, adc, spectra
+    return nominal, words, adc, spectra, overflow_seen
 
 
 def estimator_case():
@@ -302,6 +305,9 @@
     add(packets.write_request(next(tag), packets.POWER_SHIFT, [0]))
     good_read(packets.INTEG_LENGTH, len(junk))
 
+    # STATUS, whose unused bits and bit 11 are known while no spectrum is formed
+    good_read(packets.STATUS)
+
     # tables and registers after the errors
     add(packets.write_request(next(tag), 0x1010, [0x1111_2222_3333_4444, 0x5555_6666_7777_8888, 0x0123_4567_89AB_CDEF]))
     good_read(0x100F, 5)
@@ -322,8 +328,8 @@
     return f"localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{{body}}};"
 
 
-def write_header(rich_nominal, rich_words, link_requests, link_responses, estimator_bounds, clip_alignments,
-                 table_overflow):
+def write_header(rich_nominal, rich_words, rich_overflow_seen, link_requests, link_responses, estimator_bounds,
+                 clip_alignments, table_overflow):
     names = list(TABLES)
     settings = {
         "BASE": base_settings(),
@@ -364,6 +370,8 @@
     addresses = [address for address, _ in RICH.register_writes()]
     lines.append("// overflow flag of each table's frame, bit alignment")
     lines.append(svh_array("TABLE_OVERFLOW", PATTERN_PAIRS, table_overflow))
+    lines.append("// STATUS bit 11 after each workload spectrum, bit spectrum, for each candidate sample stamp")
+    lines.append(svh_array("RICH_OVERFLOW_SEEN", RICH_INTEGRATIONS + 1, rich_overflow_seen))
     lines.append(svh_array("CONFIG_ADDRESS", 32, addresses))
     for name, value in settings.items():
         lines.append(svh_array(f"{name}_CONFIG", 32, [v for _, v in value.register_writes()]))
@@ -388,7 +396,7 @@
         overflow.append(sum(int(mark) << alignment for alignment, mark in enumerate(marks)))
     write_hex("tables.hex", table_lines, 16)
 
-    nominal, words, adc, spectra = rich_case()
+    nominal, words, adc, spectra, overflow_seen = rich_case()
     write_hex("rich_adc.hex", adc, 16)
     write_hex("rich_spectra.hex", [word for packet in spectra for word in packet], 16)
 
@@ -404,7 +412,7 @@
     sites = saturation_sites(PATTERNS[pattern], settings)
     clip = covering_alignments(sites, 6)
 
-    write_header(nominal, words, requests, responses, bounds, clip, overflow)
+    write_header(nominal, words, overflow_seen, requests, responses, bounds, clip, overflow)
 
 
 if __name__ == "__main__":
diff -ruN a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -63,6 +63,8 @@
 OVERFLOW = 1 << 8
 UNDERFLOW = 1 << 9
 MISMATCH = 1 << 10
+OVERFLOW_SEEN = 1 << 11
+STATUS_LIVE = STREAMS_ALIGNED | RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | OVERFLOW | UNDERFLOW | MISMATCH
 
 # COMMAND BITS
 SWAP = 1 << 0
@@ -124,7 +126,8 @@
 class LinkModel:
     """Responses to a stream of request words, for requests whose outcome the data path cannot change.
 
-    A read of STATUS, which the core changes on its own, is compared only in the bits of known_bits. A request with
+    A read of STATUS, which the core changes on its own, is compared only in the bits of known_bits. Bit 11 is
+    known: it reads overflow_seen, which no spectrum sets here and a clear of the alarms clears. A request with
     several faults takes the first of opcode, length, address, not ready and busy.
     """
 
@@ -134,7 +137,8 @@
         self.core_in_reset = False
         self.swap_pending = False
         self.capture_busy = False
-        self.known_bits = {STATUS: WORD_MASK ^ 0xFFFFFFFF}
+        self.overflow_seen = False
+        self.known_bits = {STATUS: WORD_MASK ^ STATUS_LIVE}
 
     # REQUEST STREAM
     def respond(self, words):
@@ -209,6 +213,8 @@
             if target < 0x10:
                 if target in LINK_REGISTERS or target in (COEF_A, COEF_B):
                     self.registers[target] = value & 0xFFFFFFFF
+                elif target == COMMAND and value & CLEAR_ALARMS:
+                    self.overflow_seen = False
             elif WINDOWS["weights"][0] <= target < WINDOWS["weights"][0] + 0x100:
                 self.weights[target - WINDOWS["weights"][0]] = value & WORD_MASK
 
@@ -216,7 +222,8 @@
         if address < 0x10:
             if address in self.known_bits:
                 mask = self.known_bits[address]
-                return self.registers.get(address, 0) & mask, mask
+                value = OVERFLOW_SEEN if address == STATUS and self.overflow_seen else self.registers.get(address, 0)
+                return value & mask, mask
             if address == COMMAND:
                 return 0, 0
             return self.registers.get(address, 0), WORD_MASK
diff -ruN a/model/test_backend.py b/model/test_backend.py
--- a/model/test_backend.py
+++ b/model/test_backend.py
@@ -312,3 +312,33 @@
         for n in range(8):
             packets += backend.frame(pairs, INFO_SAMPLES | (INFO_STROBE if n == 0 else 0))
         assert header(packets[0])["flags"] == flags
+
+
+# STATUS BIT 11
+
+def test_overflow_seen_follows_the_spectra_sent():
+    backend = BackEnd()
+    backend.integ_length = 8
+    pairs = frame_with({0: (2, 0)})
+    infos = [INFO_SAMPLES | INFO_STROBE] + [INFO_SAMPLES] * 7
+    infos += [INFO_SAMPLES | INFO_OVERFLOW] + [INFO_SAMPLES] * 7
+    infos += [INFO_SAMPLES] * 8
+    seen = []
+    for info in infos:
+        if backend.frame(pairs, info):
+            seen.append(backend.overflow_seen)
+    assert seen == [False, True, True]
+    backend.clear_alarms()
+    assert not backend.overflow_seen
+
+
+def test_dropped_integration_leaves_overflow_seen_clear():
+    backend = BackEnd()
+    backend.integ_length = 8
+    pairs = frame_with({0: (2, 0)})
+    infos = [INFO_SAMPLES | INFO_STROBE | INFO_OVERFLOW] + [INFO_SAMPLES] * 7
+    for index, info in enumerate(infos):
+        backend.link_busy = index == len(infos) - 1
+        assert backend.frame(pairs, info) == []
+    assert backend.dropped == 1
+    assert not backend.overflow_seen
diff -ruN a/model/test_packets.py b/model/test_packets.py
--- a/model/test_packets.py
+++ b/model/test_packets.py
@@ -106,3 +106,13 @@
     assert statuses(model, write_request(4, 0x1000, [1])) == [packets.NOT_READY]
     model.core_in_reset = False
     assert statuses(model, write_request(5, 0x1000, [1])) == [packets.BUSY]
+
+
+def test_status_bit_11_is_known_and_cleared_with_the_alarms():
+    model = LinkModel()
+    model.overflow_seen = True
+    words = read_request(1, packets.STATUS, 1) + write_request(2, packets.COMMAND, [packets.CLEAR_ALARMS])
+    words += read_request(3, packets.STATUS, 1)
+    responses = model.respond(words)
+    assert [responses[0][1].value, responses[2][1].value] == [packets.OVERFLOW_SEEN, 0]
+    assert responses[0][1].mask == packets.WORD_MASK ^ 0x71F
