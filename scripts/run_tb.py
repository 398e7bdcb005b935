#!/usr/bin/env python3
"""Build the top-level testbench once and play every case folder through it."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL_LISTS = ["rtl/pkg/files.f", "rtl/common/files.f", "rtl/hit/files.f", "rtl/match/files.f",
             "rtl/out/files.f", "rtl/evb/files.f", "rtl/sram/files.f", "rtl/eth/files.f",
             "rtl/regs/files.f", "rtl/top/files.f"]
TB_FILES = ["tb/top/tb_pkg.sv", "tb/top/tb_drivers.sv", "tb/top/tb_out_link.sv", "tb/top/tb_phy.sv",
            "tb/top/tb_host.sv", "tb/top/tb_sram.sv", "tb/top/tb_top.sv"]
CASE_KEYS = ["name", "first_crossing", "crossings", "hit_phase_ns", "track_phase_ns", "drift_ppm",
             "dead", "timing"]
MAX_JOBS = 6
PREROLL = 500
# planted faults of the stand-in board, with a phrase its first failure must hold
STANDIN_FAULTS = {"crc": "", "shift": "", "idle": "", "extra": "", "late": "", "drop": "", "result": "",
                  "sram": "never written", "fcs": "FCS", "udp_length": "UDP length",
                  "record_bit": "record 1 differs", "missing_record": "record 1 differs",
                  "gap": "inter-frame gap", "preamble": "preamble", "parity": "parity",
                  "contention": "contention", "forward": "after its write", "sram_timing": "setup or hold",
                  "reply_seq": "unanswered", "ip_checksum": "IPv4 header checksum", "runt": "runt frame",
                  "tx_timing": "before the PHY's sampling point", "stale_crc": "CRC-16 computed",
                  "udp_checksum": "UDP checksum", "mac": "ARP reply names MAC", "burst": "burst advance",
                  "byte_write": "every byte disabled", "tx_er": "TX_ER", "clock": "eth_txc period",
                  "pointer": "ends at ring pointer"}


def rtl_files():
    files = []
    for listing in RTL_LISTS:
        path = ROOT / listing
        if path.exists():
            files += [line.strip() for line in path.read_text().splitlines()
                      if line.strip() and not line.startswith("#")]
    return files


def cell_models():
    listing = ROOT / "sim/cells/files.f"
    if not listing.exists():
        return []
    return [line.strip() for line in listing.read_text().splitlines() if line.strip() and not line.startswith("#")]


def build(build_dir, standin, simulator, netlist=None, coverage=False, jobs=2, probe=None, cells=()):
    """Build the testbench once, return the command that runs it. A probe file
    holds a module around tb_top, which is then the top module."""
    top = Path(probe).stem if probe else "tb_top"
    if standin:
        sources = ["tb/top/tb_pkg.sv", "tb/top/tb_standin.sv"] + TB_FILES[1:]
    elif netlist:
        sources = [str(netlist)] + [str(c) for c in cells] + cell_models() + TB_FILES
    else:
        sources = rtl_files() + cell_models() + TB_FILES
    if probe:
        sources = sources + [probe]
    build_dir.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        image = build_dir / "tb_top.vvp"
        command = ["iverilog", "-g2012", "-s", "tb_top", "-o", str(image)] + sources
        run = ["vvp", "-n", str(image)]
    else:
        objects = build_dir / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ps/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
                   "-Mdir", str(objects), "-o", "tb_top"]
        if coverage:
            command += ["--coverage-line"]
        if netlist:
            # A netlist gives Verilator about 190 MB of C++. It is compiled at -O0
            # to save build time, and the smoke case still runs in seconds.
            command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        command += [f"-I{d}" for d in sorted({str(Path(f).parent) for f in sources})] + sources
        run = [str(objects / "tb_top")]
    log = build_dir / "build.log"
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-4000:])
        print(f"testbench build failed, see {log}")
        return None
    return run


def line_coverage(run_root, names):
    """Merge the runs' coverage and count the lines of rtl/ only."""
    runs = [str(run_root / name / "coverage.dat") for name in names]
    missing = [name for name in names if not (run_root / name / "coverage.dat").exists()]
    if not runs or missing:
        return missing
    info = run_root / "coverage.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info)] + runs, check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["verilator_coverage", "--annotate", str(run_root / "annotated"), "--annotate-min", "1"]
                   + runs, check=True, stdout=subprocess.DEVNULL)
    found = hit = 0
    per_file = {}
    source = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:])
            source = str(path.resolve().relative_to(ROOT)) if path.is_absolute() else str(path)
        elif line.startswith("DA:") and source and source.startswith("rtl/"):
            count = int(line[3:].split(",")[1])
            entry = per_file.setdefault(source, [0, 0])
            entry[0] += 1
            entry[1] += count > 0
    for source, (lines, covered) in sorted(per_file.items()):
        found += lines
        hit += covered
    return found, hit, per_file


def marked_full(folder):
    # a case.json that does not parse is kept, so that its run fails
    try:
        return bool(json.loads((folder / "case.json").read_text()).get("full", False))
    except (ValueError, OSError, AttributeError):
        return False


def nibble_list(value):
    if isinstance(value, str):
        return [int(c, 16) for c in value.replace(" ", "").replace("_", "")]
    return [int(v) for v in value]


def write_cfg(case, folder, cfg):
    first = int(case["first_crossing"])
    lines = [f"# written by scripts/run_tb.py from {folder}/case.json",
             f"name {case['name']}",
             f"first_crossing {first}",
             f"crossings {int(case['crossings'])}",
             "hit_phase_ns {} {}".format(*[float(v) for v in case["hit_phase_ns"]]),
             f"track_phase_ns {float(case['track_phase_ns'])}",
             "drift_ppm {} {} {}".format(*[float(case["drift_ppm"][k]) for k in ("left", "right", "track")])]
    if "eth" in case["drift_ppm"]:
        lines.append(f"eth_ppm {float(case['drift_ppm']['eth'])}")
    for dead in case["dead"]:
        side = {"left": 0, "right": 1, "track": 2, 0: 0, 1: 1, 2: 2}[dead["side"]]
        lines.append(f"dead {side} {int(dead['from_word'])} {int(dead['to_word'])}")
    first_marker = None
    for entry in case["timing"]:
        offset = int(entry["crossing"]) - first
        while offset < 0:
            offset += 4096
        nibbles = nibble_list(entry["nibbles"])
        if nibbles and nibbles[0] == 0xC and (first_marker is None or offset < first_marker):
            first_marker = offset
        for i, nibble in enumerate(nibbles):
            lines.append(f"timing {offset + i} {nibble:x}")
    if first_marker is not None:
        lines.append(f"first_marker {first_marker}")
    cfg.write_text("\n".join(lines) + "\n")


def crc8_head(head):
    crc = 0
    for b in range(51, -1, -1):
        feedback = bool(crc & 0x80) ^ bool((head >> b) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc16_words(words):
    crc = 0xFFFF
    for word in words:
        for shift in (24, 16, 8, 0):
            byte = (word >> shift) & 0xFF
            for i in range(7, -1, -1):
                feedback = bool(crc & 0x8000) ^ bool((byte >> i) & 1)
                crc = (crc << 1) & 0xFFFF
                if feedback:
                    crc ^= 0x1021
    return crc


def timed_out(frame):
    head = (0xA << 48) | (((frame >> 44) & 0xFFF) << 36) | (((frame >> 36) & 0xFF) << 28) | (1 << 6)
    return (head << 8) | crc8_head(head)


def read_records(path):
    """Records as lists of words, and which of them a reset may lose (event
    number followed by L); the first field must be the event number (header 1)."""
    records = []
    optional = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 6 or any(len(f) != 8 for f in fields[1:]):
            raise ValueError(f"{path.name} line {number}: unparsed")
        words = [int(f, 16) for f in fields[1:]]
        event = fields[0][:-1] if fields[0].endswith("L") else fields[0]
        if not event or words[1] not in {int(event, 16), int(event) if event.isdigit() else -1}:
            raise ValueError(f"{path.name} line {number}: event number {fields[0]} is not header 1")
        records.append(words)
        optional.append(event != fields[0])
    return records, optional


def allowed_timeouts(folder):
    frames = set()
    for line in (folder / "expected.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[3] == "T":
            frames.add(int(fields[2], 16))
    return frames


def with_timeouts(expected, received, allowed):
    """The expected record with each primitive that the board sent timed out
    and the case allows replaced, and its trailer CRC redone."""
    words = list(expected)
    at = 4
    while at < len(words) - 1:
        if words[at] >> 28 == 0xB:
            at += 1 + ((words[at] >> 20) & 0xF)
        elif words[at] >> 28 == 0xD and at + 1 < len(words) - 1:
            frame = ((words[at] & 0xFFFFFFF) << 32) | words[at + 1]
            late = timed_out(frame)
            if frame in allowed and received[at:at + 2] == [(0xD << 28) | (late >> 32), late & 0xFFFFFFFF]:
                words[at:at + 2] = received[at:at + 2]
            at += 2
        else:
            break
    if words != expected:
        words[-1] = (words[-1] & 0xFFFF0000) | crc16_words(words[:-1])
    return words


def check_replies(expected_path, received_path):
    """Every listed reply by its request number: one of the statuses given,
    the address, and the data unless it is '-'. Returns a failure or None."""
    received = {}
    for line in received_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            received[int(fields[0])] = (int(fields[1]), int(fields[2], 16), int(fields[3], 16))
    for number, line in enumerate(expected_path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            if len(fields) != 4:
                raise ValueError
            seq = int(fields[0])
            statuses = {int(status) for status in fields[1].split(",")}
            address = int(fields[2], 16)
            data = None if fields[3] == "-" else int(fields[3], 16)
        except ValueError:
            raise ValueError(f"{expected_path.name} line {number}: unparsed") from None
        wanted = f"status {fields[1]} data {fields[3]}"
        if seq not in received:
            return f"reply {seq} never received, expected {wanted} for {address:08x}"
        status, got_address, got_data = received[seq]
        if status not in statuses or got_address != address or data not in (None, got_data):
            return (f"reply {seq} status {status} address {got_address:08x} data {got_data:08x}, "
                    f"expected {wanted} for {address:08x}")
    return None


def check_readout(folder, work):
    """Records bit for bit in order and the final register reads; returns a
    failure or None, and the figures."""
    expected_path = folder / "records.txt"
    received_path = work / "received_records.txt"
    if not (folder / "host.txt").exists():
        return ("records.txt without host.txt" if expected_path.exists() else None), ""
    try:
        expected, optional = read_records(expected_path) if expected_path.exists() else ([], [])
        received = read_records(received_path)[0]
    except (ValueError, OSError) as error:
        return f"cannot compare records: {error}", ""
    allowed = allowed_timeouts(folder)

    def same(record, target):
        return record == target or (len(record) == len(target)
                                    and record == with_timeouts(target, record, allowed))

    failure = None
    timeouts = 0
    differing = 0
    lost = 0
    at = 0
    for index, record in enumerate(received):
        # records that a reset may lose are passed over until one matches
        while at < len(expected) and optional[at] and not same(record, expected[at]):
            at += 1
            lost += 1
        if at >= len(expected):
            failure = failure or f"extra record {index} (event {record[1]})"
            continue
        target = expected[at]
        at += 1
        if record != target and len(record) == len(target):
            target = with_timeouts(target, record, allowed)
            timeouts += record == target
        if record != target:
            differing += 1
            first = next((i for i, (a, b) in enumerate(zip(record, target)) if a != b), min(len(record), len(target)))
            failure = failure or (f"record {index} differs (event {target[1]}) at word {first}: "
                                  f"{record[first] if first < len(record) else 'end':08x} expected "
                                  f"{target[first] if first < len(target) else 'end':08x}"
                                  if first < len(record) and first < len(target) else
                                  f"record {index} differs (event {target[1]}): {len(record)} words, "
                                  f"expected {len(target)}")
    missing = [words for words, may_lose in zip(expected[at:], optional[at:]) if not may_lose]
    lost += len(expected) - at - len(missing)
    if missing:
        failure = failure or f"{len(missing)} records missing, first event {missing[0][1]}"

    registers = folder / "registers.txt"
    if failure is None and registers.exists():
        final = {}
        for line in (work / "replies.txt").read_text().splitlines():
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                final[int(fields[2], 16)] = (int(fields[1]), int(fields[3], 16))
        for line in registers.read_text().splitlines():
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            address, value = int(fields[0], 16), int(fields[1], 16)
            if final.get(address) != (0, value):
                got = final.get(address)
                failure = (f"register {address:04x} read {got[1]:08x} status {got[0]}, expected {value:08x}"
                           if got else f"register {address:04x} never read, expected {value:08x}")
                break
    replies = folder / "expected_replies.txt"
    if failure is None and replies.exists():
        failure = check_replies(replies, work / "replies.txt")
    return failure, (f" records_compared={len(received)} record_timeouts={timeouts} records_expected={len(expected)}"
                     f" records_differing={differing} records_lost={lost}")


def flip_expected_bit(source, target, baseline_log):
    """Copy a case with one expected frame wrong, return that frame or None.

    The frame is taken from a track that the unchanged case's run did not
    complain about, so the failure can only come from the flipped bit. One
    result bit (tmin) is flipped where the track allows no timeout, else a bx
    bit, and the CRC is redone so the frame stays well formed."""
    complained = set()
    if baseline_log.exists():
        complained = set(re.findall(r"track ([0-9a-f]{2}) arrival", baseline_log.read_text()))
    lines = (source / "expected.txt").read_text().splitlines()
    entries = [i for i, line in enumerate(lines) if not line.startswith("#") and len(line.split()) == 4]
    clean = [i for i in entries if lines[i].split()[0].lower() not in complained] or entries
    if not clean:
        return None
    strict = [i for i in clean if lines[i].split()[3] == "-"]
    index = strict[0] if strict else clean[0]
    fields = lines[index].split()
    frame = int(fields[2], 16) ^ (1 << (20 if strict else 44))
    head = frame >> 8
    fields[2] = f"{(head << 8) | crc8_head(head):015x}"
    lines[index] = " ".join(fields)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    (target / "expected.txt").write_text("\n".join(lines) + "\n")
    case = json.loads((source / "case.json").read_text())
    case["name"] = target.name
    case["expect_fail"] = True
    (target / "case.json").write_text(json.dumps(case, indent=1) + "\n")
    return fields[2]


def run_case(run, job, run_root, timeout):
    name = job["name"]
    folder = job["folder"]
    started = time.time()
    try:
        case = json.loads((folder / "case.json").read_text())
        missing = [k for k in CASE_KEYS if k not in case]
        if missing:
            return name, False, f"FAIL {name} case.json lacks {', '.join(missing)}", 0.0
        case["name"] = name
        work = run_root / name
        work.mkdir(parents=True, exist_ok=True)
        # an earlier run's coverage must not stand in for this one's
        (work / "coverage.dat").unlink(missing_ok=True)
        cfg = work / "case.cfg"
        write_cfg(case, folder, cfg)
    except (ValueError, KeyError, TypeError, OSError) as error:
        return name, False, f"FAIL {name} cannot parse case.json: {error}", 0.0
    expect_fail = bool(case.get("expect_fail", False)) or job.get("expect_fail", False)

    log = work / "log.txt"
    command = run + [f"+case={folder.resolve()}", f"+cfg={cfg.resolve()}"] + job.get("extra", [])
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return name, False, f"FAIL {name} timed out after {timeout} s", time.time() - started
    elapsed = time.time() - started

    text = log.read_text(errors="replace")
    verdict = None
    for line in text.splitlines():
        match = re.match(rf"^(PASS|FAIL) {re.escape(name)}( .*)?$", line)
        if match:
            verdict = line
    if verdict is None:
        stated = [line for line in text.splitlines() if "FAIL" in line]
        errors = [line for line in text.splitlines() if "Error" in line or "Fatal" in line]
        if stated:
            reason = stated[0][stated[0].index("FAIL"):].strip()
            reason = reason[len(f"FAIL {name} "):] if reason.startswith(f"FAIL {name} ") else reason
        else:
            reason = errors[-1].strip() if errors else f"no result line, exit status {code}"
        verdict = f"FAIL {name} {reason}"
    elif code != 0 and verdict.startswith("PASS"):
        verdict = f"FAIL {name} exit status {code} after: {verdict}"
    elif verdict.startswith("PASS") and any(line.startswith("ERROR: ") for line in text.splitlines()):
        # Icarus prints a failed design check and runs on
        first = next(line for line in text.splitlines() if line.startswith("ERROR: "))
        verdict = f"FAIL {name} a design check fired: {first.strip()}"
    try:
        failure, figures = check_readout(folder, work)
    except (ValueError, OSError) as error:
        failure, figures = f"cannot check the readout: {error}", ""
    if failure and verdict.startswith("PASS"):
        verdict = f"FAIL {name} {failure} {verdict[len('PASS ' + name) + 1:]}"
    elif failure:
        verdict = f"{verdict} ({failure})"
    verdict += figures
    passed = verdict.startswith("PASS")
    if expect_fail:
        if passed:
            return name, False, f"FAIL {name} the testbench passed a case that must fail: {verdict}", elapsed
        reason = verdict[len('FAIL ' + name) + 1:]
        if job.get("phrase") and job["phrase"] not in re.sub(r" \(\d+ failures\).*", "", reason):
            return name, False, f"FAIL {name} failed, but not first on '{job['phrase']}': {reason}", elapsed
        return name, True, f"PASS {name} failed as it must: {reason}", elapsed
    return name, passed, verdict, elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: every case folder)")
    parser.add_argument("--full", action="store_true", help="also run cases marked full")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds per case")
    parser.add_argument("--standin", action="store_true",
                        help="build against the testbench's stand-in board and run its self-test case")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage")
    parser.add_argument("--min-coverage", type=float,
                        help="fail when the rtl line coverage is below this percentage")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--stop-after", type=int, help="end every run after this many crossings")
    parser.add_argument("--netlist", type=Path, help="a netlist of trg_top to run in place of the RTL")
    parser.add_argument("--cells", type=Path, action="append", default=[],
                        help="cell models for the netlist, read before those of sim/cells")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for every run, for example ttc_skew_ps=-1000")
    parser.add_argument("--preroll", type=int, default=PREROLL,
                        help="crossings of clocks and idle links before case time zero")
    parser.add_argument("--case-root", type=Path, default=ROOT / "tests/cases")
    parser.add_argument("--no-bitflip", action="store_true", help="skip the corrupted-expectation run")
    parser.add_argument("--probe", help="testbench file with a module around tb_top, built as the top")
    args = parser.parse_args()

    variant = "standin" if args.standin else ("cov" if args.coverage else "top")
    if args.netlist:
        variant += "_netlist"
    if args.simulator == "icarus":
        variant += "_icarus"
    if args.probe:
        variant += "_" + Path(args.probe).stem
    build_root = ROOT / os.environ.get("BUILD", "build") / "tb" / variant
    run = build(build_root, args.standin, args.simulator, args.netlist, args.coverage, probe=args.probe,
                cells=args.cells)
    if run is None:
        print("0 passed, 1 failed")
        return 1

    if args.standin:
        folder = build_root / "cases/selftest"
        subprocess.run([sys.executable, str(ROOT / "tb/top/selftest_case.py"), str(folder)], check=True)
        folders = [folder]
    else:
        folders = sorted(p.parent for p in args.case_root.glob("*/case.json"))
        if args.cases:
            folders = [f for f in folders if f.name in args.cases]
        if not args.full:
            folders = [f for f in folders if not marked_full(f)]
    if not folders:
        print("no case folders found")
        print("0 passed, 1 failed")
        return 1

    jobs = [{"name": f.name, "folder": f} for f in folders]
    if args.standin:
        faults = dict(STANDIN_FAULTS, **({"unknown": "unknown"} if args.simulator == "icarus" else {}))
        for fault, phrase in faults.items():
            jobs.append({"name": f"selftest_{fault}", "folder": folders[0], "extra": [f"+fault={fault}"],
                         "expect_fail": True, "phrase": phrase})

    plusargs = [f"+preroll={args.preroll}"] + [f"+{p}" for p in args.plusarg]
    if args.standin:
        plusargs.append("+host_timeout_us=2")
    if args.stop_after:
        plusargs.append(f"+stop_after={args.stop_after}")
    for job in jobs:
        if job:
            job["extra"] = job.get("extra", []) + plusargs

    results = []
    run_root = build_root / "run"
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, MAX_JOBS))) as pool:
        futures = [pool.submit(run_case, run, job, run_root, args.timeout) for job in jobs if job]
        for future in concurrent.futures.as_completed(futures):
            name, passed, line, elapsed = future.result()
            print(f"{line}  [{elapsed:.0f} s]", flush=True)
            results.append(passed)

    # the checker must fail on a copy with one expected bit flipped
    if not args.no_bitflip:
        source = next((f for f in folders if f.name in ("smoke", "selftest")), folders[0])
        target = build_root / "cases" / f"{source.name}_bitflip"
        flipped = flip_expected_bit(source, target, run_root / source.name / "log.txt")
        if flipped is None:
            print(f"FAIL {target.name} no expected frame in {source.name} to corrupt")
            results.append(False)
        else:
            job = {"name": target.name, "folder": target, "extra": plusargs}
            name, passed, line, elapsed = run_case(run, job, run_root, args.timeout)
            if passed and f"expected {flipped}" not in (run_root / name / "log.txt").read_text():
                passed = False
                line = f"FAIL {name} the testbench failed, but not on the flipped frame {flipped}"
            print(f"{line}  [{elapsed:.0f} s]", flush=True)
            results.append(passed)

    if args.coverage:
        counted = line_coverage(run_root, [job["name"] for job in jobs if job and not job.get("expect_fail")])
        if isinstance(counted, list):
            print(f"FAIL coverage no coverage data from {' '.join(counted) or 'the runs'}")
            results.append(False)
        elif counted[0] == 0:
            print("FAIL coverage no rtl lines in the coverage data")
            results.append(False)
        else:
            found, hit, per_file = counted
            for source, (lines, covered) in sorted(per_file.items()):
                print(f"coverage {source} {covered}/{lines} {100.0 * covered / lines:.1f}%")
            percent = 100.0 * hit / found
            print(f"coverage rtl lines {hit}/{found} {percent:.1f}%")
            if args.min_coverage is not None and percent < args.min_coverage:
                print(f"FAIL coverage {percent:.1f}% is below the bar of {args.min_coverage:.1f}%")
                results.append(False)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
