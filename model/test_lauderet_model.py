# Lauderet-TF reference model tests

import unittest

from lauderet_model import (
    ALL_BINS, BINS, FRAMES_ACCEPTED, FRAMES_EARLY, FRAMES_FIFO_DROPPED, FRAMES_MALFORMED, IDENT, Ambiguous,
    Lauderet, Template, TemplateMemory, candidate_word, dead_sector_address, dead_sector_bins, dead_sector_layers,
    find_runs, first_matches, frame_candidates)


def bits(*positions):
    return sum(1 << (p % BINS) for p in set(positions))


def frame(**layers):
    data = [0] * 8
    for key, value in layers.items():
        data[int(key[1:])] = value
    return data


def page(**numbered):
    templates = [Template(valid=False) for _ in range(256)]
    for key, template in numbered.items():
        templates[int(key[1:])] = template
    return templates


class MatchRule(unittest.TestCase):

    def test_entry_bit_seven_reads_three_bins_ahead(self):
        template = Template()
        template.entry[0] = 0x80
        self.assertEqual(template.match_vector(frame(h0=bits(34))), bits(31))

    def test_offsets_reach_twelve_behind_and_ten_ahead(self):
        minus = Template(offset=-8)
        minus.ret[2] = 0x01
        plus = Template(offset=7)
        plus.ret[2] = 0x80
        self.assertEqual(minus.match_vector(frame(h2=bits(116))), bits(0))
        self.assertEqual(plus.match_vector(frame(h2=bits(9))), bits(127))

    def test_valid_template_without_mask_bits_matches_everywhere(self):
        self.assertEqual(Template().match_vector(frame()), ALL_BINS)
        self.assertEqual(Template(valid=False).match_vector(frame(h0=ALL_BINS)), 0)

    def test_lowest_template_number_wins(self):
        low = Template(template_class=7)
        low.entry[1] = 0x10
        high = Template(template_class=9)
        high.entry[0] = 0x10
        matches = first_matches(frame(h0=bits(5, 6), h1=bits(6)), page(t3=low, t2=high))
        self.assertEqual(matches[5], (2, 9))
        self.assertEqual(matches[6], (2, 9))
        matches = first_matches(frame(h0=bits(5, 6), h1=bits(6)), page(t1=low, t2=high))
        self.assertEqual(matches[6], (1, 7))


class Merge(unittest.TestCase):

    def test_wrap_run_comes_last(self):
        self.assertEqual(find_runs(bits(126, 127, 0, 1, 40)), [(40, 1), (126, 4)])

    def test_all_positions_give_one_run_from_zero(self):
        self.assertEqual(find_runs(ALL_BINS), [(0, BINS)])

    def test_eighth_candidate_carries_overflow(self):
        marker = Template(template_class=0x55)
        marker.entry[0] = 0x10
        data = frame(h0=sum(bits(4 * k) for k in range(10)))
        words, dropped, runs = frame_candidates(data, page(t5=marker), 3)
        self.assertEqual(len(words), 8)
        self.assertEqual(dropped, 2)
        self.assertEqual(words[7], candidate_word(28, 1, 5, 0x55, 3, True))
        self.assertFalse(any(word >> 31 for word in words[:7]))

    def test_width_saturates_and_best_template_spans_the_seam(self):
        base = Template(template_class=1)
        base.entry[0] = 0x10
        better = Template(template_class=2)
        better.entry[1] = 0x10
        data = frame(h0=sum(bits(k) for k in range(20, 40)), h1=bits(35))
        words, _, _ = frame_candidates(data, page(t8=base, t4=better), 0)
        self.assertEqual(words, [candidate_word(20, 20, 4, 2, 0, False)])
        self.assertEqual((words[0] >> 7) & 0xF, 15)


class TemplateWords(unittest.TestCase):

    def test_words_round_trip(self):
        memory = TemplateMemory()
        template = Template([1, 2, 4, 8, 16, 32, 64, 128], [3, 0, 0, 0, 0, 0, 0, 0xC0], -3, 0xA5, True)
        writes = memory.template_writes(1, 7, template)
        for sram, word, value in writes:
            memory.words[sram][word] = value
        self.assertEqual({sram for sram, _, _ in writes}, {4, 5, 6, 7, 8})
        self.assertEqual(memory.template(1, 7), template)
        self.assertEqual(memory.words[8][0x83] >> 16, 0x8A5D)


class Stream(unittest.TestCase):

    def setUp(self):
        self.model = Lauderet()
        memory = self.model.memory
        for word in range(256):
            memory.words[8][word] = 0
        marker = Template(template_class=0x11)
        marker.entry[0] = 0x10
        for sram, word, value in memory.template_writes(0, 2, marker):
            memory.words[sram][word] = value
        self.model.write_control(0, 1)

    def send(self, last, data=None, first=None):
        data = data or frame(h0=bits(9))
        cycles = range(last - 7, last) if first is None else range(first, first + 7)
        for row, cycle in enumerate(cycles):
            self.model.beat_in(cycle, data[row], False)
        self.model.beat_in(last, data[7], True)

    def counter(self, address, cycle):
        access = self.model.access(cycle, address)
        self.model.finish()
        return access.data

    def test_seeking_spacing_and_frame_numbers(self):
        self.model.beat_in(150, 0, True)
        self.send(300)
        self.send(427)
        self.send(428 + 100)
        self.assertEqual([f.cycle for f in self.model.frames], [300, 528])
        self.assertEqual([f.number for f in self.model.frames], [0, 1])
        self.assertEqual(self.counter(FRAMES_EARLY, 1000), 1)

    def test_malformed_frames(self):
        self.model.beat_in(150, 0, True)
        for cycle in range(200, 203):
            self.model.beat_in(cycle, 0, cycle == 202)
        for cycle in range(300, 311):
            self.model.beat_in(cycle, 0, cycle == 310)
        self.send(500)
        self.assertEqual(len(self.model.frames), 1)
        self.assertEqual(self.counter(FRAMES_MALFORMED, 1000), 2)

    def test_ident_carries_revision_and_lanes(self):
        ident = self.model.access(200, IDENT)
        refused = self.model.access(300, IDENT, True, 0)
        self.model.finish()
        self.assertEqual((ident.response, ident.data), ("okay", 0x4C540112))
        self.assertEqual(refused.response, "error")

    def test_full_fifo_drops_whole_frames(self):
        self.model.beat_in(150, 0, True)
        self.model.set_ready(160, "low")
        wide = frame(h0=sum(bits(8 * k) for k in range(6)))
        for index in range(4):
            self.send(300 + 200 * index, wide)
        self.assertEqual([f.admitted for f in self.model.frames], [True, True, False, False])
        dropped = self.model.access(1500, FRAMES_FIFO_DROPPED)
        accepted = self.model.access(1600, FRAMES_ACCEPTED)
        self.model.finish()
        self.assertEqual((dropped.data, accepted.data), (2, 4))


class DeadSectors(unittest.TestCase):

    def setUp(self):
        self.model = Lauderet()
        memory = self.model.memory
        for word in range(256):
            memory.words[8][word] = 0
        pair = Template(template_class=0x21)
        pair.entry[0] = 0x10
        pair.entry[6] = 0x10
        for sram, word, value in memory.template_writes(0, 4, pair):
            memory.words[sram][word] = value
        self.model.write_control(0, 1)
        self.model.beat_in(100, 0, True)

    def send(self, cycles, data):
        for row, cycle in enumerate(cycles):
            self.model.beat_in(cycle, data[row], row == 7)

    def runs(self, index=-1):
        return self.model.frames[index].runs

    def test_sector_bits_cover_eight_bins_each(self):
        self.assertEqual(dead_sector_bins(0x0001), 0xFF)
        self.assertEqual(dead_sector_bins(0x8001), 0xFF | (0xFF << 120))
        self.assertEqual(dead_sector_layers((0x00020001, 0, 0, 0x80000000)), (1, 2, 0, 0, 0, 0, 0, 0x8000))

    def test_registers_read_back_and_neighbours_refuse(self):
        writes = [self.model.access(200 + 64 * n, dead_sector_address(n), True, 0x1111 * (n + 1)) for n in range(4)]
        reads = [self.model.access(500 + 64 * n, dead_sector_address(n) | 2) for n in range(4)]
        refused = [self.model.access(800 + 64 * n, 0x0050 + 4 * n, n % 2 == 0, 5) for n in range(12)]
        self.model.finish()
        self.assertEqual([access.response for access in writes + reads], ["okay"] * 8)
        self.assertEqual([access.data for access in reads], [0x1111 * (n + 1) for n in range(4)])
        self.assertEqual({access.response for access in refused}, {"error"})

    def test_masked_sector_turns_near_miss_into_match(self):
        data = frame(h0=bits(9))
        self.send(range(200, 208), data)
        self.model.access(300, dead_sector_address(3), True, 0x0002)
        self.send(range(500, 508), data)
        self.assertEqual(self.runs(0), [])
        self.assertEqual(self.runs(1), [(9, 1)])

    def test_frame_takes_the_mask_written_by_its_beat_zero(self):
        data = frame(h0=bits(20))
        self.model.access(200, dead_sector_address(3), True, 0x0004, window=40)
        self.send(range(200, 208), data)
        self.send(range(400, 408), data)
        self.model.access(600, dead_sector_address(3), True, 0, window=40)
        self.send(range(620, 628), data)
        self.assertEqual(self.runs(0), [])
        self.assertEqual(self.runs(1), [(20, 1)])
        self.assertEqual(self.model.frames[2].alternatives,
                         [[candidate_word(20, 1, 4, 0x21, 2, False)], []])

    def test_write_between_beats_waits_for_the_next_frame(self):
        data = frame(h0=bits(40, 70))
        self.model.beat_in(300, data[0], False)
        self.model.access(320, dead_sector_address(3), True, 0x0100, window=40)
        for row, cycle in enumerate([330, 340, 350, 380, 390, 400, 410], 1):
            self.model.beat_in(cycle, data[row], row == 7)
        self.send(range(600, 608), data)
        self.assertEqual(self.runs(0), [])
        self.assertEqual(self.runs(1), [(70, 1)])

    def test_skid_beats_take_the_mask_of_their_own_frame(self):
        data = frame(h0=bits(90))
        self.model.access(130, dead_sector_address(3), True, 0x0800, window=40)
        self.send(range(193, 201), data)
        self.send([201, 202, 250, 251, 252, 253, 254, 329], data)
        self.assertEqual(self.runs(0), [(90, 1)])
        self.assertEqual(self.runs(1), [(90, 1)])

    def test_core_reset_clears_the_mask(self):
        data = frame(h0=bits(9))
        self.model.access(200, dead_sector_address(3), True, 0x0002)
        self.model.core_reset(400)
        self.model.write_control(500, 1)
        self.model.beat_in(580, 0, True)
        self.send(range(700, 708), data)
        read = self.model.access(800, dead_sector_address(3))
        self.model.finish()
        self.assertEqual(self.runs(), [])
        self.assertEqual(read.data, 0)

    def test_two_writes_in_flight_at_beat_zero_are_refused(self):
        self.model.access(200, dead_sector_address(0), True, 1, window=64)
        self.model.access(210, dead_sector_address(1), True, 1, window=64)
        with self.assertRaises(Ambiguous):
            self.send(range(230, 238), frame())


if __name__ == "__main__":
    unittest.main()
