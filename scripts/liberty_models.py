#!/usr/bin/env python3
"""Zero-delay Verilog models of the cells that a netlist uses, from their Liberty functions."""

import argparse
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";" and tokens[position] != "}":
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[token] = " ".join(value).strip('"')
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            args = [part.strip('"') for part in tokens[position + 2:close] if part != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        raise SystemExit(f"liberty_models: cannot read {path} near token {position}: {token!r}")
    return root


# Liberty expression to Verilog
EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S")


def verilog_expression(function):
    tokens = EXPRESSION_TOKEN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(function)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(function)
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise ValueError(function)
    return result


def edge_event(expression):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", expression)
    if not match:
        raise ValueError(f"asynchronous control {expression!r} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def storage_lines(group, cell_name):
    state, inverse = group.args
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    both = {"L": "1'b0", "H": "1'b1"}.get(group.attributes.get("clear_preset_var1", "L"), "1'b0")
    if group.kind == "ff":
        clock = group.attributes["clocked_on"]
        events = [edge_event(clock)] + [edge_event(control) for control in (clear, preset) if control]
        body = f"{state} <= {verilog_expression(group.attributes['next_state'])};"
        lines.append(f"  always @({' or '.join(events)})")
        assign = "<="
    else:
        body = f"if ({verilog_expression(group.attributes['enable'])}) {state} = {verilog_expression(group.attributes['data_in'])};"
        lines.append("  always_latch")
        assign = "="
    if clear and preset:
        lines.append(f"    if ({verilog_expression(clear)} && {verilog_expression(preset)}) {state} {assign} {both};")
        lines.append(f"    else if ({verilog_expression(clear)}) {state} {assign} 1'b0;")
        lines.append(f"    else if ({verilog_expression(preset)}) {state} {assign} 1'b1;")
        lines.append(f"    else {body}")
    elif clear or preset:
        value = "1'b0" if clear else "1'b1"
        lines.append(f"    if ({verilog_expression(clear or preset)}) {state} {assign} {value};")
        lines.append(f"    else {body}")
    else:
        lines.append(f"    {body}")
    return lines


def statetable_lines(group, cell_name):
    inputs = group.args[0].split()
    node = group.args[1].strip()
    lines = [f"  reg {node};", "  always_latch begin"]
    keyword = "if"
    for row in group.attributes["table"].split(","):
        if not row.strip():
            continue
        given, current, following = [part.split() for part in row.split(":")]
        if current != ["-"] or len(given) != len(inputs) or len(following) != 1:
            raise ValueError(f"{cell_name}: statetable row {row.strip()!r} is not supported")
        terms = []
        for pin, level in zip(inputs, given):
            if level == "L":
                terms.append(f"!{pin}")
            elif level == "H":
                terms.append(pin)
            elif level != "-":
                raise ValueError(f"{cell_name}: statetable level {level!r} is not supported")
        condition = " && ".join(terms) if terms else "1'b1"
        value = following[0]
        if value == "N":
            continue
        if value in ("L", "H"):
            lines.append(f"    {keyword} ({condition}) {node} = 1'b{1 if value == 'H' else 0};")
        else:
            raise ValueError(f"{cell_name}: statetable value {value!r} is not supported")
        keyword = "else if"
    lines.append("  end")
    return lines


def cell_model(cell):
    name = cell.args[0]
    declarations = []
    body = []
    ports = []
    for pin in cell.children("pin"):
        pin_name = pin.args[0]
        direction = pin.attributes.get("direction", "").strip('"')
        if direction == "internal":
            continue
        if direction not in ("input", "output", "inout"):
            raise ValueError(f"{name}: pin {pin_name} has direction {direction!r}")
        ports.append(pin_name)
        declarations.append(f"  {direction} {pin_name};")
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if direction == "output" and function:
            body.append(f"  assign {pin_name} = {verilog_expression(function)};")
    for group in cell.groups:
        if group.kind in ("ff", "latch"):
            body = storage_lines(group, name) + body
        elif group.kind == "statetable":
            body = statetable_lines(group, name) + body
        elif group.kind in ("ff_bank", "latch_bank"):
            raise ValueError(f"{name}: {group.kind} is not supported")
    return [f"module {name} ({', '.join(ports)});"] + declarations + body + ["endmodule", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", handle.read(), flags=re.M))
    library = parse_liberty(arguments.liberty).children("library")[0]
    cells = {cell.args[0]: cell for cell in library.children("cell")}
    lines = ["// generated from " + arguments.liberty, ""]
    written = 0
    for name in sorted(used & set(cells)):
        try:
            lines += cell_model(cells[name])
        except ValueError as error:
            sys.exit(f"liberty_models: {error}")
        written += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"liberty_models: {written} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
