--- a/model/gen_bench_cases.py
+++ b/model/gen_bench_cases.py
@@ -88,6 +88,8 @@ SEARCH_OVERRUN = 1 << 2
 SEARCH_DONE = 1 << 3
 NO_CANDIDATE = 1 << 4
 FRAME_START = 1 << 5
+BACKLOG_FULL = 1 << 6
+IRQ_BITS = 0x7F
 PHASE = 3
 SWAP_PENDING = 1 << 3
 CLEAR_BUSY = 1 << 4
@@ -235,6 +237,7 @@ class Chain:
             self.ramp.request_swap()
         elif addr == IRQ_STATUS:
             self.irq_status &= ~data
+            self.backlog_event()
 
     def configure(self, values):
         for addr, data in values.items():
@@ -336,6 +339,7 @@ class Chain:
                 records.append(chirp.record)
             elif not pending:
                 self.irq_status |= DOP_DROP
+            self.backlog_event()
             gap = chirp_gap
             if schedule and schedule[-1][1]:
                 gap = max(gap, window_cycles + config.latency * CYCLES_PER_SAMPLE + 400)
@@ -397,6 +401,11 @@ class Chain:
         self.dop_held = False
         self.ramp.doppler_drain()
 
+    def backlog_event(self):
+        # set while five records wait, so that it also wins over a clear
+        if self.ramp.doppler_held >= ramp.DOPPLER_CAPACITY:
+            self.irq_status |= BACKLOG_FULL
+
     def plan(self, hits, config):
         """Constant bursts on the hit dwells, noise everywhere."""
         hits = set(hits)
@@ -441,7 +450,7 @@ class Chain:
             self.steps.add(WAIT_IRQ, 5)
 
         # the done flag is cleared so that the next gap waits for its own
-        self.steps.read(IRQ_STATUS, self.irq_status, SEARCH_DONE | NO_CANDIDATE | FRAME_START)
+        self.steps.read(IRQ_STATUS, self.irq_status, SEARCH_DONE | NO_CANDIDATE | FRAME_START | BACKLOG_FULL)
         self.write(IRQ_STATUS, SEARCH_DONE)
 
     def coming_tracks(self):
@@ -726,9 +735,9 @@ class Chain:
         self.steps.burst_read(reads)
 
     def read_irq(self, clear=True):
-        self.steps.read(IRQ_STATUS, self.irq_status, SEARCH_DONE | NO_CANDIDATE | FRAME_START)
+        self.steps.read(IRQ_STATUS, self.irq_status, SEARCH_DONE | NO_CANDIDATE | FRAME_START | BACKLOG_FULL)
         if clear:
-            self.write(IRQ_STATUS, 0x3F)
+            self.write(IRQ_STATUS, IRQ_BITS)
         self.steps.read(FRAME_COUNT, self.frames)
 
 
@@ -939,7 +948,7 @@ def case_errors(rng):
     chain.frame(1200, {0: hits}, actions={1: [(100, lambda chain: chain.write(CTRL, SEARCH_EN | VOTE_EN))]},
                 gap_timeout_us=0)
     steps.read(STATUS, 0, PHASE)
-    steps.read(IRQ_STATUS, chain.irq_status, SEARCH_DONE | FRAME_START)
+    steps.read(IRQ_STATUS, chain.irq_status, SEARCH_DONE | FRAME_START | BACKLOG_FULL)
     chain.write(CTRL, RUN | SEARCH_EN | VOTE_EN)
     chain.frame(1200, {0: hits})
     readout(chain, 1, map_words=0)
@@ -992,7 +1001,7 @@ def case_backpressure(rng):
         steps.add(WAIT, 64)
         overruns = min(overruns + count - (1 if count == 200 else 0), 0xFFFF)
         steps.read(COUNTS, (overruns << 16) | chain.ramp.dop_drops)
-    steps.read(IRQ_STATUS, SYN_OVERRUN, SYN_OVERRUN | DOP_DROP)
+    steps.read(IRQ_STATUS, SYN_OVERRUN, SYN_OVERRUN | DOP_DROP | BACKLOG_FULL)
     chain.release_syn()
     steps.add(WAIT_SINKS, 2000)
     chain.write(CTRL, 0)
