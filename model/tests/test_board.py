"""Front end against receiver, track arrival and the read window."""
import random

from trgmodel import tables as tb
from trgmodel.board import Board, track_arrival, mask_intervals
from trgmodel.frontend import front_end, words_in_run
from trgmodel.receiver import LaneReceiver


def test_track_arrival():
    assert track_arrival(0, 20.833) == 4
    assert track_arrival(2, 20.833) == 10
    assert track_arrival(0, 2.3) == 3


def test_front_end_obeys_receiver_rules():
    rng = random.Random(3)
    hits = []
    for j in range(300, 1500):
        places = rng.sample(range(0, 64, 3), rng.choice((0,) * 120 + (1, 1, 2, 9)))
        hits += [(j, col, col, rng.randrange(256), rng.randrange(16)) for col in places]
    words, word_of_hit, dropped = front_end(hits, words_in_run(1600, 3.1, 30), 3.1, 30, 4000)
    assert not dropped and len(word_of_hit) == len(hits)

    receiver = LaneReceiver(5)
    for kmask, word in words:
        receiver.word(kmask, word)
    counts = receiver.counts
    assert counts["bad_frames"] == counts["idle_errors"] == counts["protocol_errors"] == 0
    for j in range(1400, 1500):
        head, clusters = receiver.read((4000 + j) % 4096)
        expected = sum(1 for hit in hits if hit[0] == j)
        assert not head["incomplete"] and head["count"] == min(expected, 8)
        assert head["overflow"] == int(expected > 8)


def test_read_window_flags_late_hits():
    hits = [(400, 10, 10, 100, 9)]
    lanes = [[] for _ in range(16)]
    for lane in range(16):
        lane_hits = hits if lane == 0 else []
        lanes[lane] = front_end(lane_hits, words_in_run(600, 3.1, 0), 3.1, 0, 0)[0]
    board = Board(0, lanes, [3.1, 3.1], {"left": 0, "right": 0})
    track = {"bx": 400, "id": 1, "curv": 0, "u0": 8 * 10, "v0": 8 * 10, "alpha": 0, "lambda": 0}
    early = board.evaluate(track, 400, 403)
    assert early["problems"]
    settled = board.settled(track, 400)
    arrival = int(settled // tb.BX_NS) - tb.READ_EARLY + 1
    late = board.evaluate(track, 400, arrival)
    assert not late["problems"] and late["result"]["nwin"] == 1
    assert not board.evaluate(track, 400, arrival + 50)["problems"]


def test_mask_intervals_from_host_writes():
    host = [(10, "arp"), (300, "write 0100 00000801"), (500, "write 0100 00000800"),
            (900, "write 0018 000000f0"), (4500, "write 0100 00000000")]
    assert mask_intervals(host) == [(0, 300, 500), (11, 300, 4500)]
    assert mask_intervals(host[:3]) == [(0, 300, 500), (11, 300, None)]
