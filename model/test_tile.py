import unittest

from frames import build_frame, corrupted, lengthened, to_words, truncated
from tile import (BAD_END, BLOCKS, DESCRIPTORS, DROP, FIRST, FIRST_COPIES, LATE, LATE_COPIES,
                  LATENCY_MAX, LATENCY_SUM, LOSS, MISMATCH, HEADER_DROP, SPARE, Tile)

FEED = 0x00C0FFEE
OTHER = 0x00BEEF00
PERIOD = 24
MAXIMUM = 1466


def tile_for(*identifiers, gap_limit=4096):
    tile = Tile()
    tile.configure(list(identifiers) or [FEED], gap_limit=gap_limit)
    return tile


def column(tile, index):
    return [counters[index] for counters in tile.counters]


class ReleaseTest(unittest.TestCase):

    def test_each_number_released_once(self):
        tile = tile_for()
        for seq in range(10):
            for line in range(4):
                tile.frame(100 + PERIOD * seq + line, line, build_frame(FEED, 500 + seq))
        tile.run()
        self.assertEqual(tile.released(0), list(range(500, 510)))
        self.assertEqual(column(tile, FIRST_COPIES), [10, 0, 0, 0])
        self.assertEqual(column(tile, LATE_COPIES), [0, 10, 10, 10])
        self.assertEqual(column(tile, MISMATCH), [0, 0, 0, 0])
        self.assertEqual(column(tile, LATENCY_MAX), [0, 1, 2, 3])
        self.assertEqual(tile.read(0x040), (510, False))

    def test_header_drops(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(OTHER, 1))
        tile.frame(100, 1, build_frame(FEED, 1, udp_port=1234))
        tile.frame(100, 2, build_frame(FEED, 1, protocol=6))
        tile.frame(100, 3, truncated(build_frame(FEED, 1), 40))
        tile.run()
        self.assertEqual(column(tile, HEADER_DROP), [1, 1, 1, 1])
        self.assertEqual(tile.packets, [])


class ErrorClosingTest(unittest.TestCase):
    """D4: a first copy that ends bad is closed with its error flag."""

    def deliver(self, first):
        tile = tile_for()
        tile.frame(100, 0, first)
        clean = build_frame(FEED, 100, body_length=200)
        for line in (1, 2, 3):
            tile.frame(130 + line, line, clean)
        tile.run()
        return tile

    def test_mac_error_at_eop(self):
        tile = self.deliver(build_frame(FEED, 100, body_length=200, error=True))
        packet = tile.packets[0]
        self.assertTrue(packet.error)
        self.assertEqual(len(packet.words), 25)
        self.assertEqual(column(tile, BAD_END), [1, 0, 0, 0])
        self.assertEqual(column(tile, MISMATCH), [0, 0, 0, 0])

    def test_truncated_copy(self):
        tile = self.deliver(truncated(build_frame(FEED, 100, body_length=200), 48 + 80))
        packet = tile.packets[0]
        self.assertTrue(packet.error)
        self.assertEqual(len(packet.words), 10)
        self.assertEqual(column(tile, MISMATCH), [0, 0, 0, 0])

    def test_length_mismatch(self):
        tile = self.deliver(lengthened(build_frame(FEED, 100, body_length=200), 16))
        packet = tile.packets[0]
        self.assertTrue(packet.error)
        self.assertEqual(len(packet.words), 25)
        self.assertEqual(column(tile, BAD_END), [1, 0, 0, 0])

    def test_hash_taken_from_next_clean_copy(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100, body_length=200, error=True))
        tile.frame(131, 1, corrupted(build_frame(FEED, 100, body_length=200), 90))
        tile.frame(132, 2, build_frame(FEED, 100, body_length=200))
        tile.run()
        self.assertEqual(column(tile, MISMATCH), [0, 0, 1, 0])

    def test_line_reset_in_mid_copy(self):
        tile = tile_for()
        copy = tile.frame(100, 0, build_frame(FEED, 100, body_length=800))
        tile.line_reset(100 + 3 * 20)
        tile.run()
        packet = tile.packets[0]
        self.assertTrue(packet.error)
        self.assertEqual(len(packet.words), 20)
        self.assertTrue(copy.bad)

    def test_line_reset_after_word_6_alone(self):
        tile = tile_for()
        frame = build_frame(FEED, 100, body_length=200)
        tile.frame(100, 0, frame)
        tile.line_reset(101)
        tile.run()
        packet = tile.packets[0]
        self.assertTrue(packet.error)
        self.assertEqual(packet.words, [to_words(frame.body)[0], None])
        self.assertIsNone(packet.empty)

    def test_word_6_alone_with_its_end(self):
        frame = truncated(build_frame(FEED, 100, body_length=200), 56)
        packet = self.deliver(frame).packets[0]
        self.assertTrue(packet.error)
        self.assertEqual(packet.words, to_words(frame.body))

    def test_two_words_and_a_mac_error(self):
        frame = build_frame(FEED, 100, body_length=12, error=True)
        packet = self.deliver(frame).packets[0]
        self.assertTrue(packet.error)
        self.assertEqual(packet.words, to_words(frame.body))
        self.assertEqual(len(packet.words), 2)

    def test_held_copy_cut_after_word_6(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100))
        tile.frame(124, 1, build_frame(FEED, 102, body_length=200))
        tile.line_reset(125)
        tile.frame(160, 0, build_frame(FEED, 101))
        tile.run()
        self.assertEqual([(packet.seq, packet.error, len(packet.words)) for packet in tile.packets],
                         [(100, False, 2), (101, False, 2), (102, True, 1)])



class SpareTest(unittest.TestCase):
    """R3: a later copy kept while the first copy is open replaces a first copy that ends bad."""

    def test_spare_follows_a_bad_first_copy(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100, body_length=200, error=True))
        tile.frame(124 + 72, 0, build_frame(FEED, 101))
        copies = [tile.frame(112 + line, line, build_frame(FEED, 100, body_length=200)) for line in (1, 2, 3)]
        tile.run()
        self.assertEqual([copy.answer for copy in copies], [SPARE, LATE, LATE])
        self.assertEqual([(packet.seq, packet.error) for packet in tile.packets],
                         [(100, True), (100, False), (101, False)])
        self.assertEqual(tile.packets[1].line, 1)
        self.assertEqual(len(tile.packets[1].words), 25)
        self.assertEqual(column(tile, FIRST_COPIES), [2, 0, 0, 0])
        self.assertEqual(column(tile, LATE_COPIES), [0, 1, 1, 1])
        self.assertEqual(column(tile, MISMATCH), [0, 0, 0, 0])
        self.assertEqual((tile.free_blocks, tile.free_descriptors), (BLOCKS, DESCRIPTORS))

    def test_spare_dropped_behind_a_clean_first_copy(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100, body_length=200))
        spare = tile.frame(112, 1, build_frame(FEED, 100, body_length=200))
        tile.run()
        self.assertEqual(spare.answer, SPARE)
        self.assertEqual([(packet.seq, packet.error) for packet in tile.packets], [(100, False)])
        self.assertEqual((tile.free_blocks, tile.free_descriptors), (BLOCKS, DESCRIPTORS))

    def test_spare_kept_ahead_of_a_later_number_from_another_line(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100, body_length=400, error=True))
        tile.frame(110, 1, build_frame(FEED, 100, body_length=400))
        tile.frame(120, 2, build_frame(FEED, 101))
        tile.run()
        self.assertEqual([(packet.seq, packet.error) for packet in tile.packets],
                         [(100, True), (100, False), (101, False)])

    def test_spare_that_ends_bad_too(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100, body_length=200, error=True))
        tile.frame(112, 1, truncated(build_frame(FEED, 100, body_length=200), 48 + 80))
        tile.frame(114, 2, build_frame(FEED, 100, body_length=200))
        tile.run()
        self.assertEqual([(packet.seq, packet.error, len(packet.words)) for packet in tile.packets],
                         [(100, True, 25), (100, True, 10)])

    def test_no_spare_for_an_older_number(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100, error=True))
        tile.frame(124, 0, build_frame(FEED, 101))
        late = tile.frame(130, 1, build_frame(FEED, 100))
        tile.run()
        self.assertEqual(late.answer, LATE)
        self.assertEqual([(packet.seq, packet.error) for packet in tile.packets], [(100, True), (101, False)])

    def test_no_spare_after_a_run(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 100))
        tile.frame(124, 1, build_frame(FEED, 102))
        tile.frame(148, 0, build_frame(FEED, 101, body_length=200, error=True))
        copies = [tile.frame(160, 2, build_frame(FEED, 101, body_length=200)),
                  tile.frame(161, 3, build_frame(FEED, 102))]
        tile.run()
        self.assertEqual([copy.answer for copy in copies], [LATE, LATE])
        self.assertEqual(tile.released(0), [100, 101, 102])

    def test_no_spare_without_room_beyond_the_reserve(self):
        tile = tile_for(gap_limit=100000)
        for offset in range(1, 5):
            tile.frame(1000 * offset, 0, build_frame(FEED, 100 + offset, body_length=MAXIMUM))
        tile.frame(10, 0, build_frame(FEED, 99))
        tile.run(until=5000)
        self.assertEqual(tile.free_blocks, 16)
        tile.frame(6000, 1, build_frame(FEED, 100, body_length=MAXIMUM))
        late = tile.frame(6010, 2, build_frame(FEED, 100, body_length=MAXIMUM))
        tile.run()
        self.assertEqual(late.answer, LATE)
        self.assertEqual(tile.refused, 0)


class ReserveTest(unittest.TestCase):
    """D5: held first arrivals leave room for an in-order maximum frame."""

    def test_store_full_behind_a_gap(self):
        tile = tile_for(gap_limit=100000)
        for offset in range(1, 7):
            tile.frame(1000 * offset, 0, build_frame(FEED, 100 + offset, body_length=MAXIMUM))
        late = 20000
        copies = []
        for offset in range(0, 7):
            copies.append(tile.frame(late + 1000 * offset, 3, build_frame(FEED, 100 + offset, body_length=MAXIMUM)))
        tile.frame(10, 0, build_frame(FEED, 99))
        tile.run(until=late - 1)
        self.assertEqual(tile.refused, 2)
        self.assertEqual(tile.free_blocks, 16)
        self.assertEqual(tile.released(0), [99])
        tile.run()
        self.assertEqual(tile.released(0), list(range(99, 107)))
        self.assertEqual([copy.answer for copy in copies], [FIRST, LATE, LATE, LATE, LATE, FIRST, FIRST])
        self.assertEqual(tile.free_blocks, 64)
        self.assertEqual(tile.free_descriptors, 64)

    def test_refused_held_packet_starts_the_timer(self):
        tile = tile_for(gap_limit=300)
        for offset in range(5):
            tile.frame(100 + offset, offset % 4, build_frame(FEED, 100 + offset, body_length=MAXIMUM))
        refused = tile.frame(110, 1, build_frame(FEED, 106))
        tile.run(until=405)
        self.assertEqual((refused.answer, tile.refused, tile.expiries), (DROP, 1, 0))
        tile.run(until=415)
        self.assertEqual(tile.expiries, 1)
        self.assertFalse(tile.sessions[0].adopted)
        self.assertEqual(tile.read(0x040), (105, False))


class LagTest(unittest.TestCase):
    """D6: three lines one frame behind the fourth."""

    def test_lag_of_one_frame(self):
        tile = tile_for()
        for seq in range(20):
            tile.frame(100 + PERIOD * seq, 0, build_frame(FEED, seq))
            for line in (1, 2, 3):
                tile.frame(100 + PERIOD * (seq + 1), line, build_frame(FEED, seq))
        tile.run()
        self.assertEqual(tile.released(0), list(range(20)))
        self.assertEqual(column(tile, FIRST_COPIES), [20, 0, 0, 0])
        self.assertEqual(column(tile, LATENCY_SUM), [0, 20 * PERIOD, 20 * PERIOD, 20 * PERIOD])
        self.assertEqual(column(tile, LOSS), [0, 0, 0, 0])


class AlignedTest(unittest.TestCase):
    """D8: copies that end in the same cycle."""

    def test_aligned_copies_do_not_mismatch(self):
        for length in (14 * 8, 200 * 8 - 134):
            tile = tile_for()
            for seq in range(5):
                for line in range(4):
                    tile.frame(100 + 700 * seq, line, build_frame(FEED, seq, body_length=length))
            tile.run()
            self.assertEqual(column(tile, MISMATCH), [0, 0, 0, 0])
            self.assertEqual(column(tile, FIRST_COPIES), [5, 0, 0, 0])

    def test_aligned_corrupt_copy(self):
        tile = tile_for()
        frame = build_frame(FEED, 7, body_length=112)
        for line in range(4):
            tile.frame(100, line, corrupted(frame, 70) if line == 2 else frame)
        tile.run()
        self.assertEqual(column(tile, MISMATCH), [0, 0, 1, 0])

    def test_first_line_written_before_lower_lines(self):
        tile = tile_for()
        frame = build_frame(FEED, 7, body_length=112)
        tile.frame(100, 2, frame)
        tile.frame(103, 0, corrupted(frame, 70), end_time=100 + 3 * 13)
        tile.run()
        self.assertEqual(column(tile, MISMATCH), [1, 0, 0, 0])

    def test_aligned_with_bad_first_copy(self):
        tile = tile_for()
        frame = build_frame(FEED, 7, body_length=112)
        tile.frame(100, 0, build_frame(FEED, 7, body_length=112, error=True))
        for line in (1, 2, 3):
            tile.frame(100, line, frame)
        tile.run()
        self.assertEqual(column(tile, MISMATCH), [0, 0, 0, 0])
        self.assertEqual(column(tile, BAD_END), [1, 0, 0, 0])


class RunReleaseTest(unittest.TestCase):
    """D9: a filled gap releases the whole run of held packets at once."""

    def test_three_held_packets(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 50))
        for offset in (2, 3, 4):
            tile.frame(100 + PERIOD * offset, 0, build_frame(FEED, 50 + offset))
        tile.frame(400, 1, build_frame(FEED, 51))
        tile.run()
        self.assertEqual(tile.released(0), [50, 51, 52, 53, 54])
        self.assertEqual({packet.released_at for packet in tile.packets[1:]}, {400})
        self.assertEqual(tile.sessions[0].expected, 55)
        self.assertIsNone(tile.sessions[0].timer_start)


class SessionTest(unittest.TestCase):
    """The session index travels with every packet."""

    def test_interleaved_sessions(self):
        tile = tile_for(FEED, OTHER)
        for seq in range(6):
            tile.frame(100 + PERIOD * seq, 0, build_frame(FEED, seq))
            tile.frame(112 + PERIOD * seq, 1, build_frame(OTHER, seq))
        tile.run()
        self.assertEqual(tile.released(0), list(range(6)))
        self.assertEqual(tile.released(1), list(range(6)))
        self.assertEqual([packet.session for packet in tile.packets[:4]], [0, 1, 0, 1])

    def test_two_sessions_with_one_identifier(self):
        tile = tile_for(FEED, FEED)
        tile.frame(100, 0, build_frame(FEED, 3))
        tile.run()
        self.assertEqual(tile.packets[0].session, 0)


class AdoptionTest(unittest.TestCase):
    """The first arrival after a reset or an identifier write sets the expected value."""

    def test_first_arrival_after_reset(self):
        tile = tile_for()
        tile.frame(100, 2, build_frame(FEED, 10 ** 12))
        tile.frame(124, 2, build_frame(FEED, 10 ** 12 + 1))
        tile.run()
        self.assertEqual(tile.released(0), [10 ** 12, 10 ** 12 + 1])

    def test_identifier_write(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 1000))
        tile.write(200, 0x000, (1 << 32) | FEED)
        tile.run(until=250)
        self.assertEqual(tile.read(0x040), (0, False))
        tile.frame(300, 0, build_frame(FEED, 5))
        tile.run()
        self.assertEqual(tile.released(0), [1000, 5])

    def test_identifier_write_with_a_request_in_the_same_cycle(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 1000))
        tile.frame(124, 0, build_frame(FEED, 1002))
        tile.write(200, 0x000, (1 << 32) | FEED)
        fresh = tile.frame(200, 1, build_frame(FEED, 1003))
        again = tile.frame(230, 2, build_frame(FEED, 1003))
        tile.run()
        self.assertEqual((fresh.answer, again.answer), (FIRST, SPARE))
        self.assertEqual(tile.released(0), [1000, 1003])
        self.assertEqual(tile.read(0x040), (1004, False))

    def test_identifier_write_discards_held_packets(self):
        tile = tile_for()
        tile.frame(100, 0, build_frame(FEED, 1000))
        tile.frame(124, 0, build_frame(FEED, 1002))
        tile.write(200, 0x000, (1 << 32) | FEED)
        tile.frame(300, 0, build_frame(FEED, 1001))
        tile.run()
        self.assertEqual(tile.released(0), [1000, 1001])
        self.assertEqual(tile.free_descriptors, 64)
        self.assertEqual(column(tile, LOSS), [0, 0, 0, 0])

    def test_outage_longer_than_the_window(self):
        tile = tile_for(gap_limit=500)
        tile.frame(100, 0, build_frame(FEED, 1000))
        beyond = tile.frame(200, 0, build_frame(FEED, 2000))
        dropped = tile.frame(650, 0, build_frame(FEED, 2001))
        adopted = tile.frame(720, 0, build_frame(FEED, 2002))
        tile.run()
        self.assertEqual((beyond.answer, dropped.answer, adopted.answer), (DROP, DROP, FIRST))
        self.assertEqual(tile.released(0), [1000, 2002])
        self.assertEqual(tile.beyond, 2)
        self.assertEqual(tile.expiries, 1)
        self.assertEqual(column(tile, LOSS), [0, 0, 0, 0])

    def test_lagging_copy_after_an_empty_expiry(self):
        tile = tile_for(gap_limit=500)
        tile.frame(100, 2, build_frame(FEED, 0))
        beyond = tile.frame(200, 0, build_frame(FEED, 34))
        lagging = tile.frame(800, 3, build_frame(FEED, 0))
        adopted = tile.frame(900, 0, build_frame(FEED, 35))
        tile.run()
        self.assertEqual((beyond.answer, lagging.answer, adopted.answer), (DROP, LATE, FIRST))
        self.assertEqual(tile.expiries, 1)
        self.assertEqual(tile.released(0), [0, 35])

    def test_gap_expiry_declares_numbers_lost(self):
        tile = tile_for(gap_limit=500)
        tile.frame(100, 0, build_frame(FEED, 10))
        tile.frame(150, 0, build_frame(FEED, 13))
        tile.frame(170, 0, build_frame(FEED, 14))
        tile.run()
        self.assertEqual(tile.released(0), [10, 13, 14])
        self.assertEqual(tile.packets[1].released_at, 650)
        self.assertEqual(column(tile, LOSS), [1, 1, 1, 1])
        self.assertEqual(tile.read(0x0A0)[0] >> 32, 1)


class SlotTagTest(unittest.TestCase):
    """A copy too late for its slot counts as late, with no compare."""

    def test_copy_more_than_a_window_late(self):
        tile = tile_for()
        for seq in range(45):
            tile.frame(100 + PERIOD * seq, 0, build_frame(FEED, seq))
        late = tile.frame(100 + PERIOD * 45, 3, corrupted(build_frame(FEED, 2), 57))
        tile.run()
        self.assertEqual(late.answer, LATE)
        self.assertEqual(column(tile, LATE_COPIES), [0, 0, 0, 1])
        self.assertEqual(column(tile, MISMATCH), [0, 0, 0, 0])
        self.assertEqual(column(tile, LATENCY_SUM), [0, 0, 0, 0])
        self.assertEqual(tile.slots[(0, 2)].mask, 0b0001)

    def test_loss_counted_when_a_slot_is_reused(self):
        tile = tile_for()
        for seq in range(33):
            tile.frame(100 + PERIOD * seq, 0, build_frame(FEED, seq))
            if seq:
                tile.frame(101 + PERIOD * seq, 1, build_frame(FEED, seq))
        tile.run()
        self.assertEqual(column(tile, LOSS), [0, 1, 1, 1])


class PriorityTest(unittest.TestCase):
    """Requests equal to the expected value go before those above it."""

    def test_lowest_line_gets_first(self):
        tile = tile_for()
        copies = [tile.frame(100, line, build_frame(FEED, 40)) for line in (3, 1, 2)]
        tile.run()
        self.assertEqual([copy.answer for copy in copies], [LATE, FIRST, SPARE])

    def test_in_order_before_ahead(self):
        tile = tile_for(FEED, OTHER)
        tile.frame(50, 2, build_frame(OTHER, 500))
        for offset in range(2, 6):
            tile.frame(100 * offset, 0, build_frame(OTHER, 500 + offset, body_length=MAXIMUM))
        for offset in range(6, 10):
            tile.frame(100 * offset, 0, build_frame(OTHER, 500 + offset))
        tile.frame(1000, 1, build_frame(FEED, 19))
        tile.run(until=1099)
        self.assertEqual(tile.free_blocks, 12)
        ahead = tile.frame(1100, 0, build_frame(FEED, 21))
        in_order = tile.frame(1100, 3, build_frame(FEED, 20))
        tile.run()
        self.assertEqual((in_order.answer, ahead.answer), (FIRST, FIRST))
        self.assertEqual(tile.released(0), [19, 20, 21])
        self.assertEqual(tile.refused, 0)


if __name__ == "__main__":
    unittest.main()
