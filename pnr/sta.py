#!/usr/bin/env python3
"""Setup analysis of a routed design from nextpnr's SDF, every endpoint listed."""

import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = re.compile(r"^(CLK|CLKA|CLKB|WCK|CLK[0-3])$")
UPPER_CARRY = {"FCO": 0, "F": 349}
ESCAPE = re.compile(r"\\(.)")
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)\s*$')
IOPATH = re.compile(r"^\s*\(IOPATH\s+(?:\((?:pos|neg)edge\s+)?(\S+?)\)?\s+(\S+)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)\s*$")
WIRE = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)\s*$")
CHECK = re.compile(r"^\s*\(SETUPHOLD\s+\((pos|neg)edge\s+(\S+)\)\s+\((pos|neg)edge\s+(\S+)\)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\)\s*$")
STRUCTURE = re.compile(r"^\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE|\(CELL\s*$|\(DELAY\s*$|"
                       r"\(ABSOLUTE\s*$|\(TIMINGCHECK\s*$|\)\s*$)")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def split_pin(text):
    """cell/port with the last unescaped divider"""
    index = len(text) - 1
    while index >= 0:
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), text[index + 1:]
        index -= 1
    raise ValueError(f"no divider in {text}")


def read_sdf(path):
    """interconnect and cell arcs in ps (max), and setup checks"""
    wires, arcs, checks = [], [], []
    instance = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            match = WIRE.match(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                delay = max(int(match.group(5)), int(match.group(8)))
                wires.append((source, sink, delay))
                continue
            match = IOPATH.match(line)
            if match:
                delay = max(int(match.group(5)), int(match.group(8)))
                arcs.append((instance, match.group(1), match.group(2), delay))
                continue
            match = CHECK.match(line)
            if match:
                checks.append((instance, match.group(2), match.group(4), match.group(3), int(match.group(7))))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1).strip())
                continue
            if CELLTYPE.match(line) or STRUCTURE.match(line) or not line.strip():
                continue
            raise SystemExit(f"sta: {path}:{number}: unparsed line: {line.strip()[:120]}")
    return wires, arcs, checks


def clock_edge(cell, port):
    """negative when the cell's clock multiplexer inverts this clock input"""
    params = cell.get("parameters", {})
    names = [port + "MUX"]
    if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
        names = ["CLKIMUX"]
    for name in names:
        if str(params.get(name, "")).strip() == "INV":
            return "neg"
    return "pos"


def unit_of(cell):
    """hierarchy prefix of a cell name, indices folded"""
    parts = cell.split(".")
    head = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def analyse(netlist, sdf, report):
    module = netlist["modules"]["top"]
    cells = module["cells"]
    bit_names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names[bit].append(name)
    periods = {name: 1e6 / value["constraint"] for name, value in report["fmax"].items()}

    def clock_of(cell_name, port):
        cell = cells.get(cell_name)
        if cell is None:
            raise SystemExit(f"sta: SDF cell {cell_name} is not in the netlist")
        bits = cell["connections"].get(port, [])
        if len(bits) != 1:
            return None, None
        names = [n for n in bit_names.get(bits[0], []) if n in periods]
        return (names[0] if names else None), clock_edge(cell, port)

    wires, arcs, checks = read_sdf(sdf)
    pins = {}
    names = []

    def pin(cell, port):
        key = (cell, port)
        index = pins.get(key)
        if index is None:
            index = pins[key] = len(names)
            names.append(key)
        return index

    edges = collections.defaultdict(list)
    launches = []
    unconstrained = collections.Counter()
    for instance, source, sink, delay in arcs:
        if CLOCK_PORTS.match(source):
            clock, edge = clock_of(instance, source)
            if clock is None:
                unconstrained[unit_of(instance)] += 1
                continue
            launches.append((pin(instance, sink), clock, edge, delay))
        else:
            # nextpnr's own analysis times the upper half of a slice from the
            # internal carry (speed grade 7 figures, as its reports print them),
            # while its SDF writes the lower half's arcs for both halves
            if source == "FCI" and sink in UPPER_CARRY and \
                    cells[instance].get("attributes", {}).get("NEXTPNR_BEL", "").endswith(".K1"):
                delay = UPPER_CARRY[sink]
            edges[pin(instance, source)].append((pin(instance, sink), delay))
    for source, sink, delay in wires:
        if CLOCK_PORTS.match(sink[1]):
            continue
        edges[pin(*source)].append((pin(*sink), delay))

    # one endpoint per data pin and clock edge, with the larger of its
    # rising and falling setup times
    setup_of = {}
    for instance, port, clock_port, _, setup in checks:
        clock, edge = clock_of(instance, clock_port)
        if clock is None:
            unconstrained[unit_of(instance)] += 1
            continue
        key = (pin(instance, port), clock, edge)
        setup_of[key] = max(setup, setup_of.get(key, setup))
    endpoints = [(index, clock, edge, setup) for (index, clock, edge), setup in setup_of.items()]

    # arrival per pin and launch (clock, edge), longest path first
    count = len(names)
    indegree = [0] * count
    for source, sinks in edges.items():
        for sink, _ in sinks:
            indegree[sink] += 1
    arrival = [None] * count
    for index, clock, edge, delay in launches:
        period = periods[clock]
        start = period / 2 if edge == "neg" else 0.0
        tags = arrival[index] or {}
        if (clock, edge) not in tags or tags[(clock, edge)][0] < start + delay:
            tags[(clock, edge)] = (start + delay, None, start)
        arrival[index] = tags
    ready = [i for i in range(count) if indegree[i] == 0]
    done = 0
    while ready:
        index = ready.pop()
        done += 1
        tags = arrival[index]
        for sink, delay in edges.get(index, ()):
            if tags:
                target = arrival[sink]
                if target is None:
                    target = arrival[sink] = {}
                for tag, (time, _, start) in tags.items():
                    value = time + delay
                    if tag not in target or target[tag][0] < value:
                        target[tag] = (value, index, start)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if done != count:
        loop = [names[i] for i in range(count) if indegree[i] > 0][:5]
        raise SystemExit(f"sta: combinational loop through {count - done} pins, for example {loop}")

    results = []
    for index, clock, edge, setup in endpoints:
        period = periods[clock]
        for (launch_clock, launch_edge), (time, _, start) in (arrival[index] or {}).items():
            if launch_clock != clock:
                continue
            capture = period / 2 if edge == "neg" else period
            if launch_edge == "neg" and edge == "neg":
                capture = period * 1.5
            slack = capture - setup - time
            results.append((slack, clock, index, (launch_clock, launch_edge), capture - start))
    return results, arrival, names, pins, periods, unconstrained, endpoints


def trace(arrival, names, index, tag):
    steps = []
    while index is not None:
        time, previous, _ = arrival[index][tag]
        steps.append((names[index], time))
        index = previous
    return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=30)
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns allowed against nextpnr's worst path")
    parser.add_argument("--crossings-out", help="write every endpoint's worst path from each other clock here")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    with open(args.report) as handle:
        report = json.load(handle)
    results, arrival, names, pins, periods, unconstrained, endpoints = analyse(netlist, args.sdf, report)

    lines = []
    clocks = sorted({clock for _, clock, *_ in results})
    lines.append("| Clock | Period (ns) | Worst slack (ns) | Fmax here (MHz) | Fmax nextpnr (MHz) | Failing endpoints | Total negative slack (ns) |")
    lines.append("|---|---|---|---|---|---|---|")
    mismatch = []
    for clock in clocks:
        mine = [r for r in results if r[1] == clock]
        period = periods[clock] / 1000
        worst = min(mine, key=lambda r: r[0])
        failing = [r for r in mine if r[0] < 0]
        # the worst same-edge path sets fmax, as nextpnr reports it
        same_edge = [r for r in mine if abs(r[4] - periods[clock]) < 1]
        fmax = None
        if same_edge:
            required = min(r[0] for r in same_edge)
            fmax = 1e6 / (periods[clock] - required)
            theirs = report["fmax"][clock]["achieved"]
            if abs(1e3 / fmax - 1e3 / theirs) > args.tolerance:
                mismatch.append(f"{clock}: worst path {1e3 / fmax:.3f} ns here, {1e3 / theirs:.3f} ns from nextpnr")
        lines.append(f"| {clock} | {period:.3f} | {worst[0] / 1000:.3f} | {fmax or 0:.2f} | "
                     f"{report['fmax'][clock]['achieved']:.2f} | {len(failing)} | {sum(r[0] for r in failing) / 1000:.1f} |")

    # failing endpoints by the units they join
    lines.append("")
    lines.append("| Clock | From unit | To unit | Failing endpoints | Worst slack (ns) |")
    lines.append("|---|---|---|---|---|")
    groups = collections.defaultdict(list)
    worst_path = {}
    for slack, clock, index, tag, _ in results:
        if slack >= 0:
            continue
        steps = trace(arrival, names, index, tag)
        key = (clock, unit_of(steps[0][0][0]), unit_of(names[index][0]))
        groups[key].append(slack)
        if key not in worst_path or worst_path[key][0] > slack:
            worst_path[key] = (slack, steps)
    for key in sorted(groups, key=lambda k: min(groups[k])):
        lines.append(f"| {key[0]} | {key[1]} | {key[2]} | {len(groups[key])} | {min(groups[key]) / 1000:.3f} |")

    lines.append("")
    for key in sorted(worst_path, key=lambda k: worst_path[k][0])[:args.paths]:
        slack, steps = worst_path[key]
        lines.append(f"{key[0]}  slack {slack / 1000:.3f} ns  {key[1]} -> {key[2]}")
        previous = 0
        for (cell, port), time in steps:
            lines.append(f"  {time / 1000:7.3f} {(time - previous) / 1000:+6.3f}  {cell}/{port}")
            previous = time
        lines.append("")

    # every path nextpnr printed between clocked cells must end with the same delay here
    setups = collections.defaultdict(list)
    for index, clock, edge, setup in endpoints:
        setups[index].append(setup)
    for path in report["critical_paths"]:
        if "<async>" in (path["from"], path["to"]) or not path["path"]:
            continue
        launch_edge, launch_clock = path["from"].split()
        end = path["path"][-1]["to"]
        index = pins.get((end["cell"], end["port"]))
        tag = (launch_clock, "neg" if launch_edge == "negedge" else "pos")
        theirs = sum(step["delay"] for step in path["path"])
        if index is None or tag not in (arrival[index] or {}):
            mismatch.append(f"{path['from']} -> {path['to']}: endpoint {end['cell']}/{end['port']} not timed here")
            continue
        time, _, start = arrival[index][tag]
        mine = (time - start + max(setups[index] or [0])) / 1000
        if abs(mine - theirs) > args.tolerance:
            mismatch.append(f"{path['from']} -> {path['to']}: {mine:.3f} ns here, {theirs:.3f} ns from nextpnr")

    # paths between clocks, one per endpoint and launching clock edge, in the
    # form of nextpnr's report for the clock-crossing check
    if args.crossings_out:
        crossing = []
        word = {"pos": "posedge", "neg": "negedge"}
        for index, clock, edge, setup in endpoints:
            for tag, (time, _, start) in (arrival[index] or {}).items():
                if tag[0] == clock:
                    continue
                first = trace(arrival, names, index, tag)[0][0]
                crossing.append({"from": f"{word[tag[1]]} {tag[0]}", "to": f"{word[edge]} {clock}",
                                 "delay": (time - start + setup) / 1000, "start": first[0],
                                 "end": names[index][0], "port": names[index][1]})
        with open(args.crossings_out, "w") as handle:
            json.dump({"endpoints": crossing}, handle, indent=0)

    if unconstrained:
        lines.append("Clock pins on no constrained clock: " +
                     ", ".join(f"{unit} ({n})" for unit, n in unconstrained.most_common()))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(clocks) + 2]))
    if mismatch:
        for text in mismatch:
            print("sta: disagrees with nextpnr: " + text)
        sys.exit(1)
    if not results:
        sys.exit("sta: no timed endpoint")


if __name__ == "__main__":
    main()
