from dataclasses import dataclass

READ = 0x01
WRITE = 0x02
TOP_TARGET = 8

STATUS_OK = 0
STATUS_BAD_PACKET = 1
STATUS_NO_REGISTER = 2


@dataclass
class Beat:
    words: list
    feed: int = 0
    session: int = 0
    last: bool = False
    error: bool = False
    empty: int = 0
    reply: bool = False


def command(opcode, tag, target, address, data=None):
    header = (opcode << 56) | (tag << 48) | (target << 44) | address
    return [header] if data is None else [header, data]


def decode_host(packet):
    """Status of one host packet (its words in order): the checks that the top makes."""
    header = packet[0]
    opcode = header >> 56
    if opcode == READ and len(packet) == 1:
        return STATUS_OK
    if opcode == WRITE and len(packet) == 2:
        return STATUS_OK
    return STATUS_BAD_PACKET


def reply_beat(header, status, data=0):
    header = (header & ~(0xF << 40)) | (status << 40)
    data = data if status == STATUS_OK else 0
    target = (header >> 44) & 0xF
    return Beat([header, data], feed=target & 0x7, last=True, reply=True)


def assemble(beats):
    """Packets per feed and replies from a sequence of out beats, checking the beat rules.

    Beats of different feeds may interleave, so only the order within a feed counts.
    """
    packets = {}
    replies = []
    open_packets = {}
    for beat in beats:
        if not 1 <= len(beat.words) <= 4:
            raise ValueError("beat with %d words" % len(beat.words))
        if beat.reply:
            if len(beat.words) != 2 or not beat.last or beat.session or beat.error or beat.empty:
                raise ValueError("malformed reply")
            replies.append(beat.words)
            continue
        current = open_packets.get(beat.feed)
        if current is None:
            current = {"session": beat.session, "words": [], "beats": 0}
            open_packets[beat.feed] = current
        elif current["session"] != beat.session:
            raise ValueError("session changed inside a packet of feed %d" % beat.feed)
        elif len(beat.words) != 4 and not beat.last:
            raise ValueError("partial middle beat on feed %d" % beat.feed)
        current["words"].extend(beat.words)
        current["beats"] += 1
        if beat.last:
            packets.setdefault(beat.feed, []).append(
                (current["session"], current["words"], beat.error, beat.empty))
            del open_packets[beat.feed]
    if open_packets:
        raise ValueError("feeds %s end inside a packet" % sorted(open_packets))
    return packets, replies
