#!/usr/bin/env python3
"""Hand-off folder of one revision against its manifest, database pins and sign-off run."""

import hashlib
import json
import re
import sys
from pathlib import Path

from check_views import liberty_cell, liberty_pins, netlist_ports

REPO = Path(__file__).resolve().parent.parent
FILES = ("xcvr.gds", "xcvr.lef", "xcvr.v", "xcvr_slow.lib", "xcvr_typ.lib", "xcvr_fast.lib",
         "xcvr_slow.spef", "xcvr_typ.spef", "xcvr_fast.spef", "xcvr_func.sdc", "xcvr_shift.sdc", "xcvr_pins.txt")
OWN_FILES = ("manifest.txt", "check.txt")
SIGNOFF_NAMES = {"base": "xcvr", "guard": "xcvr_guard"}

# corner, library name, volts, degrees
CORNERS = (
    ("slow", "slow_1p08V_125C", 1.08, 125.0),
    ("typ", "typ_1p20V_25C", 1.20, 25.0),
    ("fast", "fast_1p32V_m40C", 1.32, -40.0),
)
CLOCKS = ("clk", "pclk")

# mode, clock periods in ns
MODES = (
    ("func", {"clk": 7.272, "pclk": 20.0}),
    ("shift", {"clk": 40.0, "pclk": 40.0}),
)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    header = {}
    files = {}
    in_table = False
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        if key == "file":
            in_table = True
        elif in_table:
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path.name}: cannot read file row '{line}'")
            files[fields[0]] = (int(fields[1]), fields[2], fields[3])
        else:
            header[key] = rest.strip()
    for key in ("revision", "commit", "verdict", "report"):
        if key not in header:
            raise ValueError(f"{path.name}: no {key} line")
    return header, files


def lef_macro(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+xcvr\b(.*?)^END\s+xcvr\b", text, flags=re.S | re.M)
    if not macro:
        raise ValueError(f"{path.name}: no MACRO xcvr")
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), flags=re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, flags=re.S):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
                shapes.append((layer, *map(float, rect)))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "none",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return tuple(map(float, size.groups())) if size else None, pins


def read_pin_table(path):
    die = re.search(r"die (\S+) x (\S+) um", path.read_text())
    pins = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        edge, order, name, direction, layer, x, y = line.split()
        pins[name] = {"edge": edge, "order": int(order), "direction": direction, "layer": layer,
                      "x": float(x), "y": float(y)}
    return (float(die.group(1)), float(die.group(2))) if die else None, pins


def read_pin_order(path, ports):
    buses = {}
    for name in ports:
        match = re.match(r"^(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        buses.setdefault(base, []).append((bit, name))
    order = {}
    unknown = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge, port = line.split()
        if port not in buses:
            unknown.append(port)
        order.setdefault(edge, []).extend(name for _, name in sorted(buses.pop(port, [])))
    return order, sorted(buses), unknown


def spef_design(path):
    with path.open() as handle:
        head = handle.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', head, flags=re.M)
    unit = re.search(r"^\*C_UNIT\s+(.+)$", head, flags=re.M)
    return (design.group(1) if design else None), (unit.group(1).strip() if unit else None)


def top_modules(path):
    text = path.read_text()
    names = re.findall(r"^module\s+(\S+?)\s*[(;]", text, flags=re.M)
    instantiated = {name for name in names if re.search(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, flags=re.M)}
    return [name for name in names if name not in instantiated]


def clock_latency(pins):
    latency = {}
    for clock in CLOCKS:
        pin = pins.get(clock)
        if pin is None:
            continue
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [float(value) for group in timing.groups
                          for arg in group.attributes.get("values", []) for value in arg.split(",")]
                side = kind.split("_")[0]
                pick = min if side == "min" else max
                latency[(clock, side)] = pick(values)
    return latency


def sdc_clocks(path):
    clocks = {}
    for period, port in re.findall(r"^create_clock\b.*-period\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", path.read_text(), flags=re.M):
        clocks[port] = float(period)
    return clocks


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_handoff.py HANDOFF_FOLDER [PIN_ORDER_FILE]")
    folder = Path(sys.argv[1])
    pin_order_path = Path(sys.argv[2]) if len(sys.argv) == 3 else REPO / "flow" / "pin_order.cfg"
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 30:
            print(f"CHECK HANDOFF FAIL: {message}")

    try:
        # manifest
        header, files = read_manifest(folder / "manifest.txt")
        for name in FILES:
            if name not in files:
                fail(f"manifest.txt: {name} is not listed")
        for name, (size, digest, source) in sorted(files.items()):
            path = folder / name
            if not path.is_file():
                fail(f"{name}: listed in manifest.txt, missing from the folder")
                continue
            if path.stat().st_size != size:
                fail(f"{name}: {path.stat().st_size} bytes, manifest.txt says {size}")
            elif sha256(path) != digest:
                fail(f"{name}: sha256 differs from manifest.txt")
        for path in sorted(folder.iterdir()):
            if path.name not in files and path.name not in OWN_FILES:
                fail(f"{path.name}: in the folder, not in manifest.txt")
        print(f"manifest.txt: {len(files)} files, revision {header['revision']}, commit {header['commit']}")

        # the sign-off run that judged the database
        report_path = REPO / header["report"].split()[0]
        report = json.loads(report_path.read_text())
        judged = report.get("inputs", {})
        for name, (size, digest, source) in sorted(files.items()):
            if source in judged and judged[source] != digest:
                fail(f"{name}: {source} has changed since {report_path.relative_to(REPO)} judged it")
        gds_source = files.get("xcvr.gds", (0, "", ""))[2]
        if gds_source not in judged:
            fail(f"{report_path.relative_to(REPO)} did not judge {gds_source}")
        if report.get("name") != SIGNOFF_NAMES.get(header["revision"]):
            fail(f"{report_path.relative_to(REPO)} is the sign-off of {report.get('name')}, "
                 f"the {header['revision']} revision's is {SIGNOFF_NAMES.get(header['revision'], 'unknown')}")
        verdict = f"SIGNOFF {report['verdict']} {report['name']}"
        if not header["verdict"].startswith(verdict):
            fail(f"manifest.txt verdict '{header['verdict']}' is not the report's {verdict}")
        print(f"run: {header['verdict']}")
        print(f"run: {header['report']}")

        # netlist
        tops = top_modules(folder / "xcvr.v")
        if tops != ["xcvr"]:
            fail(f"xcvr.v: top modules {tops}, expected xcvr alone")
        ports = netlist_ports(folder / "xcvr.v")

        # abstract against the database's pins and the pin order
        size, lef = lef_macro(folder / "xcvr.lef")
        die, table = read_pin_table(folder / "xcvr_pins.txt")
        if size != die:
            fail(f"xcvr.lef: size {size}, the database's die is {die}")
        signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name: pin for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}
        for name in sorted(signals.keys() | table.keys() | ports.keys()):
            pin, row = signals.get(name), table.get(name)
            if pin is None or row is None or name not in ports:
                where = [label for label, found in (("xcvr.lef", pin), ("xcvr_pins.txt", row), ("xcvr.v", name in ports)) if not found]
                fail(f"{name}: missing from {', '.join(where)}")
                continue
            if not (pin["direction"] == row["direction"] == ports[name]):
                fail(f"{name}: {pin['direction']} in xcvr.lef, {row['direction']} in xcvr_pins.txt, {ports[name]} in xcvr.v")
            if len(pin["shapes"]) != 1:
                fail(f"xcvr.lef: {name} has {len(pin['shapes'])} shapes")
                continue
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            if layer != row["layer"] or abs((x0 + x1) / 2 - row["x"]) > 0.001 or abs((y0 + y1) / 2 - row["y"]) > 0.001:
                fail(f"{name}: {layer} at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) in xcvr.lef, "
                     f"{row['layer']} at ({row['x']:.3f}, {row['y']:.3f}) in the database")
        order, unplaced, unknown = read_pin_order(pin_order_path, ports)
        for name in unplaced:
            fail(f"{pin_order_path.name}: port {name} has no edge")
        for name in unknown:
            fail(f"{pin_order_path.name}: {name} is no port of xcvr.v, or is listed twice")
        for edge, names in sorted(order.items()):
            placed = [name for _, name in sorted((row["order"], name) for name, row in table.items() if row["edge"] == edge)]
            if placed != names:
                first = next((index for index, (one, other) in enumerate(zip(placed, names)) if one != other), min(len(placed), len(names)))
                fail(f"{edge} edge: pin {first + 1} is {placed[first] if first < len(placed) else 'none'} in the database, "
                     f"{names[first] if first < len(names) else 'none'} in {pin_order_path.name}")
            layers = sorted({table[name]["layer"] for name in placed})
            print(f"{edge} edge: {len(placed)} pins on {', '.join(layers)}, {placed[0] if placed else '-'} first")
        for name, pin in sorted(supplies.items()):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            straps = sorted({(shape[1], shape[3]) for shape in pin["shapes"] if shape[4] - shape[2] >= size[1] - 0.01})
            line = f"supply {name}: {len(pin['shapes'])} shapes on {', '.join(layers)}"
            if len(straps) > 1:
                pitch = min(second[0] - first[0] for first, second in zip(straps, straps[1:]))
                line += (f", {len(straps)} full-height straps {straps[0][1] - straps[0][0]:.2f} um wide at a pitch of "
                         f"{pitch:.2f} um, x {straps[0][0]:.2f} to {straps[-1][1]:.2f} um")
            print(line)
        if sorted(supplies) != ["VDD", "VSS"]:
            fail(f"xcvr.lef: supply pins {sorted(supplies)}, expected VDD and VSS")

        # Liberty views
        latencies = {}
        for corner, library_corner, volts, degrees in CORNERS:
            name = f"xcvr_{corner}.lib"
            library, cell = liberty_cell(folder / name)
            if library.args != [f"xcvr_{library_corner}"]:
                fail(f"{name}: library {library.args}, expected xcvr_{library_corner}")
            voltage = float(library.attributes.get("nom_voltage", "nan"))
            temperature = float(library.attributes.get("nom_temperature", "nan"))
            if abs(voltage - volts) > 1e-6 or abs(temperature - degrees) > 1e-6:
                fail(f"{name}: operating conditions {voltage} V, {temperature} C, expected {volts} V, {degrees} C")
            pins, directions = liberty_pins(library, cell)
            for supply in supplies:
                directions.pop(supply, None)
            for pin_name in sorted(directions.keys() | signals.keys()):
                if directions.get(pin_name) != signals.get(pin_name, {}).get("direction"):
                    fail(f"{name}: {pin_name} is {directions.get(pin_name, 'missing')}, "
                         f"xcvr.lef has {signals.get(pin_name, {}).get('direction', 'no such pin')}")
            latency = clock_latency(pins)
            for clock in CLOCKS:
                for side in ("min", "max"):
                    if (clock, side) not in latency:
                        fail(f"{name}: no {side}_clock_tree_path on {clock}")
            latencies[corner] = latency
            print(f"{name}: {voltage:.2f} V, {temperature:.0f} C, {len(directions)} pins, clock latency "
                  + ", ".join(f"{clock} {latency.get((clock, 'min'), float('nan')):.3f} to "
                              f"{latency.get((clock, 'max'), float('nan')):.3f} ns" for clock in CLOCKS))
        for faster, slower in (("fast", "typ"), ("typ", "slow")):
            for key, delay in latencies[slower].items():
                if latencies[faster].get(key, delay) >= delay:
                    fail(f"{key[0]} {key[1]} latency: {faster} is not below {slower}")

        # parasitics
        for corner, library_corner, volts, degrees in CORNERS:
            name = f"xcvr_{corner}.spef"
            design, unit = spef_design(folder / name)
            if design != "xcvr":
                fail(f"{name}: design {design}, expected xcvr")
            source = files.get(name, (0, "", ""))[2]
            if not source.endswith(f"/{library_corner}.spef"):
                fail(f"{name}: copied from {source}, not from the {library_corner} extraction")
            print(f"{name}: design {design}, capacitance unit {unit}")

        # constraints of both modes
        for mode, periods in MODES:
            name = f"xcvr_{mode}.sdc"
            clocks = sdc_clocks(folder / name)
            if clocks != periods:
                fail(f"{name}: clocks {clocks}, expected {periods}")
            print(f"{name}: " + ", ".join(f"{clock} {period:g} ns" for clock, period in sorted(clocks.items())))
        print(f"xcvr.v: top module {', '.join(tops)}, {len(ports)} ports")
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        fail(f"{type(error).__name__}: {error}")

    if failures:
        print(f"CHECK HANDOFF FAIL: {len(failures)} failures in {folder}")
        sys.exit(1)
    print(f"CHECK HANDOFF PASS: {folder}")


if __name__ == "__main__":
    main()
