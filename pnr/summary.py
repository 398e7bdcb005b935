#!/usr/bin/env python3
"""Summarize the place-and-route seeds and judge them against the release rule.

The rule: every clock meets its constraint on the first (committed) seed and
on at least one other seed, with no --timing-allow-fail. A seed whose run
failed or whose report is missing counts as failing.
"""
import argparse
import json
import re
import sys
from pathlib import Path

BELS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
        "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"]


def read_seed(folder):
    seed = {"name": folder.name, "ok": False, "clocks": {}, "bels": {}, "notes": []}
    status = folder / "status"
    seed["status"] = status.read_text().strip() if status.exists() else "missing"
    time_file = folder / "time.txt"
    seed["time"] = time_file.read_text().strip().splitlines()[-1] if time_file.exists() else "?"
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
    log = folder / "nextpnr.log"
    if log.exists():
        text = log.read_text(errors="replace")
        for line in text.splitlines():
            if re.search(r"hold", line, re.I) and re.search(r"violat|fail", line, re.I):
                seed["notes"].append(line.strip())
            if line.startswith("ERROR"):
                seed["notes"].append(line.strip())
    met = all(achieved >= constraint for achieved, constraint in seed["clocks"].values())
    seed["ok"] = seed["status"] == "0" and bool(seed["clocks"]) and met and not any(
        n.startswith("ERROR") for n in seed["notes"])
    return seed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allow-fail", default="0")
    parser.add_argument("--out", required=True)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    seeds = [read_seed(Path(folder)) for folder in args.seeds]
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
    lines += ["", "| Seed | Exit | Time | Result |", "|---|---|---|---|"]
    for seed in seeds:
        lines.append(f"| {seed['name']} | {seed['status']} | {seed['time']} | {'met' if seed['ok'] else 'not met'} |")
    lines += ["", "| Resource | Used | Available |", "|---|---|---|"]
    first = seeds[0]
    for bel, (used, available) in first["bels"].items():
        lines.append(f"| {bel} | {used} | {available} |")
    for seed in seeds:
        for note in seed["notes"][:10]:
            lines.append(f"- {seed['name']}: {note}")

    release = seeds[0]["ok"] and any(s["ok"] for s in seeds[1:]) and args.allow_fail != "1"
    lines += ["", f"Release rule (first seed and one other meet every clock, no allow-fail): "
              f"{'met' if release else 'not met'}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if release else 1)


if __name__ == "__main__":
    main()
