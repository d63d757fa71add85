--- a/model/lauderet_model.py
+++ b/model/lauderet_model.py
@@ -26,6 +26,8 @@
 FRAMES_DISABLED = 0x001C
 RUNS_DROPPED = 0x0020
 FRAMES_FIFO_DROPPED = 0x0024
+DEAD_SECTOR0 = 0x0040
+DEAD_SECTOR_REGISTERS = 4
 TEMPLATE_BASE = 0x4000
 IDENT_VALUE = 0x4C540100 | LANES
 
@@ -39,6 +41,20 @@
 }
 
 
+def dead_sector_address(index):
+    return DEAD_SECTOR0 + 4 * index
+
+
+def dead_sector_bins(sectors):
+    """Bins of one superlayer that 16 sector bits mark as hit."""
+    return sum(0xFF << (8 * k) for k in range(16) if (sectors >> k) & 1)
+
+
+def dead_sector_layers(registers):
+    """Sector bits of each superlayer from the four DEAD_SECTOR values."""
+    return tuple((registers[s // 2] >> (16 * (s % 2))) & 0xFFFF for s in range(SUPERLAYERS))
+
+
 def template_address(sram, word):
     return TEMPLATE_BASE | (sram << 10) | (word << 2)
 
@@ -159,6 +175,11 @@
     return runs
 
 
+def masked_frame(frame, layers):
+    """Hit rows with the dead sectors of each superlayer marked as hit."""
+    return [row | dead_sector_bins(sectors) for row, sectors in zip(frame, layers)]
+
+
 def candidate_word(start, length, template, template_class, frame_number, overflow):
     return (start
             | (min(length - 1, 15) << 7)
@@ -198,6 +219,8 @@
     runs_dropped: int
     admitted: bool = None
     latency_checked: bool = False
+    alternatives: list = None
+    masks: list = None
 
 
 @dataclass
@@ -248,6 +271,8 @@
         self.last_accept = None
         self.accepted = 0
         self.control = [(cycle, False, 0)]
+        self.dead_sector_writes = []
+        self.active = [(0,) * SUPERLAYERS]
 
     def advance(self, cycle):
         if cycle < self.now:
@@ -328,8 +353,44 @@
         self.advance(cycle)
         record = Access(cycle, address, write, value, window or self.ACCESS_WINDOW, self.epoch)
         self.pending.append(record)
+        index = self._dead_sector_index(address)
+        if write and index is not None:
+            if self.in_reset(cycle):
+                raise Ambiguous(f"cycle {cycle}: DEAD_SECTOR{index} written during core reset")
+            self.dead_sector_writes.append((cycle, record.window, index, value & 0xFFFFFFFF))
         return record
 
+    # Dead-sector mask
+
+    @staticmethod
+    def _dead_sector_index(address):
+        offset = (address & 0xFFFC) - DEAD_SECTOR0
+        if 0 <= offset < 4 * DEAD_SECTOR_REGISTERS:
+            return offset // 4
+        return None
+
+    def _written_registers(self, cycle):
+        """Values of the four registers that the written copy may hold just after edge cycle, oldest first.
+
+        A write recorded at cycle a is performed at an edge after a and before a + window.
+        """
+        options = [(0,) * DEAD_SECTOR_REGISTERS]
+        for write_cycle, window, index, value in self.dead_sector_writes:
+            if cycle <= write_cycle:
+                continue
+            updated = [option[:index] + (value,) + option[index + 1:] for option in options]
+            if cycle >= write_cycle + window:
+                options = updated
+            else:
+                options = options + [option for option in updated if option not in options]
+        if len(options) > 2:
+            raise Ambiguous(f"cycle {cycle}: more than one DEAD_SECTOR write in flight")
+        return options
+
+    def written_copy(self, cycle):
+        """Sector bits of each superlayer that the written copy may hold just after edge cycle."""
+        return [dead_sector_layers(registers) for registers in self._written_registers(cycle)]
+
     def _settle(self, access):
         self.pending.remove(access)
         first, last = access.cycle, access.cycle + access.window
@@ -346,10 +407,16 @@
             else:
                 self._template_read(access)
             return
+        index = self._dead_sector_index(address)
         if access.write:
-            access.response = "okay" if address == CONTROL else "error"
+            access.response = "okay" if address == CONTROL or index is not None else "error"
             return
-        if address == IDENT:
+        if index is not None:
+            values = {registers[index] for c in range(first + 1, last) for registers in self._written_registers(c)}
+            if len(values) > 1:
+                raise Ambiguous(f"cycle {first}: DEAD_SECTOR{index} read while it changes")
+            access.response, access.data = "okay", values.pop()
+        elif address == IDENT:
             access.response, access.data = "okay", IDENT_VALUE
         elif address == CONTROL:
             access.response = "okay"
@@ -457,6 +524,11 @@
                 self.beat = 0
                 self.frame_beats = []
             return
+        # Load the active copy as beat 0 leaves the input register
+        # Beat 0 is masked with the written copy of that cycle, which is the value loaded, so one
+        # set of sector bits serves the whole frame.
+        if self.beat == 0:
+            self.active = self.written_copy(cycle)
         self.frame_beats.append(data)
         if last:
             if self.beat == 7:
@@ -486,9 +558,20 @@
         self.accepted += 1
         self._count("accepted", cycle, cycle + 3)
         templates = self.memory.page(requested)
-        words, dropped, runs = frame_candidates(list(self.frame_beats), templates, number)
+        outcomes = []
+        for layers in self.active:
+            data = masked_frame(self.frame_beats, layers)
+            outcome = frame_candidates(data, templates, number)
+            if all(outcome[0] != other[0] for other in outcomes):
+                outcomes.append(outcome)
+        words, dropped, runs = outcomes[0]
+        if any(other[1] != dropped for other in outcomes):
+            raise Ambiguous(f"cycle {cycle}: runs dropped depend on which mask the frame took")
         self._count("runs_dropped", cycle, cycle + LATENCY_LIMIT, dropped)
         frame = AcceptedFrame(cycle, self.epoch, number, requested, list(self.frame_beats), words, runs, dropped)
+        frame.masks = list(self.active)
+        if len(outcomes) > 1:
+            frame.alternatives = [outcome[0] for outcome in outcomes]
         self.frames.append(frame)
         self._admit(frame)
 
@@ -520,7 +603,13 @@
             cycle += 1
         return None, None, None
 
-    def _leave_times(self, frames):
+    @staticmethod
+    def _candidate_counts(frame):
+        """Fewest and most candidates that the frame can send."""
+        counts = [len(words) for words in frame.alternatives or [frame.candidates]]
+        return min(counts), max(counts)
+
+    def _leave_times(self, frames, longest=True):
         """Earliest and latest cycles at which each held candidate leaves the FIFO, in order.
 
         Under random ready with probability p, the latest bound allows 20/p cycles for the first
@@ -531,7 +620,8 @@
         late_times = []
         early = late = 0
         for frame in frames:
-            for _ in frame.candidates:
+            fewest, most = self._candidate_counts(frame)
+            for _ in range(most if longest else fewest):
                 if early is not None:
                     early, _, _ = self._first_ready(max(early + 1, frame.cycle + self.OUTPUT_EARLIEST))
                 if late is not None:
@@ -553,19 +643,21 @@
         The ready schedule must be known up to the admission window, so set_ready refuses a
         change while a frame waits for admission.
         """
-        count = len(frame.candidates)
+        fewest, count = self._candidate_counts(frame)
         if count == 0:
             frame.admitted = True
             return
-        held = [f for f in self._frames_of(frame.epoch) if f.admitted and f.candidates and f is not frame]
-        early, late = self._leave_times(held)
+        held = [f for f in self._frames_of(frame.epoch)
+                if f.admitted and self._candidate_counts(f)[1] and f is not frame]
+        early, _ = self._leave_times(held, longest=False)
+        _, late = self._leave_times(held)
         first = frame.cycle + self.OUTPUT_EARLIEST
         last = frame.cycle + LATENCY_LIMIT
         most = sum(1 for t in late if t is None or t >= first - 2)
         least = sum(1 for t in early if t is None or t > last)
         if most + count <= FIFO_DEPTH:
             frame.admitted = True
-        elif least + count > FIFO_DEPTH:
+        elif least + fewest > FIFO_DEPTH:
             frame.admitted = False
             self._count("fifo_dropped", first, last)
         else:
--- a/model/generate_vectors.py
+++ b/model/generate_vectors.py
@@ -7,15 +7,16 @@
 import sys
 
 from lauderet_model import (
-    ALL_BINS, BINS, CONTROL, COUNTERS, FRAMES_ACCEPTED, IDENT, META_SRAM, PAGE_WORDS, SRAMS, STATUS,
-    SUPERLAYERS, TEMPLATE_BASE, TEMPLATES, Ambiguous, Lauderet, Template, TemplateMemory, frame_candidates,
-    template_address)
+    ALL_BINS, BINS, CONTROL, COUNTERS, DEAD_SECTOR_REGISTERS, FRAMES_ACCEPTED, IDENT, META_SRAM, PAGE_WORDS,
+    SRAMS, STATUS, SUPERLAYERS, TEMPLATE_BASE, TEMPLATES, Ambiguous, Lauderet, Template, TemplateMemory,
+    dead_sector_address, dead_sector_layers, frame_candidates, masked_frame, template_address)
 
 # Record kinds of the stream file
 # A stream line holds cycle [191:160], kind [159:152], argument [151:128] and data [127:0]. A WRITE or READ
 # has the address in argument [15:0] and the response in [18:16]; its data holds the value and the old
 # value or mask in [63:0] and the window in cycles in [79:64]. An expected line holds segment [87:72],
-# the cycle of the frame's last beat [71:40], flags [39:32] and the candidate word [31:0].
+# the cycle of the frame's last beat [71:40], flags [39:32] and the candidate word [31:0]. A frame that
+# may take either of two masks lists both candidate lists, flagged CHOICE, the second also SECOND.
 SEGMENT = 0x10
 BEAT = 0x01
 WRITE = 0x02
@@ -37,6 +38,8 @@
 FIRST = 2
 LATENCY = 4
 BENCH_NUMBER = 8
+CHOICE = 16
+SECOND = 32
 
 STREAM_RECORDS = 8192
 EXPECT_RECORDS = 4096
@@ -244,13 +247,19 @@
                 continue
             segment = max(index for index, base in enumerate(self.segments) if base <= frame.cycle)
             relative = frame.cycle - self.segments[segment]
-            for index, word in enumerate(frame.candidates):
-                flags = (LAST if index == len(frame.candidates) - 1 else 0) | (FIRST if index == 0 else 0)
-                if index == 0 and self.model.latency_checked(frame):
-                    flags |= LATENCY
-                if segment in self.bench_numbered:
-                    flags |= BENCH_NUMBER
-                expect.append(f"{segment:04x}{relative:08x}{flags:02x}{word:08x}")
+            lists = frame.alternatives or [frame.candidates]
+            if len(lists) > 1 and not all(lists):
+                raise ValueError(f"{self.name}: frame at {relative} of segment {segment} may send nothing")
+            for alternative, words in enumerate(lists):
+                for index, word in enumerate(words):
+                    flags = (LAST if index == len(words) - 1 else 0) | (FIRST if index == 0 else 0)
+                    if index == 0 and self.model.latency_checked(frame):
+                        flags |= LATENCY
+                    if segment in self.bench_numbered:
+                        flags |= BENCH_NUMBER
+                    if len(lists) > 1:
+                        flags |= CHOICE | (SECOND if alternative else 0)
+                    expect.append(f"{segment:04x}{relative:08x}{flags:02x}{word:08x}")
         expect.append(f"{0xFFFF:04x}{0:08x}{0:02x}{0:08x}")
         if len(expect) - 1 > EXPECT_RECORDS:
             raise ValueError(f"{self.name}: {len(expect) - 1} expected candidates")
@@ -260,13 +269,14 @@
         frames = self.model.frames
         admitted = [frame for frame in frames if frame.admitted]
         candidates = sum(len(frame.candidates) for frame in admitted)
+        choices = sum(1 for frame in admitted if frame.alternatives)
         checked = sum(1 for frame in admitted if frame.candidates and self.model.latency_checked(frame))
         overflow = sum(1 for frame in frames if frame.runs_dropped)
         empty = sum(1 for frame in frames if not frame.candidates)
         return (f"{self.name}: {len(self.records)} records, {len(frames)} frames accepted, "
                 f"{empty} without a run, {overflow} with more than eight, "
                 f"{len(frames) - len(admitted)} dropped at the FIFO, {candidates} candidates, "
-                f"{checked} latencies checked")
+                f"{checked} latencies checked" + (f", {choices} with either of two masks" if choices else ""))
 
 
 # Hit and template makers
@@ -916,6 +926,272 @@
     stream.counters(cycle + 200)
 
 
+# Dead-sector mask
+
+MASK_WINDOW = 40
+
+
+def sector_registers(layers):
+    """DEAD_SECTOR values that give each superlayer its sector bits."""
+    return [layers[2 * n] | (layers[2 * n + 1] << 16) for n in range(DEAD_SECTOR_REGISTERS)]
+
+
+def write_mask(stream, cycle, state, values, window=None):
+    """Write each register whose value changes, one access spacing apart, and return the next free cycle."""
+    for index, value in enumerate(values):
+        if state[index] != value:
+            stream.write(cycle, dead_sector_address(index), value, window)
+            state[index] = value
+            cycle = None if cycle is None else cycle + ACCESS_SPACING
+    return cycle
+
+
+def full_page(templates):
+    return [templates.get(number, Template(valid=False)) for number in range(TEMPLATES)]
+
+
+def mask_runs(data, page, registers):
+    return frame_candidates(masked_frame(data, dead_sector_layers(registers)), page, 0)[2]
+
+
+def mixes_show(data, page, old, new):
+    """Whether every superlayer-by-superlayer mix of two masks gives candidates unlike both masks."""
+    old_layers = dead_sector_layers(old)
+    new_layers = dead_sector_layers(new)
+    pure = [frame_candidates(masked_frame(data, layers), page, 0)[0] for layers in (old_layers, new_layers)]
+    changed = [s for s in range(SUPERLAYERS) if old_layers[s] != new_layers[s]]
+    for choice in range(1, 2 ** len(changed) - 1):
+        layers = list(old_layers)
+        for k, s in enumerate(changed):
+            if (choice >> k) & 1:
+                layers[s] = new_layers[s]
+        if frame_candidates(masked_frame(data, layers), page, 0)[0] in pure:
+            return False
+    return pure[0] != pure[1]
+
+
+def required_bins(template, g):
+    """Hit rows that a template needs to match at position g."""
+    data = [0] * SUPERLAYERS
+    for s in range(SUPERLAYERS):
+        for b in range(8):
+            if (template.entry[s] >> b) & 1:
+                data[s] |= bits(g + b - 4)
+            if (template.ret[s] >> b) & 1:
+                data[s] |= bits(g + template.offset + b - 4)
+    return data
+
+
+def dead_sectors(stream):
+    rng = stream.random
+
+    # Page 0: a marker for each superlayer, and for each pair templates that read 12 bins behind and 10 ahead
+    walk = {}
+    for pair in range(4):
+        behind = Template(template_class=0xA0 + pair, offset=-8)
+        ahead = Template(template_class=0xB0 + pair, offset=7)
+        for s in (2 * pair, 2 * pair + 1):
+            behind.ret[s] = 0x01
+            ahead.ret[s] = 0x80
+        walk[2 * pair] = behind
+        walk[2 * pair + 1] = ahead
+    for s in range(SUPERLAYERS):
+        walk[8 + s] = marker(s, 4, 0xC0 + s)
+    walk_page = full_page(walk)
+
+    # Page 1: curling tracks, and a template that needs one bin in every superlayer
+    tracks = random_templates(rng, range(0, 16, 2))
+    column = Template(template_class=0xCC)
+    column.entry = [0x10] * SUPERLAYERS
+    tracks[16] = column
+    track_page = full_page(tracks)
+
+    stream.start_segment(timed=False)
+    stream.load_page(0, walk)
+    stream.load_page(1, tracks)
+
+    # Registers clear after reset, read back with the low address bits ignored, neighbours refused
+    state = [0] * DEAD_SECTOR_REGISTERS
+    for index in range(DEAD_SECTOR_REGISTERS):
+        stream.read(None, dead_sector_address(index))
+    write_mask(stream, None, state, [rng.getrandbits(32) for _ in range(DEAD_SECTOR_REGISTERS)])
+    for index in range(DEAD_SECTOR_REGISTERS):
+        stream.read(None, dead_sector_address(index) | index)
+    stream.write(None, dead_sector_address(2) | 3, state[2] ^ 0xFFFF0000)
+    state[2] ^= 0xFFFF0000
+    for address in range(0x0050, 0x0080, 4):
+        stream.read(None, address)
+        stream.write(None, address, rng.getrandbits(32))
+    for index in range(DEAD_SECTOR_REGISTERS):
+        stream.read(None, dead_sector_address(index))
+    write_mask(stream, None, state, [0] * DEAD_SECTOR_REGISTERS)
+    stream.control(None, True, 0)
+
+    stream.start_segment(timed=True)
+    stream.beat(20, 0, True)
+    cycle = 100
+
+    # Walk every sector bit of every superlayer, eight sectors a frame
+    for k in range(16):
+        layers = [1 << ((k + 2 * s) % 16) for s in range(SUPERLAYERS)]
+        registers = sector_registers(layers)
+        cycle = write_mask(stream, cycle, state, registers)
+        data = [0] * SUPERLAYERS
+        if k % 2:
+            data = [rng.getrandbits(8) << (8 * ((k + 2 * s) % 16)) for s in range(SUPERLAYERS)]
+        assert mask_runs(data, walk_page, registers) == sorted((8 * ((k + 2 * s) % 16), 8) for s in range(8))
+        stream.frame(cycle + 7, data)
+        cycle += 150
+
+    # Sectors at every seam, in the halo and across the wrap, read from the neighbouring quadrant
+    for j in range(8):
+        pair = j % 4
+        layers = [0] * SUPERLAYERS
+        layers[2 * pair] = layers[2 * pair + 1] = (1 << j) | (1 << (j + 8))
+        registers = sector_registers(layers)
+        cycle = write_mask(stream, cycle, state, registers)
+        expected = sorted(((8 * x + shift) % BINS, 8) for x in (j, j + 8) for shift in (-10, 0, 12))
+        assert mask_runs([0] * SUPERLAYERS, walk_page, registers) == expected, (j, expected)
+        stream.frame(cycle + 7, [0] * SUPERLAYERS)
+        cycle += 150
+
+    # Near misses that a dead sector turns into a match, at the seams and the wrap
+    cycle = write_mask(stream, cycle, state, [0] * DEAD_SECTOR_REGISTERS)
+    stream.control(cycle, True, 1)
+    cycle += 100
+    near_misses = []
+    for index, g in enumerate((0, 31, 32, 63, 64, 95, 96, 127)):
+        template = tracks[2 * index]
+        required = required_bins(template, g)
+        dead = rng.choice([s for s in range(SUPERLAYERS) if required[s]])
+        data = list(required)
+        data[dead] = 0
+        layers = [0] * SUPERLAYERS
+        layers[dead] = sum(1 << sector for sector in {x // 8 for x in range(BINS) if (required[dead] >> x) & 1})
+        near_misses.append((data, sector_registers(layers), template))
+    for x, dead in ((127, 3), (32, 6), (96, 0)):
+        data = [bits(x)] * SUPERLAYERS
+        data[dead] = 0
+        layers = [0] * SUPERLAYERS
+        layers[dead] = 1 << (x // 8)
+        near_misses.append((data, sector_registers(layers), column))
+    for data, registers, template in near_misses:
+        assert mask_runs(data, track_page, registers) != mask_runs(data, track_page, [0] * 4)
+        assert not template.match_vector(data)
+        assert template.match_vector(masked_frame(data, dead_sector_layers(registers)))
+        stream.frame(cycle + 7, data)
+        cycle += 140
+        cycle = write_mask(stream, cycle, state, registers)
+        stream.frame(cycle + 7, data)
+        cycle += 140
+        cycle = write_mask(stream, cycle, state, [0] * DEAD_SECTOR_REGISTERS)
+
+    # Core reset in the middle of a frame clears the mask
+    stream.control(cycle, True, 0)
+    cycle += 100
+    layers = [1 << ((5 + 2 * s) % 16) for s in range(SUPERLAYERS)]
+    cycle = write_mask(stream, cycle, state, sector_registers(layers))
+    data = rows(h0=bits(9, 50), h5=bits(100))
+    stream.frame(cycle + 7, data)
+    cycle += 200
+    stream.beats(cycle, 4)
+    reset = cycle + 4
+    stream.reset(reset)
+    state = [0] * DEAD_SECTOR_REGISTERS
+    stream.beats(reset + 6, 4, step=20)
+    for index in range(DEAD_SECTOR_REGISTERS):
+        stream.read(reset + 100 + ACCESS_SPACING * index, dead_sector_address(index))
+    stream.control(reset + 356, True, 0)
+    stream.beat(reset + 420, 0, True)
+    stream.frame(reset + 600, data)
+
+    # Read back a mask written after the reset
+    cycle = write_mask(stream, reset + 700, state, [rng.getrandbits(32) for _ in range(DEAD_SECTOR_REGISTERS)])
+    for index in range(DEAD_SECTOR_REGISTERS):
+        stream.read(cycle + ACCESS_SPACING * index, dead_sector_address(index))
+    stream.frame(cycle + 400, data)
+    stream.counters(cycle + 600)
+
+
+def mask_timing(stream):
+    rng = stream.random
+    templates = {s: marker(s, 4, 0x40 + s) for s in range(SUPERLAYERS)}
+    page = full_page(templates)
+    even = [(1 << (4 * n)) | (1 << (4 * n + 2 + 16)) for n in range(DEAD_SECTOR_REGISTERS)]
+    odd = [(1 << (4 * n + 1)) | (1 << (4 * n + 3 + 16)) for n in range(DEAD_SECTOR_REGISTERS)]
+    empty = [0] * SUPERLAYERS
+
+    stream.start_segment(timed=False)
+    stream.load_page(0, templates)
+    state = [0] * DEAD_SECTOR_REGISTERS
+    write_mask(stream, None, state, even)
+    stream.control(None, True, 0)
+
+    stream.start_segment(timed=True)
+    stream.beat(20, 0, True)
+    checks = []
+
+    def toggle(cycle, index):
+        """Move one register between its two masks, so that every write changes two superlayers."""
+        old = list(state)
+        values = list(state)
+        values[index] = odd[index] if state[index] == even[index] else even[index]
+        write_mask(stream, cycle, state, values, MASK_WINDOW)
+        checks.append((old, list(state)))
+
+    # A write in each cycle around an accepted last beat, the next frame's beats 0 and 1 in the skid
+    last = 300
+    stream.frame(last, empty, list(range(last - 127, last - 120)))
+    for round_ in range(2):
+        for step, offset in enumerate(range(-44, 21)):
+            toggle(last + offset, (step + 2 * round_) % 4)
+            cycles = [last + 1, last + 2] + sorted(rng.sample(range(last + 3, last + 128), 5))
+            stream.frame(last + 128, empty, cycles)
+            last += 128
+
+    # A write in each cycle of a frame with idle gaps between its beats
+    gaps = [0, 6, 13, 21, 30, 40, 51, 63]
+    start = last + 300
+    for step, offset in enumerate(range(-44, 67)):
+        toggle(start + offset, step % 4)
+        stream.frame(start + gaps[-1], empty, [start + gap for gap in gaps[:-1]])
+        start += 160
+
+    # Run enable set between the beats, after a write that follows beat 0
+    start += 200
+    stream.control(start - 100, False, 0)
+    toggle(start + 10, 0)
+    stream.control(start + 80, True, 0)
+    stream.frame(start + 156, empty, [start] + list(range(start + 150, start + 156)))
+    stream.frame(start + 400, empty)
+
+    # Run enable cleared between the beats: the frame is dropped and the next takes the new mask
+    start += 600
+    toggle(start + 10, 1)
+    stream.control(start + 80, False, 0)
+    stream.frame(start + 156, empty, [start] + list(range(start + 150, start + 156)))
+    stream.control(start + 250, True, 0)
+    stream.frame(start + 400, empty)
+
+    # Malformed frames: tlast on beat 3, and beat 7 without tlast
+    start += 600
+    stream.beats(start, 4, last_on=3)
+    toggle(start + 1, 2)
+    stream.frame(start + 107, empty)
+    start += 300
+    stream.beats(start, 9)
+    toggle(start + 20, 3)
+    stream.beat(start + 30, 0, True)
+    stream.frame(start + 140, empty)
+
+    for old, new in checks:
+        assert mixes_show(empty, page, old, new), (old, new)
+    cycle = start + 300
+    for index in range(DEAD_SECTOR_REGISTERS):
+        stream.read(cycle + ACCESS_SPACING * index, dead_sector_address(index))
+    stream.counters(cycle + 4 * ACCESS_SPACING)
+
+
 SCENARIOS = {
     "workload": workload,
     "frames": frames,
@@ -925,6 +1201,8 @@
     "merge": merge,
     "core_reset": core_reset,
     "reset_probe": reset_probe,
+    "dead_sectors": dead_sectors,
+    "mask_timing": mask_timing,
 }
 
 
--- a/model/test_lauderet_model.py
+++ b/model/test_lauderet_model.py
@@ -3,8 +3,9 @@
 import unittest
 
 from lauderet_model import (
-    ALL_BINS, BINS, FRAMES_ACCEPTED, FRAMES_EARLY, FRAMES_FIFO_DROPPED, FRAMES_MALFORMED, Lauderet, Template,
-    TemplateMemory, candidate_word, find_runs, first_matches, frame_candidates)
+    ALL_BINS, BINS, FRAMES_ACCEPTED, FRAMES_EARLY, FRAMES_FIFO_DROPPED, FRAMES_MALFORMED, Ambiguous, Lauderet,
+    Template, TemplateMemory, candidate_word, dead_sector_address, dead_sector_bins, dead_sector_layers, find_runs,
+    first_matches, frame_candidates)
 
 
 def bits(*positions):
@@ -155,5 +156,98 @@
         self.assertEqual((dropped.data, accepted.data), (2, 4))
 
 
+class DeadSectors(unittest.TestCase):
+
+    def setUp(self):
+        self.model = Lauderet()
+        memory = self.model.memory
+        for word in range(256):
+            memory.words[8][word] = 0
+        pair = Template(template_class=0x21)
+        pair.entry[0] = 0x10
+        pair.entry[6] = 0x10
+        for sram, word, value in memory.template_writes(0, 4, pair):
+            memory.words[sram][word] = value
+        self.model.write_control(0, 1)
+        self.model.beat_in(100, 0, True)
+
+    def send(self, cycles, data):
+        for row, cycle in enumerate(cycles):
+            self.model.beat_in(cycle, data[row], row == 7)
+
+    def runs(self, index=-1):
+        return self.model.frames[index].runs
+
+    def test_sector_bits_cover_eight_bins_each(self):
+        self.assertEqual(dead_sector_bins(0x0001), 0xFF)
+        self.assertEqual(dead_sector_bins(0x8001), 0xFF | (0xFF << 120))
+        self.assertEqual(dead_sector_layers((0x00020001, 0, 0, 0x80000000)), (1, 2, 0, 0, 0, 0, 0, 0x8000))
+
+    def test_registers_read_back_and_neighbours_refuse(self):
+        writes = [self.model.access(200 + 64 * n, dead_sector_address(n), True, 0x1111 * (n + 1)) for n in range(4)]
+        reads = [self.model.access(500 + 64 * n, dead_sector_address(n) | 2) for n in range(4)]
+        refused = [self.model.access(800 + 64 * n, 0x0050 + 4 * n, n % 2 == 0, 5) for n in range(12)]
+        self.model.finish()
+        self.assertEqual([access.response for access in writes + reads], ["okay"] * 8)
+        self.assertEqual([access.data for access in reads], [0x1111 * (n + 1) for n in range(4)])
+        self.assertEqual({access.response for access in refused}, {"error"})
+
+    def test_masked_sector_turns_near_miss_into_match(self):
+        data = frame(h0=bits(9))
+        self.send(range(200, 208), data)
+        self.model.access(300, dead_sector_address(3), True, 0x0002)
+        self.send(range(500, 508), data)
+        self.assertEqual(self.runs(0), [])
+        self.assertEqual(self.runs(1), [(9, 1)])
+
+    def test_frame_takes_the_mask_written_by_its_beat_zero(self):
+        data = frame(h0=bits(20))
+        self.model.access(200, dead_sector_address(3), True, 0x0004, window=40)
+        self.send(range(200, 208), data)
+        self.send(range(400, 408), data)
+        self.model.access(600, dead_sector_address(3), True, 0, window=40)
+        self.send(range(620, 628), data)
+        self.assertEqual(self.runs(0), [])
+        self.assertEqual(self.runs(1), [(20, 1)])
+        self.assertEqual(self.model.frames[2].alternatives,
+                         [[candidate_word(20, 1, 4, 0x21, 2, False)], []])
+
+    def test_write_between_beats_waits_for_the_next_frame(self):
+        data = frame(h0=bits(40, 70))
+        self.model.beat_in(300, data[0], False)
+        self.model.access(320, dead_sector_address(3), True, 0x0100, window=40)
+        for row, cycle in enumerate([330, 340, 350, 380, 390, 400, 410], 1):
+            self.model.beat_in(cycle, data[row], row == 7)
+        self.send(range(600, 608), data)
+        self.assertEqual(self.runs(0), [])
+        self.assertEqual(self.runs(1), [(70, 1)])
+
+    def test_skid_beats_take_the_mask_of_their_own_frame(self):
+        data = frame(h0=bits(90))
+        self.model.access(130, dead_sector_address(3), True, 0x0800, window=40)
+        self.send(range(193, 201), data)
+        self.send([201, 202, 250, 251, 252, 253, 254, 329], data)
+        self.assertEqual(self.runs(0), [(90, 1)])
+        self.assertEqual(self.runs(1), [(90, 1)])
+
+    def test_core_reset_clears_the_mask(self):
+        data = frame(h0=bits(9))
+        self.model.access(200, dead_sector_address(3), True, 0x0002)
+        self.model.core_reset(400)
+        self.model.write_control(500, 1)
+        self.model.beat_in(580, 0, True)
+        self.send(range(700, 708), data)
+        read = self.model.access(800, dead_sector_address(3))
+        self.model.finish()
+        self.assertEqual(self.runs(), [])
+        self.assertEqual(read.data, 0)
+
+    def test_two_writes_in_flight_at_beat_zero_are_refused(self):
+        self.model.access(200, dead_sector_address(0), True, 1, window=64)
+        self.model.access(210, dead_sector_address(1), True, 1, window=64)
+        with self.assertRaises(Ambiguous):
+            self.send(range(230, 238), frame())
+
+
 if __name__ == "__main__":
     unittest.main()
