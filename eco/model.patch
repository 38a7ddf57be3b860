diff -ruN a/model/bfn_model.py b/model/bfn_model.py
--- a/model/bfn_model.py
+++ b/model/bfn_model.py
@@ -35,6 +35,11 @@
 
 RING_BLOCK_ID = 0x42
 RING_RESET_VALUE = (RING_BLOCK_ID << 24) | (0xFF << 1) | 1
+ERR_MODE_FIRST = 0b000001
+
+# The capture stays 0 for 14 edges after a clear or core reset, because the
+# waves that align in that time lost their early reports to the clear.
+ERR_HOLD_OFF = 14
 
 
 def shuffle(output):
@@ -135,6 +140,7 @@
         self.net_en = 1
         self.stg_en = 0xFF
         self.err_clear = 0
+        self.err_mode = 0
 
     @property
     def data_out(self):
@@ -142,9 +148,11 @@
 
     @property
     def config_bits(self):
-        return self.net_en | (self.stg_en << 1) | (self.err_clear << 9)
+        return self.net_en | (self.stg_en << 1) | (self.err_clear << 9) | (self.err_mode << 10)
 
-    def step(self, shift=0, data_in=0, update=0, err_flags=0, rst=False):
+    def step(self, shift=0, data_in=0, update=0, err_status=0, rst=False):
+        # The caller passes err_status as the synchronizers deliver it. Each
+        # bit of the block can take a change one ring edge later.
         if rst:
             self.reset()
             return
@@ -156,7 +164,8 @@
             self.net_en = self.shift_register & 1
             self.stg_en = (self.shift_register >> 1) & 0xFF
             self.err_clear = (self.shift_register >> 9) & 1
-            self.shift_register = (RING_BLOCK_ID << 24) | ((err_flags & 0xFF) << 16) | self.config_bits
+            self.err_mode = int((self.shift_register >> 10) & 0x3F == ERR_MODE_FIRST)
+            self.shift_register = (RING_BLOCK_ID << 24) | ((err_status & 0xFF) << 16) | self.config_bits
 
 
 def _idle_request():
@@ -187,9 +196,12 @@
         self.depth = park_depth
         self.sram = [[[None] * LANES for _ in range(ROWS)] for _ in range(TILES)]
         self.sram_rdata = [[None] * LANES for _ in range(TILES)]
+        # Ring settings as the core sees them, set by the caller. The block can
+        # take each change one core edge later than an ideal synchronizer would.
         self.net_en = 1
         self.stg_en = 0xFF
         self.err_clear = 0
+        self.err_mode = 0
         self.edge = 0
         self.reset()
 
@@ -203,6 +215,10 @@
         self.park = [[] for _ in range(TILES)]
         self.stages = [[_idle_request() for _ in range(5)] for _ in range(TILES)]
         self.err_flag = 0
+        self.err_delay = [[0] * (2 * (TILES - 1 - k)) for k in range(TILES)]
+        self.first = 0
+        self.err_hold = ERR_HOLD_OFF
+        self.err_status = 0
 
     # Observation
 
@@ -216,6 +232,13 @@
     def err_out(self):
         return sum(tile.err << k for k, tile in enumerate(self.tiles))
 
+    def aligned(self):
+        # Tile 7 has no delay, so its bit is its err_o.
+        vector = 0
+        for k, line in enumerate(self.err_delay):
+            vector |= (line[-1] if line else self.tiles[k].err) << k
+        return vector
+
     def stg_wdata(self, k):
         return list(self.tiles[k].write_data)
 
@@ -324,6 +347,7 @@
 
         # staging: SRAM read before write on one edge, then the stage registers
         err_out = self.err_out()
+        aligned = self.aligned()
         for k in range(TILES):
             tile = self.tiles[k]
             stage1, stage2, stage3, stage4, stage5 = self.stages[k]
@@ -359,11 +383,24 @@
         self.in_valid, self.in_data = in_valid, in_data
         self.out_valid, self.out_data = out_valid, out_data
 
-        # sticky error flags, clear wins
+        # status register, from the records before the edge
+        err_status = self.first if self.err_mode else self.err_flag
+
+        # sticky flags, delay and capture, clear wins
         if self.err_clear:
             self.err_flag = 0
+            self.err_delay = [[0] * len(line) for line in self.err_delay]
+            self.first = 0
+            self.err_hold = ERR_HOLD_OFF
         else:
             self.err_flag |= err_out
+            self.err_delay = [[err_out >> k & 1] + line[:-1] if line else line
+                              for k, line in enumerate(self.err_delay)]
+            if self.err_hold:
+                self.err_hold -= 1
+            elif not self.first:
+                self.first = aligned
+        self.err_status = err_status
 
         # core reset clears valid bits and control, marks data unknown and keeps the SRAM
         if rst:
diff -ruN a/model/test_bfn_model.py b/model/test_bfn_model.py
--- a/model/test_bfn_model.py
+++ b/model/test_bfn_model.py
@@ -35,6 +35,11 @@
     return rotl(output, 8 - tile)
 
 
+def changes(trace):
+    """Edges at which a recorded value changes, with the new value. The value before edge 0 is 0."""
+    return [(n, value) for n, value in enumerate(trace) if value != (trace[n - 1] if n else 0)]
+
+
 class Bench:
     """Port values by edge, in the field order of the specification's tables."""
 
@@ -46,6 +51,9 @@
         self.seen = []
         self.errors = []
         self.flags = []
+        self.aligned = []
+        self.first = []
+        self.status = []
 
     def word(self, edge, position, data):
         self.ports[edge]["west_valid"] |= 1 << position
@@ -72,6 +80,10 @@
     def read(self, wave, tile, row, group, mask):
         self.stage(wave + 2 * tile - 2, tile, ren=1, rrow=row, rgrp=group, rmask=mask)
 
+    def report(self, wave, tile):
+        # Stage the bubble on output 0, which the tile reports as a schedule error.
+        self.write(wave, tile, 0, 0, 1)
+
     def run(self, observe=None):
         for n, ports in enumerate(self.ports):
             for name, value in self.config.get(n, {}).items():
@@ -80,6 +92,9 @@
             self.model.step(**ports)
             self.errors.append(self.model.err_out())
             self.flags.append(self.model.err_flag)
+            self.aligned.append(self.model.aligned())
+            self.first.append(self.model.first)
+            self.status.append(self.model.err_status)
             if observe:
                 observe(n, self.model)
         return self
@@ -94,6 +109,54 @@
         return bin(self.seen[line][0]).count("1")
 
 
+class Link:
+    """A bench with the configuration ring, one ring edge after every fifth core edge."""
+
+    def __init__(self, bench, ratio=5):
+        self.bench = bench
+        self.ratio = ratio
+        self.ring = ConfigRing()
+        self.settings = {name: Synchronizer(getattr(self.ring, name))
+                         for name in ("net_en", "stg_en", "err_clear", "err_mode")}
+        self.status = Synchronizer(0)
+        self.actions = []
+        self.reads = []
+        self.word = 0
+
+    def write(self, value):
+        self.actions += [(dict(shift=1, data_in=value >> bit & 1), None) for bit in range(32)]
+        self.actions.append((dict(update=1), None))
+
+    def read(self, keep):
+        self.actions.append((dict(update=1), None))
+        self.actions += [(dict(shift=1, data_in=keep >> bit & 1), bit) for bit in range(32)]
+
+    def ring_reset(self, edges=4):
+        self.actions += [(dict(rst=True), None)] * edges
+
+    def idle(self, edges):
+        self.actions += [({}, None)] * edges
+
+    def observe(self, n, model):
+        # ring edge between core edges n and n+1
+        if n % self.ratio == self.ratio - 1:
+            action, bit = self.actions.pop(0) if self.actions else ({}, None)
+            if bit is not None:
+                self.word |= self.ring.data_out << bit
+                if bit == 31:
+                    self.reads.append(self.word)
+                    self.word = 0
+            self.ring.step(err_status=self.status.sample(model.err_status), **action)
+
+        # settings seen at core edge n+1
+        self.bench.config[n + 1] = {name: sync.sample(getattr(self.ring, name))
+                                    for name, sync in self.settings.items()}
+
+    def run(self):
+        self.bench.run(self.observe)
+        return self
+
+
 class Encoding(unittest.TestCase):
     def test_depth_parameter(self):
         for depth in (1, 2, 3):
@@ -515,6 +578,114 @@
         self.assertEqual(bench.model.sram[3][0][0], 0x2)
 
 
+class Capture(unittest.TestCase):
+    def test_single_report_at_each_tile(self):
+        wave = 20
+        for tile in range(8):
+            for mode in (0, 1):
+                with self.subTest(tile=tile, err_mode=mode):
+                    bench = Bench(60)
+                    bench.report(wave, tile)
+                    bench.config = {0: {"err_mode": mode}}
+                    bench.run()
+                    sampled = wave + 2 * tile + 3
+                    self.assertEqual(changes(bench.errors), [(sampled - 1, 1 << tile), (sampled, 0)])
+                    self.assertEqual(changes(bench.flags), [(sampled, 1 << tile)])
+                    self.assertEqual(changes(bench.aligned), [(wave + 16, 1 << tile), (wave + 17, 0)])
+                    self.assertEqual(changes(bench.first), [(wave + 17, 1 << tile)])
+                    status = wave + 18 if mode else sampled + 1
+                    self.assertEqual(changes(bench.status), [(status, 1 << tile)])
+
+    def test_crossing_reports_take_the_earlier_wave(self):
+        wave = 20
+        bench = Bench(60)
+        bench.report(wave, 5)
+        bench.report(wave + 1, 0)
+        bench.config = {0: {"err_mode": 1}}
+        bench.run()
+        self.assertEqual(changes(bench.flags), [(wave + 4, 0x01), (wave + 13, 0x21)])
+        self.assertEqual(changes(bench.aligned), [(wave + 16, 0x20), (wave + 17, 0x01), (wave + 18, 0)])
+        self.assertEqual(changes(bench.first), [(wave + 17, 0x20)])
+        self.assertEqual(changes(bench.status), [(wave + 18, 0x20)])
+
+    def test_one_wave_at_two_tiles(self):
+        wave = 20
+        bench = Bench(60)
+        bench.report(wave, 2)
+        bench.report(wave, 6)
+        bench.report(wave + 1, 4)
+        bench.run()
+        self.assertEqual(changes(bench.flags), [(wave + 7, 0x04), (wave + 12, 0x14), (wave + 15, 0x54)])
+        self.assertEqual(changes(bench.first), [(wave + 17, 0x44)])
+
+    def test_clear_falling_in_each_phase(self):
+        for phase in range(16):
+            with self.subTest(phase=phase):
+                bench = Bench(90)
+                for wave in range(2, 70):
+                    bench.report(wave, 0)
+                    bench.report(wave, 3)
+                fall = 30 + phase
+                bench.config = {10: {"err_clear": 1}, fall: {"err_clear": 0}}
+                bench.run()
+                last = fall - 1
+                self.assertEqual(changes(bench.first), [(last + 15, 0x09)])
+
+                # keep only reports sampled after the last clear edge
+                for n in range(10, 80):
+                    kept = sum(1 << k for k in (0, 3) if n - 13 + 2 * k > last)
+                    self.assertEqual(bench.aligned[n], kept, "edge %d" % n)
+                    self.assertEqual(bench.first[n] & ~bench.flags[n], 0, "edge %d" % n)
+
+    def test_mode_change_with_report_in_delay(self):
+        wave = 20
+        schedules = {
+            "flags": {0: {"err_mode": 0}},
+            "capture": {0: {"err_mode": 1}},
+            "to capture": {0: {"err_mode": 0}, wave + 8: {"err_mode": 1}},
+            "to flags": {0: {"err_mode": 1}, wave + 8: {"err_mode": 0}},
+        }
+        expected = {
+            "flags": [(wave + 4, 0x01), (wave + 16, 0x21)],
+            "capture": [(wave + 18, 0x01)],
+            "to capture": [(wave + 4, 0x01), (wave + 8, 0), (wave + 18, 0x01)],
+            "to flags": [(wave + 8, 0x01), (wave + 16, 0x21)],
+        }
+        traces = {}
+        for name, config in schedules.items():
+            with self.subTest(schedule=name):
+                bench = Bench(60)
+                bench.report(wave, 0)
+                bench.report(wave + 2, 5)
+                bench.config = config
+                bench.run()
+                traces[name] = (bench.aligned, bench.first)
+                self.assertEqual(changes(bench.first), [(wave + 17, 0x01)])
+                self.assertEqual(changes(bench.status), expected[name])
+
+        # delay and capture ignore the mode
+        for name in schedules:
+            self.assertEqual(traces[name], traces["flags"], name)
+
+    def test_core_reset_during_delay(self):
+        # Wave 23 aligns inside the hold-off after the reset, so wave 30 is the first one taken.
+        expected = {0: [(24, 0x01), (26, 0), (35, 0x10), (36, 0x12)], 1: [(48, 0x02)]}
+        for mode in (0, 1):
+            with self.subTest(err_mode=mode):
+                bench = Bench(80)
+                bench.report(20, 0)
+                for edge in (26, 27, 28):
+                    bench.ports[edge]["rst"] = True
+                bench.report(23, 4)
+                bench.report(30, 1)
+                bench.config = {0: {"err_mode": mode}}
+                bench.run()
+                self.assertEqual(changes(bench.flags), [(23, 0x01), (26, 0), (34, 0x10), (35, 0x12)])
+                self.assertEqual(changes(bench.aligned), [(39, 0x10), (40, 0), (46, 0x02), (47, 0)])
+                self.assertEqual(changes(bench.first), [(47, 0x02)])
+                self.assertEqual(changes(bench.status), expected[mode])
+
+
 class Reset(unittest.TestCase):
     def test_core_reset_mid_traffic(self):
         bench = Bench(80)
@@ -585,14 +756,14 @@
         ring = ConfigRing()
         self.shift_word(ring, 0xFFFFFC00 | 1 << 9 | 0x5A << 1)
         self.assertEqual((ring.net_en, ring.stg_en, ring.err_clear), (1, 0xFF, 0))
-        ring.step(update=1, err_flags=0x81)
+        ring.step(update=1, err_status=0x81)
         self.assertEqual((ring.net_en, ring.stg_en, ring.err_clear), (0, 0x5A, 1))
         self.assertEqual(ring.shift_register, 0x42 << 24 | 0x81 << 16 | 1 << 9 | 0x5A << 1)
         self.assertEqual(self.shift_word(ring, 0), 0x428102B4)
 
     def test_shift_wins_over_update(self):
         ring = ConfigRing()
-        ring.step(shift=1, data_in=0, update=1, err_flags=0xFF)
+        ring.step(shift=1, data_in=0, update=1, err_status=0xFF)
         self.assertEqual(ring.shift_register, 0x420001FF >> 1)
         self.assertEqual((ring.net_en, ring.stg_en), (1, 0xFF))
 
@@ -605,6 +776,69 @@
         self.assertEqual(ring.shift_register, 0x420001FF)
         self.assertEqual((ring.net_en, ring.stg_en, ring.err_clear), (1, 0xFF, 0))
 
+    def test_err_mode_decoding(self):
+        for value in range(64):
+            with self.subTest(err_mode=value):
+                ring = ConfigRing()
+                self.shift_word(ring, value << 10 | 0x1FF)
+                ring.step(update=1, err_status=0x5A)
+                first = int(value == 1)
+                self.assertEqual(ring.err_mode, first)
+                self.assertEqual(self.shift_word(ring, 0), 0x425A01FF | first << 10)
+
+        # ring reset returns to the sticky flags
+        ring = ConfigRing()
+        self.shift_word(ring, 1 << 10 | 0x1FF)
+        ring.step(update=1)
+        ring.step(rst=True)
+        self.assertEqual(ring.err_mode, 0)
+        self.assertEqual(ring.shift_register, 0x420001FF)
+
+    def test_err_mode_selects_record(self):
+        for value, status in ((0x3F, 0x14), (0x21, 0x14), (0x00, 0x14), (0x01, 0x04)):
+            with self.subTest(err_mode=value):
+                ring = ConfigRing()
+                self.shift_word(ring, value << 10 | 0x1FF)
+                ring.step(update=1)
+                bench = Bench(60)
+                bench.report(20, 2)
+                bench.report(30, 4)
+                bench.config = {0: {"err_mode": ring.err_mode}}
+                bench.run()
+                self.assertEqual(bench.flags[-1], 0x14)
+                self.assertEqual(bench.first[-1], 0x04)
+                self.assertEqual(bench.status[-1], status)
+
+
+class Reading(unittest.TestCase):
+    def test_read_capture_until_two_reads_agree(self):
+        link = Link(Bench(700))
+        link.bench.report(40, 2)
+        link.bench.report(50, 6)
+        link.write(0x5FF)
+        for _ in range(3):
+            link.read(0x5FF)
+        link.run()
+
+        # The first read still carries the flags, because the mode change has not crossed yet.
+        self.assertEqual([read >> 16 & 0xFF for read in link.reads], [0x44, 0x04, 0x04])
+        for read in link.reads:
+            self.assertEqual(read & 0xFF00FFFF, 0x420005FF)
+
+    def test_ring_reset_ends_clear(self):
+        link = Link(Bench(450))
+        for wave in range(2, 430):
+            link.bench.report(wave, 0)
+            link.bench.report(wave, 3)
+        link.write(0x7FF)
+        link.idle(6)
+        link.ring_reset()
+        link.read(0x1FF)
+        link.run()
+        cleared = [n for n, config in sorted(link.bench.config.items()) if config["err_clear"]]
+        self.assertEqual(changes(link.bench.first), [(19, 0x09), (cleared[0], 0), (cleared[-1] + 15, 0x09)])
+        self.assertEqual(link.reads, [0x420901FF])
+
 
 class Cases(unittest.TestCase):
     def test_cases_match_schedule_and_files(self):
