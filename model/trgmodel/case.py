"""Test case folders for the top-level testbench."""
import json
import os

from . import tables as tb
from .board import Board, track_arrival, mask_intervals
from .frontend import front_end, words_in_run, word_start
from .accepts import accept_nibbles
from .words import marker_nibbles, pack_track, symbols

GENERATOR = "model/gen_cases.py"
LEAD_IN = 200
MAX_LATENCY = 120


class Case:
    def __init__(self, name, seed, first_crossing, crossings, description,
                 hit_phase_ns=(3.1, 11.7), track_phase_ns=20.833,
                 drift_ppm=None, dead=(), full=False):
        self.name = name
        self.seed = seed
        self.first_crossing = first_crossing
        self.crossings = crossings
        self.description = description
        self.hit_phase_ns = list(hit_phase_ns)
        self.track_phase_ns = track_phase_ns
        self.drift_ppm = drift_ppm or {"left": 30, "right": -40, "track": 0}
        self.dead = list(dead)
        self.full = full
        self.extend_frames = False
        self.pileup = []
        self.tracks = []
        self.faults = []
        self.replaced = {}
        self.words = None
        self.board = None
        self.moved = 0
        self.accepts = []
        self.host = []
        self.registers = []
        self.replies = []
        self.records = None
        self.lane_crossings = None
        self.read_margin = 0

    # crossings and slots
    def bx(self, j):
        return (self.first_crossing + j) % 4096

    def arrival(self, slot):
        return track_arrival(slot, self.track_phase_ns, self.drift_ppm["track"])

    def first_slot_after(self, j):
        slot = max(0, int(j * tb.BX_NS / tb.WORD_NS) - 2)
        while self.arrival(slot) < j:
            slot += 1
        return slot

    def side_phase(self, lane):
        side = "left" if lane < 8 else "right"
        return self.hit_phase_ns[0 if side == "left" else 1], self.drift_ppm[side]

    # tracks
    def add_track(self, track, shape, j_bx, slot=None, tag=""):
        entry = {"track": dict(track), "shape": list(shape), "j_bx": j_bx, "slot": slot,
                 "tag": tag}
        self.tracks.append(entry)
        return entry

    def lane_hits(self):
        lanes = [[] for _ in range(16)]
        for lane, j, col, row, toa, tot in self.pileup:
            lanes[lane].append((j, col, row, toa, tot))
        for entry in self.tracks:
            for lane, d, col, row, toa, tot in entry["shape"]:
                lanes[lane].append((entry["j_bx"] + d, col, row, toa, tot))
        return lanes

    def build(self):
        self.words = []
        self.sent = []
        for lane, hits in enumerate(self.lane_hits()):
            phase, ppm = self.side_phase(lane)
            words, word_of_hit, dropped = front_end(
                hits, words_in_run(self.lane_crossings or self.crossings, phase, ppm), phase, ppm,
                self.first_crossing, extend=self.extend_frames)
            assert not dropped, f"{self.name}: lane {lane} dropped {len(dropped)} hits"
            self.words.append(words)
            self.sent.append((hits, word_of_hit))
        for (lane, k), word in self.replaced.items():
            self.words[lane][k] = word
        for fault in self.faults:
            self.apply_fault(fault)
        hit_dead = [d for d in self.dead if d["side"] != "track"]
        self.board = Board(self.first_crossing, self.words, self.hit_phase_ns, self.drift_ppm,
                           hit_dead, mask_intervals(self.host))
        return self.board

    def apply_fault(self, fault):
        lane, k, byte, value = fault
        kmask, word = self.words[lane][k]
        parts = symbols(word)
        parts[byte] = value
        self.words[lane][k] = (kmask, (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3])

    def word_end_bx(self, lane, k):
        phase, ppm = self.side_phase(lane)
        return word_start(k + 1, phase, ppm) / tb.BX_NS

    def evaluate(self, entry):
        entry["track"]["bx"] = self.bx(entry["j_bx"])
        return self.board.evaluate(entry["track"], entry["j_bx"], self.arrival(entry["slot"]),
                                   self.read_margin)

    # output
    def timing_crossing(self, j):
        """Crossing named in the timing list: the 12-bit crossing number in a
        case of at most 4096 crossings, otherwise first_crossing + j."""
        return (self.first_crossing + j) % 4096 if self.crossings <= 4096 else self.first_crossing + j

    def timing(self):
        messages = [(j, marker_nibbles()) for j in range(self.crossings) if self.bx(j) == 0]
        messages += [(accept["j"], accept_nibbles(accept["bx"], accept["check"]))
                     for accept in self.accepts]
        return [{"crossing": self.timing_crossing(j), "nibbles": nibbles}
                for j, nibbles in sorted(messages, key=lambda item: item[0])]

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"# generated by {GENERATOR} (case {self.name}, seed {self.seed})\n"
        info = {
            "generator": GENERATOR,
            "name": self.name,
            "seed": self.seed,
            "first_crossing": self.first_crossing,
            "crossings": self.crossings,
            "hit_phase_ns": self.hit_phase_ns,
            "track_phase_ns": self.track_phase_ns,
            "drift_ppm": self.drift_ppm,
            "dead": self.dead,
            "timing": self.timing(),
        }
        if self.accepts:
            info["accepts"] = [{"crossing": accept["j"], "bx": accept["bx"],
                                "good": accept.get("verdict") == "ok", "tag": accept["tag"]}
                               for accept in self.accepts]
        info["description"] = self.description
        if self.full:
            info["full"] = True
        with open(os.path.join(folder, "case.json"), "w") as handle:
            json.dump(info, handle, indent=1)
            handle.write("\n")

        for lane, words in enumerate(self.words):
            with open(os.path.join(folder, f"lane_{lane:02d}.txt"), "w") as handle:
                handle.write(header)
                handle.writelines(f"{kmask:x} {word:08x}\n" for kmask, word in words)

        placed = sorted(self.tracks, key=lambda entry: entry["slot"])
        with open(os.path.join(folder, "tracks.txt"), "w") as handle:
            handle.write(header)
            for entry in placed:
                handle.write(f"{entry['slot']} {pack_track(entry['track']):024x}\n")

        with open(os.path.join(folder, "expected.txt"), "w") as handle:
            handle.write(header)
            for entry in placed:
                outcome = entry["outcome"]
                arrival = self.bx(self.arrival(entry["slot"]))
                handle.write(f"{entry['track']['id']:02x} {arrival} {outcome['frame']:015x} "
                             f"{outcome['allow']}\n")

        if self.host:
            with open(os.path.join(folder, "host.txt"), "w") as handle:
                handle.write(header)
                handle.writelines(f"{j} {action}\n"
                                  for j, action in sorted(self.host, key=lambda item: item[0]))
        if self.records is not None:
            with open(os.path.join(folder, "records.txt"), "w") as handle:
                handle.write(header)
                for item in self.records:
                    if item["written"] is not None:
                        words = " ".join(f"{word:08x}" for word in item["written"])
                        lost = "L" if item.get("optional") else ""
                        handle.write(f"{item['event']}{lost} {words}\n")
        if self.registers:
            with open(os.path.join(folder, "registers.txt"), "w") as handle:
                handle.write(header)
                handle.writelines(f"{address:04x} {value:08x}\n" for address, value in self.registers)
        if self.replies:
            with open(os.path.join(folder, "expected_replies.txt"), "w") as handle:
                handle.write(header)
                handle.writelines(f"{seq} {','.join(str(s) for s in statuses)} {address:08x} "
                                  f"{'-' if data is None else f'{data:08x}'}\n"
                                  for seq, statuses, address, data in self.replies)
