import unittest

from frames import body_hash, build_frame, crc32c, to_words


class FrameTest(unittest.TestCase):

    def test_crc32c_check_value(self):
        self.assertEqual(crc32c(b"123456789"), 0xE3069283)

    def test_minimum_frame(self):
        frame = build_frame(0x11223344, 7)
        self.assertEqual(len(frame.data), 60)
        self.assertEqual(len(frame.words), 8)
        self.assertEqual(frame.empty, 4)
        self.assertEqual(frame.body_words, 2)
        self.assertTrue(frame.clean)

    def test_maximum_frame(self):
        frame = build_frame(1, 7, body_length=1466)
        self.assertEqual(frame.udp_length, 1480)
        self.assertEqual(len(frame.data), 1514)
        self.assertEqual(len(frame.words), 190)
        self.assertEqual(frame.body_words, 184)
        self.assertEqual(frame.empty, 6)

    def test_byte_lanes(self):
        frame = build_frame(0xA1B2C3D4, 0x0102030405060708)
        words = frame.words
        self.assertEqual(words[6], int.from_bytes((0x0102030405060708).to_bytes(8, "big"), "little"))
        self.assertEqual((words[5] >> 16) & 0xFFFFFFFF, int.from_bytes(bytes.fromhex("A1B2C3D4"), "little"))
        self.assertEqual(words[1] >> 32 & 0xFFFF, 0x0008)

    def test_hash_counts_the_length(self):
        short = bytes([1] * 12)
        padded = short + bytes(4)
        self.assertEqual(crc32c(short + bytes(4)), crc32c(padded))
        self.assertNotEqual(body_hash(short), body_hash(padded))

    def test_hash_zeroes_unused_bytes(self):
        body = bytes(range(12))
        self.assertEqual(body_hash(body), crc32c(body + bytes(4)) ^ 12)
        self.assertEqual(to_words(body)[1] >> 32, 0)


if __name__ == "__main__":
    unittest.main()
