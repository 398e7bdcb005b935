#!/usr/bin/env python3
"""Writes the top-level test cases into tests/cases/."""
import argparse
import math
import os
import sys

from trgmodel import tables as tb
from trgmodel.accepts import Rules, MESSAGE_NIBBLES
from trgmodel.board import LOCK_WORDS, MARGIN_NS, MASK_DELAY
from trgmodel.case import Case, LEAD_IN, MAX_LATENCY
from trgmodel.frontend import word_start
from trgmodel.generate import make_rng, random_track, track_hits, pileup
from trgmodel.engine import read_list
from trgmodel.readout import build_records, ring_outcome, wire_ns, RETRANSMIT_US, TRACKS_DONE
from trgmodel.words import prim_frame, idle_word, frame_words, bx_diff, symbols

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def beta_of(rng, kind):
    """Slow tracks of the cases sit on a hypothesis so that they vote."""
    if kind == "prompt":
        return 1.0
    if kind == "slow":
        return 1024.0 / tb.INVB[int(rng.integers(3, 16))]
    return float(rng.uniform(0.25, 0.7))


def new_track(case, rng, kind, j_bx, slot=None, tag=""):
    track, shape = random_track(rng, beta_of(rng, kind))
    track["id"] = len(case.tracks) & 0xFF
    return case.add_track(track, shape, j_bx, slot, tag or kind)


def acceptable(case, entry, outcome, no_timeout):
    latency = case.arrival(entry["slot"]) - entry["j_bx"]
    return (not outcome["problems"] and latency <= MAX_LATENCY
            and not (no_timeout and outcome["allow"] == "T"))


def place_by_slot(case, entries, no_timeout=False):
    """Hits stay, each track moves to the first free slot at or after its
    own where what it reads is settled."""
    taken = {entry["slot"] for entry in case.tracks if entry not in entries and entry["slot"] is not None}
    moved = 0
    for entry in entries:
        slot = entry["slot"]
        while True:
            if slot not in taken:
                entry["slot"] = slot
                outcome = case.evaluate(entry)
                if acceptable(case, entry, outcome, no_timeout):
                    break
            slot += 1
            if case.arrival(slot) - entry["j_bx"] > MAX_LATENCY:
                raise RuntimeError(f"{case.name}: no slot for track at {entry['j_bx']}")
        moved += slot != entry.get("wanted", slot)
        taken.add(slot)
        entry["outcome"] = outcome
    case.moved += moved
    return moved


def place_by_hits(case, entries, rng, no_timeout=False, step=7, rounds=30):
    """Slots stay, the hits of an unsettled track move to an earlier crossing."""
    moved = 0
    for _ in range(rounds):
        case.build()
        bad = []
        for entry in case.tracks:
            outcome = case.evaluate(entry)
            entry["outcome"] = outcome
            if entry in entries and not acceptable(case, entry, outcome, no_timeout):
                bad.append(entry)
        if not bad:
            case.moved += moved
            return moved
        for entry in bad:
            arrival = case.arrival(entry["slot"])
            entry["j_bx"] -= step
            if arrival - entry["j_bx"] > MAX_LATENCY - 2:
                entry["j_bx"] = arrival - int(rng.integers(24, 60))
            moved += 1
    raise RuntimeError(f"{case.name}: tracks did not settle")


def check_counts(case, **expected):
    """Receiver counts must be zero unless the case asks for them."""
    counts = case.board.counts()
    for name, value in counts.items():
        wanted = expected.get(name, value if name == "good_frames" else 0)
        if value != wanted:
            raise RuntimeError(f"{case.name}: {name} = {value}, wanted {wanted}")
    return counts


def finish(case):
    for entry in case.tracks:
        end = case.track_phase_ns + (entry["slot"] + 1) * tb.WORD_NS
        assert min(end % tb.BX_NS, -end % tb.BX_NS) >= 2.0, f"{case.name}: slot end near a crossing"
    last = max(case.arrival(entry["slot"]) for entry in case.tracks)
    assert last + tb.PRIM_LATENCY + 8 <= case.crossings, f"{case.name}: run too short"
    assert min(entry["j_bx"] for entry in case.tracks) >= LEAD_IN
    return case


# Slots from the return of the track clock until the link is aligned again:
# clock watch, start sequence, word lock and deskew (measured at the top level)
TRACK_REALIGN_SLOTS = 30

# cases
KINDS = ("prompt", "prompt", "slow", "slow", "uniform")


def quiet(case, lanes, j_from, j_to):
    """No pile-up on these lanes in crossings j_from .. j_to - 1."""
    case.pileup = [hit for hit in case.pileup
                   if not (hit[0] in lanes and j_from <= hit[1] < j_to)]


def set_window(track, uc, vc):
    track.update({"curv": 0, "u0": 8 * uc, "v0": 8 * vc, "alpha": 0})
    return track


def smoke():
    rng = make_rng(101)
    case = Case("smoke", 101, 3946, 720,
                "About 20 prompt and slow tracks at low occupancy, marker wrap in the lead-in.")
    case.pileup = pileup(rng, 700, 0.01, start=LEAD_IN)
    for i in range(20):
        j_bx = 230 + 18 * i
        entry = new_track(case, rng, "prompt" if i % 2 == 0 else "slow", j_bx)
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    return finish(case)


# Every domain has left reset by 17.6 us of the simulation, case crossing 204
# after the testbench's 500 crossings of preroll. The reply to the read comes
# before crossing 330, so the four-state run stops at 345.
FIRST_REQUEST_J = 230

# STATUS with both PLLs locked, the crossing clock running, the master count
# loaded, the out phase right, both copies loaded and no domain in reset
STATUS_ALL_OUT_OF_RESET = 0x0000007F


def r_first_request():
    """The host's first frame comes once every domain has left reset, so a
    register that nothing loaded before it still shows in the four-state run."""
    rng = make_rng(131)
    case = Case("r_first_request", 131, 3946, 440,
                "ARP and a read of STATUS as soon as every domain has left reset, with a few "
                "tracks at low occupancy whose primitives leave around the request. The "
                "four-state run plays it up to the reply.")
    case.pileup = pileup(rng, 420, 0.01, start=LEAD_IN)
    for i in range(6):
        j_bx = LEAD_IN + 5 + 15 * i
        entry = new_track(case, rng, "prompt" if i % 2 == 0 else "slow", j_bx)
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    case.host += [(FIRST_REQUEST_J - 20, "arp"), (FIRST_REQUEST_J, "read 0001")]
    case.registers.append((0x0001, STATUS_ALL_OUT_OF_RESET))
    return finish(case)


def back_to_back(name, seed, first_crossing, count, occupancy, description,
                 track_phase_ns=20.833, full=False, no_timeout=False):
    rng = make_rng(seed)
    probe = Case(name, seed, first_crossing, 1, "", track_phase_ns=track_phase_ns)
    slot0 = probe.first_slot_after(LEAD_IN + MAX_LATENCY)
    crossings = probe.arrival(slot0 + count - 1) + tb.PRIM_LATENCY + 20
    case = Case(name, seed, first_crossing, crossings, description,
                track_phase_ns=track_phase_ns, full=full)
    case.pileup = pileup(rng, crossings, occupancy, start=LEAD_IN)
    for i in range(count):
        slot = slot0 + i
        j_bx = case.arrival(slot) - int(rng.integers(30, 90))
        new_track(case, rng, KINDS[int(rng.integers(0, len(KINDS)))], j_bx, slot)
    place_by_hits(case, case.tracks, rng, no_timeout)
    check_counts(case)
    return finish(case)


def b2_short():
    return back_to_back("b2_short", 202, 3800, 100, 0.01,
                        "100 tracks in consecutive slots at 12 M/s, marker wrap in the traffic.")


def b2_backtoback():
    return back_to_back("b2_backtoback", 203, 1000, 1000, 0.01,
                        "1,000 tracks in consecutive slots at 12 M/s.", full=True)


def b3_occupancy():
    return back_to_back("b3_occupancy", 301, 3000, 300, 0.05,
                        "Tracks in every slot at typical occupancy (0.05 pile-up clusters per "
                        "region and crossing), none above the no-timeout load.", no_timeout=True)


def b4_phase(index, first_crossing, phase):
    return back_to_back(f"b4_phase_p{index}", 400 + index, first_crossing, 60, 0.02,
                        f"60 tracks in consecutive slots with the track link at {phase} ns, "
                        "slot ends at least 2 ns from crossing boundaries.", track_phase_ns=phase)


def o1_min_latency():
    rng = make_rng(501)
    case = Case("o1_min_latency", 501, 3990, 900,
                "Tracks sent at the first slot after everything they read is final.")
    case.pileup = pileup(rng, 900, 0.03, start=LEAD_IN)
    for i in range(40):
        new_track(case, rng, KINDS[i % len(KINDS)], 230 + 12 * i)
    case.build()
    for entry in case.tracks:
        entry["track"]["bx"] = case.bx(entry["j_bx"])
        settled = case.board.settled(entry["track"], entry["j_bx"])
        earliest = math.floor((settled + MARGIN_NS) / tb.BX_NS) - tb.READ_EARLY + 1
        entry["slot"] = entry["wanted"] = case.first_slot_after(earliest)
    place_by_slot(case, case.tracks)
    check_counts(case)
    return finish(case)


def find_hit_word(case, lane, bx, col, row):
    for k, (kmask, word) in enumerate(case.words[lane]):
        if kmask == 0 and word >> 24 == bx & 0xFF and (word >> 18) & 0x3F == col \
                and (word >> 12) & 0x3F == row:
            return k
    raise RuntimeError(f"{case.name}: hit not found on lane {lane}")


def next_end_word(case, lane, k):
    while not (case.words[lane][k][0] == 0x8 and case.words[lane][k][1] >> 24 == 0xFD):
        k += 1
    return k


def o1_crc_error():
    rng = make_rng(601)
    case = Case("o1_crc_error", 601, 3850, 800,
                "Two frames fail their CRC (one in the CRC field, one in a hit's TOA), and "
                "tracks read their crossings.")
    case.pileup = pileup(rng, 800, 0.02, start=LEAD_IN)
    for i in range(24):
        j_bx = 240 + 20 * i
        entry = new_track(case, rng, KINDS[i % len(KINDS)], j_bx)
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))

    targets = [case.tracks[6], case.tracks[15]]
    for entry in targets:
        lane = entry["shape"][0][0]
        quiet(case, [lane], entry["j_bx"] - 20, entry["j_bx"] + 45)
    case.build()
    for number, entry in enumerate(targets):
        lane, d, col, row = entry["shape"][0][:4]
        k = find_hit_word(case, lane, case.bx(entry["j_bx"] + d), col, row)
        if number == 0:
            end = next_end_word(case, lane, k)
            case.faults.append((lane, end, 3, case.words[lane][end][1] & 0xFF ^ 0x01))
        else:
            case.faults.append((lane, k, 3, case.words[lane][k][1] & 0xFF ^ 0x10))
    case.build()
    place_by_slot(case, case.tracks)
    counts = case.board.counts()
    assert counts["crc_errors"] == 2 and counts["bad_frames"] == 2, counts
    assert all(entry["outcome"]["result"]["incomplete"] for entry in targets)
    check_counts(case, crc_errors=2, bad_frames=2, idle_errors=counts["idle_errors"])
    return finish(case)


def l4_abort():
    rng = make_rng(701)
    case = Case("l4_abort", 701, 3700, 700,
                "Tracks reading four full regions time out. Seven slots later, once their "
                "engines have aborted, tracks of the same crossing read some of those regions, "
                "one with an overflow, and must be exact.")
    case.pileup = pileup(rng, 700, 0.01, start=LEAD_IN)
    heavy_regions = [2, 3, 10, 11]
    groups = []
    for group in range(6):
        j_bx = 250 + 60 * group
        quiet(case, heavy_regions, j_bx - 20, j_bx + 40)
        for region in heavy_regions:
            fill = 8 if region != 3 else (8 if group != 2 else 9)
            if region == 3:
                fill -= 1
            elif region == 11 and group % 2:
                fill = 1
            elif region == 11:
                fill = 7
            for n in range(fill):
                case.pileup.append((region, j_bx, 1 + 7 * n, 2 + 7 * n,
                                    int(rng.integers(0, 256)), int(rng.integers(1, 16))))

        members = []
        for uc, vc, own in ((190, 62, False), (220, 40, True), (190, 62, False), (220, 62, False)):
            kind = KINDS[int(rng.integers(0, 4))]
            track, _ = random_track(rng, 1.0)
            set_window(track, uc, vc)
            shape = track_hits(rng, track, beta_of(rng, "prompt")) if own else []
            track["id"] = len(case.tracks) & 0xFF
            members.append(case.add_track(track, shape, j_bx, tag=kind))
        groups.append(members)

    case.build()
    # The two heavy tracks go out back to back. The followers come seven slots
    # later, just after the heavy jobs' budget of 44 match cycles has run out,
    # so they meet the aborted engines and the stale returns, not a bank still
    # busy with a heavy read.
    for members in groups:
        first = case.first_slot_after(members[0]["j_bx"] + 45)
        ordered = [members[0], members[2], members[1], members[3]]
        for n, entry in enumerate(ordered):
            base = first if n == 0 else ordered[0]["slot"]
            entry["slot"] = entry["wanted"] = base + (0, 1, 7, 8)[n]
            place_by_slot(case, [entry])
        heavy = ordered[0]["slot"]
        slots = [entry["slot"] for entry in ordered]
        assert slots == [heavy, heavy + 1, heavy + 7, heavy + 8], slots
        allows = "".join(entry["outcome"]["allow"] for entry in ordered)
        assert allows == "TT--", allows
    check_counts(case, overflows=1)
    return finish(case)


def r3_corrupt_bx():
    rng = make_rng(801)
    first_crossing = 3900
    case = Case("r3_corrupt_bx", 801, first_crossing, 1400,
                "A hit of crossing 1004 has its crossing byte 0xEC received as 0xCC (D12.7 as "
                "D12.6). Tracks of crossings 1000 and 1004 must be flagged incomplete, a later "
                "track of crossing 972 must not see a false hit, and a track of crossing 1060 "
                "reads the lane complete again.")

    def j_of(bx):
        return (bx - first_crossing) % 4096

    case.pileup = pileup(rng, 1400, 0.01, start=LEAD_IN)
    quiet(case, [3], j_of(940), j_of(1080))
    for n, col in enumerate((5, 6, 7, 8, 20, 21, 22, 23, 40, 41)):
        case.pileup.append((3, j_of(990), col, 10, 100 + n, 9))

    special = {}
    for bx in (972, 1000, 1004, 1060):
        track, _ = random_track(rng, 1.0)
        set_window(track, 220, 30)
        track["id"] = len(case.tracks) & 0xFF
        special[bx] = case.add_track(track, track_hits(rng, track, 1.0), j_of(bx), tag=str(bx))
    for i in range(12):
        j_bx = 260 + 70 * i
        if abs(j_bx - j_of(990)) < 60:
            continue
        entry = new_track(case, rng, KINDS[i % len(KINDS)], j_bx)
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))

    case.build()
    lane, d, col, row = special[1004]["shape"][0][:4]
    k = find_hit_word(case, lane, 1004, col, row)
    assert d == 0 and case.words[lane][k + 1][1] >> 24 == 0xFD, "1004 must be the frame's last hit"
    case.faults.append((lane, k, 0, 0xCC))
    case.build()
    bad_end = case.word_end_bx(lane, k)

    for bx, entry in special.items():
        later = bad_end if bx == 972 else entry["j_bx"]
        entry["slot"] = entry["wanted"] = case.first_slot_after(int(later) + 30)
    place_by_slot(case, case.tracks)
    assert special[1000]["outcome"]["result"]["incomplete"]
    assert special[1004]["outcome"]["result"]["incomplete"]
    assert special[1004]["outcome"]["result"]["nwin"] == 0
    assert not special[972]["outcome"]["result"]["incomplete"]
    assert special[972]["outcome"]["result"]["nwin"] == 1

    # the lane is complete again once an idle has resynchronised it
    assert not special[1060]["outcome"]["result"]["incomplete"]
    check_counts(case, range_errors=1, bad_frames=1, idle_errors=case.board.counts()["idle_errors"])
    return finish(case)


def l1_dead_left():
    rng = make_rng(901)
    case = Case("l1_dead_left", 901, 3500, 900,
                "The left concentrator stops for 30 words (100 crossings) and returns. Tracks "
                "reading left regions in the dead period are flagged incomplete.",
                dead=[{"side": "left", "from_word": 120, "to_word": 150}])
    j_from = int(120 * tb.WORD_NS / tb.BX_NS)
    j_to = int(150 * tb.WORD_NS / tb.BX_NS)
    case.pileup = pileup(rng, 900, 0.02, start=LEAD_IN)
    left = list(range(8))
    quiet(case, left, j_from - 30, j_from + 2)
    quiet(case, left, j_to - 10, j_to + int(LOCK_WORDS[1] * tb.WORD_NS / tb.BX_NS) + 10)
    for i in range(36):
        j_bx = 230 + 14 * i
        entry = new_track(case, rng, KINDS[i % len(KINDS)], j_bx)
        if j_to - 5 <= j_bx < j_to + 65:
            set_window(entry["track"], int(rng.integers(20, 490)), int(rng.integers(72, 120)))
            entry["shape"] = track_hits(rng, entry["track"], 1.0)
        elif i % 3 == 0:
            set_window(entry["track"], int(rng.integers(20, 490)), int(rng.integers(8, 56)))
            entry["shape"] = track_hits(rng, entry["track"], 1.0)
        entry["shape"] = [hit for hit in entry["shape"]
                          if not (hit[0] < 8 and (j_from - 30 <= j_bx + hit[1] < j_from + 2
                                  or j_to - 10 <= j_bx + hit[1] < j_to + 70))]
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case, realigns=8)
    dead_reads = [entry for entry in case.tracks
                  if j_from <= entry["j_bx"] < j_to
                  and any(region < 8 for region, _, _, _ in entry["outcome"]["reads"])]
    assert dead_reads and all(entry["outcome"]["result"]["incomplete"] for entry in dead_reads)
    return finish(case)


def window_track(case, rng, j_bx, uc, vc, with_hits=False):
    """A prompt track whose window lies in one region, and its hits."""
    track, _ = random_track(rng, 1.0)
    set_window(track, uc, vc)
    track["id"] = len(case.tracks) & 0xFF
    hits = track_hits(rng, track, 1.0) if with_hits else []
    return case.add_track(track, hits, j_bx, tag="window"), hits


def l1_frame_after_bad():
    rng = make_rng(905)
    lane = 3
    case = Case("l1_frame_after_bad", 905, 3600, 800,
                "Lane 3 stalls 20 crossings behind the board, then sends a frame with a bad "
                "CRC and at once a good frame that ends 35 crossings past the receiver's "
                "completion point. The good frame's hits are written, and the crossings it "
                "completes past the bad frame's mark read clean.")
    case.pileup = pileup(rng, 800, 0.02, start=LEAD_IN)
    j_target = 420
    quiet(case, [lane], j_target - 80, 800)
    for i in range(14):
        j_bx = 230 + 36 * i
        if j_target - 100 <= j_bx <= j_target + 140:
            continue
        entry = new_track(case, rng, KINDS[i % len(KINDS)], j_bx)
        entry["shape"] = [hit for hit in entry["shape"] if hit[0] != lane]
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))
    case.build()

    # last idle before the stall, which leaves the lane complete through C
    words = case.words[lane]
    held = next(k for k in range(len(words)) if case.word_end_bx(lane, k) >= j_target - 20)
    assert all(words[k][0] == 0x8 and symbols(words[k][1])[0] == 0xBC
               for k in range(held, held + 24)), "lane must be idle around the frames"
    current = symbols(words[held][1])[1] << 8 | symbols(words[held][1])[2]
    here = math.floor(case.word_end_bx(lane, held))
    complete = (current - 1) % 4096
    j_complete = here + bx_diff(complete, case.bx(here))

    # readers of the good frame's hits and of C + 34 and C + 35
    reader, hits = window_track(case, rng, j_complete + 20, 220, 30, with_hits=True)
    assert all(hit[0] == lane and hit[1] == 0 for hit in hits), hits
    reader["tag"] = "frame hits"
    reader["shape"] = []
    after, _ = window_track(case, rng, j_complete + 34, 220, 30)
    after["tag"] = "past the mark"
    for entry in (reader, after):
        entry["slot"] = entry["wanted"] = case.first_slot_after(entry["j_bx"] + 60)

    # The front end holds its idle for six words, then sends the bad frame
    # and the good one back to back.
    bad = frame_words((complete + 1) % 4096, [((complete + 1) % 4096, 5, 50, 100, 9)],
                      (complete + 16) % 4096)
    bad[-1] = (bad[-1][0], bad[-1][1] ^ 0x01)
    good_hits = [((complete + 20) % 4096, col, row, toa, tot) for _, _, col, row, toa, tot in hits]
    good_hits.append(((complete + 22) % 4096, 50, 10, 60, 7))
    good = frame_words((complete + 20) % 4096, good_hits, (complete + 35) % 4096)
    start = held + 7
    for k in range(held + 1, start):
        case.replaced[(lane, k)] = idle_word(current)
    for n, word in enumerate(bad + good):
        case.replaced[(lane, start + n)] = word
    resumed = symbols(words[start + len(bad) + len(good)][1])
    assert bx_diff(resumed[1] << 8 | resumed[2], complete + 36) >= 0, "idles must not go back"

    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case, crc_errors=1, bad_frames=1)
    assert reader["outcome"]["result"]["nwin"] >= 1 and reader["outcome"]["result"]["incomplete"]
    assert not after["outcome"]["result"]["incomplete"]

    # frame counters of the lane
    counts = case.board.receivers[(case.board.variants[0], lane)].counts
    host_start(case)
    j = 620
    for address, value in ((0x0120 + lane, counts["bad_frames"]), (0x0170 + lane, counts["good_frames"])):
        case.host.append((j, f"read {address:04x}"))
        case.registers.append((address, value))
        j += REQUEST_CROSSINGS
    assert j + REQUEST_CROSSINGS <= case.crossings
    return finish(case)


def idle_current(case, lane, k):
    """Completion point that idle word k of a lane gives, as a case index."""
    parts = symbols(case.words[lane][k][1])
    assert case.words[lane][k][0] == 0x8 and parts[0] == 0xBC, (lane, k)
    here = math.floor(case.word_end_bx(lane, k))
    return here + bx_diff((parts[1] << 8 | parts[2]) - 1, case.bx(here))


def l1_long_loss():
    """The left clock stops, and lane 11 is masked through LINK_MASK, for a
    little more than a turn of the crossing count, so the distance from the
    old completion point to the new one is a short step modulo 4096. Tracks
    soon after the return read crossings whose bank entries were last
    written a turn earlier, with the same tag, by tracks of the same
    windows."""
    rng = make_rng(906)
    stop, back = 100, 1329
    j_stop = int(stop * tb.WORD_NS / tb.BX_NS)
    j_back = int(back * tb.WORD_NS / tb.BX_NS)
    lock = int(LOCK_WORDS[1] * tb.WORD_NS / tb.BX_NS)
    masked = 11
    j_mask, j_unmask = j_stop, j_stop + 4096 + 20
    crossings = j_back + 380
    case = Case("l1_long_loss", 906, 1000, crossings,
                "The left concentrator stops for 1,229 words (about 4,100 crossings), and "
                "lane 11 is masked through LINK_MASK for 4,116 crossings, a little more than "
                "a turn of the crossing count. Tracks soon after the return read crossings "
                "of the lost time, whose bank entries last held crossings exactly 4,096 "
                "earlier, and must find them incomplete and empty.",
                dead=[{"side": "left", "from_word": stop, "to_word": back}])
    host_start(case)
    case.host += [(j_mask, f"write 0100 {1 << masked:08x}"), (j_unmask, "write 0100 00000000")]
    left = list(range(8))
    case.pileup = pileup(rng, crossings, 0.02, start=LEAD_IN)
    quiet(case, left, j_stop - 30, j_back + lock + 10)
    quiet(case, [masked], j_mask - 30, j_unmask + REQUEST_LATENCY + 40)

    def lost(hit, j_bx):
        j = j_bx + hit[1]
        return (hit[0] < 8 and j_stop - 30 <= j < j_back + lock + 10
                or hit[0] == masked and j_mask - 30 <= j < j_unmask + REQUEST_LATENCY + 40)

    # tracks before the stop, on the right side while the left is dead, and
    # after the return
    starts = list(range(220, j_stop - 80, 20)) + list(range(j_stop + 200, j_back - 200, 400)) \
        + list(range(j_back + lock + 60, crossings - 160, 20))
    for i, j_bx in enumerate(starts):
        entry = new_track(case, rng, KINDS[i % len(KINDS)], j_bx)
        if j_stop - 80 <= j_bx < j_back + lock + 30:
            set_window(entry["track"], int(rng.integers(20, 490)), int(rng.integers(72, 120)))
            entry["shape"] = track_hits(rng, entry["track"], 1.0)
        entry["shape"] = [hit for hit in entry["shape"] if not lost(hit, j_bx)]
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))

    # Each early track has a twin one turn later with the same window and no
    # hits, arriving 112 crossings after its crossing.
    twins = []
    for n, before in enumerate((70, 62, 54, 46, 40)):
        for uc, vc, later in ((int(rng.integers(1, 7)) * 64 + 32, 30, 0),
                              (224 + int(rng.integers(-16, 17)), 96, 3)):
            early, hits = window_track(case, rng, j_stop - before + later, uc, vc, with_hits=True)
            early["tag"] = f"early {n}"
            early["slot"] = early["wanted"] = case.first_slot_after(early["j_bx"] + 40)
            twin, _ = window_track(case, rng, early["j_bx"] + 4096, uc, vc)
            twin["track"].update({key: early["track"][key]
                                  for key in ("u0", "v0", "curv", "alpha", "lambda")})
            twin["tag"] = f"twin {n}"
            twin["slot"] = twin["wanted"] = case.first_slot_after(twin["j_bx"] + 112)
            twins.append((early, twin))
    case.build()

    # The realignment must see a step of a few dozen crossings modulo 4096,
    # for either lock time of the model and the nominal delay of the mask.
    def last_idle(lane, k):
        while symbols(case.words[lane][k][1])[0] != 0xBC:
            k -= 1
        return idle_current(case, lane, k)

    for lane, waits in [(lane, LOCK_WORDS) for lane in left] + [(masked, (0,))]:
        if lane == masked:
            phase, ppm = case.side_phase(lane)
            first, again = (next(k for k in range(len(case.words[lane]))
                                 if word_start(k, phase, ppm) >= (j + MASK_DELAY) * tb.BX_NS)
                            for j in (j_mask, j_unmask))
        else:
            first, again = stop, back
        for wait in waits:
            step = idle_current(case, lane, again + wait) - last_idle(lane, first - 1)
            assert 4096 < step <= 4096 + 64, (lane, step)

    place_by_slot(case, [twin for _, twin in twins])
    place_by_slot(case, [entry for entry in case.tracks if not entry["tag"].startswith("twin")])
    check_counts(case, realigns=9)
    for early, twin in twins:
        assert early["outcome"]["result"]["nwin"] >= 1 and not early["outcome"]["result"]["incomplete"]
        result = twin["outcome"]["result"]
        assert result["incomplete"] and result["nwin"] == 0, twin["tag"]
        assert case.arrival(twin["slot"]) - twin["j_bx"] <= 116
    return finish(case)


def realign_case(name, seed, dead, description, joined=()):
    """Realignments of the left lanes within 256 crossings. After each
    realignment but the first, tracks read the good crossings between its gap
    and the one before. Those of the groups in joined lie where the bank joins
    a third range to the newer one and are flagged, the others must be clean."""
    rng = make_rng(seed)
    case = Case(name, seed, 3300, 900 + 120 * (len(dead) - 2), description,
                dead=[{"side": "left", "from_word": a, "to_word": b} for a, b in dead])
    spans = [(int(a * tb.WORD_NS / tb.BX_NS), int(b * tb.WORD_NS / tb.BX_NS)) for a, b in dead]
    lock = int(LOCK_WORDS[1] * tb.WORD_NS / tb.BX_NS)
    case.pileup = pileup(rng, case.crossings, 0.02, start=LEAD_IN)
    left = list(range(8))
    for j_from, j_to in spans:
        quiet(case, left, j_from - 30, j_to + lock + 10)
    groups = []
    for before, after in zip(spans, spans[1:]):
        edge = after[0] - 12
        groups.append((list(range(edge - 16, edge + 1, 4)), after[1] + lock + 4))
    regular = [230 + 13 * i for i in range(40)]
    starts = regular + [j for late, _ in groups for j in late]
    for i, j_bx in enumerate(starts):
        entry = new_track(case, rng, KINDS[i % len(KINDS)], j_bx)
        if i >= len(regular):
            group = (i - len(regular)) // len(groups[0][0])
            settled = groups[group][1]
            set_window(entry["track"], int(rng.integers(20, 490)), int(rng.integers(8, 56)))
            entry["shape"] = []
            entry["slot"] = entry["wanted"] = \
                case.first_slot_after(settled) + (i - len(regular)) % len(groups[0][0])
            entry["tag"] = f"between {group}"
            continue
        if any(j_to - 5 <= j_bx < j_to + lock + 12 for _, j_to in spans):
            set_window(entry["track"], int(rng.integers(20, 490)), int(rng.integers(72, 120)))
            entry["shape"] = track_hits(rng, entry["track"], 1.0)
        elif i % 3 == 0:
            set_window(entry["track"], int(rng.integers(20, 490)), int(rng.integers(8, 56)))
            entry["shape"] = track_hits(rng, entry["track"], 1.0)
        entry["shape"] = [hit for hit in entry["shape"]
                          if not (hit[0] < 8 and any(j_from - 30 <= j_bx + hit[1] < j_to + lock + 10
                                                     for j_from, j_to in spans))]
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 60)))
    case.build()
    reading_late = [entry for entry in case.tracks if entry["tag"].startswith("between")]
    place_by_slot(case, reading_late)
    place_by_slot(case, [entry for entry in case.tracks if entry not in reading_late])
    check_counts(case, realigns=8 * len(dead))
    dead_reads = [entry for entry in case.tracks
                  if any(j_from <= entry["j_bx"] < j_to for j_from, j_to in spans)
                  and any(region < 8 for region, _, _, _ in entry["outcome"]["reads"])]
    assert dead_reads and all(entry["outcome"]["result"]["incomplete"] for entry in dead_reads)
    for group, (late, settled) in enumerate(groups):
        reads = [entry for entry in case.tracks if entry["tag"] == f"between {group}"]
        assert len(reads) == len(late)
        assert all(case.arrival(entry["slot"]) >= settled for entry in reads)
        flags = [entry["outcome"]["result"]["incomplete"] for entry in reads]
        assert all(flags) if group in joined else not any(flags), (group, flags)
    return finish(case)


def l1_realign_twice():
    return realign_case(
        "l1_realign_twice", 902, [(120, 132), (170, 177)],
        "The left concentrator stops for 12 words and, 38 words later, for 7 words. "
        "Tracks reading left regions in the dead periods are flagged incomplete, and "
        "tracks that read the crossings between the two realignments after the second "
        "one find them clean.")


def l1_realign_thrice():
    return realign_case(
        "l1_realign_thrice", 903, [(120, 132), (170, 177), (207, 214)],
        "The left concentrator stops three times within 256 crossings. Tracks that read "
        "the crossings between the first two realignments after the second find them "
        "clean. The third realignment joins its gap to the second, so tracks that read "
        "the crossings between those two after the third find them incomplete.",
        joined=(1,))


def rate_run(crossings=6000):
    """Every hit lane at its line rate and a track in every slot. Each lane
    sends 16 hits in every 64 crossings, 1, 2, 4 or 8 in each of 16, 8, 4 or 2
    consecutive crossings in turn, so its front end sends a frame of 16 hits
    (18 words) and an idle word, the most hits the completion rules allow.
    Hits of one crossing lie three or more columns apart, so each is its own
    cluster and a crossing of eight fills its bank entry."""
    rng = make_rng(1201)
    # The first marker falls in the lead-in, so the accepts find the master
    # count set.
    case = Case("rate_run", 1201, 3950, crossings,
                "All sixteen hit lanes at their line rate with frames of 16 hits, up to eight "
                "clusters a crossing, a track in every slot of the track link (12 M/s), and "
                "accepts at 100 kHz read out by a host at line rate.",
                full=True)
    case.extend_frames = True
    for lane in range(16):
        for period, j in enumerate(range(LEAD_IN + 4 * lane, crossings - 100, 64)):
            per_crossing = (1, 2, 4, 8)[(period + lane) % 4]
            for n in range(16):
                col = 8 * (n % per_crossing) + int(rng.integers(0, 6))
                case.pileup.append((lane, j + n // per_crossing, col, int(rng.integers(0, 64)),
                                    int(rng.integers(0, 256)), int(rng.integers(1, 16))))
    # accepts at 100 kHz, one every 400 crossings, and a host that drains
    host_start(case)
    for j_x in range(LEAD_IN + 400, crossings - 700, 400):
        j_start = j_x + 100
        while not message_free(case, j_start):
            j_start += 1
        add_accept(case, j_x, j_start - j_x, tag="100 kHz")
    slot0 = case.first_slot_after(LEAD_IN + MAX_LATENCY)
    last = slot0
    while case.arrival(last + 1) + tb.PRIM_LATENCY + 20 < crossings:
        last += 1
    for slot in range(slot0, last + 1):
        j_bx = case.arrival(slot) - int(rng.integers(80, 116))
        track, _ = random_track(rng, beta_of(rng, KINDS[int(rng.integers(0, len(KINDS)))]))
        track["id"] = len(case.tracks) & 0xFF
        case.add_track(track, [], j_bx, slot, "rate")
    case.build()
    for entry in case.tracks:
        entry["outcome"] = case.evaluate(entry)
        while entry["outcome"]["problems"]:
            entry["j_bx"] -= 4
            assert case.arrival(entry["slot"]) - entry["j_bx"] <= MAX_LATENCY, entry["slot"]
            entry["outcome"] = case.evaluate(entry)
    check_counts(case)
    readout(case)
    return finish(case)


def track_realign_case(name, seed, first_crossing, before, gap, after, description,
                       track_phase_ns=20.833, full=False):
    """Tracks in every slot before the track link's clock stops for gap slots
    and from the moment it returns, so the lanes must deskew on track words."""
    rng = make_rng(seed)
    probe = Case(name, seed, first_crossing, 1, "", track_phase_ns=track_phase_ns)
    slot0 = probe.first_slot_after(LEAD_IN + MAX_LATENCY)
    dead_from = slot0 + before
    dead_to = dead_from + gap
    last = dead_to + after - 1
    crossings = probe.arrival(last) + tb.PRIM_LATENCY + 20
    case = Case(name, seed, first_crossing, crossings, description, track_phase_ns=track_phase_ns,
                dead=[{"side": "track", "from_word": dead_from, "to_word": dead_to}], full=full)
    case.pileup = pileup(rng, crossings, 0.01, start=LEAD_IN)
    for slot in list(range(slot0, dead_from)) + list(range(dead_to, last + 1)):
        j_bx = case.arrival(slot) - int(rng.integers(30, 90))
        new_track(case, rng, KINDS[int(rng.integers(0, len(KINDS)))], j_bx, slot)
    place_by_hits(case, case.tracks, rng)
    check_counts(case)
    for entry in case.tracks:
        if dead_from - 3 <= entry["slot"] < dead_to + TRACK_REALIGN_SLOTS:
            entry["outcome"]["allow"] = "L"
    return finish(case)


def t1_track_realign():
    gap = 30
    return track_realign_case(
        "t1_track_realign", 1101, 2600, 150, gap, 250,
        f"Tracks in every slot at 12 M/s. The track link's clock stops for {gap} slots "
        "and the link returns with a track in every slot, so its lanes realign and "
        "deskew without an idle slot. Tracks from the stop until "
        f"{TRACK_REALIGN_SLOTS} slots after the return may be lost, every later one "
        "must leave exactly 32 crossings after its arrival.")


def t1_realign_hunt():
    """The same stop at a slot phase where the divider restarts far from
    the word boundary, so the lanes hunt over most bit positions."""
    gap = 30
    return track_realign_case(
        "t1_realign_hunt", 1102, 2600, 101, gap, 110,
        f"Tracks in every slot at 12 M/s with the track link at 12.5 ns. The track clock "
        f"stops for {gap} slots and returns a whole number of slots later, so the slot ends "
        "keep their phase, but the divider restarts far from the word boundary. Tracks from "
        f"three slots before the stop until {TRACK_REALIGN_SLOTS} slots after the return "
        "may be lost, every later one must leave exactly 32 crossings after its arrival.",
        track_phase_ns=12.5)


# readout cases
REQUEST_CROSSINGS = 60
# the testbench host repeats a register request after 20 us
HOST_TIMEOUT_CROSSINGS = 800
READOUT_REGISTERS = (0x0019, 0x001A, 0x001B, 0x001C, 0x0500, 0x0605, 0x0606)
ACKED = 0x0604


def host_start(case, j=10):
    """ARP, then a read that gives the board the host's address for events."""
    case.host += [(j, "arp"), (j + 20, "read 0000")]
    return j + 20 + REQUEST_CROSSINGS


def host_write(case, j, address, value):
    case.host.append((j, f"write {address:04x} {value & 0xFFFFFFFF:08x}"))
    return j + REQUEST_CROSSINGS


def message_free(case, j):
    marker = j - case.bx(j)
    busy = [entry["j"] for entry in case.accepts] + [marker, marker + 4096]
    return all(abs(j - other) >= MESSAGE_NIBBLES for other in busy)


def add_accept(case, j_x, lag, check=True, tag="", bx=None):
    """An accept for crossing index j_x whose start nibble comes lag
    crossings later."""
    j = j_x + lag
    assert message_free(case, j), f"{case.name}: messages overlap at {j}"
    accept = {"j": j, "bx": case.bx(j_x) if bx is None else bx, "check": check, "tag": tag}
    case.accepts.append(accept)
    case.accepts.sort(key=lambda item: item["j"])
    return accept


def readout_case(name, seed, first_crossing, crossings, description, occupancy, until, **options):
    """A case with pile-up from LEAD_IN to until, after ARP and a first read."""
    rng = make_rng(seed)
    case = Case(name, seed, first_crossing, crossings, description, **options)
    host_start(case)
    case.pileup = pileup(rng, until, occupancy, start=LEAD_IN)
    return case, rng


def spread_tracks(case, rng, count, start, step):
    for i in range(count):
        entry = new_track(case, rng, KINDS[i % len(KINDS)], start + step * i)
        entry["slot"] = entry["wanted"] = case.first_slot_after(entry["j_bx"] + int(rng.integers(30, 90)))


def place_and_read(case, **options):
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    readout(case, **options)
    return finish(case)


def window_tracks(case, rng, j_x, h, count, latency=(30, 90)):
    entries = []
    for _ in range(count):
        j_bx = j_x + int(rng.integers(-h, h + 1))
        entry = new_track(case, rng, KINDS[int(rng.integers(0, len(KINDS)))], j_bx, tag="window")
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(*latency)))
        entries.append(entry)
    return entries


def readout(case, rules=None, ring_log2=19, resets=(), reads=READOUT_REGISTERS, extra=(),
            settle=0, cuts=()):
    """Records, ring and host of a case whose tracks are placed. The final
    register reads go after the host has received the last record. cuts:
    for each match reset, the span in which it may start, so that the
    records it may lose are marked."""
    rules = rules or Rules()
    verdicts, records, counts = build_records(case, case.accepts, rules, resets)
    if cuts:
        records = lost_at_resets(case, rules, resets, cuts, records)
        reads = [address for address in reads if not 0x0600 <= address <= ACKED]
    ring = ring_outcome(records, ring_log2, case.host)
    case.records = records

    # match-domain counters start again at a match reset
    since_reset = records[len(records) - counts["ACCEPTS"]:]
    values = dict(extra)
    values.update({0x0019: counts["ACCEPTS"], 0x001A: counts["ACCEPTS_BAD_CHECK"],
                   0x001B: counts["ACCEPTS_LATE"], 0x001C: counts["ACCEPTS_DUPLICATE"],
                   0x0500: counts["ACCEPTS"],
                   0x0501: sum(item["record"][0] >> 21 & 1 for item in since_reset),
                   0x0605: ring["counts"]["HEADER_ONLY"], 0x0606: ring["counts"]["EVENTS_DROPPED"]})
    for address in range(0x0600, 0x0605):
        values[address] = ring["write"]

    # counters once the last record is in the ring, the acknowledged pointer
    # once the host has it
    j = max([j for j, _ in case.host] + [item["ready"] + 40 for item in records])
    drained = max(int(ring["last_received_ns"] / tb.BX_NS) + 100, settle)
    for address in list(reads) + ([] if cuts else [ACKED]):
        j = max(j, drained) if address == ACKED else j
        case.host.append((j, f"read {address:04x}"))
        case.registers.append((address, values[address]))
        j += REQUEST_CROSSINGS

    # The last reply may wait behind the longest datagram, and every frame
    # the network loses may be a request or a reply that the host repeats
    # only after its timeout.
    last = max(j - REQUEST_CROSSINGS, math.ceil(ring["last_received_ns"] / tb.BX_NS))
    longest = max([len(item["written"]) for item in records if item["written"]] + [0])
    lost = sum(int(action.split()[1]) for _, action in case.host
               if action.split()[0] in ("drop_to_host", "corrupt_to_host", "drop_to_board",
                                        "corrupt_to_board"))
    needed = (last + math.ceil(wire_ns(longest) / tb.BX_NS) + 2 * REQUEST_CROSSINGS
              + lost * HOST_TIMEOUT_CROSSINGS)
    assert needed <= case.crossings, f"{case.name}: run too short for the reads, needs {needed}"
    return verdicts


# records committed this long before a match reset are in the ring by then
RECORD_TAKEN = 40


def lost_at_resets(case, rules, resets, cuts, records):
    """Records when each match reset starts as late as it may, with those
    that may still be in the record buffer at its earliest start marked as
    ones the reset may lose. The ones it must keep are the same as when the
    reset starts as early as it may (records)."""
    merged = []
    since = -math.inf
    for index, (earliest, latest) in enumerate(cuts):
        late = list(resets)
        late[index] = (latest + 1, resets[index][1])
        accepts = [{key: accept[key] for key in ("j", "bx", "check", "tag")} for accept in case.accepts]
        segment = [item for item in build_records(case, accepts, rules, late)[1]
                   if since < item["j"] <= latest]
        for item in segment:
            item["optional"] = item["ready"] >= earliest - RECORD_TAKEN
        kept = [item["record"] for item in records if since < item["j"] < earliest]
        assert kept == [item["record"] for item in segment[:len(kept)]]
        merged += segment
        since = resets[index][1]
    return merged + [item for item in records if item["j"] > since]


def report_readout(case):
    if case.records is None:
        return ""
    written = [item for item in case.records if item["written"]]
    lengths = [len(item["written"]) for item in written]
    kinds = [item["ring"] for item in case.records]
    return (f", {len(case.accepts)} accepts, {len(case.records)} records "
            f"({kinds.count('header')} header only, {kinds.count('drop')} dropped), "
            f"{sum(lengths) / max(len(lengths), 1):.1f} words a record")


def r_accepts():
    case, rng = readout_case(
        "r_accepts", 1101, 3950, 2450,
        "Five accepts at lags from 20 to 240 with tracks in their windows, and one "
        "whose window has three full crossings in every region, so its record is cut at "
        "360 words; the host acknowledges every record.",
        0.02, 1000)
    spread_tracks(case, rng, 12, 220, 60)
    for n, (j_x, lag) in enumerate(((300, 20), (360, 240), (420, 130), (480, 75), (540, 200))):
        window_tracks(case, rng, j_x, 2, 1 + n % 3)
        add_accept(case, j_x, lag, tag=f"lag {lag}")

    # Three full crossings in every region make a record too long. The
    # lanes need about 100 crossings to catch up, so no track is near.
    j_full = 700
    case.tracks = [entry for entry in case.tracks if not j_full - 20 <= entry["j_bx"] <= j_full + 170]
    quiet(case, range(16), j_full - 1, j_full + 2)
    for region in range(16):
        for j in range(j_full - 1, j_full + 2):
            full_crossing(case, rng, region, j)
    add_accept(case, j_full, 60, tag="too long")
    place_and_read(case)
    cut = [item for item in case.records if item["tag"] == "too long"]
    assert cut[0]["record"][0] >> 16 & 0xFF == 0x11, "the last accept's record must be cut"
    return case


def r_o3_bad_check():
    case, rng = readout_case(
        "r_o3_bad_check", 1201, 3960, 1500,
        "An accept with a wrong check field, one at lag 241 (late), two duplicates "
        "and normal accepts around them; only validated accepts get records and event "
        "numbers.",
        0.02, 1000)
    plan = ((300, 30, True, "normal"), (320, 60, False, "bad check"), (320, 90, True, "after bad check"),
            (340, 241, False, "bad check and late"), (360, 241, True, "late"),
            (300, 200, True, "duplicate"), (380, 240, True, "lag 240"),
            (380, 250, True, "late repeat"), (320, 236, True, "duplicate at lag 236"))
    for j_x, lag, check, tag in plan:
        if not any(abs(entry["j_bx"] - j_x) <= 2 for entry in case.tracks):
            window_tracks(case, rng, j_x, 2, 2)
        add_accept(case, j_x, lag, check, tag)
    place_and_read(case)
    verdicts = [accept["verdict"] for accept in case.accepts]
    assert verdicts == ["ok", "bad_check", "ok", "duplicate", "duplicate", "bad_check", "late", "ok",
                        "late"], verdicts
    return case


def r_o4_early():
    case, rng = readout_case(
        "r_o4_early", 1301, 3970, 1300,
        "Accepts one to three crossings after their crossing, before the hits of the "
        "window are complete and with tracks of the window arriving up to 120 crossings "
        "later; each record waits for them.",
        0.04, 900)
    for n, j_x in enumerate((300, 330, 420)):
        for k, latency in enumerate(((100, 110), (111, 119), (60, 80))):
            entry = new_track(case, rng, KINDS[(n + k) % len(KINDS)], j_x - 2 + 2 * k, tag="late")
            entry["slot"] = entry["wanted"] = case.first_slot_after(entry["j_bx"] + int(rng.integers(*latency)))
        add_accept(case, j_x, 1 + n, tag=f"lag {1 + n}")
    return place_and_read(case)


def r_o5_wrap():
    case, rng = readout_case(
        "r_o5_wrap", 1401, 3800, 1300,
        "Accepts at exactly 240 crossings across the wrap of the crossing count, with "
        "windows that span it, a duplicate across the wrap and a late accept at 241.",
        0.03, 900)

    def j_of(bx):
        return (bx - case.first_crossing) % 4096

    for bx, lag in ((4090, 240), (4095, 240), (4, 200), (9, 240), (4, 240), (14, 241), (4085, 240)):
        j_x = j_of(bx)
        if not any(abs(entry["j_bx"] - j_x) <= 2 for entry in case.tracks):
            window_tracks(case, rng, j_x, 2, 2)
        add_accept(case, j_x, lag, tag=f"crossing {bx} lag {lag}")
    return place_and_read(case)


# A reset starts 1,024 aux cycles after the RESET_REQUEST write reaches the
# board and lasts 1,024 aux cycles; the write arrives within REQUEST_LATENCY.
RESET_DELAY = 1639
RESET_LENGTH = 1639
REQUEST_LATENCY = 120
DOMAINS = ("match", "out", "sram", "hitl", "hitr", "trk", "eth", "eth_rx", "aux")


def dense_pileup(rng, lanes, j_from, j_to, occupancy):
    return [hit for hit in pileup(rng, j_to, occupancy, start=j_from) if hit[0] in lanes]


def r_stall():
    rng = make_rng(1501)
    case = Case("r_stall", 1501, 4000, 8850,
                "RING_SIZE 10 (1,024 words) and half-width 7. The host stops acknowledging, "
                "five records of about 200 words fill the ring, so later "
                "records are reduced to their header or dropped. The host resumes, the ring "
                "drains, and two later records are written in full.")
    j = host_start(case)
    j = host_write(case, j, 0x0609, 10)
    j = host_write(case, j, 0x0018, Rules(240, 7).register())
    case.host.append((j, "reset sram"))
    ready = ResetPlan().add("sram", j)["end_max"] + 50

    j0 = ready + 250
    case.host.append((j0 - 150, "ack_stop"))
    case.pileup = pileup(rng, j0 - 8, 0.01, start=LEAD_IN)
    case.pileup += dense_pileup(rng, range(16), j0 - 8, j0 + 20, 0.5)
    case.pileup += pileup(rng, case.crossings - 400, 0.01, start=j0 + 20)
    spread_tracks(case, rng, 10, 220, 300)
    case.build()
    place_by_slot(case, case.tracks)

    # accepts every twelve crossings until the ring drops two events
    for i in range(40):
        j_start = j0 + 90 + 12 * i
        while not message_free(case, j_start):
            j_start += 1
        j_x = j0 + i if i < 12 else j_start - 100
        add_accept(case, j_x, j_start - j_x, tag=f"stall {i}")
        records = build_records(case, case.accepts, Rules(240, 7))[1]
        kinds = [item["ring"] for item in records] if ring_outcome(records, 10, case.host) else []
        if kinds.count("drop") >= 2:
            break

    # The assembly lags the accepts, so the host resumes after the last
    # stalled record is in the ring.
    j_resume = max(item["ready"] for item in records) + 200
    case.host.append((j_resume, "ack_resume"))
    for i, j_x in enumerate((j_resume + 1500, j_resume + 1560)):
        window_tracks(case, rng, j_x, 2, 1)
        add_accept(case, j_x, 60, tag=f"after drain {i}")
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    readout(case, Rules(240, 7), ring_log2=10)
    kinds = [item["ring"] for item in case.records]
    assert "header" in kinds and "drop" in kinds and kinds[-2:] == ["full", "full"], kinds
    return finish(case)


def full_crossing(case, rng, region, j):
    """Eight clusters of one hit each in one region and crossing."""
    for n in range(tb.BANK_SLOTS):
        case.pileup.append((region, j, 1 + 7 * n, 2 + 7 * n, int(rng.integers(0, 256)),
                            int(rng.integers(1, 16))))


def r_l2_burst():
    case, rng = readout_case(
        "r_l2_burst", 1601, 3900, 1800,
        "An accept at lag 240 whose window is full (eight clusters) in regions 2 and 10, "
        "so its last crossings arrive late and the record is flagged reused; then six "
        "accepts at lag 240, two in every 25 crossings. Two tracks reading the full "
        "regions time out, the others finish.",
        0.02, 1000)
    j_full = 300
    heavy_regions = [2, 3, 10, 11]
    quiet(case, heavy_regions, j_full - 20, j_full + 40)
    for region in (2, 10):
        for j in range(j_full - 2, j_full + 3):
            full_crossing(case, rng, region, j)
    for n in range(2):
        track, _ = random_track(rng, 1.0)
        set_window(track, 190, 62)
        track["id"] = len(case.tracks) & 0xFF
        case.add_track(track, [], j_full - 2, tag="heavy")
    add_accept(case, j_full, 240, tag="full window at lag 240")

    j_burst = 560
    for offset in (0, 5, 25, 30, 50, 55):
        window_tracks(case, rng, j_burst + offset, 2, 1, latency=(30, 60))
        add_accept(case, j_burst + offset, 240, tag=f"burst +{offset}")
    case.build()
    heavy = [entry for entry in case.tracks if entry["tag"] == "heavy"]
    for entry in heavy:
        entry["track"]["bx"] = case.bx(entry["j_bx"])
        settled = case.board.settled(entry["track"], entry["j_bx"])
        earliest = math.floor((settled + MARGIN_NS) / tb.BX_NS) - tb.READ_EARLY + 1
        entry["slot"] = entry["wanted"] = case.first_slot_after(earliest)
    place_by_slot(case, case.tracks)
    light = [entry for entry in case.tracks if entry["tag"] != "heavy"]
    assert all(entry["outcome"]["beats"] >= 30 for entry in heavy)
    assert all(entry["outcome"]["beats"] <= 14 for entry in light)
    for entry in light:
        for other in heavy:
            assert abs(entry["slot"] - other["slot"]) > 12, "a light track meets the heavy reads"
    check_counts(case)
    readout(case, reads=READOUT_REGISTERS + (0x0501, 0x0403, 0x030B),
            extra={0x0403: len(heavy), 0x030B: len(heavy)})
    assert case.records[0]["record"][0] >> 21 & 1, "the full window must lose a crossing"
    return finish(case)


def r_errors():
    rng = make_rng(1701)
    case = Case("r_errors", 1701, 3950, 8600,
                "Lost and corrupted Ethernet frames in both directions around event datagrams, "
                "acknowledgements and register requests, with a retransmit timeout of 20 us, "
                "and a TABLE_DATA write repeated with its sequence number, which must not be "
                "executed twice. Every record reaches the host once and in order.")
    j = host_start(case)
    j = host_write(case, j, 0x0608, 20)
    j = host_write(case, j, 0x0310, 0)
    j = host_write(case, j, 0x0311, 5)
    j = host_write(case, j, 0x0312, tb.walk(5))
    case.host.append((j, "repeat_request"))
    case.pileup = pileup(rng, 1500, 0.02, start=LEAD_IN)
    spread_tracks(case, rng, 10, 230, 100)
    faults = ("drop_to_host 1", "corrupt_to_host 1", "drop_to_board 1", "corrupt_to_board 1",
              "drop_to_host 2", "corrupt_to_board 2")
    for n, fault in enumerate(faults):
        j_x = 320 + 110 * n
        window_tracks(case, rng, j_x, 2, 1)
        add_accept(case, j_x, 150, tag=fault)
        case.host.append((j_x + 2 + 155, fault))
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    case.host.sort(key=lambda item: item[0])
    # a lost event datagram is sent again after the retransmit timeout
    settle = max(j for j, action in case.host if action.startswith(("drop", "corrupt"))) + 20 * 40 + 200
    readout(case, reads=READOUT_REGISTERS + (0x0311,), extra={0x0311: 6}, settle=settle)
    total = sum(len(item["written"]) for item in case.records)
    assert total < 1 << 19, "the ring must never fill"
    return finish(case)


def r_drift():
    case, rng = readout_case(
        "r_drift", 1801, 3950, 2300,
        "The PHY's clock, and with it the Ethernet and aux clocks, runs 100 ppm fast "
        "against the crossing clock while the hit lanes drift by +80 and -90 ppm; "
        "accepts every 100 crossings with the host acknowledging each record.",
        0.03, 1500, drift_ppm={"left": 80, "right": -90, "track": 0, "eth": 100})
    for i in range(12):
        j_x = 260 + 100 * i
        window_tracks(case, rng, j_x, 2, 1 + i % 2)
        add_accept(case, j_x, 20 + 20 * (i % 12), tag=f"lag {20 + 20 * (i % 12)}")
    return place_and_read(case)


TABLE_SETTINGS = {
    0: (12, [16, 10]),
    1: ((3 << 12) | (10 << 6) | 20, [9, 12]),
    2: (0, [8, 9]),
    3: (0, [1, 0]),
    4: (0, [170, 171]),
    5: (0, [1030, 1220]),
    6: (0, [3, 4]),
}
CONSTANT_SETTINGS = {0x0300: 30, 0x0301: 7, 0x0302: 2, 0x0303: 100, 0x0304: 200, 0x0305: 2,
                     0x0306: 1000, 0x0307: 1500}


def r_tables():
    saved = tb.snapshot()
    try:
        return tables_case()
    finally:
        tb.restore(saved)


def tables_case():
    rng = make_rng(1901)
    case = Case("r_tables", 1901, 1800, 4050,
                "Every extrapolator and engine constant, two entries of every table and the "
                "accept half-width are set to other values over the register bus before any "
                "hit or track; the primitives and records follow those settings.")
    j = host_start(case)
    for address, value in CONSTANT_SETTINGS.items():
        j = host_write(case, j, address, value)
        tb.write_constant(address, value)
    for select, (start, values) in TABLE_SETTINGS.items():
        j = host_write(case, j, 0x0310, select)
        j = host_write(case, j, 0x0311, start)
        for n, value in enumerate(values):
            j = host_write(case, j, 0x0312, value)
            tb.write_table(select, start + n, value)
    rules = Rules(240, 3)
    j = host_write(case, j, 0x0018, rules.register())

    start = j + 100
    case.pileup = pileup(rng, start + 900, 0.02, start=start)
    for i in range(16):
        entry = new_track(case, rng, KINDS[i % len(KINDS)], start + 30 + 50 * i)
        entry["slot"] = entry["wanted"] = case.first_slot_after(entry["j_bx"] + int(rng.integers(30, 90)))
    for n in range(5):
        j_x = start + 60 + 140 * n
        if n < 2:
            case.pileup.append((3, j_x, 10, 20 + n, 100, 12))
        window_tracks(case, rng, j_x, 3, 2)
        add_accept(case, j_x, 40 + 40 * n, tag=f"lag {40 + 40 * n}")

    # a second cluster two rows away, so that tracks reach VOTE_MIN of 2
    for entry in case.tracks:
        entry["shape"] += [(lane, d, col, row + 2 if row < 62 else row - 2, toa, tot)
                           for lane, d, col, row, toa, tot in entry["shape"]]
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    readout(case, rules, reads=READOUT_REGISTERS + (0x0300, 0x0311),
            extra={0x0300: CONSTANT_SETTINGS[0x0300], 0x0311: 2})
    return finish(case)


# register read in the first cycles after each domain's reset
RESET_ACCESS = {"match": 0x0019, "out": 0x0402, "sram": 0x0605, "hitl": 0x0110, "hitr": 0x0118,
                "trk": 0x0203, "eth": 0x0700, "eth_rx": 0x0000}


class ResetPlan:
    """Reset windows of a case, with the traffic each one allows. A window
    runs from its earliest start to its latest end, and the margins cover
    what a reset's edges may catch."""

    def __init__(self):
        self.windows = []

    def add(self, domain, j_request):
        start = j_request + RESET_DELAY - 1
        self.windows.append({"domain": domain, "start_min": start,
                             "start_max": start + REQUEST_LATENCY + 1,
                             "end_min": start + RESET_LENGTH - 1,
                             "end_max": start + REQUEST_LATENCY + RESET_LENGTH + 2})
        return self.windows[-1]

    def track(self, case, entry):
        """None if the track is not allowed, "T" if it must time out, "" if
        it is unaffected."""
        arrival = case.arrival(entry["slot"])
        read = [(region, entry["j_bx"] + d) for region, d in read_list(entry["track"])]
        verdict = ""
        for w in self.windows:
            low, high = w["start_min"], w["end_max"]
            if w["domain"] == "match":
                if w["start_max"] <= arrival <= w["end_min"] - 5:
                    verdict = "T"
                elif low - 30 <= arrival <= high + 30 or (arrival > high and entry["j_bx"] < high + 30):
                    return None
            elif w["domain"] == "out" and low - 40 <= arrival <= high + 60:
                return None
            elif w["domain"] == "trk" and low - 10 <= arrival <= high + 60:
                return None
            elif w["domain"] in ("hitl", "hitr"):
                side = range(8) if w["domain"] == "hitl" else range(8, 16)
                if any(region in side and low - 40 <= j <= high + 60 for region, j in read):
                    return None
        return verdict

    def accept(self, j_start, j_x, h, inside=False):
        ready = max(j_start + MESSAGE_NIBBLES, j_x + h + TRACKS_DONE)
        for w in self.windows:
            low, high = w["start_min"], w["end_max"]
            if w["domain"] == "match":
                if w["start_max"] <= j_start and j_start + MESSAGE_NIBBLES <= w["end_min"] - 5:
                    return inside
                if j_start + MESSAGE_NIBBLES >= low - 10 and j_start <= high + 10:
                    return False
                if ready >= low - 30 and j_start < low:
                    return False
                if j_start > high and j_x - h < high + 40:
                    return False
            elif w["domain"] == "sram" and low - 40 <= ready <= high + 10:
                return False
            elif w["domain"] in ("hitl", "hitr") and j_x + h >= low - 40 and j_x - h <= high + 60:
                return False
            elif w["domain"] in ("hitl", "hitr") and j_start + 6 >= low - 40 and j_start <= high + 60:
                return False
        return not inside

    def resets(self, domain):
        return [(w["start_min"], w["end_max"]) for w in self.windows if w["domain"] == domain]


def r_resets():
    rng = make_rng(2001)
    case = Case("r_resets", 2001, 3950, 19350,
                "RESET_REQUEST resets match, out, sram, hitl, hitr, trk, eth and eth_rx one at a "
                "time while hits, tracks and accepts go on, with a register read just after each "
                "reset ends. Tracks arriving during the match reset get timed-out primitives and "
                "an accept during it is missed; traffic that a reset's uncertain edges could "
                "catch is left out.")
    host_start(case)
    plan = ResetPlan()
    j_request = 400
    for domain in DOMAINS[:8]:
        if domain == "eth_rx":
            j_request = plan.windows[-1]["end_max"] + 100
        case.host.append((j_request, f"reset {domain}"))
        window = plan.add(domain, j_request)
        case.host.append((j_request + RESET_DELAY + RESET_LENGTH + 60,
                          f"read {RESET_ACCESS[domain]:04x}"))
        j_request += 1850
    last = plan.windows[-1]["end_max"]
    case.pileup = pileup(rng, last + 300, 0.02, start=LEAD_IN)

    # tracks every 30 crossings where the resets allow them
    for j_bx in range(LEAD_IN + 20, last + 200, 30):
        entry = new_track(case, rng, KINDS[len(case.tracks) % len(KINDS)], j_bx)
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 90)))
        if plan.track(case, entry) is None:
            case.tracks.pop()
    match = plan.windows[0]
    for j_x in range(LEAD_IN + 100, last + 100, 230):
        j_start = j_x + int(rng.integers(20, 200))
        if plan.accept(j_start, j_x, 2) and message_free(case, j_start):
            window_tracks(case, rng, j_x, 2, 1)
            if all(plan.track(case, entry) is not None for entry in case.tracks[-1:]):
                add_accept(case, j_x, j_start - j_x, tag="between resets")
            else:
                case.tracks.pop()
    j_inside = match["start_max"] + 200
    assert plan.accept(j_inside, j_inside - 100, 2, inside=True)
    add_accept(case, j_inside - 100, 100, tag="during the match reset")

    for entry in case.tracks:
        entry["track"]["id"] = case.tracks.index(entry) & 0xFF
    case.build()
    place_by_slot(case, case.tracks)
    moved = [entry for entry in case.tracks if plan.track(case, entry) is None]
    assert not moved, f"{len(moved)} tracks moved into a reset"
    for entry in case.tracks:
        if plan.track(case, entry) == "T":
            result = dict(entry["outcome"]["result"], hs=0, votes=0, tmin=0, slow=0, timed_out=1,
                          incomplete=0, overflow=0, nwin=0)
            entry["outcome"] = dict(entry["outcome"], result=result, frame=prim_frame(result),
                                    allow="-")
    check_counts(case)
    out = plan.windows[1]
    primitives = sum(case.arrival(entry["slot"]) > out["end_max"] for entry in case.tracks)
    readout(case, resets=plan.resets("match"), reads=READOUT_REGISTERS + (0x0402,),
            extra={0x0402: primitives})
    missed = [accept for accept in case.accepts if accept["verdict"] == "missed"]
    assert len(missed) == 1 and sum(plan.track(case, e) == "T" for e in case.tracks) >= 10
    return finish(case)


# the transmit buffer's count of committed datagrams wraps at 32
DATAGRAM_COUNT_WRAP = 32
# a delivery check allows a microsecond past the model's latest delivery
DELIVERY_MARGIN = 40


def r_slot_wrap():
    count = DATAGRAM_COUNT_WRAP + 2
    step = 300
    case, rng = readout_case(
        "r_slot_wrap", 2301, 3950, 11000,
        f"{count} accepts, each record delivered before the next accept comes, so the "
        "transmit buffer commits one datagram at a time past the wrap of its datagram count. "
        "RETRANSMIT_TIMEOUT is 20 ms, so no copy after a rewind can stand in for a late "
        "datagram, and the host checks that each record arrives within a microsecond of "
        "the model's latest delivery.",
        0.02, 300 + step * count)
    j = host_write(case, max(j for j, _ in case.host) + REQUEST_CROSSINGS, 0x0608, 20000)
    for n in range(count):
        j_x = j + 100 + step * n
        window_tracks(case, rng, j_x, 2, 1)
        add_accept(case, j_x, 100, tag=f"record {n}")
    place_and_read(case)

    ring = ring_outcome(case.records, 19, case.host)
    for n, delivered_ns in enumerate(ring["delivered_ns"]):
        deadline = math.ceil(delivered_ns / tb.BX_NS) + DELIVERY_MARGIN
        if n + 1 < count:
            assert deadline < case.records[n + 1]["ready"], "a record must leave before the next one"
        case.host.append((deadline, f"delivered {n + 1}"))
    return case


# Each reset request moves by its phase against its burst of accepts, so
# that every reset finds the SRAM writer inside a record. A writer that keeps
# its record state through a match reset cuts a record at phases -4 to 2,
# 8 to 14 and 4 to 14 of the three resets, each alone.
RESET_PHASES = (-1, 11, 9)
PHASE_RANGE = (-4, 14)
BURST_STEP = 15
BURST_LAG = 230


def r_reset_mid_record():
    rules = Rules(240, 7)
    h = rules.half_width
    case = Case("r_reset_mid_record", 2401, 3950, 12400,
                "Half-width 7 and accepts at lag 230 every 15 crossings, so that the builder "
                "assembles records and the SRAM writer takes them back to back, while a match "
                "reset starts; three such resets at three phases of the record stream. Records "
                "committed before a reset's earliest start must arrive, later ones may be lost "
                "but only whole, and records after each reset are numbered from zero again and "
                "arrive in a ring that is still framed.")
    j_request = host_write(case, host_start(case), 0x0018, rules.register()) + 300
    plan = ResetPlan()
    edges = ResetPlan()
    bursts = []
    ends = []
    for phase in RESET_PHASES:
        earliest = j_request + RESET_DELAY - 1
        latest = earliest + REQUEST_LATENCY + 1
        bursts.append(list(range(earliest - 40, latest + 11, BURST_STEP)))
        case.host.append((j_request + phase, "reset match"))
        plan.add("match", j_request + phase)
        for extreme in PHASE_RANGE:
            edges.add("match", j_request + extreme)
        ends.append(latest + RESET_LENGTH + 2)
        j_request = latest + RESET_LENGTH + 102

    rng = make_rng(2401)
    spans = [(burst[0] - BURST_LAG - h, burst[-1] - BURST_LAG + h) for burst in bursts]
    case.pileup = pileup(rng, case.crossings - 200, 0.02, start=LEAD_IN)
    for j_from, j_to in spans:
        case.pileup += dense_pileup(rng, range(16), j_from, j_to + 1, 0.04)

    for j_bx in range(LEAD_IN + 20, case.crossings - 300, 40):
        entry = new_track(case, rng, KINDS[len(case.tracks) % len(KINDS)], j_bx)
        entry["slot"] = entry["wanted"] = case.first_slot_after(j_bx + int(rng.integers(30, 90)))
        if any(j_from - 10 <= j_bx <= j_to + 10 for j_from, j_to in spans) or edges.track(case, entry) != "":
            case.tracks.pop()

    def quiet_accept(j_x, tag):
        window_tracks(case, rng, j_x, h, 1)
        add_accept(case, j_x, 100, tag=tag)

    for n in range(3):
        quiet_accept(600 + 200 * n, "before the resets")
    for burst, end in zip(bursts, ends):
        for j_start in burst:
            while not message_free(case, j_start):
                j_start += 1
            add_accept(case, j_start - BURST_LAG, BURST_LAG, tag="burst")
        for n in range(2):
            j_x = end + 100 + 200 * n
            assert plan.accept(j_x + 100, j_x, h)
            quiet_accept(j_x, "after a reset")

    for entry in case.tracks:
        entry["track"]["id"] = case.tracks.index(entry) & 0xFF
    case.build()
    place_by_slot(case, case.tracks)
    assert all(plan.track(case, entry) == "" for entry in case.tracks)
    check_counts(case)
    readout(case, rules, resets=plan.resets("match"),
            cuts=[(window["start_min"], window["start_max"]) for window in plan.windows])
    return finish(case)
# register requests and their replies
STATUS_DONE, STATUS_NONE, STATUS_IN_RESET = 0, 1, 2
VERSION, LINK_STATUS, ACCEPT_RULES, LANE_CODE_ERRORS = 0x0000, 0x0101, 0x0018, 0x0110
REQUEST_ACTIONS = ("read", "write", "drain", "reset")


def request(case, j, action, statuses=None, data=None):
    """A host request, with the reply it must get where statuses are given.
    Requests are numbered from 1 in script order, as the host sends them."""
    case.host.append((j, action))
    seq = sum(entry.split()[0] in REQUEST_ACTIONS for _, entry in case.host)
    if statuses is not None:
        case.replies.append((seq, statuses, int(action.split()[1], 16), data))
    return seq


def quiet_case(name, seed, crossings, description):
    """Idle links with a few tracks early in the run, ahead of the host's
    requests."""
    rng = make_rng(seed)
    case = Case(name, seed, 3950, crossings, description)
    host_start(case)
    spread_tracks(case, rng, 4, LEAD_IN + 20, 40)
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    return case


def r_write_out_of_range():
    case = quiet_case(
        "r_write_out_of_range", 2101, 560,
        "Writes of 0xABCD to 0x00010000, 0x12345678 and 0xFFFFFFFF get status 1 with data 0, "
        "and a write of ACCEPT_RULES with its reset value gets status 0 with the value written.")
    j = 100
    for address in (0x00010000, 0x12345678, 0xFFFFFFFF):
        request(case, j, f"write {address:08x} 0000abcd", (STATUS_NONE,), 0)
        j += REQUEST_CROSSINGS
    request(case, j, f"write {ACCEPT_RULES:04x} {Rules().register():08x}", (STATUS_DONE,),
            Rules().register())
    finish(case)
    assert j + 2 * REQUEST_CROSSINGS <= case.crossings
    return case


# Stop points of the left forwarded clock after a request frame's end (ns),
# across the left domain's part of a LANE_CODE_ERRORS read, in steps shorter
# than a link cycle
CLOCK_STOP_NS = tuple(range(200, 321, 6))
# Crossings from the stopping read to the clock's return, and from there to
# the next stop point (loss, start sequence and word lock). The clock stays
# away until the deadline of the read after the stopping one has passed.
REPLY_DEADLINE_US = 5
CLOCK_STOPPED = 400
CLOCK_REALIGN = 160


def r_clock_stop_access():
    step = REQUEST_CROSSINGS
    point = 2 * step + CLOCK_STOPPED + CLOCK_REALIGN
    case = quiet_case(
        "r_clock_stop_access", 2201, 700 + len(CLOCK_STOP_NS) * point,
        "The left forwarded clock stops at points from 200 to 320 ns after the end of a "
        "LANE_CODE_ERRORS read's request frame and stays stopped for 10 us. That read gets "
        "status 0 or 2, and the next read of it (status 2) and of VERSION are answered within "
        "5 us. Before each stop LINK_STATUS shows the link back and aligned, and "
        "LANE_CODE_ERRORS answers with status 0 again.")
    case.host.append((0, f"reply_within {REPLY_DEADLINE_US}"))
    assert 2 * step + REPLY_DEADLINE_US * 1000 / tb.BX_NS <= CLOCK_STOPPED
    j = 500
    for delay in CLOCK_STOP_NS:
        request(case, j, f"read {LINK_STATUS:04x}", (STATUS_DONE,), 0x000FFFFF)
        request(case, j + step, f"read {LANE_CODE_ERRORS:04x}", (STATUS_DONE,))
        case.host.append((j + 2 * step, f"stop_clock left {delay}"))
        request(case, j + 2 * step, f"read {LANE_CODE_ERRORS:04x}", (STATUS_DONE, STATUS_IN_RESET))
        request(case, j + 3 * step, f"read {LANE_CODE_ERRORS:04x}", (STATUS_IN_RESET,), 0)
        request(case, j + 4 * step, f"read {VERSION:04x}", (STATUS_DONE,), 0x00010000)
        case.host.append((j + 2 * step + CLOCK_STOPPED, "start_clock left"))
        j += point
    request(case, j, f"read {LINK_STATUS:04x}", (STATUS_DONE,), 0x000FFFFF)
    finish(case)
    assert j + 2 * REQUEST_CROSSINGS <= case.crossings
    return case


def rate_readout():
    """Accepts at 100 kHz. Sixteen-crossing frames with two control words
    carry at most about 0.17 hits a crossing, so the window is widened to
    h = 7 to reach the stated record size at an occupancy the lanes carry."""
    rules = Rules(240, 7)
    case, rng = readout_case(
        "rate_readout", 2101, 4000, 17000,
        "Forty accepts at 100 kHz (one every 400 crossings) with half-width 7 and 0.1 "
        "pile-up clusters per region and crossing, about 55 words a record, and tracks "
        "every 12 crossings; the host acknowledges every record at line rate.",
        0.1, 16500, full=True)
    case.host.append((100, f"write 0018 {rules.register():08x}"))

    # Lanes near their capacity send frames that end far past their
    # completion point, whose sweep takes up to 16 crossings instead of the
    # timing contract's 8, so what a track reads must settle 8 crossings
    # earlier.
    case.read_margin = 8
    spread_tracks(case, rng, 1340, 230, 12)
    for n in range(40):
        j_x = 420 + 400 * n
        j_start = j_x + 100
        while not message_free(case, j_start):
            j_start += 1
        add_accept(case, j_x, j_start - j_x, tag="100 kHz")
    case.build()
    place_by_slot(case, case.tracks)
    check_counts(case)
    readout(case, rules)
    return finish(case)


def rate_stall():
    """The host stops until the ring at its full size, 2^19 words, is full.
    The lanes send idles for the first crossings and are then lost, so every
    crossing of a window reads incomplete and each record holds 240 empty
    flagged blocks (245 words). Records come one every 160 crossings. At 130,
    a little more than the builder's assembly takes for one (245 cycles), the
    builder fell behind, and the fifteenth record found its primitives gone
    from the log."""
    rules = Rules(240, 7)
    count = (1 << 19) // 245 + 60
    first = 4000
    step = 160
    resume = 1000 + step * count + 400

    # While the host is silent the timer sends the first records again and
    # again, so after the resume nearly the whole ring is still to go. We
    # allow a pass over the full ring at line rate, one timer period before
    # it and a tenth on top, and read the acknowledged pointer only then.
    headers = 245 // 5 + 1
    drain_ns = ((1 << 19) // 245 * wire_ns(245) + headers * wire_ns(5)
                + RETRANSMIT_US * 1000.0)
    settle = resume + math.ceil(1.1 * drain_ns / tb.BX_NS)
    case = Case("rate_stall", 2201, first, settle + 10 * REQUEST_CROSSINGS,
                "Half-width 7 and lanes lost after their first 600 crossings, so that every "
                "record is 245 words. The host stops acknowledging, the ring of 2^19 words "
                "fills, records are reduced to their header and then dropped, the host resumes "
                "and the ring drains at line rate.", full=True)
    case.lane_crossings = 600
    host_start(case)
    case.host.append((100, f"write 0018 {rules.register():08x}"))
    case.host.append((200, "ack_stop"))
    rng = make_rng(2201)
    spread_tracks(case, rng, 8, 220, 40)
    for n in range(count):
        j_start = 1000 + step * n
        while not message_free(case, j_start):
            j_start += 1
        add_accept(case, j_start - 100, 100, tag="stall")
    assert case.accepts[-1]["j"] + 400 <= resume
    case.host.append((resume, "ack_resume"))
    case.build()
    place_by_slot(case, case.tracks)
    readout(case, rules, settle=settle)
    kinds = [item["ring"] for item in case.records]
    assert kinds.count("header") and kinds.count("drop"), (kinds.count("header"), kinds.count("drop"))
    return finish(case)


CASES = {
    "smoke": smoke,
    "r_first_request": r_first_request,
    "b2_short": b2_short,
    "b2_backtoback": b2_backtoback,
    "b3_occupancy": b3_occupancy,
    "b4_phase_p1": lambda: b4_phase(1, 3950, 2.3),
    "b4_phase_p2": lambda: b4_phase(2, 3600, 12.5),
    "b4_phase_p3": lambda: b4_phase(3, 3700, 22.7),
    "o1_min_latency": o1_min_latency,
    "o1_crc_error": o1_crc_error,
    "l4_abort": l4_abort,
    "r3_corrupt_bx": r3_corrupt_bx,
    "l1_dead_left": l1_dead_left,
    "l1_realign_twice": l1_realign_twice,
    "l1_realign_thrice": l1_realign_thrice,
    "l1_frame_after_bad": l1_frame_after_bad,
    "l1_long_loss": l1_long_loss,
    "t1_track_realign": t1_track_realign,
    "t1_realign_hunt": t1_realign_hunt,
    "rate_run": rate_run,
    "r_accepts": r_accepts,
    "r_o3_bad_check": r_o3_bad_check,
    "r_o4_early": r_o4_early,
    "r_o5_wrap": r_o5_wrap,
    "r_stall": r_stall,
    "r_l2_burst": r_l2_burst,
    "r_errors": r_errors,
    "r_drift": r_drift,
    "r_tables": r_tables,
    "r_resets": r_resets,
    "r_slot_wrap": r_slot_wrap,
    "r_reset_mid_record": r_reset_mid_record,
    "r_write_out_of_range": r_write_out_of_range,
    "r_clock_stop_access": r_clock_stop_access,
    "rate_readout": rate_readout,
}

# Too large to commit (records.txt alone is about 5 MB): written only when
# named, into a folder of the build.
LARGE = {"rate_stall": rate_stall}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--full", action="store_true", help="also write the long cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    for name in args.names or CASES:
        case = {**CASES, **LARGE}[name]()
        if case.full and not (args.full or args.names):
            continue
        case.write(args.out)
        flags = sum(entry["outcome"]["result"]["incomplete"] for entry in case.tracks)
        slow = sum(entry["outcome"]["result"]["slow"] for entry in case.tracks)
        timeouts = sum(entry["outcome"]["allow"] == "T" for entry in case.tracks)
        latency = [case.arrival(entry["slot"]) - entry["j_bx"] for entry in case.tracks]
        print(f"{name}: {len(case.tracks)} tracks, {slow} slow, {flags} incomplete, "
              f"{timeouts} T, latency {min(latency)}..{max(latency)}, "
              f"{case.crossings} crossings, {case.moved} moves, "
              f"frames {case.board.counts()['good_frames']}{report_readout(case)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
