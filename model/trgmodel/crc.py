"""CRCs of the hit lanes, track lanes, output link and timing line."""


def crc_bits(value, nbits, poly, width, init=0):
    mask = (1 << width) - 1
    crc = init
    for i in range(nbits - 1, -1, -1):
        feedback = ((crc >> (width - 1)) & 1) ^ ((value >> i) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc8(data, crc=0):
    for byte in data:
        crc = crc_bits(byte, 8, 0x07, 8, crc)
    return crc


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc = crc_bits(byte, 8, 0x1021, 16, crc)
    return crc


def crc6_track(word40):
    return crc_bits(word40 >> 6, 34, 0x03, 6)


def crc4_timing(bits16):
    return crc_bits(bits16, 16, 0x3, 4)


def crc8_frame(bits52):
    return crc_bits(bits52, 52, 0x07, 8)
