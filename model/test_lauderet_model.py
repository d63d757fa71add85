# Lauderet-TF reference model tests

import unittest

from lauderet_model import (
    ALL_BINS, BINS, FRAMES_ACCEPTED, FRAMES_EARLY, FRAMES_FIFO_DROPPED, FRAMES_MALFORMED, Lauderet, Template,
    TemplateMemory, candidate_word, find_runs, first_matches, frame_candidates)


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


if __name__ == "__main__":
    unittest.main()
