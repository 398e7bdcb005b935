"""Event records, accept rules and the writer's choice on a full ring."""
import binascii

import pytest

from trgmodel import record as rec
from trgmodel.accepts import Rules, accept_nibbles, judge
from trgmodel.readout import Ambiguous, ring_outcome, wire_ns
from trgmodel.ring import place
from trgmodel.words import prim_frame

from test_crc import remainder


def head(count=0, incomplete=0, corrupt=0, overflow=0, stale=0):
    return {"count": count, "incomplete": incomplete, "corrupt": corrupt, "overflow": overflow,
            "stale": stale}


def cluster(u, v, t, span=0, wclass=0, size=0):
    return (u << 27) | (v << 20) | ((t & 0xFFF) << 8) | (span << 6) | (wclass << 4) | (size << 2)


FRAME = prim_frame({"bx": 0x123, "id": 0x45, "hs": 3, "votes": 2, "tmin": 0x200, "slow": 1,
                    "timed_out": 0, "incomplete": 0, "overflow": 0, "nwin": 2})


# CRC-16 of the trailer
def test_record_crc_matches_reference():
    words = [0x31323334, 0x35363738, 0x39000000]
    data = b"".join(word.to_bytes(4, "big") for word in words)
    assert rec.record_crc(words) == binascii.crc_hqx(data, 0xFFFF)
    assert binascii.crc_hqx(b"123456789", 0xFFFF) == 0x29B1


def test_record_crc_byte_order():
    # most significant byte of each word first
    assert rec.record_crc([0x000000FF]) == binascii.crc_hqx(b"\x00\x00\x00\xff", 0xFFFF)
    assert rec.record_crc([0x000000FF]) != binascii.crc_hqx(b"\xff\x00\x00\x00", 0xFFFF)


# record layout
def test_record_layout():
    blocks = [(2, 0x0FE, head(1), (cluster(64 * 2 + 5, 7, -3, 1, 2, 1),)),
              (3, 0x0FE, head(), ()),
              (9, 0x0FF, head(0, incomplete=1), ()),
              (1, 0x100, head(2, overflow=1), (cluster(70, 8, 100), cluster(71, 9, 200)))]
    words = rec.build(7, 0x0FF, 1, 240, 0x0100, blocks, [FRAME])
    assert len(words) == 4 + 2 + 1 + 3 + 2 + 1
    assert words[0] == (0xE1 << 24) | ((rec.INCOMPLETE | rec.OVERFLOW) << 16) | 13
    assert words[1] == 7
    assert words[2] == (0x0FF << 16) | (1 << 12) | 240
    assert words[3] == (0x0100 << 16) | (1 << 9) | (1 << 1)
    assert words[4] == 0xB21000FE
    assert words[5] == (5 << 24) | (7 << 18) | ((cluster(133, 7, -3, 1, 2, 1) >> 2) & 0x3FFFF)
    assert words[5] & 0x3FFFF == (0xFFD << 6) | (1 << 4) | (2 << 2) | 1
    assert words[6] == 0xB90800FF
    assert words[7] == 0xB1220100
    assert words[10] >> 28 == 0xD and ((words[10] & 0xFFFFFFF) << 32 | words[11]) == FRAME
    assert words[12] >> 16 == 0xEF00
    assert words[12] & 0xFFFF == binascii.crc_hqx(rec.word_bytes(words[:12]), 0xFFFF)
    fields = rec.parse(words)
    assert fields["crc_ok"] and fields["frames"] == [FRAME] and len(fields["blocks"]) == 3


def test_stale_block_sets_reused_and_truncated():
    words = rec.build(0, 10, 2, 100, 0, [(4, 8, head(0, stale=1), ())], [])
    flags = words[0] >> 16 & 0xFF
    assert flags == rec.REUSED | rec.TRUNCATED
    assert words[3] == 1 << 4


def test_cut_at_360():
    # 70 blocks of four clusters are 350 words, and with the headers, one
    # more block of two clusters, a primitive and the trailer exactly 360
    blocks = [(n % 16, n // 16, head(4), tuple(range(4))) for n in range(70)]
    exact = rec.build(0, 2, 2, 10, 0, blocks + [(0, 5, head(2), (1, 2))], [FRAME])
    assert len(exact) == 360 and not exact[0] >> 16 & 0xFF
    words = rec.build(0, 2, 2, 10, 0, blocks + [(0, 5, head(3), (1, 2, 3))], [FRAME])
    flags = words[0] >> 16 & 0xFF
    assert flags == rec.TOO_LONG | rec.TRUNCATED
    assert len(words) == (words[0] & 0xFFFF) == 4 + 354 + 1
    assert rec.parse(words)["frames"] == [] and rec.parse(words)["crc_ok"]


def test_cut_keeps_the_primitives_that_fit():
    # the block of eight clusters does not fit, the block after it would,
    # and so do the primitives
    blocks = [(n % 16, n // 16, head(4), tuple(range(4))) for n in range(70)]
    tail = [(1, 9, head(8), tuple(range(8))), (2, 9, head(0, incomplete=1), ())]
    words = rec.build(0, 2, 2, 10, 0, blocks + tail, [FRAME, FRAME])
    fields = rec.parse(words)
    assert len(fields["blocks"]) == 70 and fields["frames"] == [FRAME, FRAME]
    assert len(words) == 4 + 350 + 4 + 1
    assert words[0] >> 16 & 0xFF == rec.TOO_LONG | rec.TRUNCATED | rec.INCOMPLETE


def test_flags_from_every_read_of_the_window():
    blocks = [(0, n, head(8), tuple(range(8))) for n in range(39)]
    tail = [(3, 40, head(8, overflow=1), tuple(range(8))), (5, 41, head(0, stale=1), ())]
    words = rec.build(0, 2, 2, 10, 0, blocks + tail, [])
    assert len(rec.parse(words)["blocks"]) == 39
    flags = words[0] >> 16 & 0xFF
    assert flags == rec.TOO_LONG | rec.TRUNCATED | rec.OVERFLOW | rec.REUSED
    assert words[3] & 0xFFFF == (1 << 3) | (1 << 5)


def test_cut_keeps_whole_blocks_only():
    blocks = [(0, n, head(8), tuple(range(8))) for n in range(40)]
    words = rec.build(0, 2, 2, 10, 0, blocks, [])
    assert len(words) == 4 + 39 * 9 + 1
    assert len(rec.parse(words)["blocks"]) == 39


def test_header_only():
    full = rec.build(3, 0x800, 2, 50, 0, [(1, 0x800, head(1, corrupt=1), (5,))], [FRAME])
    words = rec.header_only(full)
    assert len(words) == 5 and words[0] & 0xFFFF == 5
    flags = words[0] >> 16 & 0xFF
    assert flags == rec.TRUNCATED | rec.HEADER_ONLY | rec.INCOMPLETE
    assert words[1:4] == full[1:4]
    assert words[4] == (0xEF00 << 16) | binascii.crc_hqx(rec.word_bytes(words[:4]), 0xFFFF)


# accept messages and rules
def test_accept_message():
    nibbles = accept_nibbles(0xABC)
    assert nibbles[:4] == [0xA, 0xA, 0xB, 0xC]
    assert nibbles[4] == remainder(0xAABC, 16, 0x13, 4)
    assert accept_nibbles(0xABC, good=False)[4] != nibbles[4]


def accept(j, bx, check=True):
    return {"j": j, "bx": bx, "check": check}


def verdicts(accepts, rules=None, resets=()):
    found, counts = judge(accepts, rules or Rules(), 0, resets)
    return [v["verdict"] for v in found], counts, [v["event"] for v in found]


def test_lag_limit():
    found, counts, _ = verdicts([accept(1240, 1000), accept(1300, 1059), accept(1400, 1400)])
    assert found == ["ok", "late", "ok"]
    assert counts["ACCEPTS"] == 2 and counts["ACCEPTS_LATE"] == 1


def test_lag_across_wrap_and_future_crossing():
    found, _, _ = verdicts([accept(4096 + 144, 4000), accept(4096 + 300, 4096 + 310 - 4096)])
    assert found == ["ok", "late"]


def test_rule_order():
    # a bad check wins over lateness, lateness over a duplicate
    found, counts, _ = verdicts([accept(100, 50), accept(110, 50, check=False),
                                 accept(120, 50), accept(400, 50)])
    assert found == ["ok", "bad_check", "duplicate", "late"]
    assert counts == {"ACCEPTS": 1, "ACCEPTS_BAD_CHECK": 1, "ACCEPTS_LATE": 1,
                      "ACCEPTS_DUPLICATE": 1}


def test_duplicate_needs_a_record():
    found, _, events = verdicts([accept(100, 50, check=False), accept(110, 50), accept(120, 50),
                                 accept(130, 60)])
    assert found == ["bad_check", "ok", "duplicate", "ok"]
    assert events == [None, 0, None, 1]


def test_duplicate_check_off():
    found, _, events = verdicts([accept(100, 50), accept(110, 50)], Rules(duplicate_check=False))
    assert found == ["ok", "ok"] and events == [0, 1]


def test_reset_clears_counts_events_and_history():
    found, counts, events = verdicts([accept(100, 50), accept(200, 150), accept(210, 50),
                                      accept(260, 60), accept(270, 60)], resets=[(205, 230)])
    assert found == ["ok", "ok", "missed", "ok", "duplicate"]
    assert events == [0, 1, None, 0, None]
    assert counts["ACCEPTS"] == 1 and counts["ACCEPTS_DUPLICATE"] == 1


def test_rules_register():
    assert Rules().register() == 0x12F0
    rules = Rules.from_register(0x0735)
    assert (rules.max_lag, rules.half_width, rules.duplicate_check) == (0x35, 7, False)


# writer on a full ring
@pytest.mark.parametrize("size_log2", [10, 19])
def test_place_boundaries(size_log2):
    size = 1 << size_log2
    assert place(100, 0, size - 100, size_log2) == "full"
    assert place(101, 0, size - 100, size_log2) == "header"
    assert place(6, 0, size - 5, size_log2) == "header"
    assert place(6, 0, size - 4, size_log2) == "drop"
    assert place(5, 0, size, size_log2) == "drop"


def test_place_across_pointer_wrap():
    # pointers wrap at twice the ring
    wrap = 1 << 11
    assert place(1004, wrap - 10, 10, 10) == "full"
    assert place(1005, wrap - 10, 10, 10) == "header"


# ring and host timeline
def records_of(lengths, ready):
    return [{"record": rec.build(n, n, 2, 10, 0, [(0, n, head(k - 6), tuple(range(k - 6)))], []),
             "ready": j} for n, (k, j) in enumerate(zip(lengths, ready))]


def test_ring_fills_while_host_stopped():
    records = records_of([300, 300, 300, 300, 40, 40], [100, 700, 1300, 1900, 2500, 6000])
    assert all(len(item["record"]) == length for item, length in
               zip(records, [300, 300, 300, 300, 40, 40]))
    outcome = ring_outcome(records, 10, [(50, "ack_stop"), (3000, "ack_resume")])
    assert [item["ring"] for item in records] == ["full", "full", "full", "header", "full", "full"]
    assert outcome["counts"] == {"HEADER_ONLY": 1, "EVENTS_DROPPED": 0}
    assert outcome["write"] == 900 + 5 + 40 + 40
    assert records[3]["written"] == rec.header_only(records[3]["record"])


def test_ring_drops_when_no_header_fits():
    records = records_of([340, 340, 340, 8, 8], [100, 110, 120, 130, 140])
    ring_outcome(records, 10, [(50, "ack_stop")])
    assert [item["ring"] for item in records] == ["full", "full", "full", "drop", "drop"]


def test_ring_with_acknowledging_host_never_fills():
    records = records_of([300] * 20, [100 + 400 * n for n in range(20)])
    outcome = ring_outcome(records, 10, [])
    assert all(item["ring"] == "full" for item in records)
    assert outcome["write"] == 6000 % 2048


def test_ring_timer_resends_during_a_long_stall():
    # Records come faster than the line, and the host stops for 3 ms. Each
    # 1 ms pass of the timer gets through the same 119 records, so the rest
    # go out only after the resume.
    records = records_of([245] * 300, [40 + 160 * n for n in range(300)])
    outcome = ring_outcome(records, 17, [(20, "ack_stop"), (120000, "ack_resume")])
    wire = wire_ns(245)
    first_pass = 1.0e6 // wire + 1
    assert all(item["ring"] == "full" for item in records)
    assert 3.0e6 + (300 - first_pass) * wire < outcome["last_received_ns"]
    assert outcome["last_received_ns"] < 3.0e6 + 10.0e3 + (301 - first_pass) * wire + 5.0e3
    assert min(outcome["datagrams"]) >= 300 + 2 * (first_pass - 1)


def test_ring_timer_follows_the_register():
    records = records_of([245] * 300, [40 + 160 * n for n in range(300)])
    host = [(10, "write 0608 000001f4"), (20, "ack_stop"), (120000, "ack_resume")]
    slow = ring_outcome(records, 17, host)
    assert min(slow["datagrams"]) > max(ring_outcome(records, 17, host[1:])["datagrams"])


def test_ring_outcome_ambiguous_at_an_acknowledgement():
    # the fourth record comes while the acknowledgement of the first may or
    # may not have arrived
    records = records_of([300, 300, 300, 300], [100, 101, 102, 700])
    with pytest.raises(Ambiguous):
        ring_outcome(records, 10, [])


def test_ring_outcome_with_losses_on_a_full_ring():
    records = records_of([300, 300, 300, 300], [100, 700, 1300, 1900])
    ring_outcome(records, 10, [(20, "drop_to_board 1")])
    stalled = records_of([300, 300, 300, 300], [100, 700, 1300, 1900])
    with pytest.raises(Ambiguous):
        ring_outcome(stalled, 10, [(20, "ack_stop"), (30, "drop_to_host 1")])
