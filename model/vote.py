LINES = 4
VOTE_WINDOW_RESET = 65536


class HealthVote:
    def __init__(self, threshold=0, result=0xF):
        self.threshold = threshold
        self.result = result

    def window(self, tiles):
        """Close one window. tiles holds (active, events per line) for every tile."""
        voters = [events for active, events in tiles if active]
        if not voters:
            return self.result
        result = 0
        for line in range(LINES):
            bad = sum(1 for events in voters if events[line] > self.threshold)
            good = len(voters) - bad
            if good > bad:
                result |= 1 << line
        self.result = result
        return result


def window_inputs(tile, start, end):
    """Activity and loss plus mismatch events per line of one tile model in [start, end)."""
    active = any(start <= time < end for time in tile.active)
    events = [0] * LINES
    for time, _, line in tile.events:
        if start <= time < end:
            events[line] += 1
    return active, events
