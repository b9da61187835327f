#!/usr/bin/env python3
# =============================================================================
# power_ratio.py : virus to workload power of the final netlists
# =============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

RATIO_LIMIT = 1.3
ANNOTATED_PCT = 95.0
RUNS = ("virus", "workload")
SCRIPTS = pathlib.Path(__file__).resolve().parent


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Activity from the RTL bench
# -----------------------------------------------------------------------------

def build_bench(design, folder, timeout):
    """Verilator build of the bench with SAIF tracing, below a wrapper that starts the dump."""
    bench = design["bench"]
    sources = [pathlib.Path(name) for name in design["files"] + bench["files"]]
    sources.append(SCRIPTS / "sta" / "power_dump.sv")
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / "power_sim"
    command = ["verilator", "--binary", "--timing", "--trace-saif",
               "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_dump",
               "-Mdir", str(folder / "obj"), "-o", "power_sim", "-j", "2",
               *[f"-I{include}" for include in design.get("inc", []) + bench.get("inc", [])],
               *map(str, sources)]

    # The build is kept while the command and the text of its sources stay the same
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = folder / "obj" / "stamp"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not binary.exists():
        raise CannotRun(f"the bench did not build; see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def run_bench(binary, run, plusargs, period_ns, work, timeout):
    saif = work / f"{run}.saif"
    log_path = work / f"{run}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs, f"+saif={saif}", f"+period_ns={period_ns:g}"]
    with open(log_path, "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or not saif.exists():
        raise CannotRun(f"the bench run {' '.join(plusargs)} did not pass; see {log_path}")
    return saif


ENTRY = re.compile(r"^\((\S+)\s+((?:\(\w+\s+\d+\)\s*)+)\)$")
FIELD = re.compile(r"\((\w+)\s+(\d+)\)")
SCALES = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_saif(path, scope):
    """{(kind, name): (transitions per second, share of time at 1)} below scope."""
    seconds = None
    duration = None
    stack = []
    found = {}
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if match := re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)$", line):
                seconds = int(match.group(1)) * SCALES[match.group(2)]
            elif match := re.match(r"^\(DURATION\s+(\d+)\)$", line):
                duration = int(match.group(1))
            elif line.startswith("(INSTANCE"):
                stack.append(line.split(None, 1)[1].strip().replace("\\", ""))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif match := ENTRY.match(line):
                path_below = [name for name in stack if name is not None]
                if path_below[:len(scope)] != scope:
                    continue
                below = path_below[len(scope):]
                fields = {key: int(value) for key, value in FIELD.findall(match.group(2))}
                if duration is None or seconds is None or "TC" not in fields or "T1" not in fields:
                    raise CannotRun(f"{path}: unparsed line {line[:80]}")
                name = match.group(1).replace("\\", "")
                rate = fields["TC"] / (duration * seconds)
                duty = fields["T1"] / duration
                if not below:
                    found[("port", name)] = (rate, duty)
                elif re.fullmatch(r"u_tile\d+", below[0]):
                    found[("reg", below[0] + "/" + ".".join(below[1:] + [name]))] = (rate, duty)
                else:
                    found[("reg", ".".join(below + [name]))] = (rate, duty)
            elif not re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|VERSION|DATE|VENDOR)\b", line):
                raise CannotRun(f"{path}: unparsed line {line[:80]}")
    if not found:
        raise CannotRun(f"{path}: nothing recorded below {'.'.join(scope)}")
    return found


INDICES = re.compile(r"^(.*?)((?:\[\d+\])+)$")
NETLIST_ROW = re.compile(r"^\s*\w+\s+\\(\S+?)\[(\d+)\]\[(\d+)\]\$", re.M)


def netlist_rows(paths):
    """{array: bits in a row} of the two-index register names in the netlists."""
    rows = {}
    for path in paths:
        with open(path) as stream:
            for match in NETLIST_ROW.finditer(stream.read()):
                rows[match.group(1)] = max(rows.get(match.group(1), 0), int(match.group(3)) + 1)
    return rows


def add_flat_names(activity, rows):
    """Synthesis keeps the indices of an array or folds them into fewer, so
    beat_store[5][7] of twelve 256-bit entries can be named beat_store[1287],
    or beat_store[1][263] where the netlist holds rows of four entries. Each
    bit of a multi-index array is also entered by its whole bit index and by
    the row and bit of the netlist's own rows of that array."""
    sizes = {}
    split = {}
    for key in activity:
        match = INDICES.match(key[1])
        if not match:
            continue
        indices = [int(value) for value in re.findall(r"\d+", match.group(2))]
        if len(indices) < 2:
            continue
        split[key] = (match.group(1), indices)
        known = sizes.setdefault((key[0], match.group(1), len(indices)), [0] * len(indices))
        for position, value in enumerate(indices):
            known[position] = max(known[position], value + 1)
    for key, (base, indices) in split.items():
        known = sizes[(key[0], base, len(indices))]
        whole = 0
        for position, value in enumerate(indices):
            whole = whole * known[position] + value
        aliases = [f"{base}[{whole}]"]
        row = rows.get(base.split("/", 1)[-1])
        if row:
            aliases.append(f"{base}[{whole // row}][{whole % row}]")
        for alias in aliases:
            activity.setdefault((key[0], alias), activity[key])
    return activity


def write_table(activity, path):
    with open(path, "w") as stream:
        for (kind, name), (rate, duty) in sorted(activity.items()):
            if " " in name:
                raise CannotRun(f"a signal name holds a space: {name!r}")
            stream.write(f"{kind} {name} {rate:.6g} {duty:.6g}\n")


# -----------------------------------------------------------------------------
# Power of the netlists
# -----------------------------------------------------------------------------

def unit_power(run, table, args, work):
    environment = dict(os.environ,
                       FLAT_TILE_NETLIST=args.tile_netlist, FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_TILE_SPEF=args.tile_spef, FLAT_TOP_SPEF=args.top_spef,
                       FLAT_TILES=args.tiles, FLOW_HOME=args.flow_home,
                       POWER_ACTIVITY=str(table), POWER_REPORT=str(work / f"{run}.power.rpt"))
    log_path = work / f"{run}.sta.log"
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "sta" / "power.tcl")]
    with open(log_path, "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    text = log_path.read_text()
    match = re.search(r"^POWER total_w (\S+) registers (\d+) annotated (\d+) inputs (\d+) missing \{(.*)\}$", text, re.M)
    if not match:
        failure = re.search(r"^POWER FAIL (.*)$", text, re.M)
        raise CannotRun(f"power of {run}: " + (failure.group(1) if failure else f"no result; see {log_path}"))
    total, registers, annotated = float(match.group(1)), int(match.group(2)), int(match.group(3))
    return total, registers, annotated, match.group(5)


def signoff_virus_mw(path):
    """The top's own virus power from its sign-off report, for comparison only."""
    if not path or not os.path.exists(path):
        return None
    with open(path) as stream:
        report = json.load(stream)
    figure = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
    return figure.get("value") if isinstance(figure, dict) else figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="typical corner")
    parser.add_argument("--top-spef", required=True, help="typical corner")
    parser.add_argument("--tiles", default=" ".join(f"u_tile{index}" for index in range(8)))
    parser.add_argument("--signoff-report", default="", help="report.json of vbc, for comparison")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--virus-test", default="virus", help="bench run that stands for the virus")
    parser.add_argument("--work", default="build/sta/power")
    parser.add_argument("--bench-work", default="", help="bench build folder, else WORK/bench")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=2, help="bench runs and timer sessions side by side")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.tile_netlist, args.top_netlist, args.tile_spef, args.top_spef):
            if not os.path.exists(path):
                raise CannotRun(f"missing {path}")
        with open("designs/vbc.json") as stream:
            design = json.load(stream)
        period_ns = design["clocks"][0]["period_ns"]
        binary = build_bench(design, pathlib.Path(args.bench_work) if args.bench_work else work / "bench",
                             args.timeout)

        # Both bench runs, then both timer sessions, side by side when allowed
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(2, args.jobs))) as pool:
            # The workload's activity is its sustained streaming, without the read-back that follows
            tests = {"virus": [f"+test={args.virus_test}"], "workload": ["+test=workload", "+stream_only"]}
            saifs = dict(zip(RUNS, pool.map(lambda run: run_bench(binary, run, tests[run], period_ns, work, args.timeout), RUNS)))
            rows = netlist_rows([args.tile_netlist, args.top_netlist])
            tables = {}
            for run in RUNS:
                tables[run] = work / f"{run}.activity"
                write_table(add_flat_names(read_saif(saifs[run], ["power_dump", "bench", "dut"]), rows), tables[run])
            results = dict(zip(RUNS, pool.map(lambda run: unit_power(run, tables[run], args, work), RUNS)))
        reference = signoff_virus_mw(args.signoff_report)
    except (OSError, ValueError, KeyError, CannotRun, subprocess.TimeoutExpired) as error:
        print(f"power_ratio: FAIL (could not run: {error})")
        return 1

    print(f"{'run':<9} {'power (mW)':>11} {'registers':>10} {'annotated %':>12}  unmatched")
    shares = {}
    for run in RUNS:
        total, registers, annotated, missing = results[run]
        shares[run] = 100.0 * annotated / registers if registers else 0.0
        print(f"{run:<9} {total * 1e3:>11.2f} {registers:>10} {shares[run]:>12.2f}  {missing}")
    if reference is not None:
        print(f"sign-off power check, test=virus: {reference:.2f} mW")

    virus, workload = results["virus"][0], results["workload"][0]
    ratio = virus / workload if workload > 0 else 0.0
    failures = []
    if ratio < RATIO_LIMIT:
        failures.append("ratio")
    if min(shares.values()) < ANNOTATED_PCT:
        failures.append("registers without activity")
    verdict = "FAIL (" + ", ".join(failures) + ")" if failures else "PASS"
    print(f"power_ratio: {verdict}: virus {virus * 1e3:.2f} mW / workload {workload * 1e3:.2f} mW = {ratio:.3f} "
          f"(min {RATIO_LIMIT}), registers annotated {min(shares.values()):.1f}% (min {ANNOTATED_PCT:.0f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
