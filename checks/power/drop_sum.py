#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_sum.py
# Static drop of top and lane added per rail
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

RAIL_LIMIT_PCT = 2.0

# Item text of the ir check, for example
# "0.85 % (at most 1.7), 5.95 mV at u_lane3/_1234_ (120.5, 88.2)"
NUMBER    = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
DROP_TEXT = re.compile(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (.+)$")


class MissingFigure(Exception):
    pass


def read_drops(path, rails):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise MissingFigure(f"{path}: {error}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise MissingFigure(f"{path}: the ir check was not run")

    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise MissingFigure(f"{path}: no drop/{rail} item in the ir check")
        if item.get("status") == "error":
            raise MissingFigure(f"{path}: drop/{rail} could not be measured: {item.get('text')}")
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise MissingFigure(f"{path}: drop/{rail} does not parse: {item.get('text')!r}")
        drops[rail] = {
            "pct":   float(found.group(1)),
            "mv":    float(found.group(3)),
            "where": found.group(4),
        }
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description="Adds the static drop of the top and a lane per rail.")
    parser.add_argument("--top", default="build/signoff/itapua_vr/report.json")
    parser.add_argument("--lane", default="build/signoff/vr_lane/report.json")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", help="copy of the table")
    arguments = parser.parse_args()

    try:
        top_name, top = read_drops(arguments.top, arguments.rails)
        lane_name, lane = read_drops(arguments.lane, arguments.rails)
    except MissingFigure as error:
        print(f"DROP FAIL: {error}")
        return 1

    lines = [
        f"Static drop of {top_name} and {lane_name}, added per rail",
        "",
        f"{'Rail':<6} {'Top (%)':>9} {'Lane (%)':>9} {'Sum (%)':>9} {'Limit (%)':>10} "
        f"{'Top (mV)':>9} {'Lane (mV)':>10} {'Sum (mV)':>9}",
    ]
    failures = []
    for rail in arguments.rails:
        total_pct = top[rail]["pct"] + lane[rail]["pct"]
        total_mv  = top[rail]["mv"] + lane[rail]["mv"]
        lines.append(f"{rail:<6} {top[rail]['pct']:>9.3f} {lane[rail]['pct']:>9.3f} {total_pct:>9.3f} "
                     f"{RAIL_LIMIT_PCT:>10.1f} {top[rail]['mv']:>9.2f} {lane[rail]['mv']:>10.2f} {total_mv:>9.2f}")
        if total_pct > RAIL_LIMIT_PCT:
            failures.append(f"{rail} drops {total_pct:.3f}% over both levels, above {RAIL_LIMIT_PCT}%")

    lines.append("")
    for rail in arguments.rails:
        lines.append(f"Worst {rail}: top at {top[rail]['where']}, lane at {lane[rail]['where']}")
    lines.append("")
    for failure in failures:
        lines.append(f"DROP FAIL: {failure}")
    if not failures:
        lines.append(f"DROP PASS: every rail within {RAIL_LIMIT_PCT}% over both levels")

    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
