# Lauderet-TF reference model tests

import unittest

from lauderet_model import (
    ALL_BINS, BINS, CONTROL, FRAMES_ACCEPTED, FRAMES_EARLY, FRAMES_FIFO_DROPPED, FRAMES_MALFORMED, IDENT,
    RUNS_DROPPED, Ambiguous, Lauderet, Template, TemplateMemory, candidate_word, dead_sector_address,
    dead_sector_bins, dead_sector_layers, find_runs, first_matches, frame_candidates, template_address)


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
        dropped = self.model.access(1500, FRAMES_FIFO_DROPPED)
        accepted = self.model.access(1600, FRAMES_ACCEPTED)
        self.model.finish()
        self.assertEqual([f.admitted for f in self.model.frames], [True, True, False, False])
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


class Mute(unittest.TestCase):

    def setUp(self):
        self.model = self.make(2)

    @staticmethod
    def make(revision):
        model = Lauderet(revision)
        memory = model.memory
        for word in range(256):
            memory.words[8][word] = 0
        marker = Template(template_class=0x11)
        marker.entry[0] = 0x10
        for sram, word, value in memory.template_writes(0, 2, marker):
            memory.words[sram][word] = value
        model.write_control(0, 1)
        model.beat_in(150, 0, True)
        return model

    def send(self, last, data=None, model=None):
        data = data or frame(h0=bits(9))
        for row, cycle in enumerate(range(last - 7, last + 1)):
            (model or self.model).beat_in(cycle, data[row], row == 7)

    def read(self, cycle, address):
        return self.model.access(cycle, address)

    def test_ident_carries_revision_two(self):
        ident = self.read(200, IDENT)
        old = Lauderet(1)
        old_ident = old.access(200, IDENT)
        self.model.finish()
        old.finish()
        self.assertEqual(ident.data, 0x4C540122)
        self.assertEqual(old_ident.data, 0x4C540112)

    def test_revision_three_differs_only_in_ident(self):
        newer = self.make(3)
        for model in (self.model, newer):
            model.write_control(200, 5)
            self.send(400, model=model)
        reads = [[model.access(cycle, address) for cycle, address in ((600, IDENT), (700, CONTROL))]
                 for model in (self.model, newer)]
        for model in (self.model, newer):
            model.finish()
        self.assertEqual([[access.data for access in accesses] for accesses in reads],
                         [[0x4C540122, 5], [0x4C540132, 5]])
        self.assertEqual([[frame.admitted for frame in model.frames] for model in (self.model, newer)],
                         [[False], [False]])

    def test_unknown_revision_is_refused(self):
        with self.assertRaises(ValueError):
            Lauderet(4)

    def test_control_reads_mute_in_bit_two_only_in_revision_two(self):
        old = self.make(1)
        for model in (self.model, old):
            model.write_control(200, 0xFFFFFFFD)
        reads = [model.access(300, CONTROL | 2) for model in (self.model, old)]
        for model in (self.model, old):
            model.finish()
        self.assertEqual([access.data for access in reads], [5, 1])

    def test_muted_frame_is_refused_whole_and_counted(self):
        self.model.write_control(200, 5)
        self.send(400)
        self.model.write_control(600, 1)
        self.send(800)
        dropped = self.read(1000, FRAMES_FIFO_DROPPED)
        accepted = self.read(1100, FRAMES_ACCEPTED)
        self.model.finish()
        self.assertEqual([f.admitted for f in self.model.frames], [False, True])
        self.assertEqual(self.model.frames[1].candidates, [candidate_word(9, 1, 2, 0x11, 1, False)])
        self.assertEqual((dropped.data, accepted.data), (1, 2))

    def test_revision_one_ignores_bit_two(self):
        old = self.make(1)
        old.write_control(200, 5)
        self.send(400, model=old)
        old.finish()
        self.assertTrue(old.frames[0].admitted)

    def test_frame_without_run_is_not_counted_when_muted(self):
        self.model.write_control(200, 5)
        self.send(400, frame())
        dropped = self.read(1000, FRAMES_FIFO_DROPPED)
        accepted = self.read(1100, FRAMES_ACCEPTED)
        self.model.finish()
        self.assertEqual(self.model.frames[0].candidates, [])
        self.assertFalse(self.model.frames[0].muted)
        self.assertEqual((dropped.data, accepted.data), (0, 1))

    def test_mute_as_it_stands_at_the_admission_edge_decides(self):
        # Writes performed by E136 count, so a write whose window covers E136 may go either way
        window = 20
        for index, cycle in enumerate((400 + 136 - window, 800 + 136, 1200 + 137)):
            self.model.write_control(cycle - 300, 1)
            self.send(400 * (index + 1))
            self.model.write_control(cycle, 5, window)
        self.model.write_control(1600, 1)
        dropped = self.read(1800, FRAMES_FIFO_DROPPED)
        self.model.finish()
        frames = self.model.frames
        self.assertEqual([(f.admitted, f.optional) for f in frames], [(False, False), (True, True), (True, False)])
        self.assertEqual((dropped.response, dropped.data), ("skipped", 1))

    def test_frame_admitted_before_mute_rose_is_sent_in_full(self):
        self.model.set_ready(160, "low")
        wide = frame(h0=sum(bits(8 * k) for k in range(8)))
        self.send(400, wide)
        self.model.write_control(400 + 137, 5)
        self.send(700, wide)
        self.model.finish()
        self.assertEqual([f.admitted for f in self.model.frames], [True, False])
        self.assertEqual(len(self.model.frames[0].candidates), 8)

    def test_full_queue_counts_a_muted_frame_once(self):
        self.model.set_ready(160, "low")
        wide = frame(h0=sum(bits(8 * k) for k in range(8)))
        self.send(300, wide)
        self.send(500, wide)
        self.model.write_control(700, 5)
        self.send(900, wide)
        self.model.write_control(1100, 1)
        self.send(1300, wide)
        dropped = self.read(1500, FRAMES_FIFO_DROPPED)
        self.model.finish()
        self.assertEqual([(f.admitted, f.muted) for f in self.model.frames],
                         [(True, False), (True, False), (False, True), (False, False)])
        self.assertEqual(dropped.data, 2)

    def test_matching_and_counters_go_on_while_muted(self):
        self.model.write_control(200, 5)
        self.send(400, frame(h0=sum(bits(4 * k) for k in range(10))))
        runs = self.read(700, RUNS_DROPPED)
        dropped = self.read(800, FRAMES_FIFO_DROPPED)
        self.model.finish()
        self.assertEqual(len(self.model.frames[0].runs), 10)
        self.assertEqual((runs.data, dropped.data), (2, 1))

    def test_mute_stays_out_of_dead_sector_and_template_reads(self):
        mask = self.model.access(200, dead_sector_address(1), True, 0xFFFFFFFB)
        self.model.write_control(300, 5)
        reads = [self.read(400 + 100 * k, address)
                 for k, address in enumerate((CONTROL, dead_sector_address(1), template_address(0, 1)))]
        self.model.finish()
        self.assertEqual(mask.response, "okay")
        self.assertEqual([access.data for access in reads], [5, 0xFFFFFFFB, 0x10])

    def test_core_reset_clears_mute(self):
        self.model.write_control(200, 7)
        self.model.core_reset(400)
        control = self.read(500, CONTROL)
        self.model.write_control(600, 1)
        self.model.beat_in(700, 0, True)
        self.send(900)
        self.model.finish()
        self.assertEqual(control.data, 0)
        self.assertTrue(self.model.frames[-1].admitted)

    def test_mute_with_a_frame_that_may_have_no_run_is_refused(self):
        self.model.write_control(200, 5)
        self.model.access(400, dead_sector_address(0), True, 0x0001, window=40)
        with self.assertRaises(Ambiguous):
            self.send(420, frame())
            self.model.finish()


if __name__ == "__main__":
    unittest.main()
