#!/usr/bin/env python3
"""Compare the total capacitance of the nets whose names start with a prefix in two SPEF files.

Usage: spef_net_caps.py BASE.spef OTHER.spef [PREFIX]

Prints how many of the prefix's nets carry more, less and the same
capacitance in OTHER than in BASE (to 0.01 fF), and the net with the
largest increase. Fails when a file has no *C_UNIT, no *D_NET, a *D_NET
line that does not parse, or when the two files do not hold the same
nets of the prefix.
"""

import re
import sys

UNITS = {"FF": 1.0, "PF": 1000.0}


def fail(message):
    sys.exit(f"spef_net_caps: {message}")


def net_caps(path, prefix):
    names = {}
    caps = {}
    d_nets = 0
    unit = None
    in_map = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    fail(f"{path}:{number}: unreadable *C_UNIT")
                unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unreadable *D_NET line")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                try:
                    value = float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: unreadable capacitance {fields[2]!r}")
                d_nets += 1
                if name.startswith(prefix):
                    caps[name] = value
    if unit is None:
        fail(f"{path}: no *C_UNIT")
    if not d_nets:
        fail(f"{path}: no *D_NET")
    if not caps:
        fail(f"{path}: no net starts with {prefix!r}")
    return {name: value * unit for name, value in caps.items()}


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: spef_net_caps.py BASE.spef OTHER.spef [PREFIX]")
    prefix = sys.argv[3] if len(sys.argv) == 4 else "clknet_"
    base = net_caps(sys.argv[1], prefix)
    other = net_caps(sys.argv[2], prefix)
    if set(base) != set(other):
        only = sorted(set(base) ^ set(other))
        fail(f"the files differ in {len(only)} nets of {prefix!r}, first {only[0]}")
    more = [name for name in base if other[name] - base[name] > 0.005]
    less = [name for name in base if base[name] - other[name] > 0.005]
    print(f"nets {prefix}*: {len(base)}; more capacitance in the second file: {len(more)}, "
          f"less: {len(less)}, same: {len(base) - len(more) - len(less)}")
    if more:
        name = max(more, key=lambda one: other[one] - base[one])
        print(f"largest increase: {name} {base[name]:.2f} to {other[name]:.2f} fF "
              f"(+{other[name] - base[name]:.2f} fF)")


if __name__ == "__main__":
    main()
