#!/usr/bin/env python3
"""Cells added, removed and moved by the guard ECO, from sign-off's frozen figures.

Reads the report.json of a run of signoff/xcvr_guard.toml and fails when the
frozen check did not run, when one of its cell figures is missing, or when
cells_added + cells_removed + cells_moved is over 250. It also prints the
specification's own bar, cells added or moved (Late change: at most 250).

Usage: python3 scripts/frozen_count.py build/signoff/xcvr_guard/report.json
"""

import json
import sys

LIMIT = 250
FIGURES = ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        with open(argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FROZEN COUNT FAIL: cannot read {argv[1]}: {error}")
        return 1
    frozen = report.get("checks", {}).get("frozen")
    if not isinstance(frozen, dict) or frozen.get("status") not in ("pass", "fail"):
        status = frozen.get("status") if isinstance(frozen, dict) else "absent"
        print(f"FROZEN COUNT FAIL: the frozen check did not run in {argv[1]} (status {status})")
        return 1
    values = {}
    for name in FIGURES:
        figure = frozen.get("figures", {}).get(name)
        value = figure.get("value") if isinstance(figure, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            print(f"FROZEN COUNT FAIL: figure {name} missing from the frozen check")
            return 1
        values[name] = int(value)
    print(f"report {argv[1]}: {report.get('name', '?')}, frozen check {frozen['status']}")
    print(", ".join(f"{name} {values[name]}" for name in FIGURES))
    added_moved = values["cells_added"] + values["cells_moved"]
    total = added_moved + values["cells_removed"]
    print(f"cells added or moved (the specification's bar): {added_moved}, at most {LIMIT}")
    if total > LIMIT:
        print(f"FROZEN COUNT FAIL: {total} cells added, removed or moved, over {LIMIT}")
        return 1
    print(f"FROZEN COUNT PASS: {total} cells added, removed or moved, at most {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
