"""Event builder, ring and host of a test case: which records the host
receives, in which order, and the counters."""
import math

from . import tables as tb
from . import record as rec
from .accepts import judge
from .ring import place

CYCLE_NS = 12.5

# acc_start comes in the second cycle of crossing j + 5 after the start
# nibble in crossing j, and acc_end two cycles later.
DECODE_CYCLES = 11
JUDGE_CYCLES = 2

# A slot is ready once the board's crossing is x + h + TRACKS_DONE and its
# live lanes are complete through x + h, or once x - h is OLDEST_WAIT old.
TRACKS_DONE = 155
OLDEST_WAIT = 224

# Ready on arrival, the reader takes the accept two cycles after acc_start.
# Its first request leaves a cycle later and the header is back six cycles
# after that.
TAKE_CYCLES = 2
HEADER_CYCLES = 7
REQUEST_CYCLES = 6
IN_FLIGHT = 5

# A header that arrives in board crossing y + LATE_CROSSINGS or later is late.
LATE_CROSSINGS = 260

# The primitive log holds this many frames and crossing marks, and a frame
# reaches it up to LOG_CROSSINGS after the crossing it was sent in.
LOG_ENTRIES = 256
LOG_CROSSINGS = 3

# A read of the window is taken to happen anywhere in this span after its
# nominal cycle, and a crossing must read the same throughout it.
READ_SPREAD_NS = 500.0

# A header whose nominal arrival is this close to its lateness limit is
# neither clearly in time nor clearly late.
MARGIN_CYCLES = 2

# The reader's choice of the next slot must not change when the slots'
# ready times and the reader's own end move by this much either way.
ORDER_SPREAD_CYCLES = 40

# Records leave in the order the reader takes their accepts ("reader").
# "accept" keeps the order of the accepts, for comparison only.
RECORD_ORDER = "reader"

# Nominal delays of the Ethernet side, as (fastest, slowest). The ring's
# outcome must be the same at both ends.
WRITE_DELAY_NS = (0.0, 2000.0)
ACK_DELAY_NS = (1000.0, 10000.0)
WORD_WRITE_NS = 1000.0 / 120
WIRE_NS_PER_BYTE = 8.0
DATAGRAM_OVERHEAD = 12 + 8 + 20 + 18 + 20

# RETRANSMIT_TIMEOUT after reset, in microseconds
RETRANSMIT_US = 1000
RETRANSMIT_REGISTER = 0x0608
NEVER_NS = 1.0e9


def wire_ns(length):
    return (4 * length + DATAGRAM_OVERHEAD) * WIRE_NS_PER_BYTE


class Ambiguous(Exception):
    """The documents do not fix the outcome for this case as generated."""


def complete_time(board, lane, j):
    """Time at which the lane first reports crossing j complete, or None."""
    for variant in range(len(board.variants)):
        changes = board.history[variant][lane].get(j)
        if not changes:
            return None
        times = [t for t, (head, _) in zip(*changes) if not head["incomplete"]]
        if not times:
            return None
        if variant == 0:
            first = times[0]
        else:
            first = max(first, times[0])
    return first


def read_block(board, region, j, time_ns):
    values = {(tuple(sorted(head.items())), clusters)
              for head, clusters in (board.read(region, j, when, variant)
                                     for variant in range(len(board.variants))
                                     for when in (time_ns, time_ns + READ_SPREAD_NS))}
    if len(values) != 1:
        raise Ambiguous(f"region {region} crossing index {j} changes while it is read")
    head, clusters = values.pop()
    return dict(head), clusters


def lanes_down(board, cycle):
    """Header 3 regions masked: the lanes down at acc_start."""
    mask = 0
    for lane in range(16):
        down = board.lane_down(lane, cycle * CYCLE_NS, READ_SPREAD_NS)
        if down is None:
            raise Ambiguous(f"lane {lane} goes down or comes up near an acc_start")
        mask |= int(down) << lane
    return mask


class Builder:
    """Nominal schedule of the builder: accept slots, the reader taking one
    accept at a time, the banks answering its requests crossing after
    crossing at one beat per header and per cluster, and the assembly
    building the records in the reader's order."""

    def __init__(self, case):
        self.case = case
        self.busy = [0] * 16
        self.assembly_free = 0

    def lanes_complete(self, j_last):
        times = [complete_time(self.case.board, lane, j_last) for lane in range(16)]
        times = [t for t in times if t is not None]
        return max(times) if times else 0.0

    def ready_cycle(self, j_start, j_x, h):
        """First cycle in which the slot of an accept can be taken."""
        arrival = 2 * j_start + DECODE_CYCLES + TAKE_CYCLES
        lanes = math.ceil(self.lanes_complete(j_x + h) / CYCLE_NS)
        tracks = max(2 * (j_x + h + TRACKS_DONE), lanes)
        oldest = 2 * (j_x - h + OLDEST_WAIT)
        return max(arrival, min(tracks, oldest))

    def read_window(self, take, j_x, h, keep=True):
        """Reads of one accept taken by the reader in cycle take. Returns the
        blocks in window order, whether a header was late, the cycle of the
        last beat and the cycle of the reader's last request."""
        blocks = {}
        late = False
        end_cycle = take
        last_request = take
        for region in range(16):
            arrival = max(take + HEADER_CYCLES, self.busy[region])
            arrivals = []
            for k, j in enumerate(range(j_x - h, j_x + h + 1)):
                when = (arrival - REQUEST_CYCLES) * CYCLE_NS
                if keep:
                    head, clusters = read_block(self.case.board, region, j, when)
                else:
                    head, clusters = self.case.board.read(region, j, when)
                limit = 2 * (j + LATE_CROSSINGS)
                if keep and abs(arrival - limit) < MARGIN_CYCLES:
                    raise Ambiguous(f"region {region} crossing index {j} arrives at its limit")
                late |= arrival >= limit
                blocks[(j, region)] = (head, clusters)

                # at most IN_FLIGHT requests wait for their answers
                request = take + 1 + k
                if k >= IN_FLIGHT:
                    request = max(request, arrivals[k - IN_FLIGHT] + 1)
                last_request = max(last_request, request)
                arrivals.append(arrival)
                arrival += 1 + head["count"]
            self.busy[region] = arrival
            end_cycle = max(end_cycle, arrival)
        ordered = [(region, self.case.bx(j), *blocks[(j, region)])
                   for j in range(j_x - h, j_x + h + 1) for region in range(16)]
        return ordered, late, end_cycle, last_request

    def primitives(self, j_x, h, take=None, reused=False):
        """Frames of the window's tracks in the send range, from crossing
        x - h + 32 up to the start of crossing x + h + 155, and whether the
        range has left the log by the cycle take. reused: the record is
        flagged anyway."""
        first = j_x - h + tb.PRIM_LATENCY
        last = j_x + h + TRACKS_DONE
        sent = []
        for entry in self.case.tracks:
            if abs(entry["j_bx"] - j_x) > h:
                continue
            j_sent = self.case.arrival(entry["slot"]) + tb.PRIM_LATENCY
            if j_sent >= last:
                continue
            if j_sent < first or j_sent + LOG_CROSSINGS > last:
                raise Ambiguous(f"track {entry['track']['id']:02x} is logged at an end "
                                "of the send range")
            sent.append((j_sent, entry["outcome"]["frame"]))
        lost = False
        if take is not None:
            newer = sum(1 for entry in self.case.tracks
                        if first <= self.case.arrival(entry["slot"]) + tb.PRIM_LATENCY <= take / 2)
            lost = take >= 2 * (first + LOG_ENTRIES) or newer > LOG_ENTRIES
            near = abs(take - 2 * (first + LOG_ENTRIES)) < ORDER_SPREAD_CYCLES
            if near and not reused:
                raise Ambiguous("the send range leaves the log as it is read")

            # The documents do not say which frames a lost range gives.
            if (lost or near) and sent:
                raise Ambiguous("a lost send range holds primitives of the window")
        return [frame for _, frame in sorted(sent)], lost


def take_order(slots):
    """The reader's order: at each choice, the ready slot whose oldest
    crossing is closest to reuse. slots: dicts with ready, oldest and keep,
    in the order of their acc_start; duration(slot, take) reads the slot and
    returns the cycle at which the reader is free again."""
    pending = list(slots)
    free = 0
    while pending:
        first_ready = min(slot["ready"] for slot in pending)
        now = max(free, first_ready)
        sure = [slot for slot in pending if slot["ready"] <= now - ORDER_SPREAD_CYCLES]
        maybe = [slot for slot in pending if slot["ready"] <= now + ORDER_SPREAD_CYCLES]
        early = [slot for slot in pending if slot["ready"] == first_ready]
        key = lambda slot: (slot["oldest"], slot["index"])
        choice = min(sure or early, key=key)
        other = min(maybe, key=key)
        if other is not choice and (choice["keep"] or other["keep"]):
            raise Ambiguous(f"accepts {choice['index']} and {other['index']} may be read "
                            "in either order")
        pending.remove(choice)
        take = max(free, choice["ready"])
        free = yield choice, take


def build_records(case, accepts, rules, resets=(), masked=None):
    """accepts: dicts with j, bx, check and tag. Returns the verdicts with a
    record for each validated accept, in the order the board writes them,
    and the accept counters. Every accept outside a match reset takes a
    slot at acc_start and is read, and a record whose accept failed is
    dropped when its assembly ends."""
    verdicts, counts = judge(accepts, rules, case.first_crossing, resets)
    builder = Builder(case)
    h = rules.half_width
    slots = []
    for index, (accept, verdict) in enumerate(zip(accepts, verdicts)):
        verdict.update(accept)
        accept["verdict"] = verdict["verdict"]
        if verdict["verdict"] == "missed":
            continue
        j_x = accept["j"] - (case.first_crossing + accept["j"] - accept["bx"]) % 4096
        verdict["j_x"] = j_x
        verdict["index"] = index
        slots.append({"index": index, "verdict": verdict, "j_x": j_x, "oldest": j_x - h,
                      "keep": verdict["verdict"] == "ok",
                      "ready": builder.ready_cycle(accept["j"], j_x, h)})

    records = []
    order = take_order(slots)
    step = next(order, None)
    while step is not None:
        slot, take = step
        verdict = slot["verdict"]
        accept = accepts[slot["index"]]
        j_x, keep = slot["j_x"], slot["keep"]
        blocks, late, end_cycle, last_request = builder.read_window(take, j_x, h, keep)
        free = last_request + 1
        if keep:
            frames, lost = builder.primitives(j_x, h, take, late)
            acc_start = 2 * accept["j"] + DECODE_CYCLES
            mask = lanes_down(case.board, acc_start) if masked is None else masked
            words = rec.build(verdict["event"], accept["bx"], h, verdict["lag"], mask, blocks,
                              frames, late or lost)
            commit = max(end_cycle, builder.assembly_free, acc_start + JUDGE_CYCLES) + len(words)
            builder.assembly_free = commit
            verdict["record"] = words
            verdict["ready"] = math.ceil(commit / 2)
            verdict["take"] = take
            records.append(verdict)
        try:
            step = order.send(free)
        except StopIteration:
            step = None
    if RECORD_ORDER == "accept":
        records.sort(key=lambda item: item["index"])
    return verdicts, records, counts


def host_stops(host):
    """Intervals (ns) during which the host sends no acknowledgement."""
    stops = []
    stopped = None
    for j, action in host:
        if action == "ack_stop" and stopped is None:
            stopped = j * tb.BX_NS
        elif action == "ack_resume" and stopped is not None:
            stops.append((stopped, j * tb.BX_NS))
            stopped = None
    if stopped is not None:
        stops.append((stopped, math.inf))
    return stops


def retransmit_ns(host):
    """RETRANSMIT_TIMEOUT as the host's script leaves it (0 acts as 1 us)."""
    timeout = RETRANSMIT_US
    for _, action in host:
        fields = action.split()
        if fields[0] == "write" and int(fields[1], 16) == RETRANSMIT_REGISTER:
            timeout = max(int(fields[2], 16), 1)
    return timeout * 1000.0


def ring_run(records, size_log2, stops, slow, timeout_ns=RETRANSMIT_US * 1000.0):
    """Writer, sender and host with acknowledgements as early (slow False) or
    as late as the nominal delays allow. The sender starts a datagram once
    its record is written and the line is free, and goes back to the
    acknowledged record when its timer runs out or an acknowledgement passes
    it. The host delivers in order and acknowledges every datagram it
    receives outside a stop. Returns the choices, the counters, the time the
    host has delivered the last record, the write pointer, the number of
    datagrams sent and the time each record was delivered."""
    write_delay = WRITE_DELAY_NS[slow]
    ack_delay = ACK_DELAY_NS[slow]
    wrap = 1 << (size_log2 + 1)
    write = acked = acked_seq = 0
    choices = []
    counts = {"HEADER_ONLY": 0, "EVENTS_DROPPED": 0}
    ends, sizes, written_at = [], [], []
    acks = []
    writer_free = link_free = 0.0
    index = next_send = delivered = datagrams = 0
    on_wire = None
    timer_from = None
    received = 0.0
    deliveries = []
    while True:
        t_arrive = (max(records[index]["ready"] * tb.BX_NS + write_delay, writer_free)
                    if index < len(records) else math.inf)
        t_ack = acks[0][0] if acks else math.inf
        t_done = on_wire[1] if on_wire else math.inf
        t_timer = timer_from + timeout_ns if timer_from is not None else math.inf
        t_start = (max(written_at[next_send], link_free)
                   if on_wire is None and next_send < len(ends) else math.inf)
        now = min(t_ack, t_done, t_timer, t_arrive, t_start)
        if now == math.inf or index == len(records) and delivered == len(ends) and not acks:
            break
        if index == len(records) and now > writer_free + NEVER_NS:
            raise Ambiguous("the host stops for good before it has every record")

        # acknowledgements first, as the writer sees them at a header
        if now == t_ack:
            _, seq = acks.pop(0)
            if seq > acked_seq:
                acked_seq, acked = seq, ends[seq - 1]
                next_send = max(next_send, seq)
                timer_from = now if next_send != acked_seq else None
        elif now == t_done:
            seq = on_wire[0]
            on_wire = None
            if seq == delivered:
                delivered += 1
                received = now
                deliveries.append(now)
            if not any(a <= now < b for a, b in stops):
                acks.append((now + ack_delay, delivered))
        elif now == t_timer:
            next_send = acked_seq
            timer_from = None
        elif now == t_arrive:
            words = records[index]["record"]
            index += 1
            choice = place(len(words), acked, write, size_log2)
            choices.append(choice)
            if choice == "drop":
                counts["EVENTS_DROPPED"] += 1
                continue
            if choice == "header":
                counts["HEADER_ONLY"] += 1
                words = rec.header_only(words)
            write = (write + len(words)) % wrap
            writer_free = now + len(words) * WORD_WRITE_NS
            ends.append(write)
            sizes.append(len(words))
            written_at.append(writer_free)
        else:
            on_wire = (next_send, now + wire_ns(sizes[next_send]))
            link_free = on_wire[1]
            next_send += 1
            datagrams += 1
            if timer_from is None:
                timer_from = now
    return choices, counts, received, write, datagrams, deliveries


def ring_outcome(records, size_log2, host):
    stops = host_stops(host)
    timeout = retransmit_ns(host)
    fast = ring_run(records, size_log2, stops, False, timeout)
    slow = ring_run(records, size_log2, stops, True, timeout)
    if fast[0] != slow[0]:
        raise Ambiguous("the ring's choices depend on the Ethernet's delays")

    # A lost frame delays acknowledgements by up to the retransmit timeout,
    # which the placement above does not cover.
    losses = any(action.startswith(("drop_", "corrupt_")) for _, action in host)
    if losses and any(choice != "full" for choice in fast[0]):
        raise Ambiguous("frames are lost while the ring is full")
    for item, choice in zip(records, fast[0]):
        item["ring"] = choice
        item["written"] = {"full": item["record"], "header": rec.header_only(item["record"]),
                           "drop": None}[choice]
    return {"counts": fast[1], "last_received_ns": max(fast[2], slow[2]), "write": fast[3],
            "datagrams": (fast[4], slow[4]),
            "delivered_ns": [max(times) for times in zip(fast[5], slow[5])]}
