#!/usr/bin/env python3
"""Figures of a hand-off folder's timing views and pin table, as the integration notes quote them."""

import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "pclk")

# prefix, clock, load in fF
INTERFACES = (("fe_", "clk", 10.0), ("fr_", "clk", 30.0), ("apb_", "pclk", 20.0))

LOAD_VARIABLES = ("total_output_net_capacitance", "output_net_wire_cap", "output_net_pin_cap")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TIME_UNITS = {"ps": 0.001, "ns": 1.0, "us": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}

TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"\\]+|\S')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(path, message):
    sys.exit(f"view_figures: {path}: {message}")


def read_liberty(path):
    if not path.is_file():
        fail(path, "no such view")
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), path.read_text(), flags=re.S)
    tokens = []
    line = 1
    for token in TOKEN.findall(text):
        if token.startswith("\\") and token.endswith("\n"):
            line += 1
            continue
        tokens.append((token, line))
        if token == "\n":
            line += 1

    # Attributes end at a semicolon or at the end of the line, because
    # write_timing_model leaves the semicolon off the cell's area.
    stack = [Group("root", [], 0)]
    position = 0
    while position < len(tokens):
        token, line = tokens[position]
        following = tokens[position + 1][0] if position + 1 < len(tokens) else ""
        if token in ("\n", ";"):
            position += 1
        elif token == "}":
            if len(stack) == 1:
                fail(path, f"line {line}: closing brace outside any group")
            stack.pop()
            position += 1
        elif following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end][0] not in (";", "\n", "}"):
                end += 1
            if end == position + 2:
                fail(path, f"line {line}: attribute {token} has no value")
            stack[-1].attributes[token] = " ".join(part for part, _ in tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            close = position + 2
            while close < len(tokens) and tokens[close][0] != ")":
                if tokens[close][0] in ("{", "}", ";"):
                    fail(path, f"line {line}: {token}( is not closed")
                close += 1
            if close == len(tokens):
                fail(path, f"line {line}: {token}( is not closed")
            args = [part.strip('"') for part, _ in tokens[position + 2:close] if part not in (",", "\n")]
            position = close + 1
            if position < len(tokens) and tokens[position][0] == "{":
                group = Group(token, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = args
        else:
            fail(path, f"line {line}: cannot read {token!r}")
    if len(stack) > 1:
        fail(path, f"file ends inside {stack[-1].kind}({', '.join(stack[-1].args)}) opened on line {stack[-1].line}")

    libraries = stack[0].children("library")
    if len(libraries) != 1:
        fail(path, f"{len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(path, group, text):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        fail(path, f"line {group.line}: {group.kind} has a value that is not a number")


def read_table(path, group, templates):
    if not group.args or group.args[0] == "scalar":
        axes = []
    else:
        template = templates.get(group.args[0])
        if template is None:
            fail(path, f"line {group.line}: {group.kind} uses template {group.args[0]}, which is not defined")
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if not index or isinstance(index, str):
                fail(path, f"line {group.line}: {group.kind} has no index_{number}")
            axes.append((variable, numbers(path, group, ",".join(index))))
    values = group.attributes.get("values")
    if not values or isinstance(values, str):
        fail(path, f"line {group.line}: {group.kind} has no values")
    values = numbers(path, group, ",".join(values))
    size = 1
    for _, points in axes:
        size *= len(points)
    if not values or len(values) != size:
        fail(path, f"line {group.line}: {group.kind} has {len(values)} values for {size} index points")
    return axes, values


# Every axis that is not the load is taken at its first entry.
def pick(axes, values, load):
    if not axes:
        return values[0]
    (variable, points), rest = axes[0], axes[1:]
    size = len(values) // len(points)
    rows = [values[i * size:(i + 1) * size] for i in range(len(points))]
    if variable not in LOAD_VARIABLES or load is None:
        return pick(rest, rows[0], load)
    samples = [pick(rest, row, load) for row in rows]
    if len(points) == 1:
        return samples[0]

    # beyond the table, extrapolate from its end segment as STA does
    segment = 0
    while segment < len(points) - 2 and load > points[segment + 1]:
        segment += 1
    low, high = points[segment], points[segment + 1]
    return samples[segment] + (samples[segment + 1] - samples[segment]) * (load - low) / (high - low)


def describe(group, axes, to_ns):
    if not axes:
        return "scalar"
    parts = []
    for variable, points in axes:
        if variable in LOAD_VARIABLES:
            parts.append(f"{variable} interpolated")
        elif "transition" in variable:
            parts.append(f"{variable} at its first entry, {points[0] * to_ns:.4g} ns")
        else:
            parts.append(f"{variable} at its first entry, {points[0]:g}")
    if group.kind in DELAY_TABLES and not any("transition" in variable for variable, _ in axes):
        parts.append("no input transition index, so no slew is assumed")
    return f"{group.args[0]} ({', '.join(parts)})"


def read_views(folder):
    views = {}
    for corner in CORNERS:
        path = folder / f"xcvr_{corner}.lib"
        library = read_liberty(path)
        figures = []
        shapes = {"delay tables": set(), "setup and hold tables": set()}

        # units
        time_unit = re.fullmatch(r"\s*([\d.]+)\s*(ps|ns|us)\s*", library.attributes.get("time_unit", ""))
        if not time_unit:
            fail(path, "no time_unit in the library header")
        to_ns = float(time_unit.group(1)) * TIME_UNITS[time_unit.group(2)]
        load_unit = library.attributes.get("capacitive_load_unit")
        if (not isinstance(load_unit, list) or len(load_unit) != 2 or not re.fullmatch(r"[\d.]+", load_unit[0])
                or load_unit[1].lower() not in CAPACITANCE_UNITS):
            fail(path, "no capacitive_load_unit in the library header")
        to_ff = float(load_unit[0]) * CAPACITANCE_UNITS[load_unit[1].lower()]
        templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}

        # pins, bus members included
        cells = library.children("cell")
        if len(cells) != 1:
            fail(path, f"{len(cells)} cells, expected one")
        pins = {}
        directions = {}
        for pin in cells[0].children("pin"):
            pins[pin.args[0]] = pin
            directions[pin.args[0]] = pin.attributes.get("direction")
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin") or [bus]:
                pins[pin.args[0]] = pin
                directions[pin.args[0]] = pin.attributes.get("direction", bus.attributes.get("direction"))

        # clock latency
        for clock in CLOCKS:
            if clock not in pins:
                fail(path, f"no pin {clock}")
            latencies = []
            for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                groups = [timing for timing in pins[clock].children("timing")
                          if timing.attributes.get("timing_type") == timing_type]
                if not groups:
                    fail(path, f"pin {clock} has no {timing_type} timing group")
                arrays = [table for timing in groups for table in timing.groups if table.kind in DELAY_TABLES]
                if not arrays:
                    fail(path, f"line {groups[0].line}: {timing_type} of pin {clock} has no cell_rise or cell_fall")
                for table in arrays:
                    latencies += read_table(path, table, templates)[1]
            figures.append((f"{clock} latency", "ns", min(latencies) * to_ns, max(latencies) * to_ns, ""))

        # clock to output
        for prefix, clock, load in INTERFACES:
            outputs = [name for name in pins if name.startswith(prefix) and directions[name] == "output"]
            delays = []
            clocked = set()
            for name in outputs:
                for timing in pins[name].children("timing"):
                    if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != "rising_edge":
                        continue
                    for table in timing.groups:
                        if table.kind not in DELAY_TABLES:
                            continue
                        axes, values = read_table(path, table, templates)
                        if axes and not any(variable in LOAD_VARIABLES for variable, _ in axes):
                            fail(path, f"line {table.line}: {table.kind} of {name} has no load index")
                        delays.append(pick(axes, values, load / to_ff) * to_ns)
                        shapes["delay tables"].add(describe(table, axes, to_ns))
                        clocked.add(name)
            if not delays:
                fail(path, f"no {clock} rising_edge arc with cell_rise or cell_fall on any {prefix} output")
            count = f"{len(clocked)} outputs" if len(clocked) == len(outputs) else f"{len(clocked)} of {len(outputs)} outputs"
            figures.append((f"{clock} to {prefix} outputs at {load:g} fF", "ns", min(delays), max(delays), count))

        # setup and hold
        for prefix, clock, _ in INTERFACES:
            inputs = [name for name in pins if name.startswith(prefix) and directions[name] == "input"]
            for check in ("setup_rising", "hold_rising"):
                constraints = []
                checked = set()
                for name in inputs:
                    for timing in pins[name].children("timing"):
                        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != check:
                            continue
                        for table in timing.groups:
                            if table.kind not in CONSTRAINT_TABLES:
                                continue
                            axes, values = read_table(path, table, templates)
                            constraints.append(pick(axes, values, None) * to_ns)
                            shapes["setup and hold tables"].add(describe(table, axes, to_ns))
                            checked.add(name)
                if not constraints:
                    fail(path, f"no {clock} {check} constraint on any {prefix} input")
                count = f"{len(checked)} inputs" if len(checked) == len(inputs) else f"{len(checked)} of {len(inputs)} inputs"
                label = f"{prefix} inputs {check.split('_')[0]} to {clock}"
                figures.append((label, "ns", min(constraints), max(constraints), count))

        # clock pin capacitance
        for clock in CLOCKS:
            capacitance = pins[clock].attributes.get("capacitance")
            if capacitance is None:
                fail(path, f"pin {clock} has no capacitance")
            try:
                value = float(capacitance) * to_ff
            except ValueError:
                fail(path, f"pin {clock} capacitance {capacitance!r} is not a number")
            figures.append((f"{clock} capacitance", "fF", value, value, ""))

        voltage = library.attributes.get("nom_voltage")
        temperature = library.attributes.get("nom_temperature")
        title = f"{path.name}, library {library.args[0] if library.args else 'without a name'}"
        if all(re.fullmatch(r"-?[\d.]+", value or "") for value in (voltage, temperature)):
            title += f", {float(voltage):g} V {float(temperature):g} C"
        notes = [f"{kind}: {'; '.join(sorted(descriptions))}" for kind, descriptions in shapes.items()]
        views[corner] = {"title": title, "figures": figures, "notes": notes}
    return views


def read_pins(folder):
    path = folder / "xcvr_pins.txt"
    if not path.is_file():
        fail(path, "no such pin table")
    header = []
    rows = []
    columns = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            header.append(line)
            words = line.lstrip("#").split()
            if {"edge", "order", "pin", "direction", "x_um", "y_um"} <= set(words):
                columns = {word: i for i, word in enumerate(words)}
            continue
        if columns is None:
            fail(path, f"line {number}: pin line before the column header")
        fields = line.split()
        if len(fields) != len(columns):
            fail(path, f"line {number}: {len(fields)} fields, the header names {len(columns)}")
        try:
            rows.append({
                "edge": fields[columns["edge"]],
                "order": int(fields[columns["order"]]),
                "pin": fields[columns["pin"]],
                "direction": fields[columns["direction"]],
                "x": float(fields[columns["x_um"]]),
                "y": float(fields[columns["y_um"]]),
                "line": line.split(),
            })
        except ValueError:
            fail(path, f"line {number}: order or coordinate is not a number")
    if not rows:
        fail(path, "no pin lines")

    # ports in placed order, a bus as one entry
    ports = {}
    for row in rows:
        if row["edge"] not in ("west", "east", "north", "south"):
            fail(path, f"pin {row['pin']} on unknown edge {row['edge']}")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", row["pin"])
        name = bus.group(1) if bus else row["pin"]
        ports.setdefault((row["edge"], name), []).append((row, int(bus.group(2)) if bus else None))
    entries = []
    for (edge, name), members in ports.items():
        members.sort(key=lambda member: member[0]["order"])
        orders = [row["order"] for row, _ in members]
        if orders == list(range(orders[0], orders[0] + len(orders))) and len(orders) > 1:
            order_text = f"{orders[0]} to {orders[-1]}"
        else:
            order_text = ", ".join(str(order) for order in orders)
        if members[0][1] is not None:
            name = f"{name}[{members[-1][1]}:{members[0][1]}]" if len(members) > 1 else f"{name}[{members[0][1]}]"
        axis = "y" if edge in ("west", "east") else "x"
        along = [row[axis] for row, _ in members]
        if len(along) == 1:
            span = f"{axis} {along[0]:,.2f}"
        else:
            span = f"{axis} {min(along):,.2f} to {max(along):,.2f}"
        direction = "/".join(sorted({row["direction"] for row, _ in members}))
        entries.append((edge, orders[0], order_text, name, direction, span))
    edges = list(dict.fromkeys(row["edge"] for row in rows))
    entries.sort(key=lambda entry: (edges.index(entry[0]), entry[1]))
    return path, header, rows, entries


def value_text(low, high, unit):
    if unit == "fF":
        return f"{low:.1f} fF"
    low, high = (f"{value:.3f}".replace("-0.000", "0.000") for value in (low, high))
    return f"{low} ns" if low == high else f"{low} to {high} ns"


def manifest_line(folder):
    path = folder / "manifest.txt"
    if not path.is_file():
        return f"{folder}"
    fields = dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line and not line.startswith("#"))
    parts = [f"revision {fields['revision']}"] if "revision" in fields else []
    if "commit" in fields:
        parts.append(f"commit {fields['commit'][:7]}" + (" modified" if "modified" in fields["commit"] else ""))
    return f"{folder} ({', '.join(parts)})" if parts else f"{folder}"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: view_figures.py FOLDER [FOLDER2]")
    folders = [Path(argument) for argument in sys.argv[1:]]
    for folder in folders:
        if not folder.is_dir():
            fail(folder, "no such folder")
    views = [read_views(folder) for folder in folders]
    pin_tables = [read_pins(folder) for folder in folders]
    width = max(len(figure[0]) for figure in views[0]["slow"]["figures"])

    # one folder
    if len(folders) == 1:
        print(manifest_line(folders[0]))
        for corner in CORNERS:
            view = views[0][corner]
            print()
            print(f"view {corner}: {view['title']}")
            for label, unit, low, high, count in view["figures"]:
                print(f"  {label:<{width}}  {value_text(low, high, unit):<20}  {count}".rstrip())
            for note in view["notes"]:
                print(f"  {note}")

        path, header, rows, entries = pin_tables[0]
        die = re.search(r"die\s+([\d.]+\s*x\s*[\d.]+\s*um)", " ".join(header))
        print()
        print(f"pins: {path.name}, {len(rows)} pins" + (f", die {die.group(1)}" if die else ""))
        lines = [("edge", "order", "port", "dir", "span (um)")] + [entry[:1] + entry[2:] for entry in entries]
        widths = [max(len(line[i]) for line in lines) for i in range(4)]
        for line in lines:
            print("  " + "  ".join(f"{field:<{widths[i]}}" for i, field in enumerate(line[:4])) + f"  {line[4]}")
        return

    # two folders
    print(f"first:  {manifest_line(folders[0])}")
    print(f"second: {manifest_line(folders[1])}")
    for corner in CORNERS:
        first, second = views[0][corner], views[1][corner]
        print()
        print(f"{'view ' + corner:<{width + 2}}  {'first':<20}  {'second':<20}  difference")
        for (label, unit, low, high, _), (_, _, other_low, other_high, _) in zip(first["figures"], second["figures"]):
            if unit == "fF":
                change = f"{other_low - low:+.1f} fF"
            elif low == high and other_low == other_high:
                change = f"{(other_low - low) * 1000:+.1f} ps"
            else:
                change = f"{(other_low - low) * 1000:+.1f} ps, {(other_high - high) * 1000:+.1f} ps"
            print(f"  {label:<{width}}  {value_text(low, high, unit):<20}  {value_text(other_low, other_high, unit):<20}  {change}")
        for note, other in zip(first["notes"], second["notes"]):
            print(f"  {note}" if note == other else f"  first {note}\n  second {other}")

    # pin tables below their headers
    first_rows, second_rows = pin_tables[0][2], pin_tables[1][2]
    differing = [(one["line"], two["line"]) for one, two in zip(first_rows, second_rows) if one["line"] != two["line"]]
    print()
    if not differing and len(first_rows) == len(second_rows):
        print(f"pins: the two {pin_tables[0][0].name} agree line for line below their header lines ({len(first_rows)} pins)")
    else:
        print(f"pins: the two {pin_tables[0][0].name} differ below their header lines: "
              f"{len(first_rows)} and {len(second_rows)} pins, {len(differing)} of the common lines differ")
        for one, two in differing[:20]:
            print(f"  first  {' '.join(one)}")
            print(f"  second {' '.join(two)}")
    for one, two in zip(pin_tables[0][1], pin_tables[1][1]):
        if one != two:
            print(f"  header, first:  {one}")
            print(f"  header, second: {two}")


if __name__ == "__main__":
    main()
