#!/usr/bin/env python3
# =============================================================================
# sample_report.py : stand-in sign-off report for the project checks
# =============================================================================

# Writes report.json in the layout of a sign-off run, holding only the power
# and ir checks. It stands in for a level that has no whole run yet, so the
# readers of that report can be exercised.

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--vdd", type=float, required=True, help="drop in % at virus")
    parser.add_argument("--vss", type=float, required=True, help="drop in % at virus")
    parser.add_argument("--power-mw", type=float, default=0.0)
    parser.add_argument("--macro-mw", type=float, default=0.0, help="power of the tiles within")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = [("VDD", args.vdd), ("VSS", args.vss)]
    items = [{"name": f"drop/{net}", "status": "pass",
              "text": f"{value:.5g} % (at most 5), {value * 7:.3g} mV at stand_in (0, 0)"}
             for net, value in drops]
    report = {
        "version": "sample",
        "name": args.name,
        "top": args.name,
        "verdict": "PARTIAL",
        "figures": {"power_mw": args.power_mw, "ir_drop_pct": max(value for _, value in drops)},
        "checks": {
            "power": {"status": "pass", "items": [], "notes": ["stand-in"],
                      "figures": {"power_mw": {"value": args.power_mw, "recorded": True, "scale": None},
                                  "macro_power_mw": {"value": args.macro_mw, "recorded": False, "scale": None}}},
            "ir": {"status": "pass", "items": items, "notes": ["stand-in"],
                   "figures": {"ir_drop_pct": {"value": max(value for _, value in drops),
                                               "recorded": True, "scale": None}}},
        },
    }
    path = pathlib.Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(report, indent=2) + "\n")


if __name__ == "__main__":
    main()
