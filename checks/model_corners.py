#!/usr/bin/python3
# ============================================================================
# model_corners.py : corner order of a level's timing models
# ============================================================================

import argparse
import bisect
import re
import sys
from itertools import product
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")

# Written values carry five decimals, and interpolation adds its own rounding
TOLERANCE_PS = 0.001


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|\n|[^\s(){};:,"]+')
PUNCTUATION = set("(){};:,")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        tokens.append((token, line))
        if token == "\n":
            line += 1
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = tokenize(Path(path).read_text())
    position = 0

    def peek():
        while position < len(tokens) and tokens[position][0] == "\n":
            skip()
        return tokens[position] if position < len(tokens) else (None, tokens[-1][1] if tokens else 0)

    def skip():
        nonlocal position
        position += 1

    def expect(token):
        found, line = peek()
        if found != token:
            raise ParseError(f"{path}:{line}: expected '{token}', found '{found}'")
        skip()

    def arguments():
        expect("(")
        values = []
        while True:
            found, line = peek()
            if found == ")":
                skip()
                return values
            if found in (None, "{", "}", ";", ":"):
                raise ParseError(f"{path}:{line}: unexpected '{found}' in an argument list")
            if found != ",":
                values.append(unquote(found))
            skip()

    def statement(parent):
        nonlocal position
        name, line = peek()
        if name is None or name in PUNCTUATION:
            raise ParseError(f"{path}:{line}: unexpected '{name}'")
        skip()
        found, line = peek()
        if found == ":":
            # A simple attribute ends at its semicolon or, as OpenSTA writes
            # the cell area, at the end of its line.
            skip()
            words = []
            while position < len(tokens) and tokens[position][0] not in (";", "\n", "}"):
                words.append(unquote(tokens[position][0]))
                skip()
            if not words:
                raise ParseError(f"{path}:{line}: attribute {name} has no value")
            if position < len(tokens) and tokens[position][0] == ";":
                skip()
            parent.simple[name] = " ".join(words)
        elif found == "(":
            values = arguments()
            found, line = peek()
            if found == "{":
                skip()
                group = Group(name, values, line)
                while peek()[0] != "}":
                    if peek()[0] is None:
                        raise ParseError(f"{path}: group {name} opened at line {line} is not closed")
                    statement(group)
                skip()
                parent.groups.append(group)
            else:
                if found == ";":
                    skip()
                parent.complex.setdefault(name, []).append(values)
        else:
            raise ParseError(f"{path}:{line}: '{name}' is followed by '{found}'")

    root = Group("file", [], 0)
    while peek()[0] is not None:
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(strings, where):
    try:
        return [float(value) for text in strings for value in text.split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{where}: a table value is not a number")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
class Table:
    def __init__(self, group, templates, where):
        self.where = where
        template = templates.get(group.args[0] if group.args else "scalar")
        if template is None:
            raise ParseError(f"{where}: template {group.args[0]} is not defined")
        variables, template_axes = template
        self.variables = variables
        self.axes = []
        for number, default in enumerate(template_axes, 1):
            given = group.complex.get(f"index_{number}")
            self.axes.append(numbers(given[0], where) if given else default)
        if len(self.axes) != len(variables) or any(not axis for axis in self.axes):
            raise ParseError(f"{where}: the table has no index for every variable")
        rows = group.complex.get("values")
        if not rows:
            raise ParseError(f"{where}: the table has no values")
        flat = numbers(rows[0], where)
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if len(flat) != size:
            raise ParseError(f"{where}: {len(flat)} values for {size} index points")
        self.values = flat

    def points(self):
        return list(product(*self.axes))

    def plus(self, other):
        total = object.__new__(Table)
        total.where = self.where
        total.variables = self.variables
        total.axes = self.axes
        total.values = [first + second for first, second in zip(self.values, other.values)]
        return total

    def at_index(self, indices):
        offset = 0
        for axis, index in zip(self.axes, indices):
            offset = offset * len(axis) + index
        return self.values[offset]

    def inside(self, point):
        return all(axis[0] - 1e-9 <= value <= axis[-1] + 1e-9 for axis, value in zip(self.axes, point))

    def value(self, point):
        # Linear in each variable between the neighbouring index points
        corners = []
        for axis, value in zip(self.axes, point):
            if len(axis) == 1:
                corners.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            low, high = axis[upper - 1], axis[upper]
            share = (value - low) / (high - low)
            corners.append([(upper - 1, 1.0 - share), (upper, share)])
        total = 0.0
        for combination in product(*corners):
            weight = 1.0
            for _, part in combination:
                weight *= part
            total += weight * self.at_index([index for index, _ in combination])
        return total


def templates_of(library, where):
    found = {"scalar": ((), ())}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.children(kind):
            variables = []
            axes = []
            number = 1
            while f"variable_{number}" in group.simple:
                variables.append(group.simple[f"variable_{number}"])
                given = group.complex.get(f"index_{number}")
                axes.append(numbers(given[0], where) if given else [])
                number += 1
            found[group.args[0]] = (tuple(variables), tuple(axes))
    return found


def pins_of(cell):
    for pin in cell.children("pin"):
        yield pin
    for bus in cell.children("bus") + cell.children("bundle"):
        for pin in bus.children("pin"):
            yield pin


def tables_of(path):
    library = parse_liberty(path)
    templates = templates_of(library, path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    tables = {}
    pins = {}
    for pin in pins_of(cell):
        name = pin.args[0]
        pins[name] = pin
        seen = {}
        for timing in pin.children("timing"):
            arc = (name, timing.simple.get("related_pin", "").strip('"'), timing.simple.get("timing_type", "combinational"),
                   timing.simple.get("timing_sense", ""), timing.simple.get("when", ""))
            seen[arc] = seen.get(arc, 0) + 1
            for table in timing.groups:
                key = arc + (seen[arc], table.kind)
                where = f"{path}:{table.line}"
                tables[key] = Table(table, templates, where)
    return library.args[0] if library.args else "", cell.args[0], pins, tables


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------
def label(key):
    pin, related, kind, sense, when, number, table = key
    text = f"pin {pin}"
    if related:
        text += f" from {related}"
    text += f" {kind}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if number > 1:
        text += f" #{number}"
    return f"{text} {table}"


def common_points(slow, fast):
    """Index points of either table that the other covers, or None if the
    tables cannot be set against each other."""
    if slow.variables != fast.variables:
        return None
    if slow.axes == fast.axes:
        return [(point, slow.at_index(indices), fast.at_index(indices))
                for point, indices in zip(slow.points(), product(*[range(len(axis)) for axis in slow.axes]))]
    shared = []
    for point in sorted(set(slow.points()) | set(fast.points())):
        if slow.inside(point) and fast.inside(point):
            shared.append((point, slow.value(point), fast.value(point)))
    return shared or None


def partner(tables, key, kind):
    pin, related, _, sense, when, number, table = key
    return tables.get((pin, related, kind, sense, when, number, table))


def read_views(paths, faults):
    views = {}
    for corner, path in paths.items():
        if not Path(path).is_file():
            faults.append(f"{corner} view {path} does not exist")
            continue
        try:
            library, cell, pins, tables = tables_of(path)
        except ParseError as error:
            faults.append(f"{corner} view does not parse: {error}")
            continue
        except (OSError, UnicodeDecodeError) as error:
            faults.append(f"{corner} view cannot be read: {error}")
            continue
        if not library.endswith(f"_{corner}"):
            faults.append(f"{path} holds library {library}, not the {corner} corner's")
        views[corner] = (cell, pins, tables)
    return views


def same_contents(views, faults):
    cells = {view[0] for view in views.values()}
    if len(cells) != 1:
        faults.append(f"the views model different cells: {' '.join(sorted(cells))}")
    for corner, (_, pins, tables) in views.items():
        for other, (_, other_pins, other_tables) in views.items():
            if other == corner:
                continue
            for name in sorted(set(pins) - set(other_pins)):
                faults.append(f"pin {name} is in the {corner} view, not in the {other} view")
            for key in sorted(set(tables) - set(other_tables)):
                faults.append(f"{label(key)} is in the {corner} view, not in the {other} view")


def tree_order(views, faults):
    pairs = 0
    for corner, (_, _, tables) in views.items():
        for key, early in sorted(tables.items()):
            if key[2] == TREE_TYPES[1] and partner(tables, key, TREE_TYPES[0]) is None:
                faults.append(f"{corner} {label(key)} has no min_clock_tree_path")
            if key[2] != TREE_TYPES[0]:
                continue
            late = partner(tables, key, TREE_TYPES[1])
            if late is None:
                faults.append(f"{corner} {label(key)} has no max_clock_tree_path")
                continue
            pairs += 1
            if max(early.values) > min(late.values) + TOLERANCE_PS:
                faults.append(f"{corner} pin {key[0]} {key[3]} {key[6]}: min_clock_tree_path "
                              f"{max(early.values):.1f} ps above max_clock_tree_path {min(late.values):.1f} ps")
    return pairs


def corner_pairs(views, key, faults):
    """The tables that set FF against TT and TT against SS for one key, or
    None where the key is not judged."""
    kind, table = key[2], key[6]
    if table in DELAY_TABLES:
        return [(faster, slower, views[faster][2][key], views[slower][2][key])
                for faster, slower in (("TT", "SS"), ("FF", "TT"))]
    if table not in CONSTRAINT_TABLES:
        faults.append(f"{label(key)}: no corner rule for a {table} table")
        return None
    if kind.startswith("hold"):
        if partner(views["SS"][2], key, kind.replace("hold", "setup")) is None:
            faults.append(f"{label(key)} has no setup partner")
        return None
    if not kind.startswith("setup"):
        faults.append(f"{label(key)}: no corner rule for a {kind} constraint")
        return None
    widths = {}
    for corner in CORNERS:
        setup = views[corner][2][key]
        hold = partner(views[corner][2], key, kind.replace("setup", "hold"))
        if hold is None:
            faults.append(f"{corner} {label(key)} has no hold partner")
            return None
        if setup.variables != hold.variables or setup.axes != hold.axes:
            faults.append(f"{corner} {label(key)}: setup and hold tables differ in index")
            return None
        widths[corner] = setup.plus(hold)
    return [(faster, slower, widths[faster], widths[slower]) for faster, slower in (("TT", "SS"), ("FF", "TT"))]


def corner_order(views, faults):
    compared = 0
    points = 0
    shared = sorted(set.intersection(*[set(view[2]) for view in views.values()]))
    for key in shared:
        pairs = corner_pairs(views, key, faults)
        if pairs is None:
            continue
        name = label(key)
        if key[6] in CONSTRAINT_TABLES:
            name = label(key[:2] + ("setup plus hold",) + key[3:6] + (key[6],))
        for faster, slower, fast_table, slow_table in pairs:
            found = common_points(slow_table, fast_table)
            if found is None:
                faults.append(f"{name}: {faster} and {slower} tables are not comparable "
                              f"({fast_table.where}, {slow_table.where})")
                continue
            compared += 1
            points += len(found)
            for point, slow_value, fast_value in found:
                if fast_value > slow_value + TOLERANCE_PS:
                    at = f" at {', '.join(f'{value:g}' for value in point)}" if point else ""
                    faults.append(f"{name}{at}: {faster} {fast_value:.3f} ps above {slower} {slow_value:.3f} ps")
    return len(shared), compared, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", help="SS view")
    parser.add_argument("typical", help="TT view")
    parser.add_argument("fast", help="FF view")
    args = parser.parse_args()

    faults = []
    views = read_views(dict(zip(CORNERS, (args.slow, args.typical, args.fast))), faults)
    design = next(iter(views.values()))[0] if views else "?"
    if len(views) == len(CORNERS):
        same_contents(views, faults)
        pairs = tree_order(views, faults)
        tables, compared, points = corner_order(views, faults)
        figure = f"{tables} tables, {compared} corner pairs at {points} points, {pairs} clock tree pairs"
    else:
        figure = f"{len(views)} of {len(CORNERS)} views read"

    for fault in faults:
        print(f"model_corners {design}: {fault}")
    count = f", {len(faults)} faults" if faults else ""
    print(f"model_corners {design}: {figure}{count} {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
