import math
from dataclasses import dataclass

ETHERTYPE_IPV4 = 0x0800
IP_VERSION_IHL = 0x45
IP_PROTO_UDP = 17
MIN_UDP_LENGTH = 26
MAX_UDP_LENGTH = 1480
UDP_PORT_RESET = 30000
BODY_OFFSET = 48

CRC32C_POLY = 0x82F63B78


def _crc32c_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC32C_POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


_TABLE = _crc32c_table()


def crc32c(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = (crc >> 8) ^ _TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def body_hash(body):
    """Hash of a body given as bytes: CRC-32C over whole words, then the length."""
    padded = bytes(body) + bytes(-len(body) % 8)
    return crc32c(padded) ^ (len(body) & 0xFFFF)


@dataclass
class Frame:
    data: bytes
    error: bool = False

    @property
    def words(self):
        return to_words(self.data)

    @property
    def empty(self):
        return -len(self.data) % 8

    @property
    def udp_length(self):
        return int.from_bytes(self.data[38:40], "big") if len(self.data) >= 40 else 0

    @property
    def session_id(self):
        return int.from_bytes(self.data[42:46], "big")

    @property
    def seq(self):
        return int.from_bytes(self.data[48:56].ljust(8, b"\0"), "big")

    @property
    def expected_length(self):
        return 34 + self.udp_length

    @property
    def clean(self):
        return not self.error and len(self.data) == self.expected_length

    @property
    def body(self):
        """Body bytes that reach the body buffer: never past the UDP length."""
        return self.data[BODY_OFFSET:min(len(self.data), self.expected_length)]

    @property
    def body_words(self):
        return math.ceil((self.udp_length - 14) / 8)


def to_words(data):
    """Little-endian byte lanes: frame byte 8k+i is bits 8i+7..8i of word k."""
    padded = bytes(data) + bytes(-len(data) % 8)
    return [int.from_bytes(padded[k:k + 8], "little") for k in range(0, len(padded), 8)]


def build_frame(session_id, seq, body_length=12, udp_port=UDP_PORT_RESET, fill=None,
                error=False, ethertype=ETHERTYPE_IPV4, version_ihl=IP_VERSION_IHL,
                protocol=IP_PROTO_UDP, udp_length=None):
    """A frame whose body (sequence number included) is body_length bytes long.

    The body after the sequence number is fill if given, else a pattern taken from
    the session and number, so copies of one packet are equal.
    """
    if udp_length is None:
        udp_length = body_length + 14
    payload_length = body_length - 8
    if fill is None:
        seed = (session_id * 1000003 + seq * 7919) & 0xFFFFFFFF
        fill = bytes((seed >> (8 * (k % 4)) ^ k) & 0xFF for k in range(payload_length))
    assert len(fill) == payload_length

    frame = bytearray(42)
    frame[0:6] = bytes.fromhex("01005e000001")
    frame[6:12] = bytes.fromhex("020000000001")
    frame[12:14] = ethertype.to_bytes(2, "big")
    frame[14] = version_ihl
    frame[16:18] = (udp_length + 20).to_bytes(2, "big")
    frame[22] = 64
    frame[23] = protocol
    frame[26:30] = bytes([10, 0, 0, 1])
    frame[30:34] = bytes([239, 1, 1, 1])
    frame[34:36] = (40000).to_bytes(2, "big")
    frame[36:38] = udp_port.to_bytes(2, "big")
    frame[38:40] = udp_length.to_bytes(2, "big")
    frame += session_id.to_bytes(4, "big")
    frame += (1).to_bytes(2, "big")
    frame += seq.to_bytes(8, "big")
    frame += fill
    return Frame(bytes(frame), error)


def truncated(frame, length):
    return Frame(frame.data[:length], frame.error)


def lengthened(frame, extra):
    return Frame(frame.data + bytes(extra), frame.error)


def corrupted(frame, offset):
    data = bytearray(frame.data)
    data[offset] ^= 0x01
    return Frame(bytes(data), frame.error)
