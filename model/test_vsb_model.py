import contextlib
import io
import pathlib
import tempfile
import unittest

import vsb_model as model


class PixelPattern(unittest.TestCase):
    def test_fields_round_trip(self):
        for frame, line, column in ((1, 0, 0), (4095, 255, 1023), (77, 13, 600)):
            value = model.pixel(frame, line, column)
            self.assertLess(value, 1 << 30)
            self.assertEqual(model.pixel_fields(value), (frame, line, column))

    def test_never_zero(self):
        self.assertNotEqual(model.pixel(1, 0, 0), 0)


class StoredFrame(unittest.TestCase):
    def test_subsampled_pixels_and_pads(self):
        config = model.VECTOR_CONFIGS["stored_h4v4"]
        self.assertEqual((config.width_px, config.width_words, config.height), (30, 4, 8))
        image = model.stored_frame(config, 9, 2)
        self.assertEqual(len(image), 8 * 4)
        value, mask = image[config.bases[2] + 3 * 512 + 3 * 32]
        self.assertEqual(mask, 0x3F)
        self.assertEqual(model.pixel_fields(value & 0x3FFFFFFF), (9, 12, 96))
        self.assertEqual(value >> (32 * 6), 0)

    def test_line_placement(self):
        config = model.VECTOR_CONFIGS["stored_h1v4"]
        image = model.stored_frame(config, 3, 0)
        value, _ = image[config.bases[0] + 15 * config.stride * 512 + 2 * 32]
        self.assertEqual(model.pixel_fields(value & 0x3FFFFFFF), (3, 60, 16))

    def test_bursts_stay_in_page(self):
        config = model.Config(1024, 16, 1, 1, 8, (0x10000, 0x30000, 0x50000))
        for address, beats in model.write_bursts(config, 1):
            self.assertLessEqual(beats, 16)
            self.assertEqual(address // 4096, (address + 32 * beats - 1) // 4096)
        self.assertEqual(sum(beats for _, beats in model.write_bursts(config, 1)), 16 * 128)

    def test_geometry_rules(self):
        self.assertEqual(model.check_geometry(model.VECTOR_CONFIGS["stored_workload"]), [])
        self.assertIn("a line is longer than the stride", model.check_geometry(model.Config(256, 4, stride=1)))
        self.assertIn("two buffers overlap", model.check_geometry(model.Config(64, 16, stride=1, bases=(0, 4096, 1 << 20))))


class ReplayChoice(unittest.TestCase):
    def test_unfinished_frame_is_never_chosen(self):
        # A frame that is still being written at the boundary loses to an older complete one,
        # however far its lines have come.
        events = [(0, "grant", 1, 0), (10, "complete", 1, 0), (20, "grant", 2, 1),
                  (30, "boundary"), (40, "complete", 2, 1), (50, "boundary")]
        self.assertEqual(model.replay_choices(events), [1, 2])

    def test_repeat_and_fill(self):
        events = [(0, "boundary"), (1, "grant", 1, 0), (2, "complete", 1, 0), (3, "boundary"), (4, "boundary")]
        self.assertEqual(model.replay_choices(events), [None, 1, 1])

    def test_broken_frame_stays_out(self):
        events = [(0, "grant", 1, 0), (1, "complete", 1, 0), (2, "boundary"), (3, "grant", 2, 1),
                  (4, "grant", 3, 1), (5, "complete", 3, 1), (6, "boundary")]
        self.assertEqual(model.replay_choices(events), [1, 3])

    def test_resets(self):
        events = [(0, "grant", 1, 0), (1, "complete", 1, 0), (2, "boundary"), (3, "sys_reset"), (4, "boundary"),
                  (5, "grant", 2, 2), (6, "complete", 2, 2), (7, "boundary"), (8, "emu_reset"), (9, "boundary")]
        self.assertEqual(model.replay_choices(events), [1, None, 2, 2])

    def test_replayed_buffer_is_never_granted(self):
        events = [(0, "grant", 1, 0), (1, "complete", 1, 0), (2, "boundary"), (3, "grant", 2, 0)]
        with self.assertRaises(ValueError):
            model.replay_choices(events)

    def test_grant_rules(self):
        self.assertEqual(model.grant_buffer({0: "complete", 1: "complete", 2: "empty"}, 0, 1), 2)
        self.assertEqual(model.grant_buffer({0: "complete", 1: "filling", 2: "complete"}, 0, 2), 2)
        self.assertIsNone(model.grant_buffer({0: "complete", 1: "filling", 2: "filling"}, 0, None))


class EmulatedStream(unittest.TestCase):
    def test_blanking(self):
        config = model.VECTOR_CONFIGS["stored_h4v2"]
        cycles = model.emulated_frame(config, 5, readback=[(0x3F, 0x010A)])
        self.assertEqual(len(cycles), config.frame_cycles)
        self.assertEqual(sum(entry[0] for entry in cycles), config.width_px * config.height)
        self.assertEqual(sum(entry[1] for entry in cycles), config.h_sync * config.frame_lines)
        self.assertEqual(sum(entry[2] for entry in cycles), config.v_sync * config.line_cycles)
        words = [index for index, entry in enumerate(cycles) if entry[3]]
        self.assertEqual(words, [config.height * config.line_cycles])
        self.assertEqual(cycles[words[0]][4], 0x3F010A)
        self.assertEqual(cycles[config.line_cycles + 3][4], model.pixel(5, 2, 12))

    def test_fill_frame(self):
        cycles = model.emulated_frame(model.VECTOR_CONFIGS["stored_workload"])
        self.assertFalse(any(entry[4] for entry in cycles))

    def test_readback_queue_keeps_newest(self):
        self.assertEqual(model.readback_queue(range(6)), [2, 3, 4, 5])


class Divider(unittest.TestCase):
    def test_exhaustive_small(self):
        for dividend in range(1 << 8):
            for divisor in range(1, 16):
                if not model.quotient_overflows(dividend, divisor, 4):
                    self.assertEqual(model.restoring_divide(dividend, divisor, 4, 4), divmod(dividend, divisor))

    def test_range_ends(self):
        top = (1 << 20) - 1
        cases = ((0, 1), (0xFFFF, 1), ((top - 1) << 16 | 0xFFFF, top), ((top - 1) << 16, top), (1 << 34, top),
                 (12345678901, 1 << 19), (5, 3), ((1 << 19) << 16, (1 << 19) + 1))
        for dividend, divisor in cases:
            self.assertFalse(model.quotient_overflows(dividend, divisor, 16))
            self.assertEqual(model.restoring_divide(dividend, divisor), divmod(dividend, divisor))

    def test_overflow_counts_equality(self):
        self.assertTrue(model.quotient_overflows(7 << 16, 7, 16))
        self.assertFalse(model.quotient_overflows((7 << 16) - 1, 7, 16))

    def test_narrow_remainder_fails_only_above_half_range(self):
        wrong = set()
        for dividend in range(1 << 8):
            for divisor in range(1, 16):
                if not model.quotient_overflows(dividend, divisor, 4) and \
                        model.narrow_divide(dividend, divisor, 4, 4) != divmod(dividend, divisor):
                    wrong.add(divisor)
        self.assertTrue(wrong)
        self.assertGreaterEqual(min(wrong), 8)
        self.assertNotEqual(model.narrow_divide((1 << 35) - 1, (1 << 20) - 1), divmod((1 << 35) - 1, (1 << 20) - 1))


class RateTracker(unittest.TestCase):
    def test_live_side(self):
        self.assertEqual(model.live_line_time(1000, 4, 2000, 50), 4050)
        self.assertEqual(model.live_line_time(1000, 4, 9000, 50), 9050)
        self.assertEqual(model.live_line_time(1 << 19, 4, 0, 50), model.PERIOD_LIMIT)

    def test_emulated_side_ignores_stops(self):
        self.assertEqual(model.emulated_line_time([900, 800, model.PERIOD_LIMIT, 850]), 800)
        self.assertIsNone(model.emulated_line_time([model.PERIOD_LIMIT]))

    def test_projection(self):
        self.assertEqual(model.projection(100, 200, 10), model.PROJECTION_NONE)
        self.assertEqual(model.projection(600, 100, 9, writing=False), model.PROJECTION_NONE)
        # Nine lines committed, 600 cycles a stored line, replay 100 a line: 8 * 600 / 500 = 9.6,
        # so line 10 is the first one missed.
        line = model.projection(600, 100, 9)
        self.assertEqual(line, 10)
        self.assertGreater(line * 500, 8 * 600)
        self.assertLessEqual((line - 1) * 500, 8 * 600)
        self.assertEqual(model.projection(600, 100, 0), 0)
        self.assertEqual(model.projection(model.PERIOD_LIMIT, 1, 4000), 4000)
        self.assertEqual(model.projection(1001, 1000, 200), model.PROJECTION_NONE)


class Commands(unittest.TestCase):
    def test_pending_set_is_whole(self):
        registers = model.Registers()
        registers.apply(model.commit_packet())
        registers.apply(model.write_packet(model.LIVE_WIDTH, 1920) + model.write_packet(model.LIVE_HEIGHT, 1080))
        registers.apply(model.commit_packet())
        registers.apply(model.write_packet(model.LIVE_WIDTH, 960))
        registers.acknowledge()
        self.assertEqual((registers.held[model.LIVE_WIDTH], registers.held[model.LIVE_HEIGHT]), (1920, 1080))
        self.assertEqual(registers.generation, 1)

    def test_bad_packets_and_adjusted_writes(self):
        registers = model.Registers()
        registers.apply(model.write_packet(model.H_BACK, 0x2005) + model.write_packet(model.CTRL, 0x0007)
                        + model.write_packet(model.LIVE_WIDTH, 9000))
        registers.apply([0x0000, 0x5A5A, 0xF001] + model.write_packet(0x3F, 0x1234) + model.write_packet(0x16, 0x1234))
        self.assertEqual(registers.bad_packets, 5)
        self.assertIsNone(registers.pending)
        self.assertEqual((registers.staged[model.H_BACK], registers.staged[model.CTRL], registers.staged[model.LIVE_WIDTH]),
                         (0x005, 0x005, 7680))

    def test_readback_keeps_newest_four(self):
        registers = model.Registers()
        for address in range(1, 7):
            registers.apply(model.read_packet(address))
        registers.apply(model.read_packet(0x3A))
        self.assertEqual([address for address, _ in registers.readback], [4, 5, 6, 0x3A])
        self.assertEqual(registers.readback[-1], (0x3A, 0))

    def test_rb_dropped_counts_earlier_drops(self):
        registers = model.Registers()
        for address in range(model.H_FRONT, model.V_BACK + 1):
            registers.apply(model.read_packet(address))
        registers.apply(model.read_packet(model.RB_DROPPED))
        self.assertEqual(registers.readback[-1], (model.RB_DROPPED, 2))
        registers.apply(model.read_packet(model.RB_DROPPED))
        self.assertEqual(registers.readback[-1], (model.RB_DROPPED, 3))

    def test_config_round_trip(self):
        for config in model.VECTOR_CONFIGS.values():
            self.assertEqual(model.Config.from_registers({**model.RESET_VALUES, **config.registers()}), config)


class ErrorCounts(unittest.TestCase):
    def test_bit_one_counts(self):
        counts = model.ErrorCounts()
        for response in (model.OKAY, model.EXOKAY, model.SLVERR, model.DECERR):
            counts.accept(bresp=response)
            counts.accept(rresp=response)
        self.assertEqual((counts.writes, counts.reads), (2, 2))

    def test_first_middle_and_last_beat(self):
        # The bench's read bursts of 16 beats with an error on beat 0, 8 and 15
        counts = model.ErrorCounts()
        for errored in (0, 8, 15):
            for beat in range(16):
                counts.accept(rresp=model.SLVERR if beat == errored else model.OKAY)
        self.assertEqual((counts.writes, counts.reads), (0, 3))

    def test_both_in_one_cycle(self):
        counts = model.ErrorCounts()
        counts.accept(bresp=model.DECERR, rresp=model.SLVERR)
        self.assertEqual(counts.registers(), {model.WRITE_ERRORS: 1, model.READ_ERRORS: 1})

    def test_saturates_and_holds(self):
        counts = model.ErrorCounts()
        for _ in range(model.COUNTER_LIMIT - 1):
            counts.accept(bresp=model.SLVERR, rresp=model.DECERR)
        self.assertEqual((counts.writes, counts.reads), (0xFFFE, 0xFFFE))
        for _ in range(100):
            counts.accept(bresp=model.SLVERR, rresp=model.DECERR)
        self.assertEqual((counts.writes, counts.reads), (0xFFFF, 0xFFFF))

    def test_reset_clears(self):
        counts = model.ErrorCounts()
        counts.accept(bresp=model.SLVERR, rresp=model.SLVERR)
        counts.reset()
        counts.accept(rresp=model.DECERR)
        self.assertEqual((counts.writes, counts.reads), (0, 1))

    def test_read_packets(self):
        registers = model.Registers()
        counts = model.ErrorCounts()
        counts.accept(bresp=model.SLVERR)
        registers.status.update(counts.registers())
        for address in (model.INFO, model.WRITE_ERRORS, model.READ_ERRORS, model.STRIDE):
            registers.apply(model.read_packet(address))
        self.assertEqual(registers.readback, [(model.INFO, 0x020A), (model.WRITE_ERRORS, 1), (model.READ_ERRORS, 0),
                                              (model.STRIDE, 5)])


class Vectors(unittest.TestCase):
    def test_check_finds_a_changed_vector(self):
        with tempfile.TemporaryDirectory() as folder:
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(model.main(["--write", folder]), 0)
                self.assertEqual(model.main(["--check", folder]), 0)
            victim = pathlib.Path(folder) / "stored_h2v1.hex"
            lines = victim.read_text().split("\n")
            lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
            victim.write_text("\n".join(lines))
            with contextlib.redirect_stderr(io.StringIO()) as complaint:
                self.assertEqual(model.main(["--check", folder]), 1)
            self.assertIn("stored_h2v1.hex", complaint.getvalue())


if __name__ == "__main__":
    unittest.main()
