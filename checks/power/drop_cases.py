#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_cases.py
# Made-up sign-off reports for testing drop_sum.py
# -----------------------------------------------------------------------------

import json
import pathlib
import sys

# Drops in % of 0.7 V at each level, per rail. None leaves the item out, and
# a string stands for an item that could not be measured.
CASES = {
    "good":    {"itapua_vr": {"VDD": 1.42, "VSS": 1.31}, "vr_lane": {"VDD": 0.21, "VSS": 0.19}},
    "over":    {"itapua_vr": {"VDD": 1.42, "VSS": 1.69}, "vr_lane": {"VDD": 0.21, "VSS": 0.34}},
    "missing": {"itapua_vr": {"VDD": 1.42, "VSS": 1.31}, "vr_lane": {"VDD": 0.21, "VSS": None}},
    "error":   {"itapua_vr": {"VDD": "VDD is not in one piece; see the check grid", "VSS": 1.31},
                "vr_lane":   {"VDD": 0.21, "VSS": 0.19}},
}
LIMITS = {"itapua_vr": 1.7, "vr_lane": 0.3}
SUPPLY_MV = 700.0


def item(name, rail, drop):
    if isinstance(drop, str):
        return {"name": f"drop/{rail}", "status": "error", "text": drop}
    status = "pass" if drop <= LIMITS[name] else "fail"
    text = (f"{drop:.5g} % (at most {LIMITS[name]:.5g}), {drop * SUPPLY_MV / 100:.3g} mV "
            f"at u_example/_1000_ (10, 20)")
    return {"name": f"drop/{rail}", "status": status, "text": text}


def main():
    folder = pathlib.Path(sys.argv[1])
    for case, levels in CASES.items():
        for name, rails in levels.items():
            items = [item(name, rail, drop) for rail, drop in rails.items() if drop is not None]
            report = {"name": name, "top": name, "verdict": "FAIL",
                      "checks": {"ir": {"status": "fail", "items": items, "figures": {}, "notes": []}}}
            path = folder / case / name / "report.json"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(json.dumps(report, indent=2) + "\n")
    print(f"drop_cases.py: {len(CASES)} cases written under {folder}")


if __name__ == "__main__":
    main()
