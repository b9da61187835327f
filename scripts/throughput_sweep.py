#!/usr/bin/env python3
# =============================================================================
# throughput_sweep.py : large-block read-back rates over bench seeds
# =============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time

RATE_REQUIRED = 31.995
PROJECT = pathlib.Path(__file__).resolve().parent.parent
CASES = (("4.74:1", []), ("4.27:1", ["+wide"]))
POLICIES = ("rr", "random", "most")

# Sign-off's bench build, without its own probe and cell models
VERILATOR_OPTIONS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                     "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
                     "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                     "--output-groups", "4", "--output-split-cfuncs", "1000"]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]

READ_BACK = re.compile(r"^INFO read-back at (\S+): decoder ([0-9.]+), encoder ([0-9.]+) samples per cycle$")
POLICY = re.compile(r"^INFO L2 read policy (\S+)$")
FIGURE = re.compile(r"^FIGURE dec_samples_per_cycle ([0-9.]+)$")
RATE_ERROR = re.compile(r"^ERROR cycle \d+: (decoder|encoder) [0-9.]+ samples per cycle .* required [0-9.]+$")


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(PROJECT / "rtl"), help="folder that stands for rtl/")
    parser.add_argument("--tb", default=str(PROJECT / "tb"), help="folder that stands for tb/")
    parser.add_argument("--work", default="build/sweep/rtl")
    parser.add_argument("--seeds", default="1-24", help="first-last")
    parser.add_argument("--policies", default=",".join(POLICIES), help="L2 read partner policies, comma-separated")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    parser.add_argument("--build-timeout", type=int, default=1800)
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Bench build
# -----------------------------------------------------------------------------

def source_path(name, rtl, tb):
    if name.startswith("rtl/"):
        return rtl / name[4:]
    if name.startswith("tb/"):
        return tb / name[3:]
    return PROJECT / name


def build_bench(args, work):
    with open(PROJECT / "designs" / "vbc.json") as stream:
        design = json.load(stream)
    bench = design["bench"]
    rtl, tb = pathlib.Path(args.rtl).resolve(), pathlib.Path(args.tb).resolve()
    sources = [source_path(name, rtl, tb) for name in design["files"] + bench["files"]]
    for source in sources:
        if not source.is_file():
            raise CannotRun(f"missing {source}")
    obj = work / "obj"
    binary = obj / "bench"
    command = ["verilator", *VERILATOR_OPTIONS, "--timescale", bench.get("timescale") or "1ns/1ps",
               "--Mdir", str(obj), "--top-module", bench["top"],
               f"-I{PROJECT / 'model'}", f"-I{tb}", f"-I{rtl}", f"-I{PROJECT}", *map(str, sources)]
    compile_command = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{args.jobs}",
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

    # The build is kept while its commands and the text of its sources stay the same
    digest = hashlib.sha256(" ".join(command + compile_command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = obj / "stamp"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"bench build: sources unchanged, {binary}", flush=True)
        return binary, float(design["clocks"][0]["period_ns"])

    start = time.time()
    stamp.unlink(missing_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    for step, step_command in (("build", command), ("compile", compile_command)):
        log = work / f"{step}.log"
        with open(log, "w") as out:
            try:
                result = subprocess.run(step_command, cwd=PROJECT, stdout=out, stderr=subprocess.STDOUT,
                                        timeout=args.build_timeout)
            except subprocess.TimeoutExpired:
                raise CannotRun(f"bench {step} timed out after {args.build_timeout} s, see {log}")
        if result.returncode != 0:
            raise CannotRun(f"bench {step} exited with {result.returncode}, see {log}")
    if not binary.exists():
        raise CannotRun(f"no bench binary after the build, see {work / 'compile.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"bench build: {time.time() - start:.0f} s, {binary}", flush=True)
    return binary, float(design["clocks"][0]["period_ns"])


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_one(binary, period_ns, case, plusargs, policy, seed, logs, timeout):
    log = logs / f"{case.replace(':1', '')}.{policy}.seed{seed}.log"
    command = [*RUN_LIMITS, str(binary), "+verilator+seed+1", "+test=large", *plusargs, f"+rd_policy={policy}",
               f"+seed={seed}", f"+period_ns={period_ns:g}"]
    row = {"case": case, "policy": policy, "seed": seed, "log": log, "dec": None, "enc": None,
           "status": "no figure", "seconds": 0.0}
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            subprocess.run(command, cwd=PROJECT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            row["status"] = "timed out"
        except OSError as error:
            row["status"] = f"cannot run ({error})"
    row["seconds"] = time.time() - start
    if row["status"] != "no figure":
        return row

    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()[1:]]
    lines = [line for line in lines if line and not line.startswith("- ")]
    read_back = [match for match in map(READ_BACK.match, lines) if match]
    figures = [match for match in map(FIGURE.match, lines) if match]
    policies = [match.group(1) for match in map(POLICY.match, lines) if match]
    if len(read_back) != 1 or len(figures) != 1 or read_back[0].group(1) != case or policies != [policy]:
        return row
    row["dec"], row["enc"] = float(read_back[0].group(2)), float(read_back[0].group(3))

    passed = lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line or "%Error" in line for line in lines)
    other_errors = [line for line in lines if line.startswith("ERROR") and not RATE_ERROR.match(line)]
    if other_errors or float(figures[0].group(1)) != row["dec"]:
        row["status"] = "failed"
    elif min(row["dec"], row["enc"]) < RATE_REQUIRED:
        row["status"] = "miss"
    elif passed:
        row["status"] = "pass"
    else:
        row["status"] = "failed"
    return row


def seed_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    args = arguments()
    work = pathlib.Path(args.work).resolve()
    seeds = seed_range(args.seeds)
    policies = [name for name in args.policies.split(",") if name]
    unknown = [name for name in policies if name not in POLICIES]
    if unknown or not policies:
        print(f"throughput_sweep: FAIL (could not run: unknown policy {','.join(unknown) or 'list'})")
        return 1
    start = time.time()
    try:
        binary, period_ns = build_bench(args, work)
    except (OSError, ValueError, KeyError, CannotRun) as error:
        print(f"throughput_sweep: FAIL (could not run: {error})")
        return 1

    logs = work / "runs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_one, binary, period_ns, case, plusargs, policy, seed, logs, args.timeout)
                   for case, plusargs in CASES for policy in policies for seed in seeds]
        rows = [future.result() for future in futures]

    print(f"{'case':<7} {'policy':<7} {'seed':>4} {'decoder':>8} {'encoder':>8} {'seconds':>8}  status")
    for row in rows:
        dec = f"{row['dec']:.3f}" if row["dec"] is not None else "-"
        enc = f"{row['enc']:.3f}" if row["enc"] is not None else "-"
        print(f"{row['case']:<7} {row['policy']:<7} {row['seed']:>4} {dec:>8} {enc:>8} {row['seconds']:>8.2f}  "
              f"{row['status']}")
    print()

    for case, _ in CASES:
        for policy in policies:
            own = [row for row in rows if row["case"] == case and row["policy"] == policy]
            rated = [row for row in own if row["dec"] is not None]
            met = sum(1 for row in rated if min(row["dec"], row["enc"]) >= RATE_REQUIRED)
            if rated:
                low_dec = min(rated, key=lambda row: row["dec"])
                low_enc = min(rated, key=lambda row: row["enc"])
                lowest = (f"lowest decoder {low_dec['dec']:.3f} (seed {low_dec['seed']}), "
                          f"lowest encoder {low_enc['enc']:.3f} (seed {low_enc['seed']})")
            else:
                lowest = "no rates"
            print(f"{case} {policy:<6}: {met} of {len(own)} runs at or above {RATE_REQUIRED}, {lowest}")

    counts = {status: sum(1 for row in rows if row["status"] == status) for status in ("miss", "failed")}
    unread = sum(1 for row in rows if row["status"] not in ("pass", "miss", "failed"))
    failures = []
    if counts["miss"]:
        failures.append(f"{counts['miss']} of {len(rows)} runs below {RATE_REQUIRED}")
    if counts["failed"]:
        failures.append(f"{counts['failed']} runs failed")
    if unread:
        failures.append(f"{unread} runs without a figure")
    summary = (f"seeds {seeds[0]} to {seeds[-1]}, policies {', '.join(policies)}, {time.time() - start:.0f} s, "
               f"logs in {logs}")
    if failures:
        print(f"throughput_sweep: FAIL ({', '.join(failures)}): {summary}")
        return 1
    print(f"throughput_sweep: PASS: {len(rows)} runs at or above {RATE_REQUIRED}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
