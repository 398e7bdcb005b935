"""Hit lane receiver, clustering and region bank writer."""
from . import tables as tb
from .crc import crc8, crc16
from .words import K28_5, K27_7, K29_7, FORMAT_CODE, symbols, bx_diff, pack_cluster

UNWRITTEN = ({"count": 0, "incomplete": 1, "corrupt": 0, "overflow": 0, "stale": 0}, ())

# A loss longer than this many crossings leaves the old completion point too
# far back to place the new one, so the realignment counts as the first one
# after a reset.
LONG_LOSS = 1023


class Entry:
    __slots__ = ("tag", "clusters", "incomplete", "corrupt", "overflow")

    def __init__(self):
        self.tag = None
        self.clusters = []
        self.incomplete = self.corrupt = self.overflow = 0


class Bank:
    """Region bank with lazy clearing: an entry is reset by the first write
    of a crossing whose upper four bits differ from its tag."""

    def __init__(self):
        self.entries = [Entry() for _ in range(256)]

    def entry(self, bx):
        entry = self.entries[bx & 0xFF]
        if entry.tag != bx >> 8:
            entry.tag = bx >> 8
            entry.clusters = []
            entry.incomplete = entry.corrupt = entry.overflow = 0
        return entry

    def add_cluster(self, bx, cluster):
        entry = self.entry(bx)
        if len(entry.clusters) < tb.BANK_SLOTS:
            entry.clusters.append(cluster)
        else:
            entry.overflow = 1

    def read(self, bx, complete):
        entry = self.entries[bx & 0xFF]
        past = complete is None or bx_diff(bx, complete) > 0
        if entry.tag != bx >> 8:
            return ({"count": 0, "incomplete": int(past), "corrupt": 0, "overflow": 0,
                     "stale": int(not past)}, ())
        head = {"count": len(entry.clusters), "incomplete": int(entry.incomplete or past),
                "corrupt": entry.corrupt, "overflow": entry.overflow, "stale": 0}
        return head, tuple(entry.clusters)


def make_cluster(region, hits):
    """hits: list of (col, row, toa, tot) in frame order."""
    seed = hits[0]
    for hit in hits[1:]:
        if hit[3] > seed[3]:
            seed = hit
    col, row, toa, tot = seed
    t = 4 * toa - tb.walk(tot) - 4 * tb.offset(col, row, region)
    cols = [hit[0] for hit in hits]
    return pack_cluster(64 * (region % 8) + col, 64 * (region // 8) + row, t,
                        max(cols) - min(cols), tot >> 2, len(hits) - 1)


class LaneReceiver:
    """Applies one lane's words to its bank. touched collects the crossings
    written by the last word."""

    def __init__(self, region):
        self.region = region
        self.bank = Bank()
        self.complete = None
        self.in_frame = False
        self.ignore_frame = False
        self.bad = False
        self.bad_in_row = 0
        self.realigning = False
        self.lock_wait = 0
        self.realign_from = None
        self.open = None
        self.touched = set()
        self.ranges = {"incomplete": [], "corrupt": []}
        self.counts = {"bad_frames": 0, "crc_errors": 0, "range_errors": 0, "idle_errors": 0,
                       "protocol_errors": 0, "good_frames": 0, "overflows": 0,
                       "realigns": 0, "lost_by_errors": 0,
                       "realign_skipped": 0}

    # bank writes
    def sweep(self, old, new):
        for i in range(1, bx_diff(new, old) + 1):
            bx = (old + i) % 4096
            self.bank.entry(bx)
            self.touched.add(bx)

    def mark(self, old, count, field):
        for i in range(1, count + 1):
            bx = (old + i) % 4096
            setattr(self.bank.entry(bx), field, 1)
            self.touched.add(bx)

    def add_range(self, field, last, span, marked=True):
        """Marks last - span .. last. The bank keeps the last two ranges of each
        kind while the completion point has not left them by 256 crossings.
        With two kept, a new range takes in what is left of the newer one, so
        the good crossings between those two are marked as well."""
        kept = [(end, width) for end, width in self.ranges[field]
                if not 256 <= (self.complete - end) % 4096 < 2048]
        if marked:
            self.mark((last - span - 1) % 4096, span + 1, field)
        span = min(span, 255)
        if len(kept) == 2:
            since = (last - kept[0][0]) % 4096
            if since < 256:
                joined = min(since + kept[0][1], 255)
                if joined > span:
                    self.mark((last - joined - 1) % 4096, joined - span, field)
                    span = joined
            self.ranges[field] = [(last, span), kept[1]]
        else:
            self.ranges[field] = [(last, span)] + kept[:1]

    def close_cluster(self):
        if self.open is None:
            return
        bx, hits = self.open
        entry = self.bank.entries[bx & 0xFF]
        full = entry.tag == bx >> 8 and len(entry.clusters) >= tb.BANK_SLOTS
        self.bank.add_cluster(bx, make_cluster(self.region, hits))
        self.counts["overflows"] += int(full)
        self.touched.add(bx)
        self.open = None

    def frame_bad(self, reason):
        if self.bad:
            return
        self.close_cluster()
        self.bad = True
        self.counts[reason] += 1
        self.mark(self.complete, tb.MAX_AHEAD, "corrupt")

    # link events
    def lose(self):
        """Dead interval begins: the lane keeps its completion point."""
        assert not self.in_frame and self.open is None, "dead interval inside a frame"
        self.realigning = True
        self.lock_wait = None

    def resume(self, lock_words, lost_crossings=0):
        self.realigning = True
        self.lock_wait = lock_words
        self.realign_from = self.complete
        self.counts["realigns"] += 1

        # Entries of the bank may hold crossings exactly 4096 older with a
        # matching tag, so none of them is kept (the board's generation step).
        if lost_crossings > LONG_LOSS:
            self.realign_from = None
            self.bank = Bank()

    # words
    def word(self, kmask, word):
        self.touched = set()
        if self.realigning:
            self.realign_word(kmask, word)
        elif self.in_frame:
            self.frame_word(kmask, word)
        else:
            self.idle_word(kmask, word)
        return self.touched

    def realign_word(self, kmask, word):
        if self.lock_wait is None:
            return
        is_idle = kmask == 0x8 and (word >> 24) == K28_5
        if not is_idle:
            self.counts["realign_skipped"] += 1
        if self.lock_wait > 0:
            self.lock_wait -= 1
            return
        current = self.good_idle(kmask, word)
        if current is None:
            return
        new = (current - 1) % 4096
        old = self.realign_from
        gap = 0 if old is None else bx_diff(new, old)
        if old is None:
            self.add_range("incomplete", new, 255, marked=False)
        elif gap > 0:
            self.add_range("incomplete", new, min(gap, 256) - 1)
        self.complete = new
        self.realigning = False
        self.bad_in_row = 0

    def good_idle(self, kmask, word):
        s0, s1, s2, s3 = symbols(word)
        if kmask != 0x8 or s0 != K28_5:
            return None
        if s1 >> 4 or crc8([s1, s2]) != s3:
            self.counts["idle_errors"] += 1
            return None
        return (s1 << 8) | s2

    def idle_word(self, kmask, word):
        s0, s1, s2, s3 = symbols(word)
        if kmask == 0x8 and s0 == K28_5:
            current = self.good_idle(kmask, word)
            if current is None:
                return
            new = (current - 1) % 4096
            if self.complete is None:
                self.complete = new
                self.add_range("incomplete", new, 255, marked=False)
                return
            step = bx_diff(new, self.complete)
            if step < 0:
                self.counts["idle_errors"] += 1
                return

            # A step past 32 follows a bad frame, after which the front end is
            # ahead of us. We resynchronise and mark what we may have missed.
            # The marks go in after the sweep, so that a step longer than the
            # bank leaves its last 256 crossings marked.
            self.sweep(self.complete, new)
            if step > tb.MAX_AHEAD:
                self.counts["idle_errors"] += 1
                self.add_range("corrupt", new, step - tb.MAX_AHEAD - 1)
            self.complete = new
        elif kmask == 0x8 and s0 == K27_7:
            self.in_frame = True
            self.ignore_frame = self.complete is None
            self.bad = False
            self.first = (s1 << 8) | s2
            self.prev = None
            self.hits = 0
            self.crc = crc16([s1, s2, s3])
            if s1 >> 4 or s3 != FORMAT_CODE:
                self.frame_bad("protocol_errors")
        else:
            self.counts["protocol_errors"] += 1

    def frame_word(self, kmask, word):
        s0, s1, s2, s3 = symbols(word)
        if kmask == 0:
            self.crc = crc16([s0, s1, s2, s3], self.crc)
            self.hit(s0, (word >> 18) & 0x3F, (word >> 12) & 0x3F, (word >> 4) & 0xFF, word & 0xF)
        elif kmask == 0x8 and s0 == K29_7:
            self.end_of_frame(s1, (s2 << 8) | s3)
        else:
            # a control word other than the end closes the frame as bad
            if not self.ignore_frame:
                self.frame_bad("protocol_errors")
                self.counts["bad_frames"] += 1
                self.bad_in_row += 1
            self.in_frame = False
            self.idle_word(kmask, word)

    def hit(self, bx8, col, row, toa, tot):
        if self.ignore_frame:
            return
        self.hits += 1
        bx = (self.first + ((bx8 - self.first) & 0xFF)) % 4096
        ok = (self.hits <= tb.MAX_HITS and 0 <= bx_diff(bx, self.first) < tb.MAX_SPAN
              and 1 <= bx_diff(bx, self.complete) <= tb.MAX_AHEAD
              and (self.prev is None or bx_diff(bx, self.prev) >= 0))

        # Every hit is judged on its own, so a good hit after a rejected one is
        # still written. A rejected hit closes the open cluster.
        if not ok:
            self.close_cluster()
            self.frame_bad("range_errors")
            return
        self.prev = bx
        if self.open is not None:
            open_bx, hits = self.open
            last = hits[-1]
            if (open_bx == bx and abs(col - last[0]) <= 1 and abs(row - last[1]) <= 1
                    and len(hits) < 4):
                hits.append((col, row, toa, tot))
                return
            self.close_cluster()
        self.open = (bx, [(col, row, toa, tot)])

    def end_of_frame(self, last8, crc):
        self.in_frame = False
        if self.ignore_frame:
            return
        self.crc = crc16([last8], self.crc)
        last = (self.first + ((last8 - self.first) & 0xFF)) % 4096
        self.close_cluster()
        if not self.bad:
            if self.crc != crc:
                self.frame_bad("crc_errors")
            elif (self.hits == 0 or bx_diff(last, self.first) >= tb.MAX_SPAN
                  or bx_diff(self.first, self.complete) < 1
                  or bx_diff(last, self.prev) < 0):
                self.frame_bad("range_errors")
        if self.bad:
            self.counts["bad_frames"] += 1
            self.bad_in_row += 1
            if self.bad_in_row >= 4:
                self.counts["lost_by_errors"] += 1
                self.resume(0)
            return
        self.sweep(self.complete, last)
        self.complete = last
        self.bad_in_row = 0
        self.counts["good_frames"] += 1

    def read(self, bx):
        return self.bank.read(bx, self.complete)
