--- a/model/fbrx_model.py
+++ b/model/fbrx_model.py
@@ -25,7 +25,7 @@
 
 CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
 
-ID_VALUE = 0x46420001
+ID_VALUE = 0x46420002
 ACCUMULATOR_BITS = 40
 CORDIC_BITS = 34
 
@@ -55,6 +55,7 @@
 NEXT_SYMBOL_MASK = 0x000001FF
 BANDWIDTH_MASK = 0x77777777
 APPLY_MASK = 0x0001FFFF
+SATURATED = 0x10
 
 
 class ModelError(Exception):
@@ -85,6 +86,10 @@
     return saturate((value + (1 << (shift - 1))) >> shift)
 
 
+def clips(value, shift):
+    return round_sat(value, shift) != (value + (1 << (shift - 1))) >> shift
+
+
 def accumulate_check(value):
     if not -(1 << (ACCUMULATOR_BITS - 1)) <= value < (1 << (ACCUMULATOR_BITS - 1)):
         raise ModelError("accumulator overflow: %d" % value)
@@ -237,7 +242,8 @@
         self.tap_reads = set()
         self.coefficient_reads = set()
         self.output = []
-        self.saturations = 0
+        self.events = []
+        self.hold_beat = None
         self.stalled = False
         self.in_reset = False
         self.node_status = 1
@@ -255,6 +261,8 @@
         self.active_bandwidth = [0, 0, 0, 0]
         self.framing = False
         self.dropped = False
+        self.saturated = False
+        self.pending = []
         self.read_valid = False
         self.symbol_count = 0
         self.symbol_index = 0
@@ -333,8 +341,33 @@
         return length if length else 256
 
     def status_word(self):
+        self.settle_events()
         return (int(self.framing) | int(self.dropped) << 1
-                | int(self.memory_request is not None) << 2 | int(self.read_valid) << 3)
+                | int(self.memory_request is not None) << 2 | int(self.read_valid) << 3
+                | int(self.saturated) << 4)
+
+    # saturation flag
+
+    # Saturated values are applied to the flag when STATUS is accessed. A value reaches the flag
+    # before its beat reaches the result port, so while beat J is held there only beats up to J count.
+    def settle_events(self, limit=None):
+        if limit is None:
+            limit = len(self.output) if self.hold_beat is None else self.hold_beat + 1
+        if any(beat < limit for beat in self.pending):
+            self.saturated = True
+            self.pending = [beat for beat in self.pending if beat >= limit]
+
+    @property
+    def saturations(self):
+        return len(self.events)
+
+    def hold(self, beat):
+        self.hold_beat = beat
+
+    def progress(self, beats):
+        if self.hold_beat is not None and beats > self.hold_beat:
+            self.hold_beat = None
+        self.settle_events(beats)
 
     # ring accesses
 
@@ -350,10 +383,13 @@
         if self.in_reset:
             return IN_RESET
         if address == STATUS:
+            self.settle_events()
             if data & 1:
                 self.framing = False
             if data & 2:
                 self.dropped = False
+            if data & SATURATED:
+                self.saturated = False
         elif address == APPLY:
             self.apply = data & APPLY_MASK
         elif address == BURST:
@@ -470,12 +506,6 @@
     def pilot_symbol(self, index):
         return index >= 2 and index % 5 == (self.active_burst >> 8) & 7
 
-    def _round_count(self, value, shift):
-        result = round_sat(value, shift)
-        if result != (value + (1 << (shift - 1))) >> shift:
-            self.saturations += 1
-        return result
-
     def _process(self, index):
         for group in range(8):
             streams = [8 * lane + group for lane in range(self.lanes) if self.code(8 * lane + group)]
@@ -483,9 +513,14 @@
                 members = [s for s in streams if self.code(s) == code]
                 results = {s: self._process_stream(s, index) for s in members}
                 n = BANDWIDTHS[code].n
+                for position, stream in enumerate(members):
+                    for k in results[stream][2]:
+                        beat = len(self.output) + (k // 2) * len(members) + position
+                        self.events.append(beat)
+                        self.pending.append(beat)
                 for pair in range(n // 2):
                     for stream in members:
-                        values, channel = results[stream]
+                        values, channel, _ = results[stream]
                         tdata = pack(values[2 * pair]) | pack(values[2 * pair + 1]) << 32
                         tuser = stream | int(channel[2 * pair]) << 5 | int(channel[2 * pair + 1]) << 6
                         self.output.append((int(pair == n // 2 - 1), tuser, tdata))
@@ -500,7 +535,8 @@
         rotation = (index * bandwidth.m) % n
         shift = 15 + bandwidth.shift
         sums = transform_sums(folded, lambda j: self.coefficient(TWIDDLE_BASE + j), bandwidth, rotation)
-        values = [(self._round_count(re, shift), self._round_count(im, shift)) for re, im in sums]
+        values = [(round_sat(re, shift), round_sat(im, shift)) for re, im in sums]
+        clipped = [k for k, (re, im) in enumerate(sums) if clips(re, shift) or clips(im, shift)]
         channel = [False] * n
 
         if index in (0, 1):
@@ -514,8 +550,10 @@
             base = None
         for k in positions:
             product = multiply_conjugate(values[k], self.coefficient(base + k))
-            values[k] = (self._round_count(product[0], 15), self._round_count(product[1], 15))
+            values[k] = (round_sat(product[0], 15), round_sat(product[1], 15))
             channel[k] = True
+            if clips(product[0], 15) or clips(product[1], 15):
+                clipped.append(k)
 
         sums_base = 32 * stream + 24
         if index == 0:
@@ -530,7 +568,7 @@
                 if index >= 7:
                     self._add_sum(sums_base, correlation_term(values[k], unpack(self.pilot_memory[word])))
                 self.pilot_memory[word] = pack(values[k])
-        return values, channel
+        return values, channel, clipped
 
     def _add_sum(self, word, term):
         for i in range(2):
--- a/model/fbrx_script.py
+++ b/model/fbrx_script.py
@@ -9,6 +9,8 @@
 WAIT_BEATS = 0x07
 WAIT_IDLE = 0x08
 MARK = 0x09
+HOLD = 0x0A
+TIMED = 0x0B
 END = 0x0F
 
 HEADER = "// generated by model/make_cases.py (make cases), do not edit"
@@ -54,6 +56,14 @@
     return word(MARK, kind << 32 | index)
 
 
+def hold(beat, cycles):
+    return word(HOLD, cycles << 32 | beat)
+
+
+def timed(write, offset, count):
+    return word(TIMED, int(write) << 52 | (offset & 0xFFFF) << 32 | count)
+
+
 def end():
     return word(END)
 
@@ -121,8 +131,22 @@
                 errors.append("line %d: waits for %d beats, model has %d"
                               % (line, value & 0xFFFFFFFF, len(model.output)))
             model.settle()
-        elif opcode in (WAIT_CYCLES, WAIT_IDLE):
+            model.progress(value & 0xFFFFFFFF)
+        elif opcode == WAIT_IDLE:
+            model.settle()
+            model.progress(len(model.output))
+        elif opcode == WAIT_CYCLES:
             model.settle()
+        elif opcode == HOLD:
+            if value & 0xFFFFFFFF >= len(model.output):
+                errors.append("line %d: holds beat %d, model has %d"
+                              % (line, value & 0xFFFFFFFF, len(model.output)))
+            model.hold(value & 0xFFFFFFFF)
+        elif opcode == TIMED:
+            if (value >> 52) & 1:
+                model.ring_write(fbrx_model.STATUS, fbrx_model.SATURATED)
+            else:
+                model.ring_read(fbrx_model.STATUS)
         elif opcode == MARK:
             if (value >> 32) & 0xFFFFFF == 1:
                 marks.append((line, value & 0xFFFFFFFF))
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -197,20 +197,37 @@
         self.other_cycles = 0
         self.hold = 0
         self.pending_marks = []
+        self.known = 0
         self.comment = ""
 
     def write(self, address, data):
+        if address == fm.STATUS and data & fm.SATURATED:
+            self._flag_settled("clearing write")
         status = self.model.ring_write(address, data)
         self.script.append(fs.ring_write(address, data, status))
         self.accesses += 1
         return status
 
     def read(self, address, check=True):
+        if address == fm.STATUS and check:
+            self._flag_settled("read")
         status, data = self.model.ring_read(address)
         self.script.append(fs.ring_read(address, status, data, check))
         self.accesses += 1
         return data
 
+    # the bench's progress is only known up to the beats it has waited for, so a saturated value
+    # in a later beat may or may not have reached the flag when STATUS is accessed
+    def _flag_settled(self, access):
+        hold = self.model.hold_beat
+        if hold is None:
+            unsure = [beat for beat in self.model.events if beat >= self.known]
+        else:
+            unsure = [beat for beat in self.model.events if hold < beat <= hold + 2 * self.lanes]
+        if unsure:
+            raise fm.ModelError("%s: STATUS %s while the saturated value of beat %d may be in flight"
+                                % (self.name, access, unsure[0]))
+
     def send(self, beats):
         for tdata, tuser in beats:
             before = len(self.model.output)
@@ -232,6 +249,21 @@
         trailer = sum(1 for beat in self.model.output[-beats:] if beat[1] & 0x80) if beats else 0
         return cycles + TRAILER_CYCLES * trailer
 
+    def timed(self, write, offset, beats):
+        # the bench offers the start beat of these beats offset cycles after the first ring byte of
+        # the STATUS access (before it when negative), and reads STATUS again once the symbol is out
+        self._flag_settled("timed access")
+        if write:
+            self.model.ring_write(fm.STATUS, fm.SATURATED)
+        else:
+            self.model.ring_read(fm.STATUS)
+        position = len(self.script)
+        self.script.append(0)
+        self.accesses += 2
+        self.send(beats)
+        self.script[position] = fs.timed(write, offset, len(self.model.output))
+        self.known = len(self.model.output)
+
     def stalled(self, on):
         # mark 2 tells the replay that the testbench holds ready low around these accesses
         self.model.stalled = on
@@ -244,13 +276,25 @@
     def wait_beats(self, count=None):
         count = len(self.model.output) if count is None else count
         self.model.settle()
+        self.model.progress(count)
+        self.known = max(self.known, count)
         self.script.append(fs.wait_beats(count))
 
     def wait_idle(self, cycles=1000):
         self.model.settle()
+        self.model.progress(len(self.model.output))
+        self.known = len(self.model.output)
         self.script.append(fs.wait_idle(cycles))
         self.other_cycles += cycles
 
+    def hold_at(self, beat, cycles):
+        # the bench holds m_axis_tready low from the first offer of this beat
+        if beat < self.known or beat >= len(self.model.output):
+            raise fm.ModelError("%s: beat %d cannot be held" % (self.name, beat))
+        self.model.hold(beat)
+        self.script.append(fs.hold(beat, cycles))
+        self.hold += cycles
+
     def wait_cycles(self, cycles):
         self.model.settle()
         self.script.append(fs.wait_cycles(cycles))
@@ -259,6 +303,7 @@
     def core_reset(self, hold=16):
         self.script.append(fs.core_reset(hold, len(self.model.output)))
         self.model.core_reset()
+        self.known = len(self.model.output)
         self.other_cycles += hold + CLEAR_CYCLES
 
     def ring_reset(self, hold=4):
@@ -301,6 +346,30 @@
                 + self.other_cycles + self.hold)
 
 
+def fold_clips(model, stream):
+    bandwidth = fm.BANDWIDTHS[model.code(stream)]
+    window = model.window(stream)
+    taps = [model.tap(bandwidth.tap_base + i) for i in range(4 * bandwidth.m)]
+    for q in range(bandwidth.n):
+        for part in range(2):
+            if fm.clips(sum(window[i][part] * taps[i] for i in range(q, len(window), bandwidth.n)), 13):
+                return True
+    return False
+
+
+def clear_flag(case):
+    case.wait_beats()
+    case.write(fm.STATUS, fm.SATURATED)
+    case.read(fm.STATUS)
+
+
+def check_flag(case):
+    case.wait_beats()
+    case.read(fm.STATUS)
+    case.write(fm.STATUS, fm.SATURATED)
+    case.read(fm.STATUS)
+
+
 def build(function, lanes):
     dry = Case(function.__name__, lanes)
     function(dry)
@@ -331,6 +400,8 @@
         if period == 4:
             case.mark_next_start()
         case.send(traffic.period())
+    case.wait_idle()
+    case.read(fm.STATUS)
     case.comment = "all %d streams at N = 48, symbols 3 to 7 (7 is a pilot symbol), mark on the fifth" % len(codes)
 
 
@@ -354,13 +425,66 @@
     for group in range(8):
         for lane, stream in enumerate(group_streams(case, group)):
             codes[stream] = 4 if group == 7 and lane < 2 else 1
-    traffic = Traffic(case.name, codes, frames_for(burst_indices(0, 3, 4), 2, 1), 4)
+    traffic = Traffic(case.name, codes, frames_for(burst_indices(0, 3, 5), 2, 1), 5)
     traffic.full_scale(6, 9, 9, (-8192, 8191))
+    for stream in group_streams(case, 0):
+        for first in (7, 15, 23):
+            traffic.full_scale(stream, first, 1)
     case.load_memories()
     case.configure(codes, 3, 2, 1, next_index=0)
     for period in range(3):
         case.send(traffic.period())
-    case.comment = "lanes 0, 1 of group 7 at N = 48, all other streams at N = 8, burst of 3 with a pilot symbol and trailers"
+
+    # full-scale taps on q = 0 of N = 8 clip folded values, which must not set the flag
+    case.wait_idle()
+    case.read(fm.STATUS)
+    bandwidth = fm.BANDWIDTHS[1]
+    positions = range(0, 4 * bandwidth.m, bandwidth.n)
+    for address in positions:
+        case.write(fm.TAPS + address, 0x7FFF)
+    case.model.settle()
+    clipping = [s for s in sorted(codes) if codes[s] == 1 and fold_clips(case.model, s)]
+    events = case.model.saturations
+    case.send(traffic.period())
+    if len(clipping) < case.lanes or case.model.saturations != events:
+        raise fm.ModelError("mixed8: %d folds clip, %d results clip" % (len(clipping), case.model.saturations - events))
+    case.wait_idle()
+    case.read(fm.STATUS)
+    taps = fm.tap_image()
+    for address in positions:
+        case.write(fm.TAPS + address, taps[address])
+
+    # clearing writes and reads of STATUS swept across the edge at which z(1) of stream 16 sets the flag
+    streams = {16: 1}
+    first = 2
+    sweep = Traffic(case.name + " sweep", streams, frames_for(burst_indices(first, 256, 80), 4, 0), 80)
+    case.configure(streams, 0, 4, 0, next_index=first)
+    # trials four or more starts apart, so that each window is overdriven once, and none on a pilot symbol
+    trials = [5]
+    while len(trials) < len(SWEEP):
+        trials.append(trials[-1] + 4 + int((first + trials[-1] + 3) % 5 == 4))
+    for start in trials:
+        sweep.overdrive(16, start, first + start - 1, 1)
+    start = 0
+    for (write, offset), trial in zip(SWEEP, trials):
+        while start < trial - 1:
+            case.send(sweep.period())
+            start += 1
+        clear_flag(case)
+        events = case.model.saturations
+        case.timed(write, offset, sweep.period())
+        start += 1
+        if case.model.saturations != events + 1:
+            raise fm.ModelError("mixed8: sweep start %d has %d clipped values" % (start, case.model.saturations - events))
+    clear_flag(case)
+    case.comment = ("lanes 0, 1 of group 7 at N = 48, all other streams at N = 8, burst of 3 with a pilot symbol and "
+                    "trailers, then a sync symbol with %d folds clipping and a sweep of %d STATUS accesses"
+                    % (len(clipping), len(SWEEP)))
+
+
+# The reads first find the flag clear with the start beat offered 75 cycles before the first ring
+# byte. The bench fails the run when the offsets no longer bracket that point.
+SWEEP = [(write, offset) for offset in range(-77, -72) for write in (False, True)]
 
 
 def burst(case):
@@ -373,13 +497,29 @@
     traffic.overdrive(1, 19, indices[18], 0, fm.reference_values()[0][0])
     traffic.overdrive(17, 13, indices[12], 1)
     traffic.overdrive(16, 24, indices[23], 1, (-32767, 0))
+    traffic.overdrive(9, 21, indices[20], 7, fm.reference_values()[2][7])
+    traffic.overdrive(9, 28, indices[27], 3)
+    traffic.overdrive(1, 32, indices[31], 7)
     traffic.full_scale(8, 25 * 18 + 3, 36)
     traffic.full_scale(24, 28 * 9, 2, (-8192, -8192))
     case.load_memories()
     case.configure(codes, 14, 2, 1, next_index=10)
-    for period in range(32):
+    case.read(fm.STATUS)
+    for start in range(1, 33):
         case.send(traffic.period())
-    case.comment = "streams 0, 8, 17, 25 at N = 16 and 1, 9, 16, 24 at N = 8 (groups 0 and 1), bursts of 14, phase 2, parity 1"
+
+        # one clipping unit each: lane 2, the pilot estimator alone twice (the second time on the last
+        # channel sample of the symbol), lane 2, lane 1
+        if start in (13, 19, 21, 24, 28):
+            check_flag(case)
+
+        # ends of bursts, the last with z(7) of stream 1 clipping in the final pass
+        if start in (18, 32):
+            check_flag(case)
+            case.wait_cycles(2000)
+            case.read(fm.STATUS)
+    case.comment = ("streams 0, 8, 17, 25 at N = 16 and 1, 9, 16, 24 at N = 8 (groups 0 and 1), bursts of 14, phase 2, "
+                    "parity 1, clipping at starts 13, 19, 21, 24, 28, 32")
 
 
 def rearm(case):
@@ -418,9 +558,11 @@
     codes = {s: 1 for s in group_streams(case, 0)}
     later = dict(codes)
     later.update({3: 2, 11: 2})
-    indices = [0, 1] + burst_indices(0, 6, 6)
+    indices = [0, 1] + burst_indices(0, 6, 16)
     frames = [(index, 2 if i < 2 else 4, 0 if i < 2 else 1) for i, index in enumerate(indices)]
-    traffic = Traffic(case.name, later, frames, 9)
+    traffic = Traffic(case.name, later, frames, 18)
+    traffic.overdrive(0, 11, indices[10], 1)
+    traffic.overdrive(8, 17, indices[16], 7)
     case.hold = 3000
     case.load_memories()
     case.configure(codes, 0, 2, 0, next_index=0)
@@ -472,7 +614,31 @@
     case.wait_cycles(200)
     case.read(fm.STATUS)
     case.read(fm.MEM_READ_DATA)
-    case.comment = "group 0 at N = 8, register and tap accesses after the first result, streams 3, 11 at N = 16 applied at count 3"
+
+    # z(1) of stream 0 clips, and the stall holds its beat at the port
+    for start in range(9, 12):
+        case.send(traffic.period())
+    first = len(case.model.output) - 28
+    case.wait_beats(first)
+    case.hold_at(first, 3000)
+    case.read(fm.STATUS)
+    case.write(fm.STATUS, fm.SATURATED)
+    case.read(fm.STATUS)
+    case.wait_cycles(2100)
+    case.read(fm.STATUS)
+    case.wait_beats()
+    case.read(fm.STATUS)
+
+    # z(7) of stream 8 clips three pairs after the held beat
+    for start in range(12, 18):
+        case.send(traffic.period())
+    first = len(case.model.output) - 28
+    case.wait_beats(first)
+    case.hold_at(first, 3000)
+    case.read(fm.STATUS)
+    check_flag(case)
+    case.comment = ("group 0 at N = 8, register and tap accesses after the first result, streams 3, 11 at N = 16 applied "
+                    "at count 3, stalls at clipping results of starts 11 and 17")
 
 
 def malformed(case):
@@ -511,6 +677,7 @@
     codes = {s: 1 for s in group_streams(case, 2) + group_streams(case, 7)}
     indices = burst_indices(0, 10, 14)
     traffic = Traffic(case.name, codes, frames_for(indices, 3, 0), 15)
+    traffic.overdrive(18, 5, indices[4], 1)
     case.load_memories()
     case.write(fm.NODE_STATUS, 1)
     case.read(fm.NODE_STATUS)
@@ -533,8 +700,17 @@
     case.read(fm.NODE_STATUS)
     case.write(fm.NODE_STATUS, 1)
     case.read(fm.NODE_STATUS)
-    for period in range(3):
-        case.send(traffic.period())
+    case.send(traffic.period())
+
+    # z(1) of stream 18 clips at start 5, and the flag stays through a second ring reset
+    case.send(traffic.period())
+    case.wait_beats()
+    case.read(fm.STATUS)
+    beats = traffic.period()
+    case.send(beats[:25])
+    case.ring_reset(4)
+    case.read(fm.STATUS)
+    case.send(beats[25:])
 
     beats = traffic.period()
     case.send(beats[:12])
@@ -553,7 +729,8 @@
         case.send(traffic.period())
     case.wait_idle()
     case.read(fm.STATUS)
-    case.comment = "groups 2 and 7 at N = 8, burst of 10; ring reset in symbol 2, core reset after the start of symbol 6, re-armed at 7"
+    case.comment = ("groups 2 and 7 at N = 8, burst of 10; ring reset in symbol 2, clipping in symbol 4, ring reset in "
+                    "symbol 5, core reset after the start of symbol 6, re-armed at 7")
 
 
 def longstall(case):
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -182,8 +182,8 @@
 
 def registers():
     model = fm.Fbrx(4)
-    check(model.ring_read(fm.ID) == (fm.DONE, 0x46420401), "ID with LANES = 4")
-    check(fm.Fbrx(3).ring_read(fm.ID)[1] == 0x46420301, "ID with LANES = 3")
+    check(model.ring_read(fm.ID) == (fm.DONE, 0x46420402), "ID with LANES = 4")
+    check(fm.Fbrx(3).ring_read(fm.ID)[1] == 0x46420302, "ID with LANES = 3")
     check(model.ring_write(fm.ID, 1) == fm.NO_ADDRESS, "write to ID is not refused")
     check(model.ring_read(0x0007)[0] == fm.NO_ADDRESS, "unmapped address answers")
     model.ring_write(fm.BANDWIDTH, 0x1)
@@ -231,6 +231,33 @@
     print("registers: ID, APPLY, NEXT_SYMBOL, STATUS, memory request register, resets")
 
 
+def saturation():
+    model = fm.Fbrx(3)
+    model.preload()
+    model.ring_write(fm.BANDWIDTH, 0x1)
+    model.ring_write(fm.NEXT_SYMBOL, 0x100 | 2)
+    model.ring_write(fm.APPLY, 0x10001)
+    traffic = make_cases.Traffic("saturation", {0: 1}, make_cases.frames_for(range(2, 12), 0, 0), 10)
+    traffic.overdrive(0, 5, 6, 1)
+    traffic.overdrive(0, 9, 10, 3)
+    flags = []
+    for start in range(1, 10):
+        for tdata, tuser in traffic.period():
+            model.beat(tdata, tuser)
+        flags.append(model.ring_read(fm.STATUS)[1] & fm.SATURATED)
+        if start == 5:
+            model.ring_reset()
+            check(model.ring_read(fm.STATUS)[1] & fm.SATURATED, "ring reset cleared the saturation flag")
+            model.ring_write(fm.STATUS, fm.SATURATED)
+    check(flags == [0, 0, 0, 0, 16, 0, 0, 0, 16], "saturation flag after each start: %s" % flags)
+    check(model.saturations == 2, "%d saturated values, expected 2" % model.saturations)
+    model.ring_write(fm.STATUS, 0x3)
+    check(model.ring_read(fm.STATUS)[1] & fm.SATURATED, "a write without bit 4 cleared the saturation flag")
+    model.core_reset()
+    check(model.ring_read(fm.STATUS)[1] == 0, "core reset left the saturation flag")
+    print("saturation: set by two clipped results, cleared by a write of bit 4 and by a core reset, kept by a ring reset")
+
+
 def cases(folder, lanes):
     names = [function.__name__ for function in make_cases.CASES]
     for name in names:
@@ -267,6 +294,7 @@
     against_float()
     demodulation()
     registers()
+    saturation()
     cases(arguments.cases, arguments.lanes)
 
     for message in failures:
