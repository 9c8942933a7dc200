#!/usr/bin/env python3
"""Lists the timing arcs of two Liberty views of one block that moved by more than a bound.

An arc is a timing group, named by its pin, related pin, timing type and the attributes that tell groups of the
same type apart (timing_sense, when, sdf_cond). For each arc found in both views, each of its cell_rise, cell_fall,
rise_constraint and fall_constraint tables is evaluated in both views on one grid: on every axis, the union of the
two tables' index points that lie inside both tables' ranges. Values between index points are interpolated
linearly on a 1-D table and bilinearly on a 2-D one, so tables of other sizes or index points are compared too.
The arc's figure is the change of largest size, AFTER minus BEFORE, in the views' time unit, with its table and
point. Transition tables are not compared. Anything that cannot be read stops the script.

  liberty_changes.py BEFORE.lib AFTER.lib [--bound 5] [--top N]"""

import argparse
import bisect
import itertools
import re
import sys

KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
QUALIFIERS = ("timing_sense", "when", "sdf_cond")
AXIS_NAMES = {"input_net_transition": "transition", "related_pin_transition": "related",
              "constrained_pin_transition": "constrained", "total_output_net_capacitance": "load"}
PUNCTUATION = set("{}();:,")
TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\/]+|/(?![*/])', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, name, arguments, line):
        self.name, self.arguments, self.line = name, arguments, line
        self.simple, self.complex, self.groups = {}, [], []

    def members(self, name):
        return [group for group in self.groups if group.name == name]


class Table:
    def __init__(self, axes, values):
        self.axes, self.values = axes, values


# liberty reader

def scan(text, path):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith(("/*", "//", "\\"))):
            yield token, line
        line += token.count("\n")
        position = match.end()


def read_groups(path):
    with open(path) as handle:
        tokens = list(scan(handle.read(), path))
    top = Group("file", [], 0)
    stack = [top]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable(f"{path}: the file ends inside the {stack[-1].name} group of line {stack[-1].line}")
        token, line = tokens[index]
        index += 1
        if expected and token not in expected:
            raise Unreadable(f"{path}:{line}: '{token}' where {' or '.join(expected)} was expected")
        return token, line

    while index < len(tokens):
        name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{line}: a '}}' closes no group")
            stack.pop()
            continue
        if name in PUNCTUATION:
            raise Unreadable(f"{path}:{line}: '{name}' where a name was expected")

        following, _ = take((":", "("))
        if following == ":":
            words = []
            while True:
                word, at = take()
                if word == ";":
                    break
                if word in PUNCTUATION - {","}:
                    raise Unreadable(f"{path}:{at}: attribute {name} has no ';'")
                words.append(word.strip('"'))
            stack[-1].simple[name] = " ".join(words)
            continue

        arguments = []
        while True:
            word, at = take()
            if word == ")":
                break
            if word != ",":
                if word in PUNCTUATION:
                    raise Unreadable(f"{path}:{at}: '{word}' in the arguments of {name}")
                arguments.append(word.strip('"'))
        after, _ = take(("{", ";"))
        if after == ";":
            stack[-1].complex.append((name, arguments))
        else:
            group = Group(name, arguments, line)
            stack[-1].groups.append(group)
            stack.append(group)

    if len(stack) > 1:
        raise Unreadable(f"{path}: the file ends inside the {stack[-1].name} group of line {stack[-1].line}")
    return top


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Unreadable(f"{where}: cannot read the numbers '{text[:40]}'")


def read_table(group, templates, path):
    where = f"{path}:{group.line}"
    if not group.arguments:
        raise Unreadable(f"{where}: {group.name} names no template")
    name = group.arguments[0]
    if name == "scalar":
        variables, indexes = {}, {}
    elif name in templates:
        variables, indexes = templates[name]
    else:
        raise Unreadable(f"{where}: {group.name} uses an unknown template {name}")
    indexes = dict(indexes)
    rows = None
    for attribute, arguments in group.complex:
        if attribute.startswith("index_"):
            indexes[attribute] = numbers(",".join(arguments), where)
        elif attribute == "values":
            rows = [numbers(row, where) for row in arguments]
    if rows is None:
        raise Unreadable(f"{where}: {group.name} has no values")

    axes = []
    for number in (1, 2, 3):
        points = indexes.get(f"index_{number}")
        if points is None:
            break
        variable = variables.get(f"variable_{number}")
        if variable is None:
            raise Unreadable(f"{where}: {group.name} has index_{number} but its template has no variable_{number}")
        if any(low >= high for low, high in zip(points, points[1:])):
            raise Unreadable(f"{where}: index_{number} of {group.name} does not ascend")
        axes.append((variable, points))
    if len(axes) == 3:
        raise Unreadable(f"{where}: {group.name} is a 3-D table")

    sizes = [len(points) for _, points in axes]
    if not axes:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Unreadable(f"{where}: scalar {group.name} holds more than one value")
        values = rows[0][0]
    elif len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != sizes[0]:
            raise Unreadable(f"{where}: {group.name} does not hold {sizes[0]} values")
        values = rows[0]
    else:
        if len(rows) != sizes[0] or any(len(row) != sizes[1] for row in rows):
            raise Unreadable(f"{where}: {group.name} does not hold {sizes[0]} rows of {sizes[1]} values")
        values = rows
    return Table(axes, values)


def read_view(path):
    top = read_groups(path)
    libraries = top.members("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, one expected")
    library = libraries[0]
    units = (library.simple.get("time_unit"),
             ",".join(next((arguments for name, arguments in library.complex if name == "capacitive_load_unit"), [])))
    if not all(units):
        raise Unreadable(f"{path}: no time_unit or capacitive_load_unit")

    templates = {}
    for template in library.members("lu_table_template"):
        if not template.arguments:
            raise Unreadable(f"{path}:{template.line}: a table template has no name")
        indexes = {name: numbers(",".join(arguments), f"{path}:{template.line}")
                   for name, arguments in template.complex if name.startswith("index_")}
        variables = {name: value for name, value in template.simple.items() if name.startswith("variable_")}
        templates[template.arguments[0]] = (variables, indexes)

    cells = library.members("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")

    # pins, with those of buses and bundles
    pins = []
    for group in cells[0].groups:
        if group.name in ("pin", "bus", "bundle"):
            pins.append(group)
            pins.extend(group.members("pin"))

    arcs = {}
    for pin in pins:
        for timing in pin.members("timing"):
            key = (" ".join(pin.arguments), " ".join(timing.simple.get("related_pin", "-").split()),
                   timing.simple.get("timing_type", "combinational"),
                   " ".join(f"{name}={timing.simple[name]}" for name in QUALIFIERS if name in timing.simple) or "-")
            # groups that nothing tells apart are paired in the order of the file
            repeat = 1
            while key + (repeat,) in arcs:
                repeat += 1
            arcs[key + (repeat,)] = {table.name: read_table(table, templates, path)
                                     for table in timing.groups if table.name in KINDS}
    if not arcs:
        raise Unreadable(f"{path}: no timing groups")
    return library.arguments[0], units, arcs


# comparison

def weights(points, value):
    if len(points) == 1:
        return [(0, 1.0)]
    below = min(max(bisect.bisect_right(points, value) - 1, 0), len(points) - 2)
    share = (value - points[below]) / (points[below + 1] - points[below])
    return [(below, 1.0 - share), (below + 1, share)]


def evaluate(values, axes, point):
    if not axes:
        return values
    (variable, points), rest = axes[0], axes[1:]
    return sum(weight * evaluate(values[index], rest, point) for index, weight in weights(points, point[variable]))


def grid(before, after):
    """Points of every axis inside both tables' ranges, or the first axis that has none."""
    lists = {}
    for table in (after, before):
        for variable, points in table.axes:
            lists.setdefault(variable, []).append(points)
    axes = []
    for variable, found in lists.items():
        low, high = max(points[0] for points in found), min(points[-1] for points in found)
        if low > high:
            return None, variable
        axes.append((variable, sorted({value for points in found for value in points if low <= value <= high})))
    return axes, None


def largest_change(before, after):
    """(change, kind, point, before value, after value) of largest size, and the reasons for tables not compared."""
    largest, skipped = None, []
    for kind in KINDS:
        if (kind in before) != (kind in after):
            skipped.append(f"{kind} in {'BEFORE' if kind in before else 'AFTER'} only")
        if kind not in before or kind not in after:
            continue
        axes, missing = grid(before[kind], after[kind])
        if axes is None:
            skipped.append(f"{kind} has no common range of {missing}")
            continue
        variables = [variable for variable, _ in axes]
        for values in itertools.product(*(points for _, points in axes)):
            point = dict(zip(variables, values))
            old = evaluate(before[kind].values, before[kind].axes, point)
            new = evaluate(after[kind].values, after[kind].axes, point)
            # rounded so that float noise neither breaks ties nor lifts a change over the bound
            change = round(new - old, 6)
            if largest is None or abs(change) > abs(largest[0]):
                largest = (change, kind, point, old, new)
    return largest, skipped


def describe(point):
    return " ".join(f"{AXIS_NAMES.get(variable, variable)} {value:g}" for variable, value in point.items()) or "scalar"


def label(key):
    pin, related, kind, qualifier, repeat = key
    return pin, related, kind, qualifier + (f" #{repeat}" if repeat > 1 else "")


def columns(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--bound", type=float, default=5.0, help="in the views' time unit (default 5)")
    parser.add_argument("--top", type=int, metavar="N", help="list only the N largest changes")
    arguments = parser.parse_args()

    try:
        name_before, units_before, before = read_view(arguments.before)
        name_after, units_after, after = read_view(arguments.after)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        sys.exit(f"liberty_changes: {error}")
    if units_before != units_after:
        sys.exit(f"liberty_changes: the views' units differ ({', '.join(units_before)} and {', '.join(units_after)})")
    unit = re.sub(r"^[\d.]+", "", units_after[0])

    only = sorted(set(before) ^ set(after))
    compared, moved, skipped = 0, [], []
    for key in sorted(set(before) & set(after)):
        largest, reasons = largest_change(before[key], after[key])
        if largest is None and not reasons:
            reasons = ["no table of the compared kinds"]
        skipped.extend((key, reason) for reason in reasons)
        if largest is None:
            continue
        compared += 1
        if abs(largest[0]) > arguments.bound:
            moved.append((key, largest))
    larger = sum(1 for _, largest in moved if largest[0] > 0)

    print(f"BEFORE {arguments.before} ({name_before}): {len(before)} arcs")
    print(f"AFTER  {arguments.after} ({name_after}): {len(after)} arcs")
    print(f"arcs in one view only: {len(only)}")
    print(f"arcs compared: {compared}, tables not compared: {len(skipped)}")
    print(f"arcs over {arguments.bound:g} {unit}: {len(moved)}, {larger} larger and {len(moved) - larger} smaller")

    if only:
        print("\nin one view only:")
        columns([("BEFORE" if key in before else "AFTER",) + label(key) for key in only])
    if skipped:
        print("\ntables not compared:")
        columns([label(key) + (reason,) for key, reason in skipped])
    if moved:
        moved.sort(key=lambda item: (-abs(item[1][0]), item[0]))
        shown = moved[:arguments.top] if arguments.top else moved
        print(f"\nlargest change of each arc over the bound, AFTER minus BEFORE, in {unit}"
              f"{f' (the first {len(shown)})' if len(shown) < len(moved) else ''}:")
        rows = [("change", "pin", "related", "type", "group", "table", "at", "before", "after")]
        for key, (change, kind, point, old, new) in shown:
            rows.append((f"{change:+.2f}",) + label(key) + (kind, describe(point), f"{old:.2f}", f"{new:.2f}"))
        columns(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
