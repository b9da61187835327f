#!/usr/bin/env python3
# =============================================================================
# signoff_order.py : order of the two sign-off runs of make signoff
# =============================================================================
# Runs the call that make signoff makes for the levels,
#     make -j2 -k signoff-tile signoff-top
# with the layout targets marked done (make -o, so that neither they nor their
# prerequisites run) and a stand-in for the sign-off command first on PATH,
# which logs when each run starts and ends and exits with a chosen status.
# Two cases: both runs pass, and the tile's run fails. In each, the top's run
# must start after the tile's has ended, each run must happen once, and
# make's exit status must follow the verdicts. The last line is the verdict:
# "signoff_order: PASS" or "signoff_order: FAIL (...)", with exit status 1.

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

# Targets that build a layout or a view, each marked done
LAYOUT_TARGETS = ["vbc_tile-eco3", "vbc_tile-abstract", "vbc-final", "vbc-eco", "vbc-abstract", "vbc-bumps"]

STAND_IN = """#!/bin/sh
# Stand-in for the sign-off command, written by scripts/signoff_order.py
toml=$2
echo "start $toml $(date +%s.%N)" >> "$SIGNOFF_ORDER_LOG"
sleep "$SIGNOFF_ORDER_SECONDS"
echo "end $toml $(date +%s.%N)" >> "$SIGNOFF_ORDER_LOG"
case $toml in
  *vbc_tile.toml) exit "$SIGNOFF_ORDER_TILE_EXIT" ;;
  *) exit "$SIGNOFF_ORDER_TOP_EXIT" ;;
esac
"""

TILE = "signoff/vbc_tile.toml"
TOP = "signoff/vbc.toml"


def read_log(path):
    """Start and end times of each run, by its configuration file."""
    runs = {}
    for number, line in enumerate(path.read_text().splitlines() if path.exists() else [], 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("start", "end"):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        runs.setdefault(fields[1], {}).setdefault(fields[0], []).append(float(fields[2]))
    return runs


def run_case(name, tile_exit, args, work):
    """Problems found in one case, as a list of lines."""
    case = work / name
    shutil.rmtree(case, ignore_errors=True)
    (case / "bin").mkdir(parents=True)
    stand_in = case / "bin" / "signoff"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(0o755)
    log = case / "signoff.log"

    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GNUMAKEFLAGS")}
    env.update(PATH=f"{case / 'bin'}:{env.get('PATH', '')}", SIGNOFF_ORDER_LOG=str(log),
               SIGNOFF_ORDER_SECONDS=str(args.seconds), SIGNOFF_ORDER_TILE_EXIT=str(tile_exit),
               SIGNOFF_ORDER_TOP_EXIT="0")
    command = ["make", "--no-print-directory", "-f", args.makefile, "-j2", "-k", "signoff-tile", "signoff-top",
               f"vbc_tile_WORK={case / 'vbc_tile'}", f"vbc_WORK={case / 'vbc'}", "NUM_CORES=1"]
    for target in LAYOUT_TARGETS:
        command += ["-o", target]
    result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=60 + 10 * args.seconds)
    (case / "make.log").write_text(result.stdout)

    problems = []
    try:
        runs = read_log(log)
    except ValueError as error:
        return [f"{name}: {error}"]
    for toml in (TILE, TOP):
        times = runs.get(toml, {})
        if len(times.get("start", [])) != 1 or len(times.get("end", [])) != 1:
            problems.append(f"{name}: {toml} started {len(times.get('start', []))} times and ended "
                            f"{len(times.get('end', []))} times, not once each")
    unknown = sorted(set(runs) - {TILE, TOP})
    if unknown:
        problems.append(f"{name}: runs of {', '.join(unknown)}")
    if not problems:
        gap = runs[TOP]["start"][0] - runs[TILE]["end"][0]
        if gap < 0:
            problems.append(f"{name}: the top's run started {-gap:.3f} s before the tile's run ended")
    if tile_exit == 0 and result.returncode != 0:
        problems.append(f"{name}: make exited with {result.returncode} with both runs passing (see {case}/make.log)")
    if tile_exit != 0 and result.returncode == 0:
        problems.append(f"{name}: make exited with 0 with the tile's run failing")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--makefile", default="Makefile", help="the Makefile to run, from the project's root")
    parser.add_argument("--work", default="build/signoff_order")
    parser.add_argument("--seconds", type=int, default=5, help="length of each stand-in run")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    problems = []
    for name, tile_exit in (("pass", 0), ("tile_fails", 1)):
        try:
            problems += run_case(name, tile_exit, args, work)
        except (OSError, subprocess.SubprocessError) as error:
            problems.append(f"{name}: {error}")
    for line in problems:
        print(line)
    if problems:
        print(f"signoff_order: FAIL ({len(problems)} problems): {args.makefile}")
        return 1
    print(f"signoff_order: PASS: the top's run started after the tile's had ended in both cases, "
          f"and make's status followed the verdicts: {args.makefile}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
