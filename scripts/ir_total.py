#!/usr/bin/env python3
# =============================================================================
# ir_total.py : static drop of both levels at 1.25 x virus
# =============================================================================

import argparse
import json
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def drops(path, level):
    """{rail: percent of the supply} from the ir check of one sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unparsed item {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{path}: the ir check gives no drop for {', '.join(missing)} "
                         f"(status {check.get('status')})")
    return found


def power_mw(path, name):
    """A figure of the power check of one sign-off report, in mW, or None."""
    with open(path) as stream:
        report = json.load(stream)
    figure = report.get("checks", {}).get("power", {}).get("figures", {}).get(name)
    value = figure.get("value") if isinstance(figure, dict) else figure
    return float(value) if isinstance(value, (int, float)) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="sign-off report.json of vbc_tile")
    parser.add_argument("--top", required=True, help="sign-off report.json of vbc")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances in the top")
    args = parser.parse_args()

    try:
        tile = drops(args.tile, "vbc_tile")
        top = drops(args.top, "vbc")

        # The top's grid carries the tiles' current only as far as its run
        # states macro power, so a top drop without it says nothing of the sum.
        tile_mw = power_mw(args.tile, "power_mw")
        macro_mw = power_mw(args.top, "macro_power_mw")
        if tile_mw is None or macro_mw is None:
            raise ValueError("the reports give no tile power or no macro power of the top")
        # The top's run sums the same per-tile figure eight times, so the two
        # agree only to rounding.
        if macro_mw < args.tiles * tile_mw * (1.0 - 1e-9):
            top_mw = power_mw(args.top, "power_mw") or 0.0
            raise ValueError(f"the top's ir check carries {macro_mw:.1f} mW of macro power, less than "
                             f"{args.tiles} x {tile_mw:.2f} mW of its tiles (top logic {top_mw:.2f} mW), "
                             f"so its drop of VDD {top['VDD']:.3f}% and VSS {top['VSS']:.3f}% leaves out their current")
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"ir_total: FAIL (could not run: {error})")
        return 1

    # The ir check runs at the workload's own power (test=virus), and static
    # drop scales with current, so the sum is scaled by 1.25 here.
    print(f"{'rail':<5} {'tile %':>8} {'top %':>8} {'sum %':>8} {'x1.25 %':>8}")
    totals = {}
    for rail in RAILS:
        total = tile[rail] + top[rail]
        totals[rail] = SCALE * total
        print(f"{rail:<5} {tile[rail]:>8.3f} {top[rail]:>8.3f} {total:>8.3f} {totals[rail]:>8.3f}")

    over = [rail for rail in RAILS if totals[rail] > LIMIT_PCT]
    text = ", ".join(f"{rail} {totals[rail]:.3f}% (tile {tile[rail]:.3f} + top {top[rail]:.3f} at virus)"
                     for rail in RAILS)
    verdict = "FAIL (over the limit: " + ", ".join(over) + ")" if over else "PASS"
    print(f"ir_total: {verdict}: at 1.25 x virus {text}, max {LIMIT_PCT:.1f}%")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
