"""Receiver rules: completion, crossing extension, range and order, clustering."""
from trgmodel.receiver import LaneReceiver, make_cluster
from trgmodel.words import idle_word, frame_words, unpack_cluster
from trgmodel import tables as tb


def locked(complete, region=3):
    receiver = LaneReceiver(region)
    receiver.word(*idle_word((complete + 1) % 4096))
    assert receiver.complete == complete
    return receiver


def send(receiver, words):
    for kmask, word in words:
        receiver.word(kmask, word)


def test_idle_moves_completion():
    receiver = locked(100)
    receiver.word(*idle_word(133))
    assert receiver.complete == 132 and not receiver.read(132)[0]["incomplete"]
    receiver.word(*idle_word(120))
    assert receiver.complete == 132 and receiver.counts["idle_errors"] == 1


def test_idle_past_32_resynchronises():
    receiver = locked(100)
    receiver.word(*idle_word(150))
    assert receiver.complete == 149 and receiver.counts["idle_errors"] == 1
    assert not receiver.read(132)[0]["corrupt"]
    assert all(receiver.read(bx)[0]["corrupt"] for bx in range(133, 150))


def test_idle_jump_longer_than_bank():
    receiver = locked(100)
    receiver.word(*idle_word(501))
    assert receiver.complete == 500 and receiver.counts["idle_errors"] == 1
    assert all(receiver.read(bx)[0]["corrupt"] for bx in range(245, 501))
    assert receiver.read(244)[0]["stale"]


def test_lane_recovers_after_bad_frame():
    receiver = locked(300)
    words = frame_words(301, [(320, 1, 1, 10, 9)], 330)
    words[-1] = (words[-1][0], words[-1][1] ^ 1)
    send(receiver, words)
    assert receiver.complete == 300
    receiver.word(*idle_word(360))
    assert receiver.complete == 359 and receiver.counts["idle_errors"] == 1
    assert all(receiver.read(bx)[0]["corrupt"] for bx in range(301, 360))
    receiver.word(*idle_word(363))
    assert not receiver.read(362)[0]["corrupt"] and not receiver.read(362)[0]["incomplete"]


def test_extension_across_wrap():
    receiver = locked(4090)
    send(receiver, frame_words(4094, [(4094, 1, 1, 10, 9), (1, 5, 5, 10, 9)], 2))
    assert receiver.complete == 2 and receiver.counts["good_frames"] == 1
    head, clusters = receiver.read(1)
    assert head["count"] == 1 and not head["incomplete"]
    assert receiver.bank.entries[1].tag == 0
    head, _ = receiver.read(4094)
    assert head["count"] == 1 and receiver.bank.entries[254].tag == 15
    head, _ = receiver.read(3)
    assert head["incomplete"] and head["count"] == 0


def bad_frame_checks(receiver, complete):
    assert receiver.complete == complete
    assert receiver.counts["bad_frames"] == 1
    for i in range(1, 33):
        assert receiver.read((complete + i) % 4096)[0]["corrupt"]
    assert not receiver.read((complete + 33) % 4096)[0]["corrupt"]


def test_hit_below_previous_rejected():
    receiver = locked(200)
    send(receiver, frame_words(205, [(207, 1, 1, 10, 9), (206, 9, 9, 10, 9)], 208))
    bad_frame_checks(receiver, 200)
    assert receiver.read(207)[0]["count"] == 1
    assert receiver.read(206)[0]["count"] == 0


def test_hit_past_32_rejected():
    receiver = locked(200)
    send(receiver, frame_words(230, [(233, 1, 1, 10, 9)], 233))
    bad_frame_checks(receiver, 200)
    assert receiver.read(233)[0]["count"] == 0


def test_hit_outside_frame_span_rejected():
    receiver = locked(200)
    send(receiver, frame_words(201, [(217, 1, 1, 10, 9)], 217))
    bad_frame_checks(receiver, 200)


def test_corrupted_crossing_byte():
    # the bx byte 0xEC of crossing 1004 arrives as 0xCC
    receiver = locked(990)
    words = frame_words(1000, [(1000, 1, 1, 10, 9), (1004, 9, 9, 10, 9)], 1015)
    kmask, word = words[2]
    words[2] = (kmask, (word & 0x00FFFFFF) | (0xCC << 24))
    send(receiver, words)
    bad_frame_checks(receiver, 990)
    assert receiver.read(1000)[0]["count"] == 1
    assert receiver.read(1004)[0]["count"] == 0
    assert receiver.read(972)[0]["count"] == 0 and not receiver.read(972)[0]["corrupt"]


def test_crc_error_keeps_hits_and_marks():
    receiver = locked(300)
    words = frame_words(301, [(305, 1, 1, 10, 9)], 306)
    kmask, word = words[-1]
    words[-1] = (kmask, word ^ 1)
    send(receiver, words)
    bad_frame_checks(receiver, 300)
    assert receiver.counts["crc_errors"] == 1
    assert receiver.read(305)[0]["count"] == 1


def clusters_of(hits, region=2):
    receiver = locked(400, region)
    send(receiver, frame_words(401, [(401,) + hit for hit in hits], 401))
    return [unpack_cluster(c) for c in receiver.bank.entries[401 & 0xFF].clusters]


def test_cluster_adjacency():
    assert len(clusters_of([(10, 10, 50, 9), (11, 11, 50, 9)])) == 1
    assert len(clusters_of([(10, 10, 50, 9), (12, 10, 50, 9)])) == 2
    assert len(clusters_of([(10, 10, 50, 9), (10, 12, 50, 9)])) == 2
    # compared with the previous hit of the cluster, not its seed
    assert len(clusters_of([(10, 10, 50, 9), (11, 10, 50, 9), (12, 10, 50, 9)])) == 1


def test_cluster_four_hit_limit():
    clusters = clusters_of([(c, 5, 50, 9) for c in range(10, 15)])
    assert [c["size"] for c in clusters] == [3, 0]
    assert clusters[0]["span"] == 3


def test_cluster_crossing_break():
    receiver = locked(400)
    send(receiver, frame_words(401, [(401, 10, 10, 50, 9), (402, 10, 10, 50, 9)], 402))
    assert receiver.read(401)[0]["count"] == 1 and receiver.read(402)[0]["count"] == 1


def test_seed_tie_takes_earliest():
    clusters = clusters_of([(10, 10, 40, 12), (11, 10, 60, 12), (12, 10, 80, 3)])
    seed_t = 4 * 40 - tb.walk(12) - 4 * tb.offset(10, 10)
    assert clusters[0]["t"] == seed_t and clusters[0]["u"] == 64 * 2 + 10
    clusters = clusters_of([(10, 10, 40, 12), (11, 10, 60, 13)])
    assert clusters[0]["u"] == 64 * 2 + 11 and clusters[0]["wclass"] == 3


def test_cluster_fields_right_lane():
    value = unpack_cluster(make_cluster(13, [(63, 62, 0, 0)]))
    assert value["u"] == 64 * 5 + 63 and value["v"] == 64 + 62
    assert value["t"] == -tb.walk(0) - 4 * tb.offset(63, 62)


def test_overflow_on_ninth_cluster():
    hits = [(4 * i, 4 * i, 50, 9) for i in range(9)]
    receiver = locked(400)
    send(receiver, frame_words(401, [(401,) + hit for hit in hits], 401))
    head, clusters = receiver.read(401)
    assert head["count"] == 8 and head["overflow"] and len(clusters) == 8


def test_lazy_tag_stale_and_incomplete():
    receiver = locked(100)
    for step in range(12):
        receiver.word(*idle_word((100 + 32 * (step + 1) + 1) % 4096))
    assert receiver.complete == 100 + 384
    # crossing 356 + 256 = 612 is ahead of completion and not yet swept
    head, _ = receiver.read(612)
    assert head["incomplete"] and not head["stale"]
    # an entry now holding a later crossing reads stale
    head, _ = receiver.read(484 - 256)
    assert head["stale"] and not head["incomplete"]


def test_realign_marks_gap():
    receiver = locked(500)
    receiver.lose()
    receiver.word(*idle_word(540))
    assert receiver.complete == 500
    receiver.resume(2)
    for current in (600, 601, 602):
        receiver.word(*idle_word(current))
    assert receiver.complete == 601
    for bx in (501, 550, 601):
        assert receiver.read(bx)[0]["incomplete"]
    receiver.word(*idle_word(603))
    assert not receiver.read(602)[0]["incomplete"]


def test_hits_after_rejected_hit_still_written():
    receiver = locked(200)
    hits = [(205, 1, 1, 10, 9), (240, 2, 2, 10, 9), (205, 2, 2, 10, 9), (206, 30, 30, 10, 9)]
    send(receiver, frame_words(205, hits, 206))
    bad_frame_checks(receiver, 200)
    assert receiver.read(205)[0]["count"] == 2
    assert receiver.read(206)[0]["count"] == 1


def realign(receiver, current):
    receiver.lose()
    receiver.resume(0)
    receiver.word(*idle_word(current))


def idles(receiver, start, stop):
    for current in range(start, stop + 1, 20):
        receiver.word(*idle_word(current))


def test_two_realignments_stay_apart_and_a_third_joins():
    receiver = locked(100)
    idles(receiver, 121, 401)
    realign(receiver, 421)
    idles(receiver, 441, 481)
    realign(receiver, 501)
    assert all(receiver.read(bx)[0]["incomplete"] for bx in list(range(401, 421)) + list(range(481, 501)))
    assert not any(receiver.read(bx)[0]["incomplete"] for bx in range(421, 481))
    idles(receiver, 521, 561)
    realign(receiver, 581)
    assert all(receiver.read(bx)[0]["incomplete"] for bx in range(481, 581))
    assert not any(receiver.read(bx)[0]["incomplete"] for bx in range(421, 481))


def test_idle_jumps_stay_apart_and_a_third_joins():
    receiver = locked(100)
    idles(receiver, 121, 401)
    receiver.word(*idle_word(441))
    idles(receiver, 461, 501)
    receiver.word(*idle_word(541))
    assert all(receiver.read(bx)[0]["corrupt"] for bx in list(range(433, 441)) + list(range(533, 541)))
    assert not any(receiver.read(bx)[0]["corrupt"] for bx in range(441, 533))
    idles(receiver, 561, 581)
    receiver.word(*idle_word(621))
    assert all(receiver.read(bx)[0]["corrupt"] for bx in range(533, 621))
    assert not any(receiver.read(bx)[0]["corrupt"] for bx in range(441, 533))


def test_good_frame_past_32_after_bad_frame():
    receiver = locked(300)
    words = frame_words(301, [(301, 5, 50, 10, 9)], 316)
    words[-1] = (words[-1][0], words[-1][1] ^ 1)
    send(receiver, words)
    send(receiver, frame_words(320, [(320, 1, 1, 10, 9), (322, 9, 9, 10, 9)], 335))
    assert receiver.counts["bad_frames"] == 1 and receiver.counts["good_frames"] == 1
    assert receiver.complete == 335
    head, clusters = receiver.read(320)
    assert head["count"] == 1 and head["corrupt"] and len(clusters) == 1
    assert not any(receiver.read(bx)[0]["corrupt"] or receiver.read(bx)[0]["incomplete"]
                   for bx in (333, 334, 335))


def test_long_loss_keeps_no_entry():
    receiver = locked(100)
    send(receiver, frame_words(110, [(110, 1, 1, 10, 9)], 120))
    assert receiver.read(110)[0]["count"] == 1
    receiver.lose()
    receiver.resume(0, lost_crossings=4120)
    receiver.word(*idle_word(131))
    assert receiver.complete == 130
    # stale here, as after the first alignment after a reset
    head, clusters = receiver.read(110)
    assert head["stale"] and head["count"] == 0 and not clusters
    receiver.word(*idle_word(141))
    head, clusters = receiver.read(135)
    assert not head["incomplete"] and head["count"] == 0
