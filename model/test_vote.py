import unittest

from frames import build_frame
from tile import Tile
from vote import HealthVote, window_inputs

QUIET = (False, [0, 0, 0, 0])


class VoteTest(unittest.TestCase):

    def test_quiet_tiles_do_not_vote(self):
        vote = HealthVote()
        tiles = [(True, [0, 0, 5, 0]), (True, [0, 0, 3, 0])] + [QUIET] * 6
        self.assertEqual(vote.window(tiles), 0b1011)

    def test_tie_is_unhealthy(self):
        vote = HealthVote()
        tiles = [(True, [1, 0, 0, 0]), (True, [1, 0, 0, 0]), (True, [0, 0, 0, 0]), (True, [0, 0, 0, 0])]
        self.assertEqual(vote.window(tiles), 0b1110)

    def test_no_voter_keeps_the_result(self):
        vote = HealthVote()
        vote.window([(True, [0, 9, 0, 0])])
        self.assertEqual(vote.window([QUIET] * 8), 0b1101)

    def test_threshold_is_exceeded_not_reached(self):
        vote = HealthVote(threshold=3)
        self.assertEqual(vote.window([(True, [3, 4, 0, 0])]), 0b1101)

    def test_reset_value(self):
        self.assertEqual(HealthVote().result, 0xF)

    def test_window_from_tile_model(self):
        tile = Tile()
        tile.configure([5])
        for seq in range(40):
            for line in (0, 1, 2):
                tile.frame(100 + 24 * seq + line, line, build_frame(5, seq))
        tile.run()
        active, events = window_inputs(tile, 0, 2000)
        self.assertTrue(active)
        self.assertEqual(events, [0, 0, 0, 8])
        self.assertEqual(HealthVote().window([(active, events)]), 0b0111)
        self.assertEqual(window_inputs(tile, 5000, 6000), (False, [0, 0, 0, 0]))


if __name__ == "__main__":
    unittest.main()
