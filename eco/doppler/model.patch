--- a/model/csc_model/ramp.py
+++ b/model/csc_model/ramp.py
@@ -73,12 +73,15 @@
             | ((phase >> 5) & 0x7FF) << 53)
 
 
-def pack_record(jitter, offset, phase, index, parity):
+def pack_record(jitter, offset, phase, index, parity, entry):
     return ((jitter & 0xF)
             | (offset & 0x1FFF) << 4
             | (phase & 0xFFFF) << 17
             | (index & 0xFF) << 33
-            | (parity & 1) << 41)
+            | (parity & 1) << 41
+            | (entry.offset & 0x7FF) << 42
+            | (entry.transmit & 1) << 53
+            | (entry.listen & 1) << 54)
 
 
 @dataclass
@@ -171,7 +174,7 @@
         frequency = signed(start_frequency(center, entry.offset), 12)
         delay = start_delay(offset, self.lfsr)
         word = pack_word(frequency, slope, entry.dwell, delay, entry.listen, entry.transmit, self.phase)
-        record = pack_record(self.lfsr, offset, self.phase, self.index, self.parity)
+        record = pack_record(self.lfsr, offset, self.phase, self.index, self.parity, entry)
         if word_pending:
             self.syn_overruns += 1
             word = None
--- a/model/gen_bench_cases.py
+++ b/model/gen_bench_cases.py
@@ -898,6 +898,11 @@
     # halfway through the writes
     second = random_entries(rng, 3, {0})
 
+    # the record fields change with the table: both flags on entry 0 and
+    # neither on entry 2
+    second[0].transmit = 1
+    second[2].transmit = 0
+
     def write_second(chain):
         for index, entry in enumerate(second):
             packed = entry.pack()
--- a/model/gen_ramp_vectors.py
+++ b/model/gen_ramp_vectors.py
@@ -130,9 +130,12 @@
     for _ in range(3):
         script.strobe()
 
-    # second table loaded and swap requested during the frame
+    # second table loaded and swap requested during the frame, with Doppler
+    # processing stalled from the last three chirps of the frame to the
+    # second of the next, so that records of both tables wait in the FIFO
     script.load_table(8)
     script.swap()
+    script.dop_stall(True)
     for _ in range(3):
         script.strobe()
 
@@ -140,6 +143,8 @@
     script.result(1, 5, 3, 9, 0x4A5B)
     for chirp in range(6):
         script.strobe(hold_word=(chirp == 2))
+        if chirp == 1:
+            script.dop_stall(False)
 
     # doppler stall over three strobes, then over seven
     script.dop_stall(True)
--- a/model/tests/test_ramp.py
+++ b/model/tests/test_ramp.py
@@ -10,6 +10,17 @@
 )
 
 
+def entry_fields(record):
+    return signed(record >> 42, 11), (record >> 53) & 1, (record >> 54) & 1, record >> 55
+
+
+def load_shadow(ramp, entries):
+    for index, entry in enumerate(entries):
+        packed = entry.pack()
+        ramp.bus_write(index << 1, packed & 0xFFFFFFFF)
+        ramp.bus_write(index << 1 | 1, packed >> 32)
+
+
 def make_ramp(last_chirp=3):
     ramp = Ramp(last_chirp=last_chirp)
     ramp.center = [16 * index + 100 for index in range(16)]
@@ -46,7 +57,8 @@
     frequency = signed(ramp.center[0] - 30, 12)
     word = pack_word(frequency, ramp.slope[0], 200, ramp.offset[0] + (0x1234 & 15), 0, 1, 0)
     assert chirp.word == word
-    assert chirp.record == pack_record(0x1234, ramp.offset[0], 0, 0, 1)
+    entry = Entry(offset=-30, dwell=200, listen=0, transmit=1)
+    assert chirp.record == pack_record(0x1234, ramp.offset[0], 0, 0, 1, entry)
 
 
 def test_phase_and_jitter_advance_per_chirp():
@@ -58,7 +70,7 @@
     phase = phase_increment(frequency, ramp.slope[0], 200)
     assert (second.record >> 17) & 0xFFFF == phase
     assert second.record & 15 == lfsr_step(0x1234) & 15
-    assert first.record >> 41 == 1
+    assert (first.record >> 41) & 1 == 1
 
 
 def test_result_in_force_only_at_frame_start():
@@ -71,7 +83,7 @@
     assert start.frame_start
     assert (start.word >> 12) & 0xFFF == ramp.slope[1]
     assert start.record & 15 == 0xACE1 & 15
-    assert start.record >> 41 == 0
+    assert (start.record >> 41) & 1 == 0
 
 
 def test_invalid_result_keeps_previous():
@@ -125,3 +137,39 @@
     ramp.set_run(True)
     ramp.strobe()
     assert ramp.bus_read(10) == 0
+
+
+def test_record_carries_entry_fields():
+    ramp = make_ramp()
+    for index in range(4):
+        chirp = ramp.strobe()
+        assert entry_fields(chirp.record) == (index * 10 - 30, 1, index & 1, 0)
+        assert (chirp.record >> 33) & 0xFF == index
+
+
+def test_entry_fields_follow_table_swap():
+    ramp = make_ramp(last_chirp=1)
+    second = [Entry(offset=-1024, dwell=7, listen=1, transmit=1), Entry(offset=1023, dwell=9)]
+    first = ramp.strobe()
+    load_shadow(ramp, second)
+    ramp.request_swap()
+    ending = ramp.strobe()
+    starting = ramp.strobe()
+    assert entry_fields(first.record) == (-30, 1, 0, 0)
+    assert entry_fields(ending.record) == (-20, 1, 1, 0)
+    assert starting.frame_start
+    assert entry_fields(starting.record) == (-1024, 1, 1, 0)
+    assert entry_fields(ramp.strobe().record) == (1023, 0, 0, 0)
+
+
+def test_entry_fields_after_dropped_chirp_and_full_fifo():
+    ramp = make_ramp(last_chirp=7)
+    ramp.strobe()
+    assert ramp.strobe(word_pending=True).record is None
+    records = [ramp.strobe().record for _ in range(DOPPLER_CAPACITY)]
+    assert records[-1] is None
+    ramp.doppler_drain()
+    after = ramp.strobe()
+    assert (after.record >> 33) & 0xFF == 7
+    assert entry_fields(after.record) == (40, 1, 1, 0)
+    assert [entry_fields(record)[0] for record in records[:-1]] == [-10, 0, 10, 20]
