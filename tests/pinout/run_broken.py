#!/usr/bin/env python3
"""Run the pinout checker on broken copies of the LPF and top level; each must be rejected."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def read_case(path):
    case = {"file": "lpf", "edits": [], "env": {}}
    pending = None
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        key, _, value = line.partition(":")
        value = value[1:] if value.startswith(" ") else value
        if key == "expect":
            case["expect"] = value
        elif key == "file":
            case["file"] = value
        elif key == "env":
            name, _, setting = value.partition("=")
            case["env"][name] = setting
        elif key == "replace":
            pending = value
        elif key == "with" and pending is not None:
            case["edits"].append((pending, value))
            pending = None
        else:
            raise ValueError(f"{path}: cannot parse '{line}'")
    if "expect" not in case or pending is not None or case["file"] not in ("lpf", "top"):
        raise ValueError(f"{path}: incomplete case")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases" / "pinout")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "pins" / "broken")
    args = parser.parse_args()

    cases = sorted(args.cases.glob("*.txt"))
    if not cases:
        print(f"broken pinouts: FAIL, no cases in {args.cases}")
        return 1
    failures = 0
    for path in cases:
        case = read_case(path)
        sources = {"lpf": ROOT / "constraints" / "trg_top.lpf", "top": ROOT / "rtl" / "top" / "trg_top.sv"}
        work = args.work / path.stem
        work.mkdir(parents=True, exist_ok=True)
        copies = {}
        for kind, source in sources.items():
            text = source.read_text()
            if kind == case["file"]:
                for old, new in case["edits"]:
                    if text.count(old) != 1:
                        raise ValueError(f"{path}: '{old}' found {text.count(old)} times in {source.name}")
                    # an empty replacement drops the whole line
                    text = text.replace(old, new, 1) if new else text.replace(old + "\n", "", 1)
            copies[kind] = work / source.name
            copies[kind].write_text(text)

        env = dict(os.environ, **case["env"])
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_pinout.py"),
                                 "--lpf", str(copies["lpf"]), "--top", str(copies["top"])],
                                env=env, capture_output=True, text=True)
        caught = result.returncode == 1 and case["expect"] in result.stdout
        failures += not caught
        print(f"{path.stem:20s} {'rejected' if caught else 'MISSED'} (rc {result.returncode})")
        if not caught:
            print(result.stdout + result.stderr)
    print(f"broken pinouts: {len(cases) - failures} of {len(cases)} rejected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
