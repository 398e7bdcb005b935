"""Board emulator: what the engines read for a track, and its primitive."""
import bisect
import math

from . import tables as tb
from .engine import match, read_list
from .frontend import word_start
from .receiver import LaneReceiver, UNWRITTEN
from .words import bx_diff, prim_frame

# Realignment after a dead interval takes between these many words before
# the first idle is accepted. The generator keeps such lanes idle meanwhile.
LOCK_WORDS = (2, 16)
MARGIN_NS = 1.0

# A lane that stops sending is lost by this many crossings after its last word.
LOSS_CROSSINGS = 64

# A LINK_MASK write from the host takes effect about this many crossings after
# the host sends it. Cases keep a masked lane idle well either side of both
# writes, so the figure only picks which idle word is ignored first.
LINK_MASK = 0x0100
MASK_DELAY = 30


def mask_intervals(host):
    """(lane, from_j, to_j) for every lane that LINK_MASK writes in a host
    script of (j, action) pairs mask and unmask again."""
    masked = {}
    intervals = []
    for j, action in sorted(host, key=lambda item: item[0]):
        words = action.split()
        if words[0] != "write" or int(words[1], 16) != LINK_MASK:
            continue
        value = int(words[2], 16)
        for lane in range(16):
            if value >> lane & 1 and lane not in masked:
                masked[lane] = j
            elif not value >> lane & 1 and lane in masked:
                intervals.append((lane, masked.pop(lane), j))
    return intervals + [(lane, j, None) for lane, j in masked.items()]


def side_of(lane):
    return "left" if lane < 8 else "right"


def track_arrival(slot, phase_ns, ppm=0.0):
    """Crossing offset holding the last bit of a track slot at the pins."""
    end = phase_ns + (slot + 1) * tb.WORD_NS * (1 + ppm * 1e-6)
    return math.floor(end / tb.BX_NS)


class Board:
    def __init__(self, first_crossing, lanes, hit_phase_ns, drift_ppm, dead=(), masks=()):
        self.first_crossing = first_crossing
        self.dead = list(dead)
        self.masks = list(masks)
        variants = LOCK_WORDS if self.dead else (0,)
        self.variants = variants
        self.receivers = {}
        self.down = {}
        self.history = [[self.run_lane(lane, words, hit_phase_ns, drift_ppm, lock)
                         for lane, words in enumerate(lanes)] for lock in variants]

    def run_lane(self, lane, words, hit_phase_ns, drift_ppm, lock):
        side = side_of(lane)
        phase = hit_phase_ns[0 if side == "left" else 1]
        ppm = drift_ppm[side]
        receiver = LaneReceiver(lane)
        self.receivers[(lock, lane)] = receiver
        history = {}
        dead = [(d["from_word"], d["to_word"], lock) for d in self.dead if d["side"] == side]

        # A masked lane keeps its alignment, so its first idle word after the
        # mask is cleared gives it a new completion point.
        def first_word(j):
            k = 0
            while k < len(words) and word_start(k, phase, ppm) < (j + MASK_DELAY) * tb.BX_NS:
                k += 1
            return k
        dead += [(first_word(j_from), len(words) if j_to is None else first_word(j_to), 0)
                 for masked, j_from, j_to in self.masks if masked == lane]

        # lost or never aligned, as (time, down) changes
        down = self.down[(lock, lane)] = [(0.0, True)]
        for k, (kmask, word) in enumerate(words):
            if any(start == k for start, _, _ in dead):
                receiver.lose()
            for start, end, wait in dead:
                if end == k:
                    receiver.resume(wait, (word_start(end, phase, ppm) - word_start(start, phase, ppm)) / tb.BX_NS)
            lost = receiver.realigning or receiver.complete is None
            if lost != down[-1][1]:
                down.append((word_start(k, phase, ppm), lost))
            if any(start <= k < end for start, end, _ in dead):
                continue
            touched = receiver.word(kmask, word)
            lost = receiver.realigning or receiver.complete is None
            if lost != down[-1][1]:
                down.append((word_start(k + 1, phase, ppm), lost))
            if not touched:
                continue
            end_ns = word_start(k + 1, phase, ppm)
            here = math.floor(end_ns / tb.BX_NS)
            for bx in touched:
                j = here + bx_diff(bx, (self.first_crossing + here) % 4096)
                result = receiver.read(bx)
                changes = history.setdefault(j, ([], []))
                if not changes[1] or changes[1][-1] != result:
                    changes[0].append(end_ns)
                    changes[1].append(result)

        # A lane whose words end is found lost within 64 crossings.
        if not down[-1][1]:
            end_ns = word_start(len(words), phase, ppm)
            down.append((end_ns, None))
            down.append((end_ns + LOSS_CROSSINGS * tb.BX_NS, True))
        return history

    def read(self, lane, j, time_ns, variant=0):
        changes = self.history[variant][lane].get(j)
        if not changes:
            return UNWRITTEN
        position = bisect.bisect_left(changes[0], time_ns)
        return UNWRITTEN if position == 0 else changes[1][position - 1]

    def lane_down(self, lane, time_ns, spread_ns=0.0):
        """True if the lane is lost or has not aligned at time_ns, None if
        that changes within spread_ns either side."""
        states = set()
        for variant in range(len(self.variants)):
            changes = self.down[(self.variants[variant], lane)]
            for when in (time_ns - spread_ns, time_ns + spread_ns):
                position = bisect.bisect_right([t for t, _ in changes], when)
                states.add(changes[position - 1][1])
            states.update(state for t, state in changes if abs(t - time_ns) < spread_ns)
        return states.pop() if len(states) == 1 else None

    def last_change(self, lane, j):
        times = [self.history[v][lane].get(j, ([None], None))[0][-1] for v in range(len(self.variants))]
        return None if None in times else max(times)

    def evaluate(self, track, j_bx, arrival, early_margin=0):
        """Primitive of a track whose crossing is offset j_bx and which arrives
        in crossing offset arrival, with the reasons it would be ambiguous.
        early_margin widens the read window back by that many crossings."""
        early = (arrival + tb.READ_EARLY - early_margin) * tb.BX_NS - MARGIN_NS
        late = (arrival + tb.READ_LATE) * tb.BX_NS + MARGIN_NS
        problems = []
        reads = []
        assert bx_diff(track["bx"], (self.first_crossing + j_bx) % 4096) == 0

        for region, d in read_list(track):
            j = j_bx + d
            seen = None
            for variant in range(len(self.variants)):
                for when in (early, late):
                    value = self.read(region, j, when, variant)
                    if seen is None:
                        seen = value
                    elif value != seen:
                        problems.append((region, j))
            head, clusters = seen
            reads.append((region, d, head, list(clusters)))

        result = match(track, reads)
        timed_out = result["beats"] > tb.NO_TIMEOUT_BEATS
        return {"result": result, "frame": prim_frame(result), "allow": "T" if timed_out else "-",
                "beats": result["beats"], "problems": sorted(set(problems)), "reads": reads}

    def settled(self, track, j_bx):
        """Earliest time after which nothing the track reads changes."""
        latest = 0.0
        for region, d in read_list(track):
            changed = self.last_change(region, j_bx + d)
            if changed is None:
                return None
            latest = max(latest, changed)
        return latest

    def counts(self):
        total = {}
        for (lock, lane), receiver in self.receivers.items():
            if lock != self.variants[0]:
                continue
            for name, value in receiver.counts.items():
                total[name] = total.get(name, 0) + value
        return total
