#!/usr/bin/env python3
"""Check the board's LPF against the top-level ports, the package and the bank plan."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Bank plan
VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
STANDARDS = {2.5: {"LVDS", "LVCMOS25"}, 3.3: {"LVCMOS33"}}
PLAN = [
    (r"bx_clk|ttc_data|out_data\[\d+\]", {6}, "LVDS"),
    (r"hitl_(clk|data\[\d+\])", {7}, "LVDS"),
    (r"(hitr|trk)_(clk|data\[\d+\])", {2}, "LVDS"),
    (r"sram_\w+(\[\d+\])?", {3, 4, 8}, "LVCMOS33"),
    (r"eth_\w+(\[\d+\])?", {0}, "LVCMOS25"),
]
CLOCK_PINS = {
    "bx_clk": ("LLC_GPLL0T_IN", 40),
    "hitl_clk": ("PCLKT7_0", 240),
    "hitr_clk": ("PCLKT2_0", 240),
    "trk_clk": ("PCLKT2_1", 240),
    "eth_rxc": ("PCLKT0_", 125),
    "eth_clk25": ("ULC_GPLL1T_IN", 25),
}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
FLASH_ROLES = {"CSSPIN", "SN", "D0", "D1", "D2", "D3"}


def find_iodb():
    base = os.environ.get("TRELLIS_DB")
    if base is None:
        base = "/usr/local/share/trellis/database"
        tool = shutil.which("ecppack")
        if not Path(base).is_dir() and tool:
            base = str(Path(tool).resolve().parent.parent / "share" / "trellis" / "database")
    return Path(base) / "ECP5" / DEVICE / "iodb.json"


def parse_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+trg_top\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"{path}: no port list of module trg_top")
    ports = {}
    direction = None
    width = None
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            raise ValueError(f"{path}: empty port declaration")
        decl = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?"
                            r"(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)", item)
        if not decl:
            raise ValueError(f"{path}: cannot parse port declaration '{item}'")
        if decl.group(1):
            direction = decl.group(1)
            width = (int(decl.group(2)), int(decl.group(3))) if decl.group(2) else None
        elif direction is None:
            raise ValueError(f"{path}: port '{item}' has no direction")
        name = decl.group(4)
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def parse_lpf(path, errors):
    locates, iobufs, freqs = {}, {}, {}
    text = path.read_text()
    text = "\n".join(line.split("#")[0].split("//")[0] for line in text.splitlines())
    statements = text.split(";")
    if statements[-1].strip():
        errors.append(f"LPF: text after the last ';': '{statements[-1].strip()}'")
    for statement in statements[:-1]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if m:
            locates.setdefault(m.group(1), []).append(m.group(2))
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', statement)
        if m:
            attributes = dict(a.split("=") for a in m.group(2).split())
            iobufs.setdefault(m.group(1), []).append(attributes)
            continue
        m = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', statement)
        if m:
            freqs.setdefault(m.group(1), []).append(float(m.group(2)))
            continue
        errors.append(f"LPF: unparsed statement '{statement}'")
    return locates, iobufs, freqs


def load_package(iodb):
    data = json.loads(iodb.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for ball, p in data["packages"][PACKAGE].items():
        m = meta[(p["row"], p["col"], p["pio"])]
        pins[ball] = dict(row=p["row"], col=p["col"], pio=p["pio"], bank=m["bank"],
                          function=m.get("function", ""))
    sites = {(p["row"], p["col"], p["pio"]): ball for ball, p in pins.items()}
    for p in pins.values():
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[p["pio"]]
        p["complement"] = sites.get((p["row"], p["col"], partner))
    return pins


def check(top, lpf, iodb):
    errors = []
    if not iodb.is_file():
        return [f"package database {iodb} not found (set TRELLIS_DB)"], 0
    pins = load_package(iodb)
    ports = parse_ports(top)
    locates, iobufs, freqs = parse_lpf(lpf, errors)

    for name in sorted(set(locates) | set(iobufs) | set(freqs)):
        if name not in ports:
            errors.append(f"{name}: constrained but not a port of trg_top")

    owner = {}
    for port, direction in sorted(ports.items()):
        sites = locates.get(port, [])
        buffers = iobufs.get(port, [])
        if len(sites) != 1:
            errors.append(f"{port}: {len(sites)} LOCATE statements, expected 1")
            continue
        if len(buffers) != 1 or "IO_TYPE" not in buffers[0]:
            errors.append(f"{port}: needs exactly one IOBUF with IO_TYPE, found {len(buffers)}")
            continue
        ball, io_type = sites[0], buffers[0]["IO_TYPE"]
        pin = pins.get(ball)
        if pin is None:
            errors.append(f"{port}: ball {ball} is not a user pin of {PACKAGE}")
            continue
        differential = io_type == "LVDS"

        balls = [ball]
        if differential:
            if pin["pio"] not in "AC":
                errors.append(f"{port}: LVDS on complement pin {ball} (PIO {pin['pio']})")
            if pin["complement"] is None:
                errors.append(f"{port}: ball {ball} has no complement in {PACKAGE}")
            else:
                balls.append(pin["complement"])
            if direction != "input" and (pin["pio"] != "A" or pin["bank"] not in LVDS_OUTPUT_BANKS):
                errors.append(f"{port}: LVDS output on {ball} is not a true LVDS (A/B) pair")
        for b in balls:
            if b in owner:
                errors.append(f"{port}: ball {b} already used by {owner[b]}")
            else:
                owner[b] = port

        rule = next((r for r in PLAN if re.fullmatch(r[0], port)), None)
        if rule is None:
            errors.append(f"{port}: not in the bank plan")
        else:
            if pin["bank"] not in rule[1]:
                errors.append(f"{port}: ball {ball} in bank {pin['bank']}, plan says {sorted(rule[1])}")
            if io_type != rule[2]:
                errors.append(f"{port}: IO_TYPE={io_type}, plan says {rule[2]}")
        vccio = VCCIO.get(pin["bank"])
        if vccio is None or io_type not in STANDARDS[vccio]:
            errors.append(f"{port}: IO_TYPE={io_type} not allowed in bank {pin['bank']} (VCCIO {vccio} V)")

        if pin["bank"] == 8:
            roles = set(pin["function"].split("/"))
            if roles & FLASH_ROLES:
                errors.append(f"{port}: ball {ball} ({pin['function']}) is kept for the flash")
            if direction != "output" or port == "sram_ce_n":
                errors.append(f"{port}: only SRAM outputs other than sram_ce_n may use bank 8")

        if port in CLOCK_PINS:
            function, mhz = CLOCK_PINS[port]
            if not pin["function"].startswith(function):
                errors.append(f"{port}: on {ball} ({pin['function'] or 'no function'}), needs {function}")
            if freqs.get(port) != [mhz]:
                errors.append(f"{port}: FREQUENCY {freqs.get(port)}, expected {mhz} MHz")
    for port in freqs:
        if port in ports and port not in CLOCK_PINS:
            errors.append(f"{port}: FREQUENCY on a port that is not a clock input")
    return errors, len(owner)


def write_stub(top, path):
    """A port-for-port copy of trg_top that uses every input, for a placement check."""
    ports = parse_ports(top)
    inputs = [p for p, d in ports.items() if d == "input"]
    lines = ["// Generated by scripts/check_pinout.py for the pinout placement check",
             "module trg_top ("]
    declared = []
    for name, direction in ports.items():
        base = name.split("[")[0]
        if base in declared:
            continue
        declared.append(base)
        bits = [int(p[len(base) + 1:-1]) for p in ports if p.startswith(base + "[")]
        kind = "wire" if direction == "inout" else "logic"
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction} {kind}{width} {base},")
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    for index, (name, direction) in enumerate(ports.items()):
        if direction == "input":
            continue
        a = inputs[index % len(inputs)]
        b = inputs[(index * 7 + 3) % len(inputs)]
        if direction == "output":
            lines.append(f"  assign {name} = {a} ^ {b};")
        else:
            lines.append(f"  assign {name} = {a} ? {b} : 1'bz;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, default=ROOT / "rtl" / "top" / "trg_top.sv")
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "trg_top.lpf")
    parser.add_argument("--stub", type=Path, help="write a placement stub of trg_top and stop")
    args = parser.parse_args()

    try:
        if args.stub:
            write_stub(args.top, args.stub)
            return 0
        errors, balls = check(args.top, args.lpf, find_iodb())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"pinout check: FAIL: {error}")
        return 1
    for error in errors:
        print(f"pinout check: {error}")
    if errors:
        print(f"pinout check: FAIL, {len(errors)} errors")
        return 1
    print(f"pinout check: pass, {len(parse_ports(args.top))} ports on {balls} balls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
