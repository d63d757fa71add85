# Lauderet-TF reference model

from dataclasses import dataclass, field

BINS = 128
SUPERLAYERS = 8
LANES = 2
PAGE_WORDS = 128
TEMPLATES = LANES * PAGE_WORDS
SRAMS = 9
META_SRAM = 8
MAX_CANDIDATES = 8
FIFO_DEPTH = 16
FRAME_SPACING = 128
LATENCY_LIMIT = 150
COUNTER_MASK = 0xFFFF
ALL_BINS = (1 << BINS) - 1

# Register map
IDENT = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
FRAMES_ACCEPTED = 0x0010
FRAMES_MALFORMED = 0x0014
FRAMES_EARLY = 0x0018
FRAMES_DISABLED = 0x001C
RUNS_DROPPED = 0x0020
FRAMES_FIFO_DROPPED = 0x0024
DEAD_SECTOR0 = 0x0040
DEAD_SECTOR_REGISTERS = 4
TEMPLATE_BASE = 0x4000
REVISION = 1
REVISIONS = (1, 2, 3)
ADMISSION_EDGE = 137


def ident_value(revision=REVISION):
    return 0x4C540100 | (revision << 4) | LANES


IDENT_VALUE = ident_value()

COUNTERS = {
    "accepted": FRAMES_ACCEPTED,
    "malformed": FRAMES_MALFORMED,
    "early": FRAMES_EARLY,
    "disabled": FRAMES_DISABLED,
    "runs_dropped": RUNS_DROPPED,
    "fifo_dropped": FRAMES_FIFO_DROPPED,
}


def dead_sector_address(index):
    return DEAD_SECTOR0 + 4 * index


def dead_sector_bins(sectors):
    """Bins of one superlayer that 16 sector bits mark as hit."""
    return sum(0xFF << (8 * k) for k in range(16) if (sectors >> k) & 1)


def dead_sector_layers(registers):
    """Sector bits of each superlayer from the four DEAD_SECTOR values."""
    return tuple((registers[s // 2] >> (16 * (s % 2))) & 0xFFFF for s in range(SUPERLAYERS))


def template_address(sram, word):
    return TEMPLATE_BASE | (sram << 10) | (word << 2)


def rotate(value, shift):
    """Bit g of the result is bit (g + shift) mod 128 of value."""
    shift %= BINS
    if shift == 0:
        return value
    return ((value >> shift) | (value << (BINS - shift))) & ALL_BINS


@dataclass
class Template:
    entry: list = field(default_factory=lambda: [0] * SUPERLAYERS)
    ret: list = field(default_factory=lambda: [0] * SUPERLAYERS)
    offset: int = 0
    template_class: int = 0
    valid: bool = True

    def match_vector(self, frame):
        """Bit g is set when the template matches at position g."""
        if not self.valid:
            return 0
        vector = ALL_BINS
        for s in range(SUPERLAYERS):
            for b in range(8):
                if (self.entry[s] >> b) & 1:
                    vector &= rotate(frame[s], b - 4)
                if (self.ret[s] >> b) & 1:
                    vector &= rotate(frame[s], self.offset + b - 4)
        return vector

    def meta(self):
        return (self.offset & 0xF) | ((self.template_class & 0xFF) << 4) | (int(self.valid) << 15)

    @staticmethod
    def from_words(masks, meta):
        """masks: the entry 0-3, entry 4-7, return 0-3 and return 4-7 words of one lane."""
        entry = [(masks[s // 4] >> (8 * (s % 4))) & 0xFF for s in range(SUPERLAYERS)]
        ret = [(masks[2 + s // 4] >> (8 * (s % 4))) & 0xFF for s in range(SUPERLAYERS)]
        offset = meta & 0xF
        if offset >= 8:
            offset -= 16
        return Template(entry, ret, offset, (meta >> 4) & 0xFF, bool((meta >> 15) & 1))


class TemplateMemory:
    """Nine SRAMs of 256 words. None marks a word whose contents are unknown."""

    def __init__(self):
        self.words = [[None] * (2 * PAGE_WORDS) for _ in range(SRAMS)]

    def template_writes(self, page, number, template):
        """(sram, word, value) writes that store template number 2a + lane on a page."""
        word = (page << 7) | (number >> 1)
        lane = number & 1
        writes = []
        if template.valid:
            for half, masks in enumerate((template.entry, template.ret)):
                for quarter in range(2):
                    value = 0
                    for k in range(4):
                        value |= masks[4 * quarter + k] << (8 * k)
                    writes.append((4 * lane + 2 * half + quarter, word, value))
        meta = self.words[META_SRAM][word] or 0
        meta &= ~(0xFFFF << (16 * lane)) & 0xFFFFFFFF
        meta |= template.meta() << (16 * lane)
        writes.append((META_SRAM, word, meta))
        return writes

    def template(self, page, number):
        word = (page << 7) | (number >> 1)
        lane = number & 1
        meta = self.words[META_SRAM][word]
        if meta is None:
            raise ValueError(f"page {page} word {word & 0x7F}: meta word unknown")
        meta = (meta >> (16 * lane)) & 0xFFFF
        if not (meta >> 15) & 1:
            return Template(valid=False)
        masks = [self.words[4 * lane + k][word] for k in range(4)]
        if None in masks:
            raise ValueError(f"page {page} template {number}: valid with a mask word unknown")
        return Template.from_words(masks, meta)

    def page(self, page):
        return [self.template(page, number) for number in range(TEMPLATES)]


def first_matches(frame, templates):
    """Per position, (template number, class) of the lowest-numbered match, or None."""
    result = [None] * BINS
    taken = 0
    for number, template in enumerate(templates):
        vector = template.match_vector(frame) & ~taken
        if not vector:
            continue
        taken |= vector
        for g in range(BINS):
            if (vector >> g) & 1:
                result[g] = (number, template.template_class)
        if taken == ALL_BINS:
            break
    return result


def find_runs(matched):
    """Runs on the ring as (start, length), in order of first position."""
    if matched == ALL_BINS:
        return [(0, BINS)]
    runs = []
    for start in range(BINS):
        if (matched >> start) & 1 and not (matched >> ((start - 1) % BINS)) & 1:
            length = 0
            while (matched >> ((start + length) % BINS)) & 1:
                length += 1
            runs.append((start, length))
    return runs


def masked_frame(frame, layers):
    """Hit rows with the dead sectors of each superlayer marked as hit."""
    return [row | dead_sector_bins(sectors) for row, sectors in zip(frame, layers)]


def candidate_word(start, length, template, template_class, frame_number, overflow):
    return (start
            | (min(length - 1, 15) << 7)
            | (template << 11)
            | (template_class << 19)
            | ((frame_number & 0xF) << 27)
            | (int(overflow) << 31))


def frame_candidates(frame, templates, frame_number):
    """Candidate words of one accepted frame, the runs beyond the eighth, and all runs."""
    matches = first_matches(frame, templates)
    matched = sum(1 << g for g in range(BINS) if matches[g] is not None)
    runs = find_runs(matched)
    overflow = len(runs) > MAX_CANDIDATES
    words = []
    for index, (start, length) in enumerate(runs[:MAX_CANDIDATES]):
        best = min(matches[(start + k) % BINS] for k in range(length))
        last = index == MAX_CANDIDATES - 1
        words.append(candidate_word(start, length, best[0], best[1], frame_number, overflow and last))
    return words, max(0, len(runs) - MAX_CANDIDATES), runs


class Ambiguous(Exception):
    """The outcome depends on timing that the specification leaves open."""


@dataclass
class AcceptedFrame:
    cycle: int
    epoch: int
    number: int
    page: int
    data: list
    candidates: list
    runs: list
    runs_dropped: int
    admitted: bool = None
    latency_checked: bool = False
    alternatives: list = None
    masks: list = None
    optional: bool = False
    muted: bool = False


@dataclass
class Access:
    """One APB access whose outcome is settled when its window has passed."""
    cycle: int
    address: int
    write: bool
    value: int = 0
    window: int = 64
    epoch: int = 0
    response: str = None
    data: int = 0
    mask: int = 0xFFFFFFFF
    old: int = 0


class Lauderet:
    """Lauderet-TF as seen at its ports, driven by events in cycle order.

    A cycle is a core_clk edge: a beat at cycle c is sampled by edge c. An APB access or a
    reset release reaches the core at a time that the specification bounds but does not fix,
    so those events carry a window of cycles. An outcome that changes inside its window raises
    Ambiguous, except for template writes, where 'either' is returned for the testbench to
    check by reading the word back.
    """

    ACCESS_WINDOW = 64
    RESET_WINDOW = 60
    OUTPUT_EARLIEST = 128
    SCAN_CYCLES = 130

    def __init__(self, revision=REVISION):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        self.revision = revision
        self.memory = TemplateMemory()
        self.epoch = 0
        self.frames = []
        self.ready = [(0, "high", 1.0)]
        self.resets = []
        self.pending = []
        self.waiting = []
        self.increments = []
        self.now = 0
        self._clear(0)

    def _clear(self, cycle):
        self.seeking = True
        self.beat = 0
        self.frame_beats = []
        self.last_accept = None
        self.accepted = 0
        self.control = [(cycle, self.ACCESS_WINDOW, (False, 0, 0))]
        self.dead_sector_writes = []
        self.active = [(0,) * SUPERLAYERS]

    def advance(self, cycle):
        if cycle < self.now:
            raise ValueError(f"event at {cycle} after {self.now}")
        self.now = cycle
        while self.waiting and self.waiting[0].cycle + ADMISSION_EDGE - 1 < cycle:
            self._admit(self.waiting.pop(0))
        for access in list(self.pending):
            if access.cycle + access.window <= cycle:
                self._settle(access)

    def finish(self):
        self.advance(self.now + 1_000_000)

    # Resets

    def core_reset(self, cycle):
        """core_rst_n asserted at cycle for its minimum length."""
        self.advance(cycle)
        # Settle frames that the reset cuts off before their admission by the FIFO alone
        # The testbench discards their candidates, so mute cannot change what it sees of them.
        while self.waiting:
            self._admit(self.waiting.pop(0), cut_off=True)
        self.resets.append(cycle)
        self.epoch += 1
        self._clear(cycle)

    def in_reset(self, cycle):
        return any(start - 1 <= cycle < start + self.RESET_WINDOW for start in self.resets)

    def _reset_between(self, first, last):
        return any(first - self.RESET_WINDOW < start < last for start in self.resets)

    # Control register

    def write_control(self, cycle, value, window=None):
        self.advance(cycle)
        if self.in_reset(cycle):
            raise Ambiguous(f"cycle {cycle}: CONTROL written during core reset")
        mute = (value >> 2) & 1 if self.revision >= 2 else 0
        window = window or self.ACCESS_WINDOW
        self.control.append((cycle, window, (bool(value & 1), (value >> 1) & 1, mute)))
        return self.access(cycle, CONTROL, True, value, window)

    def _control_values(self, cycle):
        """Values of (run_enable, requested_page, mute) that the core may hold just after edge cycle."""
        options = set()
        current = self.control[0][2]
        for change_cycle, window, value in self.control:
            if change_cycle > cycle:
                break
            if cycle < change_cycle + window:
                options.add(current)
            current = value
        options.add(current)
        return options

    def _control_options(self, cycle):
        """Values of (run_enable, requested_page) that the core may hold at cycle."""
        return {value[:2] for value in self._control_values(cycle)}

    def _mute_options(self, cycle):
        return {value[2] for value in self._control_values(cycle)}

    def _control_at(self, cycle):
        options = self._control_options(cycle)
        if len(options) > 1:
            raise Ambiguous(f"cycle {cycle}: CONTROL changed within {self.ACCESS_WINDOW} cycles")
        return options.pop()

    # Scan state

    def _frames_of(self, epoch):
        return [frame for frame in self.frames if frame.epoch == epoch]

    def scanning(self, cycle, epoch):
        return any(frame.cycle + 1 <= cycle <= frame.cycle + self.SCAN_CYCLES for frame in self._frames_of(epoch))

    def latched_page(self, cycle, epoch):
        latched = 0
        for frame in self._frames_of(epoch):
            if frame.cycle + 1 <= cycle:
                latched = frame.page
        return latched

    def accepted_by(self, cycle, epoch):
        return sum(1 for frame in self._frames_of(epoch) if frame.cycle + 1 <= cycle)

    # APB accesses

    def access(self, cycle, address, write=False, value=0, window=None):
        """Record an APB access at cycle; its outcome is filled in when the window has passed."""
        self.advance(cycle)
        record = Access(cycle, address, write, value, window or self.ACCESS_WINDOW, self.epoch)
        self.pending.append(record)
        index = self._dead_sector_index(address)
        if write and index is not None:
            if self.in_reset(cycle):
                raise Ambiguous(f"cycle {cycle}: DEAD_SECTOR{index} written during core reset")
            self.dead_sector_writes.append((cycle, record.window, index, value & 0xFFFFFFFF))
        return record

    # Dead-sector mask

    @staticmethod
    def _dead_sector_index(address):
        offset = (address & 0xFFFC) - DEAD_SECTOR0
        if 0 <= offset < 4 * DEAD_SECTOR_REGISTERS:
            return offset // 4
        return None

    def _written_registers(self, cycle):
        """Values of the four registers that the written copy may hold just after edge cycle, oldest first.

        A write recorded at cycle a is performed at an edge after a and before a + window.
        """
        options = [(0,) * DEAD_SECTOR_REGISTERS]
        for write_cycle, window, index, value in self.dead_sector_writes:
            if cycle <= write_cycle:
                continue
            updated = [option[:index] + (value,) + option[index + 1:] for option in options]
            if cycle >= write_cycle + window:
                options = updated
            else:
                options = options + [option for option in updated if option not in options]
        if len(options) > 2:
            raise Ambiguous(f"cycle {cycle}: more than one DEAD_SECTOR write in flight")
        return options

    def written_copy(self, cycle):
        """Sector bits of each superlayer that the written copy may hold just after edge cycle."""
        return [dead_sector_layers(registers) for registers in self._written_registers(cycle)]

    def _settle(self, access):
        self.pending.remove(access)
        first, last = access.cycle, access.cycle + access.window
        address = access.address & 0xFFFC
        template = TEMPLATE_BASE <= address < 2 * TEMPLATE_BASE
        if self._reset_between(first, last):
            if template and access.write:
                self._template_write(access, loose=True)
                return
            raise Ambiguous(f"cycle {first}: access to {address:#06x} meets a core reset")
        if template:
            if access.write:
                self._template_write(access)
            else:
                self._template_read(access)
            return
        index = self._dead_sector_index(address)
        if access.write:
            access.response = "okay" if address == CONTROL or index is not None else "error"
            return
        if index is not None:
            values = {registers[index] for c in range(first + 1, last) for registers in self._written_registers(c)}
            if len(values) > 1:
                raise Ambiguous(f"cycle {first}: DEAD_SECTOR{index} read while it changes")
            access.response, access.data = "okay", values.pop()
        elif address == CONTROL:
            access.response = "okay"
            values = {int(run) | (page << 1) | (mute << 2)
                      for c in range(first, last) for run, page, mute in self._control_values(c)}
            if len(values) > 1:
                raise Ambiguous(f"cycle {first}: CONTROL read while it changes")
            access.data = values.pop()
        elif address == STATUS:
            access.response = "okay"
            access.data, access.mask = self._status(first, last, access.epoch)
        elif address in COUNTERS.values():
            name = next(key for key, value in COUNTERS.items() if value == address)
            access.data, uncertain = self._counter(name, first, last, access.epoch)
            access.response = "skipped" if uncertain else "okay"
        elif address == IDENT:
            access.response, access.data = "okay", ident_value(self.revision)
        else:
            access.response = "error"

    def _status(self, first, last, epoch):
        values = set()
        for c in range(first, last):
            for run, _ in self._control_options(c):
                values.add(self.latched_page(c, epoch)
                           | (int(self.scanning(c, epoch)) << 1)
                           | (int(run) << 2)
                           | ((self.accepted_by(c, epoch) & 0xF) << 8))
        mask = 0xFFFFFFFF
        reference = next(iter(values))
        for value in values:
            mask &= ~(value ^ reference)
        return reference & mask, mask

    def _counter(self, name, first, last, epoch):
        """Sum of the increments before the read, and the number of further increments it may hold.

        A further increment belongs to a frame that mute may have refused, and the testbench adds
        it when it finds that frame refused.
        """
        total = 0
        uncertain = 0
        for earliest, latest, counter, amount, counter_epoch, certain in self.increments:
            if counter != name or counter_epoch != epoch:
                continue
            if latest < first:
                if certain:
                    total += amount
                else:
                    uncertain += amount
            elif earliest < last:
                raise Ambiguous(f"cycle {first}: {name} read while it changes")
        if name == "fifo_dropped":
            for frame in self.waiting:
                if frame.epoch == epoch and frame.cycle + self.OUTPUT_EARLIEST < last:
                    raise Ambiguous(f"cycle {first}: {name} read while the frame at {frame.cycle} waits for admission")
        return total & COUNTER_MASK, uncertain

    def _count(self, name, earliest, latest, amount=1, certain=True):
        if amount:
            self.increments.append((earliest, latest, name, amount, self.epoch, certain))

    def _write_refused(self, cycle, page, epoch):
        busy = self.scanning(cycle, epoch)
        latched = self.latched_page(cycle, epoch)
        return {(busy and page == latched) or (run and page in (latched, requested))
                for run, requested in self._control_options(cycle)}

    def _template_write(self, access, loose=False):
        sram = (access.address >> 10) & 0xF
        word = (access.address >> 2) & 0xFF
        if sram >= SRAMS:
            access.response = "error"
            return
        page = word >> 7
        old = self.memory.words[sram][word]
        access.old = 0 if old is None else old
        outcomes = set()
        for c in range(access.cycle, access.cycle + access.window):
            outcomes |= self._write_refused(c, page, access.epoch)
        if loose:
            access.response = "loose"
        elif outcomes == {True}:
            access.response = "error"
        elif outcomes == {False}:
            access.response = "okay"
        else:
            access.response = "either"
        if access.response == "error":
            return
        users = [frame for frame in self.frames
                 if frame.page == page and access.cycle <= frame.cycle < access.cycle + access.window]
        if users:
            raise Ambiguous(f"cycle {access.cycle}: frame at {users[0].cycle} may see the write to page {page}")
        if access.response != "okay" and old is None:
            raise Ambiguous(f"cycle {access.cycle}: write that may be refused to a word never written")
        self.memory.words[sram][word] = access.value if access.response == "okay" else None

    def _template_read(self, access):
        sram = (access.address >> 10) & 0xF
        word = (access.address >> 2) & 0xFF
        if sram >= SRAMS:
            access.response = "error"
            return
        value = self.memory.words[sram][word]
        if value is None:
            raise Ambiguous(f"cycle {access.cycle}: read of a word whose contents are unknown")
        access.response, access.data = "okay", value

    # Hit stream

    def beat_in(self, cycle, data, last):
        self.advance(cycle)
        if self.in_reset(cycle):
            if last:
                raise Ambiguous(f"cycle {cycle}: tlast beat near a core reset")
            return
        if self.seeking:
            if last:
                self.seeking = False
                self.beat = 0
                self.frame_beats = []
            return
        # Load the active copy as beat 0 leaves the input register
        # Beat 0 is masked with the written copy of that cycle, which is the value loaded, so one
        # set of sector bits serves the whole frame.
        if self.beat == 0:
            self.active = self.written_copy(cycle)
        self.frame_beats.append(data)
        if last:
            if self.beat == 7:
                self._frame_end(cycle)
            else:
                self._count("malformed", cycle, cycle + 3)
            self.beat = 0
            self.frame_beats = []
        elif self.beat == 7:
            self._count("malformed", cycle, cycle + 3)
            self.seeking = True
            self.beat = 0
            self.frame_beats = []
        else:
            self.beat += 1

    def _frame_end(self, cycle):
        run, requested = self._control_at(cycle)
        if not run:
            self._count("disabled", cycle, cycle + 3)
            return
        if self.last_accept is not None and cycle - self.last_accept < FRAME_SPACING:
            self._count("early", cycle, cycle + 3)
            return
        self.last_accept = cycle
        number = self.accepted & 0xF
        self.accepted += 1
        self._count("accepted", cycle, cycle + 3)
        templates = self.memory.page(requested)
        outcomes = []
        for layers in self.active:
            data = masked_frame(self.frame_beats, layers)
            outcome = frame_candidates(data, templates, number)
            if all(outcome[0] != other[0] for other in outcomes):
                outcomes.append(outcome)
        words, dropped, runs = outcomes[0]
        if any(other[1] != dropped for other in outcomes):
            raise Ambiguous(f"cycle {cycle}: runs dropped depend on which mask the frame took")
        self._count("runs_dropped", cycle, cycle + LATENCY_LIMIT, dropped)
        frame = AcceptedFrame(cycle, self.epoch, number, requested, list(self.frame_beats), words, runs, dropped)
        frame.masks = list(self.active)
        if len(outcomes) > 1:
            frame.alternatives = [outcome[0] for outcome in outcomes]
        self.frames.append(frame)
        self.waiting.append(frame)

    # Candidate output

    def set_ready(self, cycle, mode, probability=1.0):
        """cand_tready from cycle on: 'low', 'high' or 'random' with a probability."""
        self.advance(cycle)
        for frame in self.frames:
            if frame.cycle + LATENCY_LIMIT >= cycle and frame.candidates:
                raise Ambiguous(f"cycle {cycle}: cand_tready changes before the frame at {frame.cycle} is admitted")
        self.ready.append((cycle, mode, probability))

    def _ready_at(self, cycle):
        current = self.ready[0]
        for change in self.ready:
            if change[0] > cycle:
                break
            current = change
        return current[1], current[2]

    def _first_ready(self, cycle):
        """First cycle at or after cycle whose ready mode is not low, with that mode."""
        limit = cycle + 100_000
        while cycle < limit:
            mode, probability = self._ready_at(cycle)
            if mode != "low":
                return cycle, mode, probability
            cycle += 1
        return None, None, None

    @staticmethod
    def _candidate_counts(frame):
        """Fewest and most candidates that the frame can send."""
        counts = [len(words) for words in frame.alternatives or [frame.candidates]]
        return min(counts), max(counts)

    def _leave_times(self, frames, longest=True):
        """Earliest and latest cycles at which each held candidate leaves the FIFO, in order.

        Under random ready with probability p, the latest bound allows 20/p cycles for the first
        candidate of a busy stretch and 2/p for each further one, which a fair source misses
        with a probability below one in a billion.
        """
        early_times = []
        late_times = []
        early = late = 0
        for frame in frames:
            fewest, most = self._candidate_counts(frame)
            for _ in range(most if longest else fewest):
                if early is not None:
                    early, _, _ = self._first_ready(max(early + 1, frame.cycle + self.OUTPUT_EARLIEST))
                if late is not None:
                    cycle, mode, probability = self._first_ready(max(late + 1, frame.cycle + LATENCY_LIMIT))
                    if cycle is None:
                        late = None
                    elif mode == "high":
                        late = cycle
                    else:
                        available, _, _ = self._first_ready(frame.cycle + LATENCY_LIMIT)
                        late = max(available + int(20 / probability), late + int(2 / probability))
                early_times.append(early)
                late_times.append(late)
        return early_times, late_times

    def _admit(self, frame, cut_off=False):
        """FIFO admission at edge E137, with the occupancy bounded from both sides over the admission window.

        The ready schedule must be known up to the admission window, so set_ready refuses a
        change while a frame waits for admission. In revision 2, mute as it stands at the
        admission edge refuses the frame as if it did not fit. A frame with no run never reaches
        the admission, so mute leaves it uncounted.
        """
        fewest, count = self._candidate_counts(frame)
        if count == 0:
            frame.admitted = True
            return
        mute = {0} if cut_off else self._mute_options(frame.cycle + ADMISSION_EDGE - 1)
        if 1 in mute and fewest == 0:
            raise Ambiguous(f"frame at {frame.cycle}: muted, and it may have no run")
        held = [f for f in self._frames_of(frame.epoch)
                if f.admitted and self._candidate_counts(f)[1] and f is not frame]
        early, _ = self._leave_times([f for f in held if not f.optional], longest=False)
        _, late = self._leave_times(held)
        first = frame.cycle + self.OUTPUT_EARLIEST
        last = frame.cycle + LATENCY_LIMIT
        most = sum(1 for t in late if t is None or t >= first - 2)
        least = sum(1 for t in early if t is None or t > last)
        if mute == {1}:
            frame.admitted = False
            frame.muted = True
            self._count("fifo_dropped", first, last)
        elif most + count <= FIFO_DEPTH:
            frame.admitted = True
            if 1 in mute:
                frame.optional = True
                self._count("fifo_dropped", first, last, certain=False)
        elif least + fewest > FIFO_DEPTH:
            frame.admitted = False
            self._count("fifo_dropped", first, last)
        else:
            raise Ambiguous(f"frame at {frame.cycle}: FIFO admission depends on timing")
        ahead_clear = all(t is not None and t < first for t in late)
        frame.latency_checked = frame.admitted and ahead_clear

    def latency_checked(self, frame):
        """Whether the frame's first candidate must meet the latency limit: nothing ahead, ready high."""
        last = frame.cycle + LATENCY_LIMIT
        steady = all(self._ready_at(c)[0] == "high" for c in range(frame.cycle, last + 1))
        return frame.latency_checked and steady and not self._reset_between(frame.cycle, last + 1)
