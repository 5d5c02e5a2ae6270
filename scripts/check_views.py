#!/usr/bin/env python3
import argparse
import ast
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DIRECTIONS = {"input", "output", "inout"}


class ViewError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"missing file {path}")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")


def bit_range(msb, lsb):
    return frozenset(range(min(msb, lsb), max(msb, lsb) + 1))


def add_bit(ports, name, direction, where):
    # Bits of a bus come one by one from the LEF and from pins of a Liberty cell.
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", name)
    if not match:
        if name in ports:
            raise ViewError(f"{where}: port {name} appears twice")
        ports[name] = (direction, None)
        return
    base, index = match.group(1), int(match.group(2))
    old_direction, bits = ports.get(base, (direction, frozenset()))
    if bits is None or index in bits:
        raise ViewError(f"{where}: port {name} clashes with an earlier one")
    if old_direction != direction:
        raise ViewError(f"{where}: bits of {base} have directions {old_direction} and {direction}")
    ports[base] = (direction, bits | {index})


# RTL TOP
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start, where):
    if start >= len(text) or text[start] != "(":
        raise ViewError(f"{where}: expected '(' at offset {start}")
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise ViewError(f"{where}: unbalanced parentheses")


def evaluate(expression, parameters, where):
    allowed = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Constant, ast.Name, ast.Load,
               ast.Add, ast.Sub, ast.Mult, ast.FloorDiv, ast.USub)
    source = expression.strip().replace("/", "//")
    try:
        tree = ast.parse(source, mode="eval")
    except SyntaxError:
        raise ViewError(f"{where}: cannot evaluate '{expression.strip()}'")
    for node in ast.walk(tree):
        if not isinstance(node, allowed) or (isinstance(node, ast.Constant) and not isinstance(node.value, int)):
            raise ViewError(f"{where}: cannot evaluate '{expression.strip()}'")
        if isinstance(node, ast.Name) and node.id not in parameters:
            raise ViewError(f"{where}: unknown parameter {node.id} in '{expression.strip()}'")
    return eval(compile(tree, where, "eval"), {"__builtins__": {}}, dict(parameters))


def split_top_level(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return [item.strip() for item in items]


def rtl_ports(path, top):
    where = str(path)
    text = strip_comments(read_text(path))
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*", text)
    if not match:
        raise ViewError(f"{where}: no module {top}")
    position = match.end()

    parameters = {}
    if text.startswith("#", position):
        position = re.compile(r"#\s*").match(text, position).end()
        body, position = balanced(text, position, where)
        for item in split_top_level(body):
            found = re.fullmatch(r"parameter\s+(?:int\s+|integer\s+)?([A-Za-z_]\w*)\s*=\s*(.+)", item, re.S)
            if not found:
                raise ViewError(f"{where}: cannot parse parameter '{item}'")
            parameters[found.group(1)] = evaluate(found.group(2), parameters, where)
        position = re.compile(r"\s*").match(text, position).end()

    body, position = balanced(text, position, where)
    if not re.match(r"\s*;", text[position:]):
        raise ViewError(f"{where}: expected ';' after the port list of {top}")

    ports = {}
    direction, bits = None, None
    declaration = re.compile(r"(?:(input|output|inout)\s+)?((?:wire|logic|reg|var)\s+)?((?:signed|unsigned)\s+)?"
                             r"(?:\[([^\]:]+):([^\]]+)\]\s*)?([A-Za-z_]\w*)")
    for item in split_top_level(body):
        found = declaration.fullmatch(" ".join(item.split()))
        if not found:
            raise ViewError(f"{where}: cannot parse port '{item}'")
        name = found.group(6)
        if direction is None and found.group(1) is None:
            raise ViewError(f"{where}: port {name} has no direction (only ANSI headers are read)")
        # A bare name takes the direction and type of the port before it.
        if found.group(1) or found.group(2) or found.group(3) or found.group(4):
            bits = None
            if found.group(4) is not None:
                bits = bit_range(evaluate(found.group(4), parameters, where), evaluate(found.group(5), parameters, where))
        direction = found.group(1) or direction
        if name in ports:
            raise ViewError(f"{where}: port {name} appears twice")
        ports[name] = (direction, bits)
    return ports


def rtl_file(design_path):
    design = json.loads(read_text(design_path))
    top = design.get("top")
    if not top:
        raise ViewError(f"{design_path}: no top")
    hits = []
    for name in design.get("files", []):
        path = ROOT / name
        if re.search(rf"\bmodule\s+{re.escape(top)}\b", strip_comments(read_text(path))):
            hits.append(name)
    if len(hits) != 1:
        raise ViewError(f"{design_path}: module {top} is declared in {len(hits)} source files")
    return top, hits[0]


# NETLIST
def netlist_ports(path, top):
    where = str(path)
    text = strip_comments(read_text(path))
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not match:
        raise ViewError(f"{where}: no module {top}")
    body, position = balanced(text, match.end() - 1, where)
    order = [name.strip().lstrip("\\") for name in body.split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in order):
        raise ViewError(f"{where}: cannot parse the port list of {top}")
    end = text.find("endmodule", position)
    if end < 0:
        raise ViewError(f"{where}: module {top} has no endmodule")

    ports = {}
    for statement in text[position:end].split(";"):
        words = statement.split()
        if not words or words[0] not in DIRECTIONS:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", " ".join(words))
        if not found:
            raise ViewError(f"{where}: cannot parse '{' '.join(words)}'")
        bits = None if found.group(2) is None else bit_range(int(found.group(2)), int(found.group(3)))
        for name in found.group(4).split(","):
            name = name.strip().lstrip("\\")
            if name not in order:
                raise ViewError(f"{where}: {name} is declared but not in the port list")
            if name in ports:
                raise ViewError(f"{where}: port {name} is declared twice")
            ports[name] = (found.group(1), bits)
    missing = [name for name in order if name not in ports]
    if missing:
        raise ViewError(f"{where}: no direction for {', '.join(missing[:5])}")
    return ports, {}


# LEF ABSTRACT
def lef_ports(path, top):
    where = str(path)
    lines = [line.split("#")[0].strip() for line in read_text(path).splitlines()]
    try:
        start = lines.index(f"MACRO {top}")
        end = lines.index(f"END {top}", start)
    except ValueError:
        raise ViewError(f"{where}: no complete MACRO {top}")

    ports, supplies = {}, {}
    pin, shapes = None, 0
    for number, line in enumerate(lines[start + 1:end], start + 2):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if pin is None:
            if words[0] == "PIN":
                if len(words) != 2:
                    raise ViewError(f"{where}:{number}: cannot parse '{line}'")
                pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL"}
                shapes = 0
            elif words[0] == "END" and len(words) > 1:
                raise ViewError(f"{where}:{number}: '{line}' closes no pin")
            continue
        if words[:2] == ["END", pin["name"]] or words[:2] == ["END", pin["name"].replace("[", "\\[").replace("]", "\\]")]:
            if pin["direction"] is None:
                raise ViewError(f"{where}: pin {pin['name']} has no DIRECTION")
            if shapes == 0:
                raise ViewError(f"{where}: pin {pin['name']} has no shape")
            if pin["use"] in ("POWER", "GROUND"):
                supplies[pin["name"]] = pin["use"]
            else:
                add_bit(ports, pin["name"], pin["direction"], where)
            pin = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
            if pin["direction"] not in DIRECTIONS:
                raise ViewError(f"{where}:{number}: direction {words[1]} of {pin['name']} is not read")
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            shapes += 1
    if pin is not None:
        raise ViewError(f"{where}: pin {pin['name']} has no END")
    return ports, supplies


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, where):
    tokens, position = [], 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{where}: cannot read the character at offset {position}")
        token = match.group(0)
        position = match.end()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    return tokens


def liberty_groups(tokens, where):
    # Each group is (kind, arguments, attributes, subgroups).
    root = ("", [], {}, [])
    stack, position = [root], 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ViewError(f"{where}: '}}' without a group")
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value_end = position + 2
            while value_end < len(tokens) and tokens[value_end] not in (";", "}"):
                value_end += 1
            if value_end >= len(tokens) or value_end == position + 2:
                raise ViewError(f"{where}: attribute {name} has no value")
            stack[-1][2][name] = " ".join(tokens[position + 2:value_end]).strip('"')
            position = value_end + (1 if tokens[value_end] == ";" else 0)
        elif following == "(":
            try:
                close = tokens.index(")", position + 2)
            except ValueError:
                raise ViewError(f"{where}: {name}( is not closed")
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + (2 if after == ";" else 1)
        else:
            raise ViewError(f"{where}: cannot parse the statement at '{name} {following}'")
    if len(stack) != 1:
        raise ViewError(f"{where}: group {stack[-1][0]}({', '.join(stack[-1][1])}) is not closed")
    return root[3]


def liberty_ports(path, top):
    where = str(path)
    libraries = liberty_groups(liberty_tokens(read_text(path), where), where)
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise ViewError(f"{where}: expected one library group")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise ViewError(f"{where}: {len(cells)} cells named {top}")
    cell = cells[0]
    types = {}
    for group in library[3] + cell[3]:
        if group[0] == "type":
            try:
                types[group[1][0]] = bit_range(int(group[2]["bit_from"]), int(group[2]["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise ViewError(f"{where}: type {group[1]} has no bit_from and bit_to")

    ports, supplies = {}, {}
    for group in cell[3]:
        if group[0] == "pg_pin":
            supplies[group[1][0]] = group[2].get("pg_type")
        elif group[0] == "pin":
            direction = group[2].get("direction")
            if direction not in DIRECTIONS:
                raise ViewError(f"{where}: pin {group[1]} has direction {direction}")
            for name in group[1]:
                add_bit(ports, name, direction, where)
        elif group[0] == "bus":
            name = group[1][0]
            bus_type = group[2].get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{where}: bus {name} has unknown bus_type {bus_type}")
            direction = group[2].get("direction")
            if direction is None:
                inner = {pin[2].get("direction") for pin in group[3] if pin[0] == "pin"}
                direction = inner.pop() if len(inner) == 1 else None
            if direction not in DIRECTIONS:
                raise ViewError(f"{where}: bus {name} has no single direction")
            if name in ports:
                raise ViewError(f"{where}: port {name} appears twice")
            ports[name] = (direction, types[bus_type])
    return ports, supplies


# COMPARISON
def describe(port):
    direction, bits = port
    if bits is None:
        return f"{direction}, 1 bit"
    return f"{direction}, {len(bits)} bits [{max(bits)}:{min(bits)}]"


def bit_count(ports):
    return sum(1 if bits is None else len(bits) for _, bits in ports.values())


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of the hand-off views with the RTL top.")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply", nargs="+", default=["VDD:POWER", "VSS:GROUND"])
    args = parser.parse_args()

    views = []
    failures = []
    try:
        top, rtl = rtl_file(args.design)
        reference = rtl_ports(ROOT / rtl, top)
    except ViewError as error:
        print(f"FAIL  {error}")
        return 1
    print(f"{'RTL':<10} {len(reference):4d} ports {bit_count(reference):5d} bits  {rtl}")

    readers = [("LEF", args.lef, lef_ports)] + [("Liberty", path, liberty_ports) for path in args.liberty] + \
              [("netlist", args.netlist, netlist_ports)]
    # Supply pins by view: LEF uses, Liberty pg_types.
    wanted = dict(entry.split(":") for entry in args.supply)
    wanted_supplies = {
        "LEF": wanted,
        "Liberty": {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[use] for name, use in wanted.items()},
        "netlist": {},
    }
    for kind, path, reader in readers:
        try:
            ports, supplies = reader(path, top)
            if supplies != wanted_supplies[kind]:
                failures.append(f"{path}: supply pins {supplies or 'none'}, expected {wanted_supplies[kind] or 'none'}")
        except ViewError as error:
            failures.append(str(error))
            continue
        views.append((kind, path, ports))
        print(f"{kind:<10} {len(ports):4d} ports {bit_count(ports):5d} bits  {path}")

    for kind, path, ports in views:
        for name in sorted(set(reference) | set(ports)):
            if name not in ports:
                failures.append(f"{path}: {name} ({describe(reference[name])}) is missing from the {kind}")
            elif name not in reference:
                failures.append(f"{path}: {name} ({describe(ports[name])}) is not a port of the RTL")
            elif ports[name] != reference[name]:
                failures.append(f"{path}: {name} is {describe(ports[name])} in the {kind}, "
                                f"{describe(reference[name])} in the RTL")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("views disagree with the RTL or could not be read")
        return 1
    print(f"PASS  {len(views)} views match the RTL: {len(reference)} ports, {bit_count(reference)} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
