"""Packing of hit-lane words, clusters, tracks and output frames."""
from .crc import crc8, crc16, crc8_frame, crc6_track, crc4_timing

K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD
FORMAT_CODE = 0x01


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bx_diff(a, b):
    """a - b on 12-bit crossing numbers, as a signed value."""
    return signed(a - b, 12)


def symbols(word):
    return [(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]


def join(s0, s1, s2, s3):
    return (s0 << 24) | (s1 << 16) | (s2 << 8) | s3


# hit lane words, as (kmask, word)
def idle_word(current):
    s1, s2 = (current >> 8) & 0xF, current & 0xFF
    return 0x8, join(K28_5, s1, s2, crc8([s1, s2]))


def start_word(first):
    return 0x8, join(K27_7, (first >> 8) & 0xF, first & 0xFF, FORMAT_CODE)


def hit_word(bx, col, row, toa, tot):
    return 0x0, ((bx & 0xFF) << 24) | (col << 18) | (row << 12) | (toa << 4) | tot


def end_word(last, crc):
    return 0x8, join(K29_7, last & 0xFF, crc >> 8, crc & 0xFF)


def unpack_hit(word):
    return {
        "bx": (word >> 24) & 0xFF,
        "col": (word >> 18) & 0x3F,
        "row": (word >> 12) & 0x3F,
        "toa": (word >> 4) & 0xFF,
        "tot": word & 0xF,
    }


def frame_words(first, hits, last):
    """Words of one frame; hits are (bx, col, row, toa, tot) with 12-bit bx."""
    words = [start_word(first)]
    data = list(symbols(words[0][1])[1:])
    for bx, col, row, toa, tot in hits:
        words.append(hit_word(bx, col, row, toa, tot))
        data += symbols(words[-1][1])
    data.append(last & 0xFF)
    words.append(end_word(last, crc16(data)))
    return words


# stored cluster
def pack_cluster(u, v, t, span, wclass, size):
    return (u << 27) | (v << 20) | ((t & 0xFFF) << 8) | (span << 6) | (wclass << 4) | (size << 2)


def unpack_cluster(value):
    return {
        "u": (value >> 27) & 0x1FF,
        "v": (value >> 20) & 0x7F,
        "t": signed(value >> 8, 12),
        "span": (value >> 6) & 3,
        "wclass": (value >> 4) & 3,
        "size": (value >> 2) & 3,
    }


# track
TRACK_FIELDS = [("bx", 95, 12), ("id", 83, 8), ("curv", 75, 12), ("u0", 63, 12),
                ("v0", 51, 10), ("alpha", 41, 10), ("lambda", 31, 10)]
SIGNED_TRACK_FIELDS = ("curv", "alpha", "lambda")


def pack_track(track):
    value = 0
    for name, top, width in TRACK_FIELDS:
        value |= (track[name] & ((1 << width) - 1)) << (top - width + 1)
    return value


def unpack_track(value):
    track = {}
    for name, top, width in TRACK_FIELDS:
        field = (value >> (top - width + 1)) & ((1 << width) - 1)
        track[name] = signed(field, width) if name in SIGNED_TRACK_FIELDS else field
    return track


def track_lane_word(payload32, data=True):
    word = ((0b10 if data else 0b01) << 38) | (payload32 << 6)
    return word | crc6_track(word)


def track_idle_payload(lane, sequence):
    return (0xB5C << 20) | (lane << 16) | (sequence & 0xFFFF)


# output frame
def prim_frame(result):
    bits = (0xA << 48) | (result["bx"] << 36) | (result["id"] << 28) | (result["hs"] << 24)
    bits |= (result["votes"] << 20) | (result["tmin"] << 8) | (result["slow"] << 7)
    bits |= (result["timed_out"] << 6) | (result["incomplete"] << 5)
    bits |= (result["overflow"] << 4) | result["nwin"]
    return (bits << 8) | crc8_frame(bits)


def idle_frame(bx):
    bits = (0x5 << 48) | ((bx & 0xFFF) << 36)
    return (bits << 8) | crc8_frame(bits)


def unpack_frame(frame):
    return {
        "type": frame >> 56, "bx": (frame >> 44) & 0xFFF, "id": (frame >> 36) & 0xFF,
        "hs": (frame >> 32) & 0xF, "votes": (frame >> 28) & 0xF, "tmin": (frame >> 16) & 0xFFF,
        "slow": (frame >> 15) & 1, "timed_out": (frame >> 14) & 1,
        "incomplete": (frame >> 13) & 1, "overflow": (frame >> 12) & 1,
        "nwin": (frame >> 8) & 0xF, "crc": frame & 0xFF,
    }


# timing line
def timing_message(start, bx):
    bits16 = (start << 12) | (bx & 0xFFF)
    nibbles = [start, (bx >> 8) & 0xF, (bx >> 4) & 0xF, bx & 0xF]
    return nibbles + [crc4_timing(bits16)]


def marker_nibbles():
    return timing_message(0xC, 0)
