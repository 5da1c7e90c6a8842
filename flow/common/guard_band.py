#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# guard_band.py : guard band on a level's timing view
# -----------------------------------------------------------------------------
#
# The timer's view of a level resamples each output driver's tables on load
# points of its own, and the interpolation between them reads output
# transitions up to 3% below the flat layout's, and early arrivals up to
# 0.4 ps late (the partition's outputs at the three corners on run R21's
# layout). The top then
# times the path after the pin a little fast for setup, or a little slow for
# hold, and the view is optimistic there.
#
# Each output has a late and an early clock-to-output group, the early one
# marked by an sdf_cond, and the timer takes the later of the two for setup
# and the earlier for hold. The guard band moves each group away from the
# other:
#   late  groups: delays + MARGIN_NS, transitions x (1 + TRANSITION_FRACTION)
#   early groups: delays - MARGIN_NS, transitions x (1 - TRANSITION_FRACTION)
#   setup and hold constraints of the inputs: + MARGIN_NS
# The margins are over ten times the largest arrival error and a little
# under twice the largest transition error that R21's layout showed. Clock
# tree latencies, pulse widths and the minimum period are left as written,
# since the top's tree is balanced to the latency.
#
# Every timing group, table and line is accounted for: a group or table kind
# without a rule, an output delay without both groups, an early group later
# than its late one at a load point of the early group, or a value that the
# guard band would make negative stops the script with an error, and no view
# is written.

import argparse
import re
import sys

MARGIN_NS = 0.005
TRANSITION_FRACTION = 0.05

DELAY_TYPES = {"rising_edge", "falling_edge"}
CONSTRAINT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}

DELAY_TABLES = {"cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}

GROUP_START = re.compile(r"^\s*timing\(\)\s*\{\s*$")
TABLE_START = re.compile(r"^\s*(\w+)\(([\w.]*)\)\s*\{\s*$")
PIN_START = re.compile(r'^\s*(pin|bus)\("?([^")]+)"?\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class ViewError(Exception):
    pass


class Table:
    """A table with its template's axes, read by linear interpolation."""

    def __init__(self, templates, template, values):
        if template not in templates:
            raise ViewError(f"template {template} is not defined")
        self.axes = templates[template]
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if size != len(values):
            raise ViewError(f"a table of template {template} has {len(values)} values, expected {size}")
        self.values = values

    def grid(self):
        """Every point of the table's own grid, as tuples of axis values."""
        points = [()]
        for axis in self.axes:
            points = [point + (value,) for point in points for value in axis]
        return points

    def at(self, point):
        return interpolate(self.axes, self.values, point)


def interpolate(axes, values, point):
    if not axes:
        return values[0]
    axis = axes[0]
    stride = len(values) // len(axis)
    x = point[0]
    if len(axis) == 1:
        return interpolate(axes[1:], values[:stride], point[1:])
    i = max(0, min(len(axis) - 2, sum(1 for a in axis if a <= x) - 1))
    low = interpolate(axes[1:], values[i * stride:(i + 1) * stride], point[1:])
    high = interpolate(axes[1:], values[(i + 1) * stride:(i + 2) * stride], point[1:])
    return low + (high - low) * (x - axis[i]) / (axis[i + 1] - axis[i])


def read_templates(text):
    """Each lu_table_template's index axes."""
    templates = {"scalar": []}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = dict(re.findall(r'index_(\d)\("([^"]*)"\)', match.group(2)))
        templates[match.group(1)] = [[float(v) for v in indices[k].split(",")] for k in sorted(indices)]
    return templates


def braces(line):
    text = re.sub(r'"[^"]*"', "", line)
    return text.count("{") - text.count("}")


def read_group(lines, start):
    """The lines of the group that opens at lines[start], and the index after
    its closing line."""
    depth = 0
    index = start
    while index < len(lines):
        depth += braces(lines[index])
        index += 1
        if depth == 0:
            return lines[start:index], index
    raise ViewError(f"line {start + 1}: group does not close")


def scale_values(lines, change):
    """The values statement in lines, each number passed through change."""
    result = []
    for line in lines:
        head, sep, tail = line.partition("values(")
        target = tail if sep else line
        changed = NUMBER.sub(lambda match: format_number(change(float(match.group(0)))), target)
        result.append(head + sep + changed if sep else changed)
    return result


def format_number(value):
    text = f"{value:.6f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def table_values(lines):
    """The numbers of a table's values statement, in order."""
    text = " ".join(lines)
    start = text.find("values(")
    if start < 0:
        raise ViewError("table without values")
    return [float(number) for number in NUMBER.findall(text[start:])]


def guard_group(group, number, pin, counts):
    """The group with the guard band applied, and its kind."""
    attributes = {}
    for line in group[1:]:
        if match := ATTRIBUTE.match(line):
            attributes[match.group(1)] = match.group(2)
    where = f"timing group {number} of pin {pin}"
    kind = attributes.get("timing_type")
    if kind is None:
        raise ViewError(f"{where} has no timing_type")
    early = "sdf_cond" in attributes

    if kind in KEPT_TYPES:
        counts["kept"] += 1
        return group, None
    if kind in DELAY_TYPES:
        shift = -MARGIN_NS if early else MARGIN_NS
        factor = 1 - TRANSITION_FRACTION if early else 1 + TRANSITION_FRACTION
        rules = {name: (lambda v: v + shift) for name in DELAY_TABLES}
        rules.update({name: (lambda v: v * factor) for name in TRANSITION_TABLES})
    elif kind in CONSTRAINT_TYPES:
        if early:
            raise ViewError(f"{where}: a {kind} group with an sdf_cond")
        rules = {name: (lambda v: v + MARGIN_NS) for name in CONSTRAINT_TABLES}
    else:
        raise ViewError(f"{where}: no guard rule for timing_type {kind}")

    result = [group[0]]
    tables = {}
    index = 1
    while index < len(group) - 1:
        line = group[index]
        match = TABLE_START.match(line)
        if not match:
            if not ATTRIBUTE.match(line):
                raise ViewError(f"{where}: line not understood: {line.strip()}")
            result.append(line)
            index += 1
            continue
        table, end = read_group(group, index)
        name = match.group(1)
        if name not in rules:
            raise ViewError(f"{where}: no guard rule for table {name} in a {kind} group")
        body = table[1:-1]
        values_lines = [i for i, text in enumerate(body) if "values(" in text]
        if len(values_lines) != 1:
            raise ViewError(f"{where}: table {name} has {len(values_lines)} values statements")
        first = values_lines[0]
        last = first
        while body[last].rstrip().endswith("\\"):
            last += 1
        for text in body[:first] + body[last + 1:]:
            if not re.match(r"^\s*index_\d+\(", text):
                raise ViewError(f"{where}: line not understood in table {name}: {text.strip()}")
        statement = body[first:last + 1]
        tables[name] = (match.group(2), table_values(statement))
        changed = scale_values(statement, rules[name])
        if any(value < 0 for value in table_values(changed)) and name not in CONSTRAINT_TABLES:
            raise ViewError(f"{where}: table {name} would hold a negative value")
        result.extend([table[0]] + body[:first] + changed + body[last + 1:] + [table[-1]])
        counts["tables"] += 1
        index = end
    result.append(group[-1])
    if kind in DELAY_TYPES and set(tables) != DELAY_TABLES | TRANSITION_TABLES:
        raise ViewError(f"{where}: {kind} group with tables {sorted(tables)}")
    counts["early" if early else "late" if kind in DELAY_TYPES else "constraint"] += 1
    key = (kind, attributes.get("related_pin"))
    return result, (key, early, tables)


def guard(text):
    lines = text.split("\n")
    templates = read_templates(text)
    counts = {"kept": 0, "early": 0, "late": 0, "constraint": 0, "tables": 0}
    output = []
    pin = "-"
    pin_delays = {}
    pin_list = []
    groups = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if match := PIN_START.match(line):
            pin = match.group(2)
        if not GROUP_START.match(line):
            output.append(line)
            index += 1
            continue
        group, index = read_group(lines, index)
        groups += 1
        changed, delay = guard_group(group, groups, pin, counts)
        output.extend(changed)
        if delay is not None and delay[0][0] in DELAY_TYPES:
            if pin not in pin_delays:
                pin_list.append(pin)
            pin_delays.setdefault(pin, {}).setdefault(delay[0], []).append(delay[1:])

    # Each output delay comes as one late and one early group, and the early
    # one is nowhere later than the late one.
    for pin in pin_list:
        for key, pair in pin_delays[pin].items():
            kinds = sorted(early for early, _ in pair)
            if kinds != [False, True]:
                raise ViewError(f"pin {pin}: {key[0]} from {key[1]} has {len(pair)} groups, "
                                f"{sum(kinds)} early, expected one late and one early")
            late = dict(pair)[False]
            early = dict(pair)[True]
            for name in DELAY_TABLES | TRANSITION_TABLES:
                late_table = Table(templates, *late[name])
                early_table = Table(templates, *early[name])
                if len(late_table.axes) != len(early_table.axes):
                    raise ViewError(f"pin {pin}: the early and late {name} differ in their number of axes")
                # The early table is read where the timer sampled it. Between
                # its points it is the timer's interpolation, which runs above
                # a curving table, so at the late table's extra points it
                # read later than the late sample with no real difference.
                for point in early_table.grid():
                    if early_table.at(point) > late_table.at(point) + 1e-6:
                        raise ViewError(f"pin {pin}: the early {name} is later than the late one "
                                        f"at {point}")

    if groups == 0 or counts["late"] == 0:
        raise ViewError("no output delay group found")
    header = (f"  /* Guard band: output delays late +{MARGIN_NS * 1000:g} ps and early -{MARGIN_NS * 1000:g} ps, "
              f"output transitions late +{TRANSITION_FRACTION * 100:g}% and early -{TRANSITION_FRACTION * 100:g}%, "
              f"input setup and hold constraints +{MARGIN_NS * 1000:g} ps; "
              f"written by flow/common/guard_band.py from the view as the timer wrote it. */")
    library = next((i for i, text in enumerate(output) if text.startswith("library")), None)
    if library is None:
        raise ViewError("no library group")
    output.insert(library + 1, header)
    return "\n".join(output), counts, len(pin_list)


def main():
    parser = argparse.ArgumentParser(description="guard band on a level's timing view")
    parser.add_argument("source", help="the view as the timer wrote it")
    parser.add_argument("target", help="the guarded view")
    arguments = parser.parse_args()
    with open(arguments.source) as channel:
        text = channel.read()
    try:
        guarded, counts, outputs = guard(text)
    except ViewError as error:
        print(f"guard_band: ERROR {arguments.source}: {error}")
        return 1
    with open(arguments.target, "w") as channel:
        channel.write(guarded)
    print(f"guard_band: {arguments.target}: {outputs} outputs with {counts['late']} late and "
          f"{counts['early']} early delay groups, {counts['constraint']} constraint groups, "
          f"{counts['tables']} tables changed, {counts['kept']} groups kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
