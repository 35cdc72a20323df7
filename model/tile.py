import heapq
import math
from dataclasses import dataclass, field

from frames import (ETHERTYPE_IPV4, IP_PROTO_UDP, IP_VERSION_IHL, MAX_UDP_LENGTH,
                    MIN_UDP_LENGTH, UDP_PORT_RESET, body_hash, to_words)

LINES = 4
SESSIONS = 12
WINDOW = 32
DESCRIPTORS = 64
BLOCKS = 64
BLOCK_WORDS = 16
RESERVE_BLOCKS = 12
GAP_LIMIT_RESET = 4096
LINE_CYCLE = 3

FIRST, LATE, DROP, SPARE = "FIRST", "LATE", "DROP", "SPARE"

FIRST_COPIES, LATE_COPIES, LOSS, MISMATCH, BAD_END, HEADER_DROP, LATENCY_SUM, LATENCY_MAX = range(8)

# event order within one core cycle, after any timer expiry
LEAVE, RESET, WRITE, REQUEST, END = range(5)


@dataclass
class Copy:
    line: int
    time: int
    frame: object
    end_time: int = 0
    session: int = -1
    answer: str = ""
    bad: bool = False
    words_written: int = 0
    ended: bool = False
    packet: object = None


@dataclass
class Packet:
    session: int
    seq: int
    line: int
    words: list
    empty: int
    error: bool = False
    blocks: int = 0
    released_at: int = -1
    ended: bool = False
    discarded: bool = False
    spare: object = None
    pending: bool = False


@dataclass
class Slot:
    tag: int
    first_line: int
    first_time: int
    mask: int = 0
    hash: int = 0
    hash_valid: bool = False


@dataclass
class Session:
    identifier: int = 0
    enable: bool = False
    adopted: bool = False
    expected: int = 0
    held: dict = field(default_factory=dict)
    timer_start: int = None
    armed: object = None


class Tile:
    """Reference behaviour of one tile at the level of whole copies.

    Times are core cycles: a copy is requested when its word 6 becomes readable and
    its later words follow one line cycle apart, unless an end time is given.
    Pipeline latencies are not modelled, so the order between sessions follows this
    model's timing and only the order within a session is binding.
    """

    def __init__(self, sessions=SESSIONS):
        self.sessions = [Session() for _ in range(sessions)]
        self.gap_limit = GAP_LIMIT_RESET
        self.line_enable = 0xF
        self.udp_port = UDP_PORT_RESET
        self.vote_healthy = 0xF
        self.free_blocks = BLOCKS
        self.free_descriptors = DESCRIPTORS
        self.slots = {}
        self.counters = [[0] * 8 for _ in range(LINES)]
        self.refused = 0
        self.beyond = 0
        self.expiries = 0
        self.packets = []
        self.events = []
        self.active = []
        self.open_copies = []
        self.now = 0
        self._queue = []
        self._order = 0

    # scheduling

    def _push(self, time, kind, item):
        self._order += 1
        heapq.heappush(self._queue, (time, kind, self._order, item))

    def frame(self, time, line, frame, end_time=None):
        copy = Copy(line, time, frame)
        words = max(len(frame.words) - 6, 1)
        copy.end_time = end_time if end_time is not None else time + LINE_CYCLE * (words - 1)
        self._push(time, REQUEST, copy)
        return copy

    def line_reset(self, time):
        self._push(time, RESET, None)

    def write(self, time, address, value):
        self._push(time, WRITE, (address, value))

    def configure(self, identifiers, udp_port=UDP_PORT_RESET, gap_limit=GAP_LIMIT_RESET, line_enable=0xF):
        for index, identifier in enumerate(identifiers):
            self.sessions[index].identifier = identifier
            self.sessions[index].enable = True
        self.udp_port = udp_port
        self.gap_limit = gap_limit
        self.line_enable = line_enable

    def run(self, until=None):
        while True:
            timers = [(state.timer_start + self.gap_limit, index) for index, state in enumerate(self.sessions)
                      if state.timer_start is not None]
            expiry = min(timers) if timers else None
            top = self._queue[0][0] if self._queue else None
            if expiry and (top is None or expiry[0] <= top) and (until is None or expiry[0] <= until):
                self.now = expiry[0]
                self._expire(*expiry)
                continue
            if top is None or (until is not None and top > until):
                break
            kind = self._queue[0][1]
            batch = []
            while self._queue and self._queue[0][0] == top and self._queue[0][1] == kind:
                batch.append(heapq.heappop(self._queue)[3])
            self.now = top
            if kind == LEAVE:
                for packet in batch:
                    self._free(packet)
            elif kind == RESET:
                self._line_reset(top)
            elif kind == WRITE:
                for address, value in batch:
                    self._write(top, address, value)
            elif kind == REQUEST:
                self._requests(top, batch)
            elif kind == END:
                self._ends(top, batch)
        if until is not None:
            self.now = until
        return self.packets

    # header

    def _parse(self, copy):
        data = copy.frame.data
        if len(data) <= 48:
            return None
        if not (self.line_enable >> copy.line) & 1:
            return None
        udp_length = copy.frame.udp_length
        if int.from_bytes(data[12:14], "big") != ETHERTYPE_IPV4 or data[14] != IP_VERSION_IHL:
            return None
        if data[23] != IP_PROTO_UDP or int.from_bytes(data[36:38], "big") != self.udp_port:
            return None
        if not MIN_UDP_LENGTH <= udp_length <= MAX_UDP_LENGTH:
            return None
        for index, session in enumerate(self.sessions):
            if session.enable and session.identifier == copy.frame.session_id:
                return index
        return None

    # engine

    def _requests(self, time, copies):
        accepted = []
        for copy in copies:
            session = self._parse(copy)
            if session is None:
                self.counters[copy.line][HEADER_DROP] += 1
                continue
            copy.session = session
            accepted.append(copy)

        def priority(copy):
            state = self.sessions[copy.session]
            in_order = state.adopted and copy.frame.seq == state.expected
            return (0 if in_order else 1, copy.line)

        while accepted:
            accepted.sort(key=priority)
            self._decide(time, accepted.pop(0))

    def _decide(self, time, copy):
        state = self.sessions[copy.session]
        seq = copy.frame.seq
        blocks = math.ceil(copy.frame.body_words / BLOCK_WORDS)
        if seq < state.expected:
            parent = state.armed
            if (parent is not None and seq == state.expected - 1
                    and self.free_blocks >= blocks + RESERVE_BLOCKS and self.free_descriptors >= 2):
                self._answer(copy, SPARE, blocks, time)
                state.armed = None
                self._keep_spare(time, parent, copy.packet)
            else:
                self._answer(copy, LATE)
        elif not state.adopted or seq == state.expected:
            if self.free_blocks < blocks or self.free_descriptors < 1:
                self._answer(copy, DROP)
                self.refused += 1
                return
            self._answer(copy, FIRST, blocks, time)
            state.adopted = True
            state.expected = seq + 1
            self._release(time, copy.packet)
            self._release_run(time, state)
            state.armed = copy.packet if state.expected == seq + 1 else None
        elif seq > state.expected + WINDOW:
            self._answer(copy, DROP)
            self.beyond += 1
            if state.timer_start is None:
                state.timer_start = time
        elif seq in state.held:
            self._answer(copy, LATE)
        else:
            if self.free_blocks < blocks + RESERVE_BLOCKS or self.free_descriptors < 2:
                self._answer(copy, DROP)
                self.refused += 1
            else:
                self._answer(copy, FIRST, blocks, time)
                state.held[seq] = copy.packet
            if state.timer_start is None:
                state.timer_start = time

    def _answer(self, copy, answer, blocks=0, time=0):
        copy.answer = answer
        if answer == DROP:
            return
        if answer in (FIRST, SPARE):
            self.free_blocks -= blocks
            self.free_descriptors -= 1
            copy.packet = Packet(copy.session, copy.frame.seq, copy.line, [], 0, blocks=blocks)
        if answer == FIRST:
            self.counters[copy.line][FIRST_COPIES] += 1
            self.active.append(time)
            self._init_slot(time, copy)
        else:
            self.counters[copy.line][LATE_COPIES] += 1
        self.open_copies.append(copy)
        self._push(copy.end_time, END, copy)

    def _release(self, time, packet):
        packet.released_at = time
        self.packets.append(packet)
        if packet.ended:
            self._push(time, LEAVE, packet)

    def _keep_spare(self, time, parent, spare):
        """The spare takes its place in the release order now and is dropped if its first copy ends clean."""
        parent.spare = spare
        spare.released_at = time
        self.packets.append(spare)
        if parent.ended:
            self._settle_spare(time, parent)
        else:
            spare.pending = True

    def _settle_spare(self, time, parent):
        spare = parent.spare
        spare.pending = False
        if not parent.error:
            self.packets.remove(spare)
            spare.released_at = -1
            spare.discarded = True
        if spare.ended:
            self._push(max(time, spare.released_at), LEAVE, spare)

    def _release_run(self, time, state):
        while state.expected in state.held:
            self._release(time, state.held.pop(state.expected))
            state.expected += 1
        state.timer_start = time if state.held else None

    def _expire(self, time, index):
        state = self.sessions[index]
        self.expiries += 1
        state.armed = None
        if state.held:
            lowest = min(state.held)
            for line in range(LINES):
                self.counters[line][LOSS] += 1
                self.events.append((time, "loss", line))
            state.expected = lowest
            self._release_run(time, state)
        else:
            state.adopted = False
            state.timer_start = None

    # sequence table

    def _init_slot(self, time, copy):
        key = (copy.session, copy.frame.seq % WINDOW)
        old = self.slots.get(key)
        if old is not None:
            for line in range(LINES):
                if not (old.mask >> line) & 1:
                    self.counters[line][LOSS] += 1
                    self.events.append((time, "loss", line))
        self.slots[key] = Slot((copy.frame.seq >> 5) & 0x3FF, copy.line, copy.time & 0x7FFF)

    def _ends(self, time, copies):
        def order(copy):
            slot = self.slots.get((copy.session, copy.frame.seq % WINDOW))
            first = slot is not None and slot.first_line == copy.line
            return (0 if first else 1, copy.line)

        for copy in sorted(copies, key=order):
            self._end(time, copy, copy.frame.clean and not copy.bad)

    def _end(self, time, copy, clean):
        if copy.ended:
            return
        copy.ended = True
        self.open_copies.remove(copy)
        if not clean:
            self.counters[copy.line][BAD_END] += 1
        if copy.packet is not None:
            body = copy.frame.body
            if copy.bad:
                body = body[:8 * copy.words_written]
            copy.packet.words = to_words(body)
            copy.packet.empty = -len(body) % 8
            copy.packet.error = not clean
            # word 6 sent alone before a bad end: a closing word, None for its data and empty
            sent = 0 <= copy.packet.released_at < time and not copy.packet.pending
            if not clean and len(copy.packet.words) == 1 and sent:
                copy.packet.words.append(None)
                copy.packet.empty = None
            copy.packet.ended = True
            if copy.packet.spare is not None and copy.packet.spare.pending:
                self._settle_spare(time, copy.packet)
            if not copy.packet.pending and (copy.packet.released_at >= 0 or copy.packet.discarded):
                self._push(max(time, copy.packet.released_at), LEAVE, copy.packet)
        slot = self.slots.get((copy.session, copy.frame.seq % WINDOW))
        if slot is None or slot.tag != (copy.frame.seq >> 5) & 0x3FF:
            return
        slot.mask |= 1 << copy.line
        if copy.answer in (LATE, SPARE):
            latency = (copy.time - slot.first_time) & 0x7FFF
            counters = self.counters[copy.line]
            counters[LATENCY_SUM] += latency
            counters[LATENCY_MAX] = max(counters[LATENCY_MAX], latency)
        if not clean:
            return
        digest = body_hash(copy.frame.body)
        if not slot.hash_valid:
            slot.hash = digest
            slot.hash_valid = True
        elif slot.hash != digest:
            self.counters[copy.line][MISMATCH] += 1
            self.events.append((time, "mismatch", copy.line))

    def _free(self, packet):
        self.free_blocks += packet.blocks
        self.free_descriptors += 1
        packet.blocks = 0

    # resets and writes

    def _line_reset(self, time):
        for copy in list(self.open_copies):
            if copy.time < time < copy.end_time + 1:
                copy.bad = True
                copy.words_written = min(copy.frame.body_words, -(-(time - copy.time) // LINE_CYCLE))
                self._end(time, copy, False)

    def _write(self, time, address, value):
        if address < len(self.sessions):
            state = self.sessions[address]
            state.identifier = value & 0xFFFFFFFF
            state.enable = bool((value >> 32) & 1)
            state.adopted = False
            state.expected = 0
            state.timer_start = None
            state.armed = None
            for packet in state.held.values():
                packet.discarded = True
                if packet.ended:
                    self._push(time, LEAVE, packet)
            state.held = {}
        elif address == 0x020:
            self.gap_limit = value & 0xFFFFF
        elif address == 0x021:
            self.line_enable = value & 0xF
            self.udp_port = (value >> 16) & 0xFFFF
        elif 0x080 <= address < 0x0A0:
            self.counters[(address - 0x080) // 8][(address - 0x080) % 8] = 0

    # registers

    def read(self, address):
        """Register value as (data, error) at the model's present time."""
        sessions = len(self.sessions)
        if address < sessions:
            state = self.sessions[address]
            return (int(state.enable) << 32) | state.identifier, False
        if address == 0x020:
            return self.gap_limit, False
        if address == 0x021:
            return (self.udp_port << 16) | self.line_enable, False
        if address == 0x022:
            return self.vote_healthy | (self.free_blocks << 4) | (self.free_descriptors << 12), False
        if 0x040 <= address < 0x040 + sessions:
            return self.sessions[address - 0x040].expected, False
        if 0x080 <= address < 0x0A0:
            line, k = divmod(address - 0x080, 8)
            width = {LATENCY_SUM: 48, LATENCY_MAX: 16}.get(k, 32)
            return self.counters[line][k] & ((1 << width) - 1), False
        if address == 0x0A0:
            return ((self.refused & 0xFFFF) | (self.beyond & 0xFFFF) << 16
                    | (self.expiries & 0xFFFF) << 32), False
        return 0, True

    def released(self, session):
        return [packet.seq for packet in self.packets if packet.session == session]
