#!/usr/bin/env python3
import bisect
import fnmatch
import re
import sys
import tomllib

# the clock of each port group, and ports that no register reads
PORT_CLOCKS = {
    "sns_*": "clk_sns",
    "rxu_*": "clk_rxu",
    "rxd_*": "clk_rxd",
    "txu_*": "clk_tx",
    "txd_*": "clk_tx",
    "cfg_*": "clk_core",
    "pm_*": "clk_core",
}
UNREAD = [f"cfg_wdata[{bit}]" for bit in range(16, 32)]

# clock and data transitions at the chip's side, in ns
TRANSITIONS = [0.0, 0.05, 0.1, 0.2, 0.3]
CORNER_NAME = re.compile(r"(?P<kind>slow|typ|fast)_(?P<volts>\d+)p(?P<millivolts>\d+)V_(?P<sign>m?)(?P<degrees>\d+)C$")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while stream[position] != "}":
            word = take()
            if stream[position] == ":":
                take(":")
                parts = []
                while stream[position] != ";":
                    parts.append(value(take()))
                take(";")
                group.attributes[word] = " ".join(parts)
                continue
            take("(")
            args = []
            while stream[position] != ")":
                token = take()
                if token != ",":
                    args.append(value(token))
            take(")")
            if stream[position] == "{":
                take("{")
                child = Group(word, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if stream[position] == ";":
                    take(";")
                group.complex.setdefault(word, []).append(args)

    top = Group("file", [])
    body_tokens_end = len(stream)
    stream.append("}")
    body(top)
    if position != body_tokens_end:
        raise ValueError(f"text left after the library at token {position}")
    return top.groups[0]


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Table:
    """A lookup table with the library's template, evaluated like STA: linear in
    each variable, extrapolated past the last index."""

    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            if variable is None:
                break
            own = group.complex.get(f"index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(" ".join(own[0])) if own else template[f"index_{number}"])
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows if len(self.variables) == 2 else [[value] for row in rows for value in row]
        if not self.variables:
            self.values = [[rows[0][0]]]

    @staticmethod
    def interpolate(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
        return at, at + 1, (x - index[at]) / (index[at + 1] - index[at])

    def at(self, **point):
        arguments = [point[variable] for variable in self.variables]
        if not arguments:
            return self.values[0][0]
        i0, i1, fi = self.interpolate(self.indices[0], arguments[0])
        if len(arguments) == 1:
            column = [row[0] for row in self.values]
            return column[i0] + fi * (column[i1] - column[i0])
        j0, j1, fj = self.interpolate(self.indices[1], arguments[1])
        low = self.values[i0][j0] + fj * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + fj * (self.values[i1][j1] - self.values[i1][j0])
        return low + fi * (high - low)


def templates_of(library):
    found = {}
    for group in library.children("lu_table_template"):
        entry = dict(group.attributes)
        for number in (1, 2):
            if f"index_{number}" in group.complex:
                entry[f"index_{number}"] = numbers(" ".join(group.complex[f"index_{number}"][0]))
        found[group.name()] = entry
    return found


def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                direction = pin.attributes.get("direction", group.attributes.get("direction"))
                pin.attributes["direction"] = direction
                pins[pin.name()] = pin
    return pins


def arc_values(timing, templates, tables, **point):
    found = []
    for group in timing.groups:
        if group.kind in tables:
            found.append(Table(group, templates).at(**point))
    return found


def evaluate(timings, templates, tables, points):
    return [value for timing in timings for point in points for value in arc_values(timing, templates, tables, **point)]


def note(worst, key, slack, name):
    if key not in worst or slack < worst[key][0]:
        worst[key] = (slack, name)


def lef_pins(path):
    with open(path) as handle:
        return {match.group(1) for match in re.finditer(r"^\s*PIN\s+(\S+)", handle.read(), re.M)}


def budgets(limits):
    with open(limits, "rb") as handle:
        data = tomllib.load(handle)
    clocks = {}
    for clock in data["timing"]["clock"]:
        if "func" in clock.get("modes", ["func"]):
            clocks[clock["name"]] = (clock["period_ns"], clock["uncertainty_ns"])
    ports = []
    load = None
    for port in data["timing"]["port"]:
        if port["name"] == "*":
            load = port["load_ff"] * 1e-3
        if "func" not in port.get("modes", ["func"]) or ("input_ns" not in port and "output_ns" not in port):
            continue
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        for pattern in names:
            ports.append((pattern, port.get("input_ns"), port.get("output_ns")))
    return clocks, ports, load, data["timing"]["max_delay_ns"]


def corner_of(path):
    stem = re.search(r"_((?:slow|typ|fast)_[^_/]+_[^_/.]+)\.lib$", path)
    if not stem or not CORNER_NAME.match(stem.group(1)):
        return None
    return stem.group(1)


def main():
    if len(sys.argv) < 4:
        print("usage: check_liberty.py LIMITS LEF LIBERTY...  (one Liberty a corner, slowest first)")
        return 2
    limits, lef, views = sys.argv[1], sys.argv[2], sys.argv[3:]
    faults = []
    clocks, port_budgets, load, handshake_bound = budgets(limits)
    lef_names = lef_pins(lef) - {"VDD", "VSS"}
    summary = {}
    outputs = {}

    for path in views:
        corner = corner_of(path)
        if corner is None:
            faults.append(f"{path}: no corner in the file name")
            continue
        try:
            with open(path) as handle:
                library = parse(handle.read())
        except (OSError, ValueError, IndexError, KeyError) as error:
            faults.append(f"{corner}: cannot read {path}: {error}")
            continue
        prefix = f"{corner}:"

        # corner of the library
        expected = CORNER_NAME.match(corner)
        volts = float(f"{expected['volts']}.{expected['millivolts']}")
        degrees = float(expected["degrees"]) * (-1 if expected["sign"] else 1)
        if library.name() != f"manadora_cep_{corner}":
            faults.append(f"{prefix} library is named {library.name()}")
        if abs(float(library.attributes.get("nom_voltage", "nan")) - volts) > 1e-6:
            faults.append(f"{prefix} nominal voltage {library.attributes.get('nom_voltage')} V, not {volts} V")
        if abs(float(library.attributes.get("nom_temperature", "nan")) - degrees) > 1e-6:
            faults.append(f"{prefix} nominal temperature {library.attributes.get('nom_temperature')} C, not {degrees} C")

        cells = library.children("cell")
        if len(cells) != 1 or cells[0].name() != "manadora_cep":
            faults.append(f"{prefix} cells {[cell.name() for cell in cells]}, not manadora_cep alone")
            continue
        templates = templates_of(library)
        pins = pins_of(cells[0])
        if set(pins) != lef_names:
            missing = sorted(lef_names - set(pins))
            extra = sorted(set(pins) - lef_names)
            faults.append(f"{prefix} pins differ from the LEF (missing {missing[:5]}, extra {extra[:5]})")

        # clock insertion, taken midway between the earliest and latest register
        insertion = {}
        for clock in clocks:
            pin = pins.get(clock)
            if pin is None:
                faults.append(f"{prefix} no clock pin {clock}")
                continue
            tree = {}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                timings = [timing for timing in pin.children("timing") if timing.attributes.get("timing_type") == kind]
                tree[kind] = {t: arc_values(timing, templates, ("cell_rise",), input_net_transition=t)
                              for timing in timings for t in TRANSITIONS}
                if not timings:
                    faults.append(f"{prefix} {clock} has no {kind}")
            if all(tree.values()):
                insertion[clock] = {t: (min(tree["min_clock_tree_path"][t]), max(tree["max_clock_tree_path"][t]))
                                    for t in TRANSITIONS}
                summary.setdefault(clock, {})[corner] = insertion[clock][0.1]

        # port arcs against the budgets
        worst = {}
        for name, pin in sorted(pins.items()):
            group = next((pattern for pattern in PORT_CLOCKS if fnmatch.fnmatchcase(name, pattern)), None)
            if group is None or name in UNREAD:
                continue
            clock = PORT_CLOCKS[group]
            if clock not in insertion:
                continue
            period, (hold_uncertainty, setup_uncertainty) = clocks[clock]
            budget = next(((input_ns, output_ns) for pattern, input_ns, output_ns in port_budgets
                           if fnmatch.fnmatchcase(name, pattern)), None)
            timings = pin.children("timing")
            related = {timing.attributes.get("related_pin") for timing in timings}
            if timings and related != {clock}:
                faults.append(f"{prefix} {name} has arcs from {sorted(related)}, not {clock}")
                continue
            of_type = lambda kind: [timing for timing in timings if timing.attributes.get("timing_type") == kind]
            direction = pin.attributes.get("direction")

            if direction == "input":
                points = [dict(related_pin_transition=clock_transition, constrained_pin_transition=data_transition)
                          for clock_transition in TRANSITIONS for data_transition in TRANSITIONS]
                setup = of_type("setup_rising")
                if not setup:
                    faults.append(f"{prefix} {name} has no setup arc")
                    continue
                slacks = []
                for point in points:
                    late = max(evaluate(setup, templates, ("rise_constraint", "fall_constraint"), [point]))
                    earliest, latest = insertion[clock][point["related_pin_transition"]]
                    if budget is not None:
                        slacks.append(period - setup_uncertainty - budget[0][1] - (earliest + latest) / 2 - late)
                    else:
                        # the handshake bound leaves out the clock, so the latest register counts
                        slacks.append(handshake_bound - late - latest)
                note(worst, (group, "input", "setup"), min(slacks), name)
                if min(slacks) < 0:
                    faults.append(f"{prefix} {name} misses its setup budget by {-min(slacks):.3f} ns")
                if budget is not None:
                    hold = of_type("hold_rising")
                    if not hold:
                        faults.append(f"{prefix} {name} has no hold arc")
                        continue
                    slacks = []
                    for point in points:
                        early = max(evaluate(hold, templates, ("rise_constraint", "fall_constraint"), [point]))
                        earliest, latest = insertion[clock][point["related_pin_transition"]]
                        slacks.append((earliest + latest) / 2 + budget[0][0] - early - hold_uncertainty)
                    note(worst, (group, "input", "hold"), min(slacks), name)
                    if min(slacks) < 0:
                        faults.append(f"{prefix} {name} misses its hold budget by {-min(slacks):.3f} ns")

            elif direction == "output":
                edges = of_type("rising_edge")
                late_arcs = [timing for timing in edges if "sdf_cond" not in timing.attributes]
                early_arcs = [timing for timing in edges if "sdf_cond" in timing.attributes] or late_arcs
                if not late_arcs:
                    faults.append(f"{prefix} {name} has no clock-to-output arc")
                    continue
                # the table counts the pin's own capacitance into the net
                net = float(pin.attributes.get("capacitance", "0")) + load
                slacks_late, slacks_early = [], []
                for clock_transition in TRANSITIONS:
                    point = dict(input_net_transition=clock_transition, total_output_net_capacitance=net)
                    earliest, latest = insertion[clock][clock_transition]
                    late = max(evaluate(late_arcs, templates, ("cell_rise", "cell_fall"), [point]))
                    early = min(evaluate(early_arcs, templates, ("cell_rise", "cell_fall"), [point]))
                    if clock_transition == 0.1:
                        outputs.setdefault(name, {})[corner] = late
                    if budget is not None:
                        mean = (earliest + latest) / 2
                        slacks_late.append(period - setup_uncertainty - budget[1][1] - (late - mean))
                        slacks_early.append(early - mean - budget[1][0] - hold_uncertainty)
                    else:
                        # the handshake bound starts at the register's own clock pin
                        slacks_late.append(handshake_bound - (late - earliest))
                note(worst, (group, "output", "late"), min(slacks_late), name)
                if min(slacks_late) < 0:
                    faults.append(f"{prefix} {name} misses its output budget by {-min(slacks_late):.3f} ns")
                if slacks_early:
                    note(worst, (group, "output", "early"), min(slacks_early), name)
                    if min(slacks_early) < 0:
                        faults.append(f"{prefix} {name} changes {-min(slacks_early):.3f} ns before the chip's hold allows")

        for (group, direction, check), (slack, name) in sorted(worst.items()):
            print(f"{corner:16} {group:6} {direction:6} {check:5} worst margin {slack:+.3f} ns ({name})")

    # corners in order: each view must be faster than the one before it, in the
    # clock's insertion and in every clock-to-output arc
    order = [corner_of(path) for path in views]
    for clock, corners in sorted(summary.items()):
        ordered = [corners[corner] for corner in order if corner in corners]
        text = ", ".join(f"{low:.3f} to {high:.3f}" for low, high in ordered)
        print(f"{'insertion':16} {clock:8} {text} ns")
        for before, after in zip(ordered, ordered[1:]):
            if not after[1] < before[1]:
                faults.append(f"{clock} reaches its registers no earlier in a faster view ({before[1]:.3f} then {after[1]:.3f} ns)")
    for name, corners in sorted(outputs.items()):
        ordered = [(corner, corners[corner]) for corner in order if corner in corners]
        for (slower, before), (faster, after) in zip(ordered, ordered[1:]):
            if not after < before:
                faults.append(f"{name}: clock to output {after:.3f} ns at {faster}, {before:.3f} ns at {slower}")
    if outputs:
        spans = {corner: [corners[corner] for corners in outputs.values() if corner in corners] for corner in order}
        print(f"{'clock to output':16} " + ", ".join(f"{corner} {min(values):.3f} to {max(values):.3f}"
                                                  for corner, values in spans.items() if values) + " ns")

    for text in faults:
        print(f"FAIL: {text}")
    if faults:
        print(f"Liberty check: {len(faults)} faults")
        return 1
    print("Liberty check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
