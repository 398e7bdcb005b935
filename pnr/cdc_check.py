#!/usr/bin/env python3
"""Check the routed paths between clock domains against the listed crossings.

nextpnr reports the worst path of every pair of clock events. Each such path
between two domains must belong to a crossing of pnr/crossings.toml and stay
within its bound. Because only the worst path of a pair is known, every other
crossing of the same pair must have a bound at least that long, or it is
reported as unproven. With the endpoint list of pnr/sta.py beside a report,
every endpoint between two clocks is checked against its own crossing
instead, and only the paths to and from unclocked cells come from the
report. The table in the specification must state the same crossings.
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ASYNC = "async"


def split_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


def load_crossings(path):
    data = tomllib.loads(Path(path).read_text())
    clocks = data.get("clocks", {})
    pins = [re.compile(p) for p in data.get("pins", {}).get("cells", [])]
    rows = data.get("crossing", [])
    if not clocks or not rows:
        raise ValueError(f"{path}: needs [clocks] and [[crossing]] entries")
    for number, row in enumerate(rows, 1):
        for key in ("from", "to", "data", "synchronizer", "bound", "cells"):
            if key not in row:
                raise ValueError(f"{path}: crossing {number} lacks {key}")
        row["number"] = number
        row["from_set"] = set(row.get("from_domains", split_names(row["from"])))
        row["to_set"] = set(row.get("to_domains", split_names(row["to"])))
        for domain in row["from_set"] | row["to_set"]:
            if domain != ASYNC and domain not in clocks:
                raise ValueError(f"{path}: crossing {number} names an unknown domain {domain}")
        match = re.match(r"^([0-9.]+) ns", row["bound"])
        if match:
            row["bound_ns"] = float(match.group(1))
        elif row["bound"] == "none":
            row["bound_ns"] = None
        else:
            raise ValueError(f"{path}: crossing {number} has an unparsed bound '{row['bound']}'")
        row["patterns"] = [re.compile(p) for p in row["cells"]]
    return clocks, pins, rows


def spec_rows(path):
    """The cells of the list-table titled Clock-domain crossings."""
    lines = Path(path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines)
                  if line.strip() == ".. list-table:: Clock-domain crossings"), None)
    if start is None:
        raise ValueError(f"{path}: no list-table 'Clock-domain crossings'")
    rows, cell = [], None
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif text and rows and not text.startswith(":"):
            rows[-1][-1] += " " + text
    return rows[1:]


def check_spec(path, rows):
    problems = []
    table = spec_rows(path)
    listed = [[row[k] for k in ("from", "to", "data", "synchronizer", "bound")] for row in rows]
    for number, (stated, kept) in enumerate(zip(table, listed), 1):
        if stated != kept:
            problems.append(f"specification row {number} {stated} differs from crossing {number} {kept}")
    if len(table) != len(listed):
        problems.append(f"specification lists {len(table)} crossings, the data file {len(listed)}")
    return problems


def domain_of(event, clocks):
    """(domain, edge) of a nextpnr clock event such as 'negedge $glbnet$out_clk'."""
    if event == "<async>":
        return ASYNC, ""
    edge, _, net = event.partition(" ")
    net = net.removeprefix("$glbnet$")
    for domain, names in clocks.items():
        if net in ([names] if isinstance(names, str) else names):
            return domain, edge
    return None, edge


def endpoint_paths(path):
    """Worst path into each endpoint from each other clock, from pnr/sta.py."""
    data = json.loads(Path(path).read_text())
    if "endpoints" not in data:
        raise ValueError(f"{path} has no endpoints section")
    for item in data["endpoints"]:
        for key in ("from", "to", "delay", "start", "end", "port"):
            if key not in item:
                raise ValueError(f"{path}: an endpoint lacks {key}")
    return data["endpoints"]


def cross_paths(report, clocked_only_async=False):
    """Worst path of each pair of clock events, with its start and end."""
    if "critical_paths" not in report:
        raise ValueError("report has no critical_paths section")
    paths = []
    for entry in report["critical_paths"]:
        if entry.get("from") == entry.get("to"):
            continue
        if clocked_only_async and ASYNC not in (domain_of(entry.get("from", ""), {})[0],
                                                domain_of(entry.get("to", ""), {})[0]):
            continue
        segments = entry.get("path") or []
        if not segments:
            raise ValueError(f"path {entry.get('from')} -> {entry.get('to')} has no segments")
        paths.append({"from": entry["from"], "to": entry["to"],
                      "delay": sum(float(s["delay"]) for s in segments),
                      "start": segments[0]["from"]["cell"],
                      "end": segments[-1]["to"]["cell"],
                      "port": segments[-1]["to"]["port"]})
    if not paths and not clocked_only_async:
        raise ValueError("report lists no path between two clock events")
    return paths


def check_report(path, clocks, pins, rows, slack, endpoints=None):
    """Returns the table lines and the failures of one report."""
    report = json.loads(Path(path).read_text())
    lines, failures = [], []
    paths = cross_paths(report, endpoints is not None)
    if endpoints is not None:
        paths += endpoint_paths(endpoints)
    worst = {}
    for item in sorted(paths, key=lambda p: (p["from"], p["to"], -p["delay"])):
        source, _ = domain_of(item["from"], clocks)
        target, _ = domain_of(item["to"], clocks)
        pair = f"{item['from']} -> {item['to']}"
        where = f"{item['start']} -> {item['end']}.{item['port']}"
        if source is None or target is None:
            failures.append(f"{pair}: clock not in the data file")
            continue
        if source == target:
            continue
        if target == ASYNC and any(p.search(item["end"]) for p in pins):
            lines.append(f"| {source} | pin | {item['delay']:.2f} | {where} | output pin, not a crossing | | |")
            continue
        if source == ASYNC and any(p.search(item["start"]) for p in pins):
            lines.append(f"| pin | {target} | {item['delay']:.2f} | {where} | input pin, not a crossing | | |")
            continue

        def on_pair(row, forward=True):
            ends = (row["from_set"], row["to_set"]) if forward else (row["to_set"], row["from_set"])
            return source in ends[0] and target in ends[1]

        candidates = [row for row in rows if on_pair(row) or (row.get("both_ways") and on_pair(row, False))]
        owners = [row for row in candidates
                  if any(p.search(item["start"]) or p.search(item["end"]) for p in row["patterns"])]
        verdict = "ok"
        if not owners:
            failures.append(f"{pair}: {where} ({item['delay']:.2f} ns) belongs to no listed crossing")
            verdict = "FAIL unlisted"
        for row in owners:
            if row["bound_ns"] is not None and item["delay"] > row["bound_ns"] - slack:
                failures.append(f"{pair}: {where} {item['delay']:.2f} ns exceeds the bound "
                                f"{row['bound']} of crossing {row['number']} ({row['data']})")
                verdict = "FAIL bound"
        # the pair's other crossings are only known to be under its worst path
        for row in candidates:
            if endpoints is not None:
                break
            if row in owners or row["bound_ns"] is None or item["delay"] <= row["bound_ns"] - slack:
                continue
            failures.append(f"{pair}: worst path {item['delay']:.2f} ns is over the bound {row['bound']} of "
                            f"crossing {row['number']} ({row['data']}), whose own paths are not reported")
            verdict = "FAIL unproven" if verdict == "ok" else verdict
        names = ", ".join(f"{row['number']} {row['data']}" for row in owners) or "none"
        bounds = ", ".join(row["bound"] for row in owners) or "-"
        # one line for the worst path of each pair of domains and crossing
        key = (source, target, names, verdict)
        if key not in worst:
            worst[key] = 0
            lines.append(f"| {source} | {target} | {item['delay']:.2f} | {where} | {names} | {bounds} | {verdict} |")
        worst[key] += 1
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="nextpnr --report JSON files of routed runs")
    parser.add_argument("--crossings", default=str(Path(__file__).with_name("crossings.toml")))
    parser.add_argument("--spec", help="specification whose crossing table must equal the data file")
    parser.add_argument("--slack", type=float, default=0.0, help="ns to keep below every bound")
    parser.add_argument("--tighten", type=float, help="set every finite bound to this many ns")
    parser.add_argument("--drop", action="append", default=[],
                        help="leave out the crossings whose data text contains this")
    parser.add_argument("--endpoints", action="append", default=[],
                        help="pnr/sta.py endpoint list of the report in the same place, once per report")
    parser.add_argument("--out", help="write the tables here as markdown")
    args = parser.parse_args()

    failures = []
    try:
        clocks, pins, rows = load_crossings(args.crossings)
        if args.spec:
            failures += check_spec(args.spec, rows)
    except (ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cdc_check {error}")
        return 1
    rows = [row for row in rows if not any(text in row["data"] for text in args.drop)]
    if args.tighten is not None:
        for row in rows:
            if row["bound_ns"] is not None:
                row["bound_ns"] = args.tighten
                row["bound"] = f"{args.tighten} ns"

    if args.endpoints and len(args.endpoints) != len(args.reports):
        print(f"FAIL cdc_check {len(args.endpoints)} endpoint lists for {len(args.reports)} reports")
        return 1
    out = []
    for number, report in enumerate(args.reports):
        out += ["", f"## {report}", "",
                "| From | To | Delay (ns) | Worst path | Crossing | Bound | Result |", "|---|---|---|---|---|---|---|"]
        try:
            lines, found = check_report(report, clocks, pins, rows, args.slack,
                                        args.endpoints[number] if args.endpoints else None)
        except (ValueError, OSError, KeyError, TypeError) as error:
            lines, found = [], [f"cannot read the report: {error}"]
        out += lines
        failures += [f"{report}: {failure}" for failure in found]
    print("\n".join(out))
    for failure in failures:
        print(f"FAIL {failure}")
    if args.out:
        Path(args.out).write_text("\n".join(out + [""] + [f"- FAIL {f}" for f in failures]) + "\n")
    print(f"cdc_check: {len(args.reports)} reports, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
