#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_sum.py
# Static IR drop of top and lane added per rail
# ----------------------------------------------------------------------

# Run as: python3 scripts/ir_sum.py [--top REPORT.json] [--lane REPORT.json]

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0


class CheckError(Exception):
    pass


# Drop per supply net, in % of the supply, from the ir check of one
# sign-off report.
def drops(report):
    if not os.path.isfile(report):
        raise CheckError(f"missing report {report}")
    with open(report) as channel:
        data = json.load(channel)
    checks = data.get("checks", {})
    if isinstance(checks, list):
        checks = dict(checks)
    if "ir" not in checks:
        raise CheckError(f"{report} holds no ir check")
    found = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise CheckError(f"{report}: ir item {name} has no drop: '{item.get('text', '')}'")
        found[name[len("drop/"):]] = (float(match.group(1)), item.get("status", ""))
    if not found:
        raise CheckError(f"{report}: the ir check measured no net (status {checks['ir'].get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/lantana_eq/report.json")
    parser.add_argument("--lane", default="build/signoff/eq_lane/report.json")
    args = parser.parse_args()

    top = drops(args.top)
    lane = drops(args.lane)
    failures = []
    if set(top) != set(lane):
        failures.append(f"the levels' rails differ: top {sorted(top)}, lane {sorted(lane)}")

    print(f"{'rail':<8} {'top_pct':>8} {'lane_pct':>8} {'sum_pct':>8} {'limit':>6}")
    for rail in sorted(set(top) & set(lane)):
        total = top[rail][0] + lane[rail][0]
        print(f"{rail:<8} {top[rail][0]:>8.3f} {lane[rail][0]:>8.3f} {total:>8.3f} {LIMIT_PCT:>6.1f}")
        if total > LIMIT_PCT:
            failures.append(f"{rail} drops {total:.3f}% in all, limit {LIMIT_PCT}%")

    if failures:
        for failure in failures:
            print(f"FAIL ir_sum: {failure}")
        return 1
    print(f"PASS ir_sum: every rail within {LIMIT_PCT}% with both levels' drops added")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL ir_sum: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL ir_sum: {type(error).__name__}: {error}")
        sys.exit(1)
