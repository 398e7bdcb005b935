"""Default tables and constants of the data formats chapter."""

FINE_PER_BX = 1024
BX_NS = 25.0
WORD_NS = 250.0 / 3.0
BX_MOD = 4096

KU = 24
HWV = 6
HWA = 1
T0 = 96
RCUT = 180
VOTE_MIN = 1
SLOW_K1 = 1024
SLOW_K2 = 1463

HWU = [6 + i for i in range(16)]
SPAN = [j >> 2 for j in range(16)]
PATH = [[160 + 12 * a + a * a + 2 * b for b in range(8)] for a in range(8)]
INVB = [1024 + 192 * h for h in range(16)]
WGT = [2, 3, 4, 6]

BANK_SLOTS = 8
MAX_AHEAD = 32
MAX_SPAN = 16
MAX_HITS = 16
PRIM_LATENCY = 32

# Beats (headers plus clusters) an engine job can read and still finish
# inside its budget. Tracks above it may come back timed out.
NO_TIMEOUT_BEATS = 19

# Front-end latency in crossings after the end of a hit's crossing. This is an
# assumption about the front ends, not a figure of the board.
FE_LAT = 2

# Bank read window around the arrival crossing N: words whose last bit
# arrived before N + READ_EARLY are applied, none after N + READ_LATE.
READ_EARLY = -4
READ_LATE = 24


def walk(tot):
    return 4 * (15 - tot)


def offset(col, row):
    return (5 * col + 3 * row) % 8
