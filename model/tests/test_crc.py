"""CRCs against check values and against polynomial division."""
from trgmodel.crc import crc8, crc16, crc6_track, crc4_timing, crc8_frame
from trgmodel.words import (idle_frame, marker_nibbles, pack_track, track_idle_payload,
                            track_lane_word, unpack_track)


def remainder(message, nbits, poly_with_top, width):
    """Zero-init CRC as the remainder of M(x) * x^width over GF(2)."""
    value = message << width
    for i in range(nbits + width - 1, width - 1, -1):
        if value >> i & 1:
            value ^= poly_with_top << (i - width)
    return value


def test_crc8_check_value():
    assert crc8(b"123456789") == 0xF4


def test_crc16_check_value():
    assert crc16(b"123456789") == 0x29B1


def test_crc16_init_is_ffff():
    # one zero byte from 0xFFFF, worked by hand: 0xFFFF << 8 reduced eight times
    crc = 0xFFFF
    for _ in range(8):
        crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    assert crc16(b"\x00") == crc == 0xE1F0


def test_crc8_matches_division():
    for value in (0x0000, 0x0001, 0x0F68, 0xA5A5, 0xFFFF):
        assert crc8(value.to_bytes(2, "big")) == remainder(value, 16, 0x107, 8)


def test_frame_crc_matches_division():
    for bits in (0, 1, 0x5 << 48, (0xA << 48) | 0x123456789AB, (1 << 52) - 1):
        assert crc8_frame(bits) == remainder(bits, 52, 0x107, 8)


def test_crc6_matches_division():
    for payload in (0, 0xB5C00000, 0xFFFFFFFF, 0x12345678):
        word = track_lane_word(payload)
        assert word & 0x3F == remainder(word >> 6, 34, 0x43, 6)
        assert crc6_track(word) == word & 0x3F


def test_crc4_marker():
    assert crc4_timing(0xC000) == remainder(0xC000, 16, 0x13, 4)
    assert marker_nibbles() == [0xC, 0, 0, 0, remainder(0xC000, 16, 0x13, 4)]


def test_idle_frame_layout():
    frame = idle_frame(0x123)
    assert frame >> 56 == 0x5 and (frame >> 44) & 0xFFF == 0x123
    assert (frame >> 8) & ((1 << 36) - 1) == 0
    assert frame & 0xFF == remainder(frame >> 8, 52, 0x107, 8)


def test_track_packing():
    track = {"bx": 0xFA5, "id": 0x3C, "curv": -2048, "u0": 4095, "v0": 1023, "alpha": -1,
             "lambda": 511}
    value = pack_track(track)
    assert value >> 84 == 0xFA5 and (value >> 64) & 0xFFF == 0x800 and value & 0x3FFFFF == 0
    assert unpack_track(value) == track
    payload = track_idle_payload(2, 0x1234)
    assert payload == 0xB5C21234
    word = track_lane_word(payload, data=False)
    assert word >> 38 == 0b01 and (word >> 6) & 0xFFFFFFFF == payload
