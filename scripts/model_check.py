#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, comments):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token.startswith("/*"):
            comments.append(token[2:-2].strip())
        elif token.strip() and token != "\\\n":
            yield token
    if position != len(text):
        raise ValueError(f"unparsed text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    comments = []
    tokens = list(tokenize(open(path).read(), comments))
    root = Group("file", [])
    stack = [root]
    at = 0

    def expect(token):
        nonlocal at
        if tokens[at] != token:
            raise ValueError(f"{path}: expected {token!r}, found {tokens[at]!r} after {tokens[at - 3:at]}")
        at += 1

    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            continue
        name = token
        at += 1
        if tokens[at] == ":":
            at += 1
            stack[-1].attrs[name] = unquote(tokens[at])
            at += 1
            if at < len(tokens) and tokens[at] == ";":
                at += 1
            continue
        expect("(")
        args = []
        while tokens[at] != ")":
            if tokens[at] in "({}:;" or (args and tokens[at - 1] != ",") or tokens[at] == ",":
                raise ValueError(f"{path}: unparsed arguments of {name} after {tokens[at - 3:at]}")
            args.append(unquote(tokens[at]))
            at += 1
            if tokens[at] == ",":
                at += 1
        at += 1
        if at < len(tokens) and tokens[at] == "{":
            at += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attrs[name] = args
            if at < len(tokens) and tokens[at] == ";":
                at += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root, comments


def numbers(text):
    return [float(value) for value in text.split(",")]


class Model:
    def __init__(self, path, early_note, cell, corner):
        root, comments = parse_liberty(path)
        self.path = path
        self.early_note = early_note in comments
        libraries = root.children("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: {len(libraries)} libraries")
        library = libraries[0]
        if library.args != [f"{cell}_{corner}"]:
            raise ValueError(f"{path}: library {library.args}, not {cell}_{corner}")
        if library.attrs.get("time_unit") != "1ps" or library.attrs.get("capacitive_load_unit") != ["1", "fF"]:
            raise ValueError(f"{path}: units are not ps and fF")
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.args[0]] = template
        cells = library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells")
        if cells[0].args != [cell]:
            raise ValueError(f"{path}: cell {cells[0].args}, not {cell}")
        self.pins = {}
        for group in cells[0].groups:
            members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.args[0]] = pin

    def table(self, table, point):
        template = self.templates.get(table.args[0]) if table.args and table.args[0] != "scalar" else None
        variables = []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}") if template else None
            index = table.attrs.get(f"index_{number}") or (template.attrs.get(f"index_{number}") if template else None)
            if variable:
                if variable not in point:
                    raise ValueError(f"{self.path}: no value for table axis {variable}")
                variables.append((point[variable], numbers(index[0])))
        rows = [numbers(row) for row in table.attrs["values"]]
        if len(variables) == 1 and len(rows) == 1:
            rows = [[value] for value in rows[0]]
        shape = [len(index) for value, index in variables] + [1, 1]
        if len(rows) != shape[0] or any(len(values) != shape[1] for values in rows):
            raise ValueError(f"{self.path}: a {table.kind} table does not fit its axes")
        if not variables:
            return rows[0][0]
        if len(variables) == 1:
            variables.append((0.0, [0.0]))
        return interpolate(rows, *variables)

    def arcs(self, port):
        pin = self.pins.get(port)
        if pin is None:
            raise KeyError(f"{self.path}: no pin {port}")
        return pin.children("timing")


def interpolate(rows, first, second):
    def bracket(value, index):
        if len(index) == 1:
            return 0, 0, 0.0
        if value < index[0] - 1e-9 or value > index[-1] + 1e-9:
            raise ValueError(f"{value} lies outside the table's axis {index[0]} to {index[-1]}")
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    i0, i1, fi = bracket(*first)
    j0, j1, fj = bracket(*second)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return low + (high - low) * fi


def read_block(path, corner):
    checks, arrivals, loads, missing = {}, {}, {}, []
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["corner", corner]:
        raise ValueError(f"{path}: not a record of the {corner} corner")
    if lines[-1] != "end":
        raise ValueError(f"{path}: ends before its last line")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if fields[0] == "check" and len(fields) == 9:
                slew, port, check, edge, clock, capture, value, endpoint = fields[1:]
                key = (float(slew), port, check, edge, clock, capture)
                if key not in checks or float(value) > checks[key][0]:
                    checks[key] = (float(value), endpoint)
            elif fields[0] == "arrival" and len(fields) == 9:
                slew, port, kind, side, edge, clock, launch, value = fields[1:]
                arrivals[(kind, float(slew), port, side, edge, clock, launch)] = float(value)
            elif fields[0] == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            elif fields[0] == "none" and len(fields) >= 3:
                missing.append(" ".join(fields[1:]))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return checks, arrivals, loads, missing


def compare(corner, model, block, ports, tolerance):
    checks, arrivals, loads, missing = block
    rows, failures = [], []
    for text in missing:
        failures.append(f"{corner}: the block has no timed path for {text}")
    seen = {key[1] for key in checks} | {key[2] for key in arrivals}
    for port in ports:
        if port not in seen:
            failures.append(f"{corner}: the block's record has nothing for {port}")
    slews = sorted({key[0] for key in checks} | {key[1] for key in arrivals})
    if 0.0 not in slews:
        failures.append(f"{corner}: the block's record has nothing at the ideal transitions that wrote the model")
    if not model.early_note:
        failures.append(f"{corner}: {model.path} does not say which groups hold early times")

    # inputs
    expected = set()
    for port in sorted({key[1] for key in checks}):
        for arc in model.arcs(port):
            kind = arc.attrs.get("timing_type", "")
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if not match:
                failures.append(f"{corner}: {port} has a model arc of type {kind or 'combinational'}, which is not checked")
                continue
            check, capture = match.group(1), "rise" if match.group(2) == "rising" else "fall"
            clock = arc.attrs.get("related_pin")
            for slew in slews:
                for edge in ("rise", "fall"):
                    key = (slew, port, check, edge, clock, capture)
                    expected.add(key)
                    tables = arc.children(f"{edge}_constraint")
                    if len(tables) != 1:
                        failures.append(f"{corner}: {port} {kind} has {len(tables)} {edge}_constraint tables")
                        continue
                    value = model.table(tables[0], {"related_pin_transition": slew, "constrained_pin_transition": slew})
                    if key not in checks:
                        failures.append(f"{corner}: the model has {port} {check} {edge} at {clock} and the block has no such path")
                        continue
                    rows.append(row(corner, slew, port, check, edge, clock, value, checks[key][0], tolerance))
    for key in sorted(set(checks) - expected):
        failures.append(f"{corner}: the block checks {' '.join(key[1:])} at {key[0]:g} ps and the model has no such arc")

    # outputs
    expected = set()
    for port in sorted({key[2] for key in arrivals}):
        if port not in loads:
            failures.append(f"{corner}: no load recorded for {port}")
            continue
        # The model's load axis starts at its pin's own capacitance, the port's wire inside the block, and the top's
        # timer adds that capacitance to the net it drives, so the table is read at the external load plus the pin's.
        load = loads[port] + float(model.pins[port].attrs.get("capacitance", "nan"))
        for arc in model.arcs(port):
            kind = arc.attrs.get("timing_type", "")
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if not match:
                failures.append(f"{corner}: {port} has a model arc of type {kind or 'combinational'}, which is not checked")
                continue
            launch = "rise" if match.group(1) == "rising" else "fall"
            clock = arc.attrs.get("related_pin")
            side = "min" if "sdf_cond" in arc.attrs else "max"
            for slew in slews:
                for edge in ("rise", "fall"):
                    key = (slew, port, side, edge, clock, launch)
                    expected.add(key)
                    tables = arc.children(f"cell_{edge}")
                    if len(tables) != 1:
                        failures.append(f"{corner}: {port} {kind} {side} has {len(tables)} cell_{edge} tables")
                        continue
                    value = model.table(tables[0], {"input_net_transition": slew,
                                                    "total_output_net_capacitance": load})
                    if ("plain",) + key not in arrivals:
                        failures.append(f"{corner}: the model has {port} {side} {edge} from {clock} and the block has no arrival")
                        continue
                    derated = arrivals.get(("derated",) + key)
                    rows.append(row(corner, slew, port, side, edge, clock, value, arrivals[("plain",) + key], tolerance,
                                    derated))
    for key in sorted({key[1:] for key in arrivals if key[0] == "plain"} - expected):
        failures.append(f"{corner}: the block has {' '.join(key[1:])} and the model has no such arc")
    failures += [f"{corner}: {r[2]} {r[3]} {r[4]} at {r[1]} ps differs by {r[8]:+.2f} ps" for r in rows if r[9] == "FAIL"]
    return rows, failures


def row(corner, slew, port, check, edge, clock, model, block, tolerance, derated=None):
    difference = model - block
    note = "" if derated is None else f"{derated:.2f}"
    return [corner, f"{slew:g}", port, check, edge, clock, model, block, difference,
            "ok" if abs(difference) <= tolerance else "FAIL", note]


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing models with the block's own timing.")
    parser.add_argument("--cell", required=True, help="the hand-off cell that each model must hold")
    parser.add_argument("--ports", required=True, help="the ports that the block's records must cover")
    parser.add_argument("--early-note", required=True, help="the models' comment that marks their early arcs")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIB", "RECORD"))
    args = parser.parse_args()
    ports = args.ports.split()

    rows, failures = [], []
    for corner, lib, record in args.corner:
        try:
            model = Model(lib, args.early_note, args.cell, corner)
            corner_rows, corner_failures = compare(corner, model, read_block(record, corner), ports, args.tolerance)
        except (OSError, ValueError, KeyError, IndexError) as error:
            corner_rows, corner_failures = [], [f"{corner}: {error}"]
        rows += corner_rows
        failures += corner_failures

    header = ["corner", "slew", "port", "check", "edge", "clock", "model", "block", "diff", "result", "derated"]
    table = [header] + [r[:6] + [f"{r[6]:.2f}", f"{r[7]:.2f}", f"{r[8]:+.2f}"] + r[9:] for r in rows]
    widths = [max(len(r[i]) for r in table) for i in range(len(header))]
    for r in table:
        print("  ".join(value.ljust(width) for value, width in zip(r, widths)).rstrip())
    print()
    worst = max((abs(r[8]) for r in rows), default=float("nan"))
    print(f"{len(rows)} comparisons, tolerance {args.tolerance:.2f} ps, largest difference {worst:.2f} ps")
    for failure in failures:
        print(f"miss: {failure}")
    if failures or not rows:
        print("MODEL CHECK FAIL")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
