#!/usr/bin/env python3
# Lauderet-TF testbench vectors

import argparse
import pathlib
import random
import sys

from lauderet_model import (
    ADMISSION_EDGE, ALL_BINS, BINS, CONTROL, COUNTERS, DEAD_SECTOR_REGISTERS, FRAMES_ACCEPTED, FRAMES_FIFO_DROPPED,
    IDENT, META_SRAM, PAGE_WORDS, REVISIONS, SRAMS, STATUS, SUPERLAYERS, TEMPLATE_BASE, TEMPLATES, Ambiguous,
    Lauderet, Template, TemplateMemory, dead_sector_address, dead_sector_layers, frame_candidates, masked_frame,
    template_address)

# Record kinds of the stream file
# A stream line holds cycle [191:160], kind [159:152], argument [151:128] and data [127:0]. A WRITE or READ
# has the address in argument [15:0] and the response in [18:16]; its data holds the value and the old
# value or mask in [63:0] and the window in cycles in [79:64]. An expected line holds segment [87:72],
# the cycle of the frame's last beat [71:40], flags [39:32] and the candidate word [31:0]. A frame that
# may take either of two masks lists both candidate lists, flagged CHOICE, the second also SECOND. A frame
# that may send nothing is flagged OPTIONAL, and also COUNTED when FRAMES_FIFO_DROPPED then counts it.
# A SWEEP segment's data holds the sweep kind [7:0] and the write's offset from its deciding edge [31:16].
SEGMENT = 0x10
BEAT = 0x01
WRITE = 0x02
READ = 0x03
RESET = 0x04
READY = 0x05
MARK = 0x06
END = 0x1F

RESPONSES = {"okay": 0, "error": 1, "either": 2, "loose": 3, "skipped": 4}
READY_MODES = {"low": 0, "high": 1, "random": 2}

# Segment flags
TIMED = 1
QUIET = 2
SWEEP = 4

# Sweep kinds, by the write and what its new value does to the frame
MASK_SET = 1
MASK_CLEAR = 2
MUTE_SET = 3
MUTE_CLEAR = 4

# Expected candidate flags
LAST = 1
FIRST = 2
LATENCY = 4
BENCH_NUMBER = 8
CHOICE = 16
SECOND = 32
OPTIONAL = 64
COUNTED = 128

STREAM_RECORDS = 8192
EXPECT_RECORDS = 4096
SEGMENT_GAP = 1_000_000
ASAP_STEP = 200
ACCESS_SPACING = 64


class Stream:
    """The records of one run, with the model that predicts its outcome.

    Scenario code may add events out of order within a segment; they are sorted by cycle
    before the model sees them.
    """

    def __init__(self, name, seed, revision=1):
        self.name = name
        self.random = random.Random(seed)
        self.model = Lauderet(revision)
        self.shadow = TemplateMemory()
        self.records = []
        self.events = []
        self.segment = -1
        self.base = 0
        self.timed = False
        self.asap_cycle = 0
        self.access_cycles = []
        self.segments = []
        self.bench_numbered = set()
        self.sweeps = {}

    # Segments

    def start_segment(self, timed=True, quiet=False, bench_number=False, sweep=None):
        """A sweep segment, given as (kind, offset), has one write, which the testbench starts at a fixed phase."""
        self.flush()
        self.segment += 1
        self.base = self.model.now + SEGMENT_GAP
        self.timed = timed
        self.asap_cycle = 0
        self.access_cycles = []
        flags = (TIMED if timed else 0) | (QUIET if quiet else 0) | (SWEEP if sweep else 0)
        data = 0
        if sweep:
            assert timed
            kind, offset = sweep
            data = kind | ((offset & 0xFFFF) << 16)
            self.sweeps[self.segment] = sweep
        self.records.append((0, SEGMENT, (self.segment << 8) | flags, data))
        self.segments.append(self.base)
        if bench_number:
            self.bench_numbered.add(self.segment)

    def _event(self, cycle, action):
        self.events.append((cycle, len(self.events), action))

    def flush(self):
        for cycle, _, action in sorted(self.events, key=lambda event: event[:2]):
            record = action()
            if record:
                self.records.append(record)
        self.events = []
        spacing = sorted(self.access_cycles)
        for previous, cycle in zip(spacing, spacing[1:]):
            if cycle - previous < ACCESS_SPACING:
                raise ValueError(f"{self.name}: accesses at {previous} and {cycle} are too close")

    # Stream records

    def beat(self, cycle, data, last=False):
        assert self.timed
        absolute = self.base + cycle

        def action():
            self.model.beat_in(absolute, data, last)
            return cycle, BEAT, int(last), data
        self._event(absolute, action)

    def frame(self, last_cycle, data, cycles=None):
        """One well-formed frame; beats 0 to 6 default to the seven cycles before the last."""
        cycles = cycles or list(range(last_cycle - 7, last_cycle))
        assert len(cycles) == 7 and cycles == sorted(cycles) and cycles[-1] < last_cycle
        assert len(set(cycles)) == 7
        for row in range(7):
            self.beat(cycles[row], data[row])
        self.beat(last_cycle, data[7], True)

    def beats(self, first_cycle, count, last_on=None, step=1):
        """count beats of random data, with tlast on beat last_on if given."""
        cycle = first_cycle
        for index in range(count):
            self.beat(cycle, self.random.getrandbits(BINS), index == last_on)
            cycle += step
        return cycle - step

    def reset(self, cycle):
        assert self.timed
        absolute = self.base + cycle

        def action():
            self.model.core_reset(absolute)
            return cycle, RESET, 0, 0
        self._event(absolute, action)

    def ready(self, cycle, mode, probability=1.0):
        absolute = self.base + cycle

        def action():
            self.model.set_ready(absolute, mode, probability)
            return cycle, READY, 0, READY_MODES[mode] | (min(255, int(probability * 256)) << 8)
        self._event(absolute, action)

    def mark(self, cycle, which):
        self._event(self.base + cycle, lambda: (cycle, MARK, which, 0))

    # APB accesses

    def _access_cycle(self, cycle):
        if not self.timed:
            self.asap_cycle += ASAP_STEP
            return 0, self.base + self.asap_cycle
        self.access_cycles.append(cycle)
        return cycle, self.base + cycle

    def write(self, cycle, address, value, window=None):
        relative, absolute = self._access_cycle(cycle)
        if TEMPLATE_BASE <= address < 2 * TEMPLATE_BASE and (address >> 10) & 0xF < SRAMS:
            self.shadow.words[(address >> 10) & 0xF][(address >> 2) & 0xFF] = value

        def action():
            if address & 0xFFFC == CONTROL:
                access = self.model.write_control(absolute, value, window)
            else:
                access = self.model.access(absolute, address, True, value, window)
            return relative, WRITE, address, access
        self._event(absolute, action)

    def read(self, cycle, address, window=None):
        relative, absolute = self._access_cycle(cycle)

        def action():
            return relative, READ, address, self.model.access(absolute, address, False, 0, window)
        self._event(absolute, action)

    def control(self, cycle, run, page):
        self.write(cycle, CONTROL, int(run) | (page << 1))

    def counters(self, cycle):
        for address in COUNTERS.values():
            self.read(cycle, address)
            cycle = None if cycle is None else cycle + ACCESS_SPACING
        return cycle

    def store(self, page, number, template, cycle=None, read_back=False):
        """Write one template; in a timed segment the writes start at cycle, one every access spacing."""
        writes = self.shadow.template_writes(page, number, template)
        for sram, word, value in writes:
            self.write(cycle, template_address(sram, word), value)
            cycle = None if cycle is None else cycle + ACCESS_SPACING
        if read_back:
            for sram, word, value in writes:
                self.read(cycle, template_address(sram, word))
                cycle = None if cycle is None else cycle + ACCESS_SPACING
        return cycle

    def load_page(self, page, templates, read_back=False):
        """Write every meta word of a page and the masks of its valid templates."""
        assert not self.timed
        full = [templates.get(number, Template(valid=False)) for number in range(TEMPLATES)]
        written = []
        for word in range(PAGE_WORDS):
            for lane in range(2):
                template = full[2 * word + lane]
                if template.valid:
                    for sram, address, value in self.shadow.template_writes(page, 2 * word + lane, template):
                        if sram != META_SRAM:
                            written.append(template_address(sram, address))
                            self.write(None, written[-1], value)
            meta = full[2 * word].meta() | (full[2 * word + 1].meta() << 16)
            written.append(template_address(META_SRAM, (page << 7) | word))
            self.write(None, written[-1], meta)
        if read_back:
            for address in written:
                self.read(None, address)

    # Output

    def segment_of(self, cycle):
        return max(index for index, base in enumerate(self.segments) if base <= cycle)

    def render(self, command):
        """Text of the stream and expected files."""
        self.flush()
        self.model.finish()
        self._check_sweeps()
        lines = [f"// {command}"]
        segment_timed = False
        for cycle, kind, arg, data in self.records:
            if kind == SEGMENT:
                segment_timed = bool(arg & TIMED)
            if kind in (WRITE, READ):
                access = data
                if access.response == "skipped":
                    self._check_skipped_read(access)
                arg = (arg & 0xFFFF) | (RESPONSES[access.response] << 16) | (int(segment_timed) << 20)
                if kind == WRITE:
                    data = access.value | (access.old << 32)
                else:
                    data = access.data | (access.mask << 32)
                data |= (access.window if segment_timed else 0) << 64
            lines.append(f"{cycle & 0xFFFFFFFF:08x}{kind:02x}{arg & 0xFFFFFF:06x}{data:032x}")
        lines.append(f"{0:08x}{END:02x}{0:06x}{0:032x}")
        if len(lines) - 1 > STREAM_RECORDS:
            raise ValueError(f"{self.name}: {len(lines) - 1} stream records")

        expect = [f"// {command}"]
        for frame in self.model.frames:
            if not frame.admitted:
                continue
            segment = self.segment_of(frame.cycle)
            relative = frame.cycle - self.segments[segment]
            lists = frame.alternatives or [frame.candidates]
            optional = 0
            # A frame that either of two masks leaves without a run lists the other mask's candidates alone
            if len(lists) > 1 and not all(lists):
                if frame.optional:
                    raise ValueError(f"{self.name}: frame at {relative} of segment {segment} may be muted "
                                     "and may have no run")
                lists = [words for words in lists if words]
                optional = OPTIONAL
            if frame.optional:
                optional = OPTIONAL | COUNTED
            if optional and not self.model.latency_checked(frame):
                raise ValueError(f"{self.name}: frame at {relative} of segment {segment} may send nothing "
                                 "and its latency is not checked")
            for alternative, words in enumerate(lists):
                for index, word in enumerate(words):
                    flags = (LAST if index == len(words) - 1 else 0) | (FIRST if index == 0 else 0) | optional
                    if index == 0 and self.model.latency_checked(frame):
                        flags |= LATENCY
                    if segment in self.bench_numbered:
                        flags |= BENCH_NUMBER
                    if len(lists) > 1:
                        flags |= CHOICE | (SECOND if alternative else 0)
                    expect.append(f"{segment:04x}{relative:08x}{flags:02x}{word:08x}")
        expect.append(f"{0xFFFF:04x}{0:08x}{0:02x}{0:08x}")
        if len(expect) - 1 > EXPECT_RECORDS:
            raise ValueError(f"{self.name}: {len(expect) - 1} expected candidates")
        return "\n".join(lines) + "\n", "\n".join(expect) + "\n"

    def _check_skipped_read(self, access):
        """The testbench knows whether each muted frame was sent only once its segment has ended."""
        segment = self.segment_of(access.cycle)
        for frame in self.model.frames:
            if frame.optional and frame.epoch == access.epoch and frame.cycle < access.cycle:
                if self.segment_of(frame.cycle) >= segment:
                    raise ValueError(f"{self.name}: counter read in segment {segment} before the frame at "
                                     f"{frame.cycle} is known to be sent or refused")

    def _check_sweeps(self):
        """Each sweep segment holds one frame, and its one access is the write that the sweep moves."""
        for segment in self.sweeps:
            frames = [frame for frame in self.model.frames if self.segment_of(frame.cycle) == segment]
            accesses = [record for record in self.records if record[1] in (WRITE, READ)
                        and self.segment_of(record[3].cycle) == segment]
            if len(frames) != 1 or len(accesses) != 1 or accesses[0][1] != WRITE:
                raise ValueError(f"{self.name}: sweep segment {segment} needs one frame and one write")

    def summary(self):
        frames = self.model.frames
        admitted = [frame for frame in frames if frame.admitted]
        candidates = sum(len(frame.candidates) for frame in admitted)
        choices = sum(1 for frame in admitted if frame.alternatives)
        checked = sum(1 for frame in admitted if frame.candidates and self.model.latency_checked(frame))
        overflow = sum(1 for frame in frames if frame.runs_dropped)
        empty = sum(1 for frame in frames if not frame.candidates)
        return (f"{self.name}: {len(self.records)} records, {len(frames)} frames accepted, "
                f"{empty} without a run, {overflow} with more than eight, "
                f"{len(frames) - len(admitted)} dropped at the FIFO, {candidates} candidates, "
                f"{checked} latencies checked" + (f", {choices} with either of two masks" if choices else ""))


# Hit and template makers

def bits(*positions):
    value = 0
    for position in positions:
        value |= 1 << (position % BINS)
    return value


def span(first, last):
    """Bins first to last inclusive, around the ring."""
    return bits(*[(first + k) % BINS for k in range((last - first) % BINS + 1)])


def hits(rng, occupancy):
    return [sum(1 << b for b in range(BINS) if rng.random() < occupancy) for _ in range(SUPERLAYERS)]


def rows(**layers):
    """Frame data from keyword rows such as h0=bits(1, 2)."""
    data = [0] * SUPERLAYERS
    for key, value in layers.items():
        data[int(key[1:])] = value
    return data


def marker(layer, bit=4, template_class=0, extra=None):
    """Template that matches at g when H[layer][g + bit - 4] is set."""
    template = Template(template_class=template_class)
    template.entry[layer] = 1 << bit
    for other_layer, other_bit in extra or []:
        template.entry[other_layer] |= 1 << other_bit
    return template


def busy_frame(rng, occupancy=0.08, layers=(0, 1)):
    """Random hits with a coincidence in two layers that a two-layer marker finds."""
    data = hits(rng, occupancy)
    for _ in range(rng.randrange(1, 3)):
        position = rng.randrange(BINS)
        for layer in layers:
            data[layer] |= bits(position)
    return data


def track_template(rng):
    """A curling track: an arc of entry bins and a returning arc at the offset."""
    template = Template(template_class=rng.randrange(256), offset=rng.randrange(-8, 8))
    entry_layers = rng.randrange(2, 5)
    first = rng.randrange(0, SUPERLAYERS - entry_layers + 1)
    slope = rng.choice([-1, 0, 1])
    window_bit = rng.randrange(2, 6)
    for s in range(first, first + entry_layers):
        template.entry[s] |= 1 << max(0, min(7, window_bit))
        window_bit += slope if rng.random() < 0.6 else 0
    return_layers = rng.randrange(1, 3)
    for s in rng.sample(range(SUPERLAYERS), return_layers):
        template.ret[s] |= 1 << rng.randrange(8)
    return template


def random_templates(rng, numbers):
    return {number: track_template(rng) for number in numbers}


# Scenarios

def workload(stream):
    rng = stream.random
    templates = random_templates(rng, range(TEMPLATES))
    stream.start_segment(timed=False)
    stream.load_page(0, templates)
    stream.control(None, True, 0)

    stream.start_segment(timed=True, quiet=True)
    stream.beat(20, 0, True)
    last = 300
    stream.mark(last - 140, 0)
    for index in range(64):
        data = hits(rng, rng.uniform(0.08, 0.12))
        cycles = sorted(rng.sample(range(last - 120, last), 7))
        stream.frame(last, data, cycles)
        last += 128
    last -= 128
    stream.mark(last, 1)
    cycle = last + 400
    cycle = stream.counters(cycle)
    stream.read(cycle, STATUS)


def frames(stream):
    rng = stream.random
    templates = random_templates(rng, range(0, 48, 2))
    templates[1] = marker(0, 4, 0x31, [(1, 4)])
    stream.start_segment(timed=False)
    stream.load_page(0, templates)
    stream.control(None, True, 0)

    stream.start_segment(timed=True)

    # Beats ahead of the first tlast after reset
    stream.beats(20, 5, step=2)
    stream.beat(40, rng.getrandbits(BINS), True)

    # Well-formed, tlast early, and a frame right behind it
    stream.frame(200, busy_frame(rng))
    stream.beats(300, 4, last_on=3)
    stream.frame(311, busy_frame(rng))

    # tlast missing, then seeking up to the next tlast
    stream.beats(500, 10, last_on=None)
    stream.beat(510, rng.getrandbits(BINS), True)
    stream.frame(518, busy_frame(rng))

    # tlast on beat 0 and on beat 6
    stream.beat(700, rng.getrandbits(BINS), True)
    stream.beats(710, 7, last_on=6)
    stream.frame(727, busy_frame(rng), [719, 720, 721, 722, 723, 724, 726])

    # Frames with no run, then one whose frame number shows both were counted
    stream.frame(900, [0] * SUPERLAYERS)
    stream.frame(1100, [bits(5)] + [0] * 7)
    stream.frame(1300, busy_frame(rng), [1180, 1190, 1200, 1250, 1251, 1290, 1299])

    # Run enable cleared, a frame dropped as disabled, then set again
    stream.control(1400, False, 0)
    stream.frame(1550, busy_frame(rng))
    stream.control(1600, True, 0)
    stream.frame(1750, busy_frame(rng))

    # Counters, control and status
    cycle = stream.counters(2000)
    stream.read(cycle, CONTROL)
    stream.read(cycle + 64, STATUS)
    stream.read(cycle + 128, IDENT)

    # Refused accesses: read-only and unmapped registers, SRAM numbers past the last
    cycle += 192
    for write, address in ((True, IDENT), (True, STATUS), (True, FRAMES_ACCEPTED), (False, 0x000C),
                           (False, 0x0028), (False, 0x0050), (True, 0x007C), (False, 0x1000),
                           (False, 0x8000), (True, 0xFFFC), (False, template_address(9, 0)),
                           (True, template_address(15, 0x80))):
        if write:
            stream.write(cycle, address, rng.getrandbits(32))
        else:
            stream.read(cycle, address)
        cycle += 64
    stream.write(cycle, CONTROL | 1, 0xFFFFFFFD)
    stream.read(cycle + 64, CONTROL | 2)

    # Core reset, then a complete frame that only ends the seeking
    reset = cycle + 300
    stream.reset(reset)
    stream.frame(reset + 100, busy_frame(rng))
    stream.control(reset + 120, True, 0)
    stream.frame(reset + 300, busy_frame(rng))

    # Core reset in the middle of a frame's beats
    stream.frame(reset + 600, busy_frame(rng))
    stream.beats(reset + 700, 4)
    stream.reset(reset + 704)
    stream.beats(reset + 706, 4, last_on=None, step=20)
    stream.beat(reset + 800, rng.getrandbits(BINS), True)
    stream.control(reset + 820, True, 0)
    stream.frame(reset + 1000, busy_frame(rng))

    # Sixteen frames to wrap the frame number, some malformed among them
    cycle = reset + 1200
    for index in range(18):
        if index % 5 == 2:
            stream.beats(cycle - 60, 3 + index % 4, last_on=2 + index % 4)
        stream.frame(cycle, busy_frame(rng) if index % 3 else [0] * SUPERLAYERS)
        cycle += 130 + rng.randrange(40)
    cycle = stream.counters(cycle + 300)
    stream.read(cycle, STATUS)
    stream.read(cycle + 64, CONTROL)


def spacing(stream):
    rng = stream.random
    templates = random_templates(rng, range(0, 80, 2))
    templates[3] = marker(0, 4, 0x03, [(1, 4)])
    stream.start_segment(timed=False)
    stream.load_page(0, templates)
    stream.control(None, True, 0)

    stream.start_segment(timed=True)
    stream.beat(50, 0, True)

    # Frames 127, 100 and 8 cycles after an accepted one
    stream.frame(200, busy_frame(rng))
    stream.frame(327, busy_frame(rng))
    stream.frame(500, busy_frame(rng))
    stream.frame(600, busy_frame(rng))
    stream.frame(800, busy_frame(rng), list(range(700, 707)))
    stream.frame(808, busy_frame(rng), list(range(801, 808)))
    stream.frame(928, busy_frame(rng), list(range(921, 928)))

    # One frame half-way between two accepted frames 128 cycles apart
    stream.frame(1200, busy_frame(rng))
    stream.frame(1264, busy_frame(rng))
    stream.frame(1328, busy_frame(rng))

    # Exactly 128 apart: beats bunched late in one frame and early in the next
    patterns = [
        [1, 2, 3, 4, 5, 6, 7],
        [1, 2, 60, 61, 62, 63, 127],
        [1, 2, 3, 120, 121, 122, 123],
        [2, 3, 4, 5, 6, 7, 8],
        [1, 3, 5, 7, 9, 11, 13],
        [1, 2, 4, 100, 101, 102, 103],
        [3, 4, 5, 6, 7, 8, 9],
        [121, 122, 123, 124, 125, 126, 127],
        [1, 2, 3, 4, 5, 6, 120],
    ]
    last = 1600
    stream.frame(last, busy_frame(rng), list(range(last - 7, last)))
    for round_ in range(2):
        for pattern in patterns:
            stream.frame(last + 128, busy_frame(rng), [last + offset for offset in pattern])
            last += 128

    # Saturated spacing after a long gap
    stream.frame(last + 5000, busy_frame(rng))
    stream.frame(last + 5128, busy_frame(rng))
    stream.frame(last + 5255, busy_frame(rng))
    cycle = stream.counters(last + 5600)
    stream.read(cycle, STATUS)


def pages(stream):
    rng = stream.random
    first = random_templates(rng, range(0, 24, 2))
    first[1] = marker(0, 4, 0x10, [(1, 4)])
    second = random_templates(rng, range(1, 25, 2))
    second[0] = marker(1, 4, 0x20, [(0, 4)])

    stream.start_segment(timed=False)
    stream.load_page(0, first)
    stream.load_page(1, second)
    for index in range(13):
        stream.write(None, template_address(4 + index % 4, 0xF0 + index), rng.getrandbits(32))
    stream.control(None, True, 0)

    stream.start_segment(timed=True)
    stream.beat(30, 0, True)

    # Page 0 runs while page 1 changes
    cycle = 200
    for index in range(4):
        stream.frame(cycle, busy_frame(rng))
        number = 41 + 2 * index
        stream.store(1, number, track_template(rng), cycle + 10)
        cycle += 500
    stream.read(cycle - 150, template_address(0, 0))

    # Switch to page 1, then page 0 is free
    stream.control(cycle, True, 1)
    cycle += 200
    for index in range(3):
        stream.frame(cycle, busy_frame(rng))
        stream.write(cycle + 2, template_address(1, 0x80 + index), rng.getrandbits(32))
        stream.store(0, 100 + 2 * index, track_template(rng), cycle + 70)
        cycle += 600

    # Writes to the requested page in each cycle around a frame start
    for offset in range(-16, 17):
        stream.frame(cycle, busy_frame(rng))
        sram = (offset + 16) % 9
        stream.write(cycle + offset, template_address(sram, 0x80 + (offset + 16) // 9), rng.getrandbits(32))
        cycle += 300

    # Writes to the free page around a frame start
    for offset in range(-16, 17):
        stream.frame(cycle, busy_frame(rng))
        sram = (offset + 16) % 8
        stream.write(cycle + offset, template_address(sram, 0x7E - (offset + 16) // 8 * 2), rng.getrandbits(32))
        cycle += 300

    # Pending switch: the page left behind becomes free at the frame start
    for index, offset in enumerate(range(-12, 13, 2)):
        stream.control(cycle - 200, True, 0)
        stream.frame(cycle, busy_frame(rng))
        stream.write(cycle + offset, template_address(4 + index % 4, 0xF0 + index), rng.getrandbits(32))
        stream.control(cycle + 130, True, 1)
        cycle += 500
        stream.frame(cycle, busy_frame(rng))
        cycle += 300

    # Run enable cleared during a scan: status shows the scan, writes wait for its end
    stream.frame(cycle, busy_frame(rng))
    stream.control(cycle + 1, False, 1)
    stream.read(cycle + 65, STATUS)
    stream.write(cycle + 200, template_address(META_SRAM, 0x80 + 60), stream.shadow.words[META_SRAM][0x80 + 60])
    stream.read(cycle + 264, STATUS)
    stream.control(cycle + 400, True, 1)
    cycle += 600
    stream.frame(cycle, busy_frame(rng))
    stream.control(cycle + 1, False, 1)
    stream.write(cycle + 65, template_address(4, 0x81), 0x12345678)
    stream.write(cycle + 140, template_address(4, 0x82), stream.shadow.words[4][0x82])
    stream.read(cycle + 204, template_address(4, 0x81))
    cycle += 400

    # Core reset during a reload of page 0
    reload = random_templates(rng, range(0, 24, 2))
    reload[1] = marker(0, 4, 0x11, [(1, 4)])
    writes = []
    for number, template in sorted(reload.items()):
        writes += stream.model.memory.template_writes(0, number, template)
    for index, (sram, word, value) in enumerate(writes[:30]):
        stream.write(cycle, template_address(sram, word), value)
        if index == 12:
            stream.reset(cycle + 10)
        cycle += 64
    cycle += 200

    # Both pages written whole and read back, then run enabled
    stream.start_segment(timed=False)
    stream.load_page(0, reload, read_back=True)
    stream.load_page(1, second, read_back=True)
    stream.read(None, CONTROL)
    stream.read(None, STATUS)
    stream.control(None, True, 0)

    stream.start_segment(timed=True)
    stream.beat(30, 0, True)
    cycle = 200
    for index in range(3):
        stream.frame(cycle, busy_frame(rng))
        cycle += 200
    stream.control(cycle, True, 1)
    cycle += 200
    for index in range(3):
        stream.frame(cycle, busy_frame(rng))
        cycle += 200
    cycle = stream.counters(cycle + 200)


def stream_run(stream):
    rng = stream.random
    templates = {5: marker(0, 4, 0x55), 6: marker(1, 4, 0x66)}
    stream.start_segment(timed=False)
    stream.load_page(0, templates)
    stream.control(None, True, 0)

    def runs(count, width=2, layer=0):
        data = [0] * SUPERLAYERS
        for index in range(count):
            data[layer] |= span(4 + 12 * index, 4 + 12 * index + width - 1)
        return data

    stream.start_segment(timed=True)
    stream.beat(20, 0, True)

    # Fill the FIFO with cand_tready low
    stream.ready(40, "low")
    cycle = 200
    for count in (5, 6, 4, 2, 1, 1, 0, 3, 8):
        stream.frame(cycle, runs(count))
        cycle += 200
    cycle = stream.counters(cycle + 200)

    # Drain with random ready, then high
    stream.ready(cycle + 100, "random", 0.3)
    stream.ready(cycle + 600, "high")
    cycle += 800

    # Full frames with random ready
    stream.ready(cycle, "random", 0.5)
    cycle += 200
    for index in range(12):
        stream.frame(cycle, runs(8, 1 + index % 3, index % 2))
        cycle += 128
    cycle += 400
    stream.ready(cycle, "random", 0.15)
    cycle += 200
    for index in range(8):
        stream.frame(cycle, runs(1 + index % 2))
        cycle += 400
    cycle += 600
    stream.ready(cycle, "high")

    # Fill again, then release with the FIFO full
    cycle += 200
    stream.ready(cycle, "low")
    cycle += 200
    for count in (8, 8, 10, 1):
        stream.frame(cycle, runs(count, 3))
        cycle += 130
    cycle += 300
    stream.ready(cycle, "high")
    cycle += 200
    stream.frame(cycle, runs(3))
    cycle = stream.counters(cycle + 400)


def merge(stream):
    rng = stream.random
    templates = {
        2: marker(1, 4, 0x22),
        5: marker(0, 4, 0x55),
        9: marker(2, 4, 0x99),
        255: marker(7, 4, 0xFF),
    }
    minus = Template(template_class=0xA0, offset=-8)
    minus.entry[3] = 0x81
    minus.ret[4] = 0x81
    plus = Template(template_class=0xA1, offset=7)
    plus.entry[5] = 0x81
    plus.ret[6] = 0x81
    templates[20] = minus
    templates[21] = plus
    page = [templates.get(number, Template(valid=False)) for number in range(TEMPLATES)]

    def offsets_frame(g):
        """minus matches at g alone and plus at g + 64 alone, each reading its outermost bins."""
        h = (g + 64) % BINS
        data = rows(h3=bits(g - 4, g + 3), h4=bits(g - 12, g - 5), h5=bits(h - 4, h + 3), h6=bits(h + 3, h + 10))
        runs = frame_candidates(data, page, 0)[2]
        assert runs == sorted([(g, 1), (h, 1)]), (g, runs)
        return data

    def expect_runs(data, expected, dropped=0):
        words, runs_dropped, runs = frame_candidates(data, page, 0)
        assert runs == expected, (expected, runs)
        assert runs_dropped == dropped
        return data

    alternate = sum(1 << (2 * k) for k in range(64))
    frames = [
        expect_runs(rows(h0=sum(span(3 + 12 * k, 4 + 12 * k) for k in range(10))),
                    [(3 + 12 * k, 2) for k in range(10)], 2),
        expect_runs(rows(h0=alternate), [(2 * k, 1) for k in range(64)], 56),
        expect_runs(rows(h0=sum(span(10 * k, 10 * k + 2) for k in range(8))), [(10 * k, 3) for k in range(8)]),
        expect_runs(rows(h0=span(28, 35) | span(60, 66) | span(94, 97) | span(125, 2), h1=bits(33), h2=bits(62, 61)),
                    [(28, 8), (60, 7), (94, 4), (125, 6)]),
        expect_runs(rows(h0=sum(span(5 + 12 * k, 6 + 12 * k) for k in range(9)) | span(126, 1)),
                    [(5 + 12 * k, 2) for k in range(9)] + [(126, 4)], 2),
        expect_runs(rows(h0=ALL_BINS, h1=bits(77), h7=bits(3)), [(0, 128)]),
        expect_runs(rows(h0=ALL_BINS & ~bits(50), h2=bits(49, 51)), [(51, 127)]),
        expect_runs(rows(h0=bits(127, 0)), [(127, 2)]),
        expect_runs(rows(h0=bits(0)), [(0, 1)]),
        expect_runs(rows(h0=bits(127), h1=bits(127)), [(127, 1)]),
        expect_runs(rows(h0=span(40, 55) | span(60, 74) | span(80, 96) | span(100, 101)),
                    [(40, 16), (60, 15), (80, 17), (100, 2)]),
        expect_runs(rows(h0=span(31, 32), h1=bits(32), h7=bits(64, 65)), [(31, 2), (64, 2)]),
        expect_runs(rows(h0=span(62, 63) | span(65, 66), h2=bits(63, 64, 65)), [(62, 5)]),
        expect_runs(rows(h0=span(94, 95), h2=bits(96, 97), h1=bits(97)), [(94, 4)]),
        expect_runs(rows(h7=bits(0, 10, 11, 127)), [(10, 2), (127, 2)]),
        expect_runs(rows(h0=sum(span(16 * k + 15, 16 * k + 16) for k in range(7)) | bits(127, 0)),
                    [(16 * k + 15, 2) for k in range(7)] + [(127, 2)]),
        expect_runs([0] * SUPERLAYERS, []),
    ]
    for g in (0, 31, 32, 63, 64, 95, 96, 127):
        frames.append(offsets_frame(g))

    stream.start_segment(timed=False)
    stream.load_page(0, templates)
    stream.control(None, True, 0)

    stream.start_segment(timed=True)
    stream.beat(20, 0, True)
    cycle = 200
    for data in frames:
        stream.frame(cycle, data)
        cycle += 140 + rng.randrange(20)
    cycle = stream.counters(cycle + 300)

    # Page 1: one entry bit at window bit 7 and a single hit at bin 34
    single = Template(template_class=0x34)
    single.entry[0] = 0x80
    assert frame_candidates(rows(h0=bits(34)), [Template(valid=False)] * 3 + [single], 0)[2] == [(31, 1)]
    stream.start_segment(timed=False)
    stream.load_page(1, {3: single})
    stream.control(None, True, 1)

    stream.start_segment(timed=True)
    cycle = 200
    stream.frame(cycle, rows(h0=bits(34)))
    stream.frame(cycle + 200, rows(h0=bits(34, 66, 98, 2)))
    stream.control(cycle + 400, True, 0)
    stream.frame(cycle + 600, frames[3])

    # Page 1: a valid template with no mask bit matches everywhere
    stream.start_segment(timed=False)
    stream.load_page(1, {7: Template(template_class=0x77), 9: marker(0, 4, 0x99)})
    stream.control(None, True, 1)

    stream.start_segment(timed=True)
    stream.frame(200, hits(rng, 0.2))
    stream.frame(400, rows(h0=bits(5)))
    stream.counters(700)

    match_terms(stream)


def column_templates():
    """Templates with one mask bit in every superlayer, all at the same window bit.

    Column c of a lane is template 2c + lane, with entry bit c for c < 8 and return bit c - 8 above.
    The offsets make a hit at bin x match at positions x - 10 to x - 5 and x - 3 to x + 12, so the
    columns read window indices 4 to 57 and a hit gives two runs of at most 16.
    """
    offsets = [[-8] * 8, [-5, 2, 7, 7, 7, 7, 7, 7]]
    templates = {}
    for lane in range(2):
        for column in range(16):
            number = 2 * column + lane
            template = Template(template_class=0x80 + number)
            for s in range(SUPERLAYERS):
                if column < 8:
                    template.entry[s] = 1 << column
                else:
                    template.ret[s] = 1 << (column - 8)
            if column >= 8:
                template.offset = offsets[lane][column - 8]
            templates[number] = template
    return templates


def window_coverage(frames, page):
    """Window bins (quadrant, superlayer, index) whose hit alone decides a match in the quadrant."""
    covered = set()
    for data in frames:
        matched = frame_candidates(data, page, 0)[2]
        matched = sum(span(start, start + length - 1) for start, length in matched)
        for q in range(BINS // 32):
            quadrant = span(32 * q, 32 * q + 31)
            for s in range(SUPERLAYERS):
                for index in range(4, 58):
                    x = (32 * q - 16 + index) % BINS
                    if not (data[s] >> x) & 1:
                        continue
                    lost = list(data)
                    lost[s] &= ~bits(x)
                    runs = frame_candidates(lost, page, 0)[2]
                    if sum(span(start, start + length - 1) for start, length in runs) & quadrant != matched & quadrant:
                        covered.add((q, s, index))
    return covered


def match_terms(stream):
    templates = column_templates()
    page = [templates.get(number, Template(valid=False)) for number in range(TEMPLATES)]

    # Empty one superlayer and fill the rest
    # Every template then fails at every position on its one bit in the empty superlayer, so a mask
    # term that is lost anywhere shows as a match.
    near_misses = []
    for layer in range(SUPERLAYERS):
        data = [0 if s == layer else ALL_BINS for s in range(SUPERLAYERS)]
        for template in templates.values():
            others = Template(list(template.entry), list(template.ret), template.offset)
            others.entry[layer] = 0
            others.ret[layer] = 0
            assert others.match_vector(data) == ALL_BINS
        assert frame_candidates(data, page, 0)[2] == []
        near_misses.append(data)

    # Hit the same four bins in every superlayer
    # Over the 32 frames, every window index that a quadrant reads decides one of its matches.
    sparse = []
    for k in range(32):
        hit_bins = [k + 32 * m for m in range(4)]
        data = [bits(*hit_bins)] * SUPERLAYERS
        expected = sorted([((x - 10) % BINS, 6) for x in hit_bins] + [((x - 3) % BINS, 16) for x in hit_bins])
        assert frame_candidates(data, page, 0)[2] == expected, k
        sparse.append(data)
    covered = window_coverage(sparse, page)
    assert len(covered) == 4 * SUPERLAYERS * 54, len(covered)

    stream.start_segment(timed=False)
    stream.load_page(0, templates)
    stream.control(None, True, 0)

    # Follow every fourth sparse frame with a near miss
    stream.start_segment(timed=True)
    cycle = 200
    for k, data in enumerate(sparse):
        stream.frame(cycle, data)
        cycle += 130
        if k % 4 == 3:
            stream.frame(cycle, near_misses[k // 4])
            cycle += 130
    cycle = stream.counters(cycle + 300)
    stream.read(cycle, STATUS)


def probe(stream, templates):
    """Templates of page 0, then a segment that a run replays after each reset.

    Eight beats without tlast put the hit input into seeking from any state, and the tlast
    after them ends it, so the frame that follows is accepted whatever came before.
    """
    stream.start_segment(timed=False)
    stream.load_page(0, templates)

    stream.start_segment(timed=True, bench_number=True)
    stream.control(0, True, 0)
    stream.beats(20, 8, step=3)
    stream.beat(100, 0, True)
    data = rows(h0=span(10, 12) | span(70, 71) | bits(127), h1=bits(11, 71), h3=bits(40))
    stream.frame(300, data)


PROBE_TEMPLATES = {4: marker(1, 4, 0x44), 7: marker(0, 4, 0x77), 12: marker(3, 4, 0xC0)}


def reset_probe(stream):
    probe(stream, PROBE_TEMPLATES)


def core_reset(stream):
    rng = stream.random
    templates = dict(PROBE_TEMPLATES)
    templates.update(random_templates(rng, range(20, 40, 2)))
    probe(stream, templates)

    # Core reset in mid-traffic: while candidates leave, during a scan, and during beats
    stream.start_segment(timed=True)
    stream.reset(0)
    stream.control(100, True, 0)
    stream.beat(180, 0, True)
    cycle = 400
    for reset_offset in (143, 60, 124):
        for index in range(3):
            stream.frame(cycle, busy_frame(rng, 0.01), sorted(rng.sample(range(cycle - 100, cycle), 7)))
            cycle += 128
        cycle -= 128
        reset = cycle + reset_offset
        if reset_offset == 124:
            stream.beats(cycle + 120, 3)
        stream.reset(reset)
        stream.beats(reset + 2, 8, step=6)
        stream.beat(reset + 80, 0)
        stream.beat(reset + 82, rng.getrandbits(BINS), True)
        stream.read(reset + 100, CONTROL)
        stream.read(reset + 164, STATUS)
        stream.read(reset + 228, FRAMES_ACCEPTED)
        stream.control(reset + 292, True, 0)
        cycle = reset + 500
        stream.frame(cycle, busy_frame(rng, 0.01))
        cycle += 200
    stream.counters(cycle + 200)


# Dead-sector mask

MASK_WINDOW = 40


def sector_registers(layers):
    """DEAD_SECTOR values that give each superlayer its sector bits."""
    return [layers[2 * n] | (layers[2 * n + 1] << 16) for n in range(DEAD_SECTOR_REGISTERS)]


def write_mask(stream, cycle, state, values, window=None):
    """Write each register whose value changes, one access spacing apart, and return the next free cycle."""
    for index, value in enumerate(values):
        if state[index] != value:
            stream.write(cycle, dead_sector_address(index), value, window)
            state[index] = value
            cycle = None if cycle is None else cycle + ACCESS_SPACING
    return cycle


def full_page(templates):
    return [templates.get(number, Template(valid=False)) for number in range(TEMPLATES)]


def mask_runs(data, page, registers):
    return frame_candidates(masked_frame(data, dead_sector_layers(registers)), page, 0)[2]


def mixes_show(data, page, old, new):
    """Whether every superlayer-by-superlayer mix of two masks gives candidates unlike both masks."""
    old_layers = dead_sector_layers(old)
    new_layers = dead_sector_layers(new)
    pure = [frame_candidates(masked_frame(data, layers), page, 0)[0] for layers in (old_layers, new_layers)]
    changed = [s for s in range(SUPERLAYERS) if old_layers[s] != new_layers[s]]
    for choice in range(1, 2 ** len(changed) - 1):
        layers = list(old_layers)
        for k, s in enumerate(changed):
            if (choice >> k) & 1:
                layers[s] = new_layers[s]
        if frame_candidates(masked_frame(data, layers), page, 0)[0] in pure:
            return False
    return pure[0] != pure[1]


def required_bins(template, g):
    """Hit rows that a template needs to match at position g."""
    data = [0] * SUPERLAYERS
    for s in range(SUPERLAYERS):
        for b in range(8):
            if (template.entry[s] >> b) & 1:
                data[s] |= bits(g + b - 4)
            if (template.ret[s] >> b) & 1:
                data[s] |= bits(g + template.offset + b - 4)
    return data


def dead_sectors(stream):
    rng = stream.random

    # Page 0: a marker for each superlayer, and for each pair templates that read 12 bins behind and 10 ahead
    walk = {}
    for pair in range(4):
        behind = Template(template_class=0xA0 + pair, offset=-8)
        ahead = Template(template_class=0xB0 + pair, offset=7)
        for s in (2 * pair, 2 * pair + 1):
            behind.ret[s] = 0x01
            ahead.ret[s] = 0x80
        walk[2 * pair] = behind
        walk[2 * pair + 1] = ahead
    for s in range(SUPERLAYERS):
        walk[8 + s] = marker(s, 4, 0xC0 + s)
    walk_page = full_page(walk)

    # Page 1: curling tracks, and a template that needs one bin in every superlayer
    tracks = random_templates(rng, range(0, 16, 2))
    column = Template(template_class=0xCC)
    column.entry = [0x10] * SUPERLAYERS
    tracks[16] = column
    track_page = full_page(tracks)

    stream.start_segment(timed=False)
    stream.load_page(0, walk)
    stream.load_page(1, tracks)

    # Registers clear after reset, read back with the low address bits ignored, neighbours refused
    state = [0] * DEAD_SECTOR_REGISTERS
    for index in range(DEAD_SECTOR_REGISTERS):
        stream.read(None, dead_sector_address(index))
    write_mask(stream, None, state, [rng.getrandbits(32) for _ in range(DEAD_SECTOR_REGISTERS)])
    for index in range(DEAD_SECTOR_REGISTERS):
        stream.read(None, dead_sector_address(index) | index)
    stream.write(None, dead_sector_address(2) | 3, state[2] ^ 0xFFFF0000)
    state[2] ^= 0xFFFF0000
    for address in range(0x0050, 0x0080, 4):
        stream.read(None, address)
        stream.write(None, address, rng.getrandbits(32))
    for index in range(DEAD_SECTOR_REGISTERS):
        stream.read(None, dead_sector_address(index))
    write_mask(stream, None, state, [0] * DEAD_SECTOR_REGISTERS)
    stream.control(None, True, 0)

    stream.start_segment(timed=True)
    stream.beat(20, 0, True)
    cycle = 100

    # Walk every sector bit of every superlayer, eight sectors a frame
    for k in range(16):
        layers = [1 << ((k + 2 * s) % 16) for s in range(SUPERLAYERS)]
        registers = sector_registers(layers)
        cycle = write_mask(stream, cycle, state, registers)
        data = [0] * SUPERLAYERS
        if k % 2:
            data = [rng.getrandbits(8) << (8 * ((k + 2 * s) % 16)) for s in range(SUPERLAYERS)]
        assert mask_runs(data, walk_page, registers) == sorted((8 * ((k + 2 * s) % 16), 8) for s in range(8))
        stream.frame(cycle + 7, data)
        cycle += 150

    # Sectors at every seam, in the halo and across the wrap, read from the neighbouring quadrant
    for j in range(8):
        pair = j % 4
        layers = [0] * SUPERLAYERS
        layers[2 * pair] = layers[2 * pair + 1] = (1 << j) | (1 << (j + 8))
        registers = sector_registers(layers)
        cycle = write_mask(stream, cycle, state, registers)
        expected = sorted(((8 * x + shift) % BINS, 8) for x in (j, j + 8) for shift in (-10, 0, 12))
        assert mask_runs([0] * SUPERLAYERS, walk_page, registers) == expected, (j, expected)
        stream.frame(cycle + 7, [0] * SUPERLAYERS)
        cycle += 150

    # Near misses that a dead sector turns into a match, at the seams and the wrap
    cycle = write_mask(stream, cycle, state, [0] * DEAD_SECTOR_REGISTERS)
    stream.control(cycle, True, 1)
    cycle += 100
    near_misses = []
    for index, g in enumerate((0, 31, 32, 63, 64, 95, 96, 127)):
        template = tracks[2 * index]
        required = required_bins(template, g)
        dead = rng.choice([s for s in range(SUPERLAYERS) if required[s]])
        data = list(required)
        data[dead] = 0
        layers = [0] * SUPERLAYERS
        layers[dead] = sum(1 << sector for sector in {x // 8 for x in range(BINS) if (required[dead] >> x) & 1})
        near_misses.append((data, sector_registers(layers), template))
    for x, dead in ((127, 3), (32, 6), (96, 0)):
        data = [bits(x)] * SUPERLAYERS
        data[dead] = 0
        layers = [0] * SUPERLAYERS
        layers[dead] = 1 << (x // 8)
        near_misses.append((data, sector_registers(layers), column))
    for data, registers, template in near_misses:
        assert mask_runs(data, track_page, registers) != mask_runs(data, track_page, [0] * 4)
        assert not template.match_vector(data)
        assert template.match_vector(masked_frame(data, dead_sector_layers(registers)))
        stream.frame(cycle + 7, data)
        cycle += 140
        cycle = write_mask(stream, cycle, state, registers)
        stream.frame(cycle + 7, data)
        cycle += 140
        cycle = write_mask(stream, cycle, state, [0] * DEAD_SECTOR_REGISTERS)

    # Core reset in the middle of a frame clears the mask
    stream.control(cycle, True, 0)
    cycle += 100
    layers = [1 << ((5 + 2 * s) % 16) for s in range(SUPERLAYERS)]
    cycle = write_mask(stream, cycle, state, sector_registers(layers))
    data = rows(h0=bits(9, 50), h5=bits(100))
    stream.frame(cycle + 7, data)
    cycle += 200
    stream.beats(cycle, 4)
    reset = cycle + 4
    stream.reset(reset)
    state = [0] * DEAD_SECTOR_REGISTERS
    stream.beats(reset + 6, 4, step=20)
    for index in range(DEAD_SECTOR_REGISTERS):
        stream.read(reset + 100 + ACCESS_SPACING * index, dead_sector_address(index))
    stream.control(reset + 356, True, 0)
    stream.beat(reset + 420, 0, True)
    stream.frame(reset + 600, data)

    # Read back a mask written after the reset
    cycle = write_mask(stream, reset + 700, state, [rng.getrandbits(32) for _ in range(DEAD_SECTOR_REGISTERS)])
    for index in range(DEAD_SECTOR_REGISTERS):
        stream.read(cycle + ACCESS_SPACING * index, dead_sector_address(index))
    stream.frame(cycle + 400, data)
    stream.counters(cycle + 600)


def mask_timing(stream):
    rng = stream.random
    templates = {s: marker(s, 4, 0x40 + s) for s in range(SUPERLAYERS)}
    page = full_page(templates)
    even = [(1 << (4 * n)) | (1 << (4 * n + 2 + 16)) for n in range(DEAD_SECTOR_REGISTERS)]
    odd = [(1 << (4 * n + 1)) | (1 << (4 * n + 3 + 16)) for n in range(DEAD_SECTOR_REGISTERS)]
    empty = [0] * SUPERLAYERS

    stream.start_segment(timed=False)
    stream.load_page(0, templates)
    state = [0] * DEAD_SECTOR_REGISTERS
    write_mask(stream, None, state, even)
    stream.control(None, True, 0)

    stream.start_segment(timed=True)
    stream.beat(20, 0, True)
    checks = []

    def toggle(cycle, index):
        """Move one register between its two masks, so that every write changes two superlayers."""
        old = list(state)
        values = list(state)
        values[index] = odd[index] if state[index] == even[index] else even[index]
        write_mask(stream, cycle, state, values, MASK_WINDOW)
        checks.append((old, list(state)))

    # A write in each cycle around an accepted last beat, the next frame's beats 0 and 1 in the skid
    last = 300
    stream.frame(last, empty, list(range(last - 127, last - 120)))
    for round_ in range(2):
        for step, offset in enumerate(range(-44, 21)):
            toggle(last + offset, (step + 2 * round_) % 4)
            cycles = [last + 1, last + 2] + sorted(rng.sample(range(last + 3, last + 128), 5))
            stream.frame(last + 128, empty, cycles)
            last += 128

    # A write in each cycle of a frame with idle gaps between its beats
    gaps = [0, 6, 13, 21, 30, 40, 51, 63]
    start = last + 300
    for step, offset in enumerate(range(-44, 67)):
        toggle(start + offset, step % 4)
        stream.frame(start + gaps[-1], empty, [start + gap for gap in gaps[:-1]])
        start += 160

    # Run enable set between the beats, after a write that follows beat 0
    start += 200
    stream.control(start - 100, False, 0)
    toggle(start + 10, 0)
    stream.control(start + 80, True, 0)
    stream.frame(start + 156, empty, [start] + list(range(start + 150, start + 156)))
    stream.frame(start + 400, empty)

    # Run enable cleared between the beats: the frame is dropped and the next takes the new mask
    start += 600
    toggle(start + 10, 1)
    stream.control(start + 80, False, 0)
    stream.frame(start + 156, empty, [start] + list(range(start + 150, start + 156)))
    stream.control(start + 250, True, 0)
    stream.frame(start + 400, empty)

    # Malformed frames: tlast on beat 3, and beat 7 without tlast
    start += 600
    stream.beats(start, 4, last_on=3)
    toggle(start + 1, 2)
    stream.frame(start + 107, empty)
    start += 300
    stream.beats(start, 9)
    toggle(start + 20, 3)
    stream.beat(start + 30, 0, True)
    stream.frame(start + 140, empty)

    for old, new in checks:
        assert mixes_show(empty, page, old, new), (old, new)
    cycle = start + 300
    for index in range(DEAD_SECTOR_REGISTERS):
        stream.read(cycle + ACCESS_SPACING * index, dead_sector_address(index))
    stream.counters(cycle + 4 * ACCESS_SPACING)


# Mute (revision 2)

SWEEP_WINDOW = 32
SWEEP_BEAT_ZERO = 100


def mute(stream):
    rng = stream.random
    first = {5: marker(0, 4, 0x50)}
    second = {9: marker(0, 4, 0x91)}
    wide = rows(h0=sum(bits(8 * k + 3) for k in range(8)))
    crowded = rows(h0=sum(bits(6 * k + 1) for k in range(11)))
    empty = [0] * SUPERLAYERS

    def single(position):
        return rows(h0=bits(position))

    assert len(frame_candidates(wide, full_page(first), 0)[0]) == 8
    assert frame_candidates(crowded, full_page(first), 0)[1] == 3

    stream.start_segment(timed=False)
    stream.load_page(0, first)
    stream.load_page(1, second)

    # Every CONTROL combination read back
    stream.read(None, IDENT)
    stream.read(None, CONTROL)
    combinations = [1, 3, 7, 5, 4, 6, 2, 0]
    for value in combinations:
        stream.write(None, CONTROL | (value & 3), value | (rng.getrandbits(29) << 3))
        stream.read(None, CONTROL | (3 - (value & 3)))
        stream.read(None, STATUS)
    stream.control(None, True, 0)

    # One frame after each combination
    stream.start_segment(timed=True)
    stream.beat(20, 0, True)
    cycle = 100
    for index, value in enumerate(combinations + [1]):
        stream.write(cycle, CONTROL, value)
        stream.read(cycle + 64, CONTROL)
        stream.frame(cycle + 200, single(10 + 9 * index))
        cycle += 400
    cycle = stream.counters(cycle)
    stream.read(cycle, STATUS)

    stream.start_segment(timed=True)

    # Mute rising during a frame's candidates
    stream.frame(200, wide)
    stream.write(200 + ADMISSION_EDGE, CONTROL, 5)

    # Empty queue, with and without runs
    stream.frame(600, single(20))
    stream.frame(800, empty)
    stream.read(1000, FRAMES_FIFO_DROPPED)
    stream.read(1064, FRAMES_ACCEPTED)
    stream.read(1128, CONTROL)
    stream.control(1200, True, 0)
    stream.frame(1400, empty)
    stream.frame(1600, single(30))

    # Full queue, muted and then not
    stream.ready(1800, "low")
    stream.frame(2000, wide)
    stream.frame(2200, wide)
    stream.write(2400, CONTROL, 5)
    stream.frame(2600, wide)
    stream.frame(2800, empty)
    stream.control(3000, True, 0)
    stream.frame(3200, single(40))

    # Admitted frames leave while muted
    stream.write(3400, CONTROL, 5)
    stream.read(3464, FRAMES_FIFO_DROPPED)
    stream.ready(3600, "high")
    stream.frame(3800, single(50))

    # Run counts and mask while muted
    stream.frame(4000, crowded)
    stream.control(4200, True, 0)
    stream.frame(4400, crowded)
    stream.write(4600, CONTROL, 5)
    stream.write(4664, dead_sector_address(0), 1 << 12)
    stream.frame(4900, empty)
    stream.control(5100, True, 0)
    stream.frame(5300, empty)
    stream.write(5500, dead_sector_address(0), 0)
    cycle = stream.counters(5700)
    stream.read(cycle, STATUS)

    # Reads of register word 1 and templates
    # DEAD_SECTOR1 shares CONTROL's register word, so each is read with bit 2 set in the other.
    stream.start_segment(timed=False)
    pattern = rng.getrandbits(32) & ~0x4
    free_word = template_address(2, 0x80 + 100)
    stream.write(None, dead_sector_address(1), pattern)
    stream.write(None, CONTROL, 5)
    stream.write(None, free_word, 0xFFFFFFFF)
    for address in (CONTROL, CONTROL | 3, dead_sector_address(1), dead_sector_address(1) | 2,
                    template_address(4, 2), template_address(8, 4), free_word, IDENT, STATUS):
        stream.read(None, address)
    stream.write(None, dead_sector_address(1), pattern | 0x4)
    stream.write(None, CONTROL, 1)
    stream.read(None, CONTROL)
    stream.read(None, dead_sector_address(1))
    stream.read(None, free_word)
    stream.write(None, CONTROL, 5)
    stream.read(None, dead_sector_address(1))
    stream.write(None, free_word, 0xFFFFFFFB)
    stream.read(None, free_word)
    stream.write(None, dead_sector_address(1), 0)
    stream.write(None, CONTROL, 1)

    # Core reset while muted
    stream.start_segment(timed=True)
    stream.write(20, CONTROL, 7)
    stream.frame(200, single(60))
    stream.frame(400, wide)
    reset = 460
    stream.reset(reset)
    stream.read(reset + 100, CONTROL)
    stream.read(reset + 164, STATUS)
    stream.read(reset + 228, FRAMES_FIFO_DROPPED)
    stream.control(reset + 292, True, 0)
    stream.beat(reset + 380, 0, True)
    stream.frame(reset + 600, single(70))
    stream.counters(reset + 800)

    # Writes swept across their deciding edge
    # The deciding edge is beat 0 for the mask and E136 for mute. The testbench starts each write at one
    # clock phase and checks that both change their outcome at the same offset.
    last = SWEEP_BEAT_ZERO + 7
    for offset in range(-SWEEP_WINDOW - 2, 3):
        for kind in (MASK_SET, MASK_CLEAR, MUTE_SET, MUTE_CLEAR):
            stream.start_segment(timed=True, sweep=(kind, offset))
            if kind in (MASK_SET, MASK_CLEAR):
                value = 1 << 5 if kind == MASK_SET else 0
                stream.write(SWEEP_BEAT_ZERO + offset, dead_sector_address(0), value, SWEEP_WINDOW)
                stream.frame(last, empty)
            else:
                value = 5 if kind == MUTE_SET else 1
                stream.write(last + ADMISSION_EDGE - 1 + offset, CONTROL, value, SWEEP_WINDOW)
                stream.frame(last, single(rng.randrange(BINS)))

    stream.start_segment(timed=False)
    stream.read(None, FRAMES_FIFO_DROPPED)
    stream.read(None, FRAMES_ACCEPTED)
    stream.read(None, CONTROL)
    stream.read(None, dead_sector_address(0))


SCENARIOS = {
    "workload": workload,
    "frames": frames,
    "spacing": spacing,
    "pages": pages,
    "stream": stream_run,
    "merge": merge,
    "core_reset": core_reset,
    "reset_probe": reset_probe,
    "dead_sectors": dead_sectors,
    "mask_timing": mask_timing,
    "mute": mute,
}


FIRST_REVISION = {"mute": 2}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of each run.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("runs", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    command = f"python3 model/generate_vectors.py --seed {arguments.seed}"
    for name in arguments.runs:
        # Write a run's vectors for its first revision, and a later revision's apart only where they differ
        first = None
        for revision in REVISIONS[REVISIONS.index(FIRST_REVISION.get(name, 1)):]:
            stream = Stream(name, arguments.seed * 1000 + list(SCENARIOS).index(name), revision)
            try:
                SCENARIOS[name](stream)
                texts = stream.render(command)
            except Ambiguous as error:
                sys.exit(f"{name}, revision {revision}: {error}")
            files = [folder / f"{name}{'' if first is None else f'_rev{revision}'}_{kind}.hex"
                     for kind in ("stream", "expect")]
            if first is not None and texts == first:
                for path in files:
                    path.unlink(missing_ok=True)
                continue
            for path, text in zip(files, texts):
                path.write_text(text)
            first = first or texts
            print(f"revision {revision} {stream.summary()}")


if __name__ == "__main__":
    main()
