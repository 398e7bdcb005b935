#!/usr/bin/env python3
"""Summarize the place-and-route seeds and judge them against the release rule.

The rule: every clock meets its constraint, with no hold violation, on the
first (committed) seed and on at least one other seed, with no
--timing-allow-fail. A seed whose run failed, whose report is missing or
whose log does not hold the timing analysis of the finished routing counts
as failing. With --need-repair, so does a seed without the closing line of the
flip-flop repair that runs before routing (pnr/ff_repair.py, ff_repair.txt).
"""
import argparse
import json
import re
import sys
from pathlib import Path

BELS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
        "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"]


def read_seed(folder, need_repair=False):
    seed = {"name": folder.name, "ok": False, "clocks": {}, "bels": {}, "notes": [], "hold": None,
            "moved": "-"}
    status = folder / "status"
    seed["status"] = status.read_text().strip() if status.exists() else "missing"
    time_file = folder / "time.txt"
    seed["time"] = time_file.read_text().strip().splitlines()[-1] if time_file.exists() else "?"
    if need_repair:
        seed["moved"] = read_repair(folder / "ff_repair.txt", seed["notes"])
    report = folder / "report.json"
    if not report.exists():
        seed["notes"].append("no report")
        return seed
    data = json.loads(report.read_text())
    for clock, figures in sorted(data.get("fmax", {}).items()):
        seed["clocks"][clock] = (figures["achieved"], figures["constraint"])
    for bel in BELS:
        if bel in data.get("utilization", {}):
            use = data["utilization"][bel]
            seed["bels"][bel] = (use["used"], use["available"])
    if not seed["clocks"]:
        seed["notes"].append("report has no clocks")
    seed["hold"] = read_hold(folder / "nextpnr.log", seed["notes"])
    met = all(achieved >= constraint for achieved, constraint in seed["clocks"].values())
    seed["ok"] = seed["status"] == "0" and bool(seed["clocks"]) and met and seed["hold"] == 0 and not any(
        n.startswith("ERROR") for n in seed["notes"])
    return seed


def read_repair(report, notes):
    """Flip-flops moved by the repair before routing, or an ERROR note."""
    try:
        text = report.read_text(errors="replace")
    except OSError:
        notes.append("ERROR: no flip-flop repair report (pnr/ff_repair.py did not run)")
        return "?"
    match = re.search(r"^ff_repair: (\d+) moves in all", text, re.M)
    if not match:
        notes.append("ERROR: the flip-flop repair report has no closing line")
        return "?"
    return match.group(1)


def read_hold(log, notes):
    """Hold violations counted by nextpnr after routing, or None if unknown.

    nextpnr prints "N Hold/min time violations" only when N is above zero,
    so a count of zero is taken only from a log that holds the critical path
    report of the finished routing and ends normally.
    """
    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError as error:
        notes.append(f"log not readable: {error}")
        return None
    routed = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        notes.append("log has no finished routing")
        return None
    after = lines[routed[-1]:]
    if not any(line.startswith("Info: Critical path report for") for line in after):
        notes.append("log has no timing report after routing")
        return None
    if not any(line.startswith("Info: Program finished normally.") for line in after):
        notes.append("log does not end normally")
        return None
    count = 0
    for line in lines:
        if line.startswith("ERROR"):
            notes.append(line.strip())
    for line in after:
        match = re.match(r"Info: (\d+) Hold/min time violations", line)
        if match:
            count = int(match.group(1))
        elif re.match(r"(Warning|ERROR): Hold/min time violation", line):
            notes.append(line.strip().rstrip(":"))
    # nextpnr adds the delay between clocks related through logic with the
    # wrong sign (runs/hold_check.md), so a clean result is not taken from a
    # run that has such a path.
    if count == 0 and any(re.match(r"Info: +clk-to-clk ", line) for line in after):
        notes.append("a path between clocks related through logic (clk-to-clk): hold not trusted")
        return None
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allow-fail", default="0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--need-repair", action="store_true")
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    seeds = [read_seed(Path(folder), args.need_repair) for folder in args.seeds]
    lines = ["# Place and route summary", ""]
    if args.allow_fail == "1":
        lines += ["Exploratory run: --timing-allow-fail was on, so this run cannot release.", ""]

    clocks = sorted({clock for seed in seeds for clock in seed["clocks"]})
    lines += ["| Clock | Target MHz | " + " | ".join(s["name"] for s in seeds) + " |",
              "|---|---|" + "---|" * len(seeds)]
    for clock in clocks:
        target = next(s["clocks"][clock][1] for s in seeds if clock in s["clocks"])
        cells = []
        for seed in seeds:
            if clock in seed["clocks"]:
                achieved, constraint = seed["clocks"][clock]
                cells.append(f"{achieved:.1f}{'' if achieved >= constraint else ' FAIL'}")
            else:
                cells.append("-")
        lines.append(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")
    lines += ["", "| Seed | Exit | Time | Hold violations | Result |", "|---|---|---|---|---|"]
    for seed in seeds:
        hold = "unknown" if seed["hold"] is None else str(seed["hold"])
        lines.append(f"| {seed['name']} | {seed['status']} | {seed['time']} | {hold} | "
                     f"{'met' if seed['ok'] else 'not met'} |")
    if args.need_repair:
        lines += ["", "Flip-flops moved before routing: " +
                  ", ".join(f"{s['name']} {s['moved']}" for s in seeds)]
    lines += ["", "| Resource | Used | Available |", "|---|---|---|"]
    first = seeds[0]
    for bel, (used, available) in first["bels"].items():
        lines.append(f"| {bel} | {used} | {available} |")
    for seed in seeds:
        for note in seed["notes"][:10]:
            lines.append(f"- {seed['name']}: {note}")

    release = seeds[0]["ok"] and any(s["ok"] for s in seeds[1:]) and args.allow_fail != "1"
    lines += ["", f"Release rule (first seed and one other meet every clock and hold, no allow-fail): "
              f"{'met' if release else 'not met'}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if release else 1)


if __name__ == "__main__":
    main()
