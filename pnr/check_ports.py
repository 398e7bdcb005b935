#!/usr/bin/env python3
"""Check that every top-level port of a netlist has a site and an I/O type.

nextpnr stops on a port without a LOCATE but falls back to a default I/O
standard when IO_TYPE is missing, so this check covers both, and it also
rejects constraints that name no port of the design.
"""
import json
import re
import sys
from pathlib import Path

LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', re.I)
IOBUF = re.compile(r'^\s*IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', re.I)
KNOWN = re.compile(r'^\s*(#|$|FREQUENCY|BLOCK|SYSCONFIG)', re.I)


def netlist_ports(path, top):
    module = json.loads(Path(path).read_text())["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports.append(name)
        else:
            offset = module["netnames"].get(name, {}).get("offset", 0)
            ports.extend(f"{name}[{offset + i}]" for i in range(width))
    return ports


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_ports.py <netlist.json> <top> <file.lpf>...")
    ports = set(netlist_ports(sys.argv[1], sys.argv[2]))
    sites, types = {}, {}
    errors = []
    for lpf in sys.argv[3:]:
        for number, line in enumerate(Path(lpf).read_text().splitlines(), 1):
            if m := LOCATE.match(line):
                if m.group(1) in sites:
                    errors.append(f"{lpf}:{number}: second LOCATE for {m.group(1)}")
                sites[m.group(1)] = m.group(2)
            elif m := IOBUF.match(line):
                io = re.search(r'IO_TYPE\s*=\s*(\w+)', m.group(2), re.I)
                if io:
                    types[m.group(1)] = io.group(1)
            elif not KNOWN.match(line):
                errors.append(f"{lpf}:{number}: line not understood: {line.strip()}")
    for port in sorted(ports):
        if port not in sites:
            errors.append(f"port {port} has no LOCATE")
        if port not in types:
            errors.append(f"port {port} has no IO_TYPE")
    for name in sorted(set(sites) | set(types)):
        if name not in ports:
            errors.append(f"constraint names {name}, which is not a port of {sys.argv[2]}")
    used = {}
    for port, site in sites.items():
        if site in used:
            errors.append(f"site {site} used by {used[site]} and {port}")
        used[site] = port
    for error in errors:
        print(f"check_ports: {error}")
    if errors:
        sys.exit(1)
    print(f"check_ports: {len(ports)} ports, each with a site and an I/O type")


if __name__ == "__main__":
    main()
