import unittest

from output import (READ, WRITE, Beat, assemble, command, decode_host, reply_beat,
                    STATUS_BAD_PACKET, STATUS_NO_REGISTER, STATUS_OK)


class ReplyTest(unittest.TestCase):

    def test_read_reply(self):
        header = command(READ, 0x5A, 3, 0x022)[0]
        beat = reply_beat(header, STATUS_OK, 0x1234)
        self.assertEqual(beat.words, [header, 0x1234])
        self.assertEqual((beat.feed, beat.session, beat.last, beat.reply), (3, 0, True, True))

    def test_error_reply_has_no_data(self):
        header = command(READ, 1, 8, 0x7FF)[0]
        beat = reply_beat(header, STATUS_NO_REGISTER, 0x99)
        self.assertEqual((beat.words[0] >> 40) & 0xF, STATUS_NO_REGISTER)
        self.assertEqual(beat.words[1], 0)
        self.assertEqual(beat.feed, 0)

    def test_packet_length_and_opcode(self):
        self.assertEqual(decode_host(command(READ, 0, 0, 0x20)), STATUS_OK)
        self.assertEqual(decode_host(command(WRITE, 0, 0, 0x20, 5)), STATUS_OK)
        self.assertEqual(decode_host(command(WRITE, 0, 0, 0x20)), STATUS_BAD_PACKET)
        self.assertEqual(decode_host(command(READ, 0, 0, 0x20) + [0]), STATUS_BAD_PACKET)
        self.assertEqual(decode_host(command(0x07, 0, 0, 0x20)), STATUS_BAD_PACKET)


class AssembleTest(unittest.TestCase):

    def test_interleaved_feeds(self):
        beats = [
            Beat([1], feed=0, session=2),
            Beat([10, 11], feed=5, session=1, last=True, empty=4),
            Beat([2, 3, 4, 5], feed=0, session=2),
            Beat([6], feed=0, session=2, last=True, error=True),
            reply_beat(command(READ, 0, 1, 0)[0], STATUS_OK, 7),
        ]
        packets, replies = assemble(beats)
        self.assertEqual(packets[0], [(2, [1, 2, 3, 4, 5, 6], True, 0)])
        self.assertEqual(packets[5], [(1, [10, 11], False, 4)])
        self.assertEqual(len(replies), 1)

    def test_partial_middle_beat_is_refused(self):
        beats = [Beat([1], feed=0), Beat([2, 3], feed=0), Beat([4], feed=0, last=True)]
        with self.assertRaises(ValueError):
            assemble(beats)

    def test_session_change_inside_a_packet_is_refused(self):
        with self.assertRaises(ValueError):
            assemble([Beat([1], feed=0, session=1), Beat([2], feed=0, session=2, last=True)])


if __name__ == "__main__":
    unittest.main()
