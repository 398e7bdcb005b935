#!/usr/bin/env python3
"""Copy of an SDF with every interconnect delay a tenth longer."""
import re
import sys

WIRE = re.compile(r"\((\d+):(\d+):(\d+)\)")


def slower(match):
    return "(" + ":".join(str(int(v) * 11 // 10) for v in match.groups()) + ")"


with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        target.write(WIRE.sub(slower, line) if "(INTERCONNECT" in line else line)
