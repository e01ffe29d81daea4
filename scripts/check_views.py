#!/usr/bin/env python3
"""Hand-off views of a build folder against its final netlist."""

import re
import sys
from pathlib import Path

CORNERS = ("fast", "typ", "slow")
CLOCK_EDGES = ("rising_edge", "falling_edge")
CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "recovery_rising", "removal_rising")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# figures quoted for the top
QUOTED_OUTPUT = "fe_tx_sample[0]"
QUOTED_LOAD = 0.010


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [Group("root", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            close = tokens.index(")", position + 2)
            args = [part.strip('"') for part in tokens[position + 2:close] if part != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise ValueError(f"{path}: unexpected {token!r} at token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: file ends inside {stack[-1].kind}")
    return stack[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def bits(name, first, last):
    if first is None:
        return [name]
    step = 1 if int(last) >= int(first) else -1
    return [f"{name}[{index}]" for index in range(int(first), int(last) + step, step)]


def netlist_ports(path):
    text = path.read_text()
    module = re.search(r"^module\s+xcvr\b.*?^endmodule", text, flags=re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module xcvr")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", flags=re.M)
    for direction, first, last, name in declaration.findall(module.group(0)):
        for bit in bits(name, first or None, last or None):
            ports[bit] = direction
    if not ports:
        raise ValueError(f"{path}: module xcvr declares no ports")
    return ports


def lef_pins(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+xcvr\b(.*?)^END\s+xcvr\b", text, flags=re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO xcvr")
    pins = {}
    supplies = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), flags=re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        pins[name] = direction.group(1).lower() if direction else "none"
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
    return pins, supplies, size.groups() if size else None


def liberty_cell(path):
    libraries = read_liberty(path).children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = library.children("cell")
    if [cell.args[0] for cell in cells] != ["xcvr"]:
        raise ValueError(f"{path}: cells {[cell.args[0] for cell in cells]}, expected xcvr alone")
    return library, cells[0]


def liberty_pins(library, cell):
    types = {group.args[0]: group for group in library.children("type")}
    pins = {pin.args[0]: pin for pin in cell.children("pin")}
    directions = {name: pin.attributes.get("direction", "none") for name, pin in pins.items()}
    for bus in cell.children("bus"):
        members = bus.children("pin")
        if not members:
            bus_type = types.get(bus.attributes.get("bus_type", ""))
            if bus_type is None:
                raise ValueError(f"bus {bus.args[0]} has neither pins nor a type")
            names = bits(bus.args[0], bus_type.attributes["bit_from"], bus_type.attributes["bit_to"])
            members = [Group("pin", [name]) for name in names]
            for member in members:
                member.groups = bus.groups
        for member in members:
            name = member.args[0]
            pins[name] = member
            directions[name] = member.attributes.get("direction", bus.attributes.get("direction", "none"))
    return pins, directions


def table(group, templates):
    index = group.attributes.get("index_1")
    if index is None and group.args and group.args[0] in templates:
        index = templates[group.args[0]].attributes.get("index_1")
    values = numbers(group.attributes.get("values", []))
    loads = numbers(index) if index else []
    if not values or (loads and len(loads) != len(values)):
        raise ValueError(f"table {group.kind} has {len(values)} values for {len(loads)} loads")
    return loads, values


def at_load(loads, values, load):
    if not loads:
        return values[0]
    if load <= loads[0]:
        return values[0]
    for low, high, first, second in zip(loads, loads[1:], values, values[1:]):
        if load <= high:
            return first + (second - first) * (load - low) / (high - low)
    return values[-1]


def arcs(library, pins):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    clocked = {}
    checks = set()
    latency = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in CLOCK_EDGES:
                for delay in ("cell_rise", "cell_fall"):
                    for group in timing.children(delay):
                        clocked[(name, related, kind, delay)] = table(group, templates)
            elif kind in CHECKS:
                checks.add((name, related, kind))
            elif kind == "max_clock_tree_path":
                latency[name] = max(max(table(group, templates)[1]) for group in timing.groups)
    return clocked, checks, latency


def driven_ports(path):
    text = path.read_text()
    clocks = set()
    driven = set()
    for command, names in re.findall(r"^(create_clock|set_driving_cell)\b.*\[get_ports \{([^}]*)\}\]", text, flags=re.M):
        (clocks if command == "create_clock" else driven).update(names.split())
    return clocks, driven


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py BUILD_FOLDER")
    folder = Path(sys.argv[1])
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 20:
            print(f"CHECK VIEWS FAIL: {message}")

    try:
        ports = netlist_ports(folder / "final.v")
        inputs = {name for name, direction in ports.items() if direction == "input"}
        outputs = {name for name, direction in ports.items() if direction == "output"}

        # abstract
        pins, supplies, size = lef_pins(folder / "xcvr.lef")
        for name in sorted(ports.keys() | pins.keys()):
            if pins.get(name) != ports.get(name):
                fail(f"xcvr.lef: {name} is {pins.get(name, 'missing')}, final.v has {ports.get(name, 'no such port')}")
        if not supplies:
            fail("xcvr.lef: no supply pins")
        print(f"xcvr.lef: {size[0]} x {size[1]} um, {len(pins)} signal pins, supplies {' '.join(supplies)}")

        # Liberty views
        views = {}
        for corner in CORNERS:
            path = folder / f"xcvr_{corner}.lib"
            library, cell = liberty_cell(path)
            pins, directions = liberty_pins(library, cell)

            # write_timing_model lists the supplies as plain pins without arcs
            for name in supplies:
                if name in pins and pins[name].children("timing"):
                    fail(f"{path.name}: supply pin {name} has timing arcs")
                pins.pop(name, None)
                directions.pop(name, None)
            for name in sorted(ports.keys() | directions.keys()):
                if directions.get(name) != ports.get(name):
                    fail(f"{path.name}: {name} is {directions.get(name, 'missing')}, final.v has {ports.get(name, 'no such port')}")
            clocked, checks, latency = arcs(library, pins)
            clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
            for name in sorted(outputs - {key[0] for key in clocked}):
                fail(f"{path.name}: output {name} has no arc from a clock")
            if not clocks:
                fail(f"{path.name}: no clock pin")
            views[corner] = {"clocked": clocked, "checks": checks, "latency": latency, "clocks": clocks}

            # the driving cell must be off the clock ports alone
            sdc = folder / "views" / f"{corner}.sdc"
            clock_ports, driven = driven_ports(sdc)
            if clock_ports != clocks:
                fail(f"{sdc}: clocks on {sorted(clock_ports)}, {path.name} has clock pins {sorted(clocks)}")
            for name in sorted(clock_ports & driven):
                fail(f"{sdc}: clock port {name} has a driving cell")
            for name in sorted(inputs - clock_ports - driven):
                fail(f"{sdc}: input {name} has no driving cell")

        # same arcs in every view, and each faster than the next corner
        for corner in CORNERS[1:]:
            for kind in ("clocked", "checks"):
                for key in sorted(set(views[CORNERS[0]][kind]) ^ set(views[corner][kind])):
                    fail(f"{kind} arcs differ between {CORNERS[0]} and {corner}: {key}")
        for faster, slower in zip(CORNERS, CORNERS[1:]):
            for key, (loads, values) in sorted(views[slower]["clocked"].items()):
                if key not in views[faster]["clocked"]:
                    continue
                quicker = views[faster]["clocked"][key]
                for load in loads or [QUOTED_LOAD]:
                    slow_delay = at_load(loads, values, load)
                    fast_delay = at_load(*quicker, load)
                    if fast_delay >= slow_delay:
                        fail(f"{key[1]} -> {key[0]} {key[3]}: {faster} {fast_delay:.3f} ns is not below "
                             f"{slower} {slow_delay:.3f} ns at {load * 1000:.1f} fF")
                        break
            for name, delay in views[slower]["latency"].items():
                if views[faster]["latency"].get(name, delay) >= delay:
                    fail(f"{name} insertion delay: {faster} is not below {slower}")

        # figures
        for corner in CORNERS:
            clocked = views[corner]["clocked"]
            latency = views[corner]["latency"]
            quoted = [at_load(*clocked[key], QUOTED_LOAD) for key in clocked if key[0] == QUOTED_OUTPUT and key[1] == "clk"]
            front_end = [at_load(*clocked[key], QUOTED_LOAD) for key in clocked if key[0].startswith("fe_")]
            constrained = {key[0] for key in views[corner]["checks"]}
            if not quoted or not front_end:
                fail(f"xcvr_{corner}.lib: no clk arc to {QUOTED_OUTPUT}")
                continue
            print(f"xcvr_{corner}.lib: clk -> {QUOTED_OUTPUT} {max(quoted):.3f} ns at {QUOTED_LOAD * 1000:.0f} fF, "
                  f"fe_ outputs {min(front_end):.3f} to {max(front_end):.3f} ns, "
                  f"insertion delay " + ", ".join(f"{name} {delay:.3f} ns" for name, delay in sorted(latency.items())) +
                  f", {len({key[0] for key in clocked})} outputs clocked, {len(constrained)} of {len(inputs - views[corner]['clocks'])} data inputs checked")
        slow = views["slow"]
        print("inputs without checks: " + " ".join(sorted(inputs - slow["clocks"] - {key[0] for key in slow["checks"]})))
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(str(error))

    if failures:
        print(f"CHECK VIEWS FAIL: {len(failures)} failures in {folder}")
        sys.exit(1)
    print(f"CHECK VIEWS PASS: {folder}")


if __name__ == "__main__":
    main()
