#!/usr/bin/env python3
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("unbalanced braces")


def liberty_pin(text, pin):
    found = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not found:
        sys.exit(f"no pin {pin} in the Liberty view")
    return found.start(), group_end(text, found.start())


def timing_groups(text, start, stop):
    position = start
    while True:
        found = re.compile(r"timing\(\)\s*\{").search(text, position, stop)
        if not found:
            return
        end = group_end(text, found.start())
        yield found.start(), end
        position = end


def lef_pin(text, pin):
    start = text.index(f"PIN {pin}\n")
    return start, text.index(f"END {pin}\n", start)


USAGE = """usage: break_view.py KIND INPUT OUTPUT [ARGUMENT...]
  lef-pin PIN                 the pin's shapes moved to the top edge
  lef-obstruction LAYER       the layer's obstruction ends below the keep-out
  liberty-drop PIN TYPE       the pin's arcs of that timing type removed
  liberty-slow PIN NS         the pin's clock-to-output arcs later by NS
  liberty-corner CORNER       the library renamed to another corner, delays kept
  netlist-swap PORT PORT      the drivers of two output ports traded
  sdc-source FILE             a source command appended
"""


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    kind, source, target, arguments = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()

    if kind == "lef-pin":
        height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
        start, stop = lef_pin(text, arguments[0])

        def to_top(match):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            return f"RECT  {x1:g} {height - (y2 - y1):g} {x2:g} {height:g} ;"

        pin, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", to_top, text[start:stop])
        if not count:
            sys.exit(f"pin {arguments[0]} has no shape")
        text = text[:start] + pin + text[stop:]
        note = f"pin {arguments[0]}: {count} shapes moved to the top edge"

    elif kind == "lef-obstruction":
        start = text.index("  OBS\n")
        found = re.compile(r"(LAYER " + re.escape(arguments[0]) + r" ;\s*RECT\s+\S+\s+\S+\s+\S+\s+)(\S+)").search(text, start)
        if not found:
            sys.exit(f"no obstruction on {arguments[0]}")
        text = text[:found.start(2)] + "1400" + text[found.end(2):]
        note = f"obstruction on {arguments[0]} ends at y 1400"

    elif kind == "liberty-drop":
        pin, timing_type = arguments
        start, stop = liberty_pin(text, pin)
        dropped = [(first, last) for first, last in timing_groups(text, start, stop)
                   if re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", text[first:last])]
        if not dropped:
            sys.exit(f"pin {pin} has no {timing_type} arc")
        for first, last in reversed(dropped):
            text = text[:first] + text[last:]
        note = f"pin {pin}: {len(dropped)} {timing_type} arcs removed"

    elif kind == "liberty-slow":
        pin, delay = arguments[0], float(arguments[1])
        start, stop = liberty_pin(text, pin)
        edits = []
        for first, last in timing_groups(text, start, stop):
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", text[first:last]):
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);", text[first:last], re.S):
                later = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) + delay:.5f}", table.group(1))
                edits.append((first + table.start(1), first + table.end(1), later))
        if not edits:
            sys.exit(f"pin {pin} has no clock-to-output arc")
        for first, last, later in reversed(edits):
            text = text[:first] + later + text[last:]
        note = f"pin {pin}: {len(edits)} clock-to-output tables {delay:g} ns later"

    elif kind == "liberty-corner":
        corner = re.fullmatch(r"\w+_(\d+)p(\d+)V_(m?)(\d+)C", arguments[0])
        if not corner:
            sys.exit(f"no corner {arguments[0]}")
        volts = f"{corner.group(1)}.{corner.group(2)}"
        degrees = f"{'-' if corner.group(3) else ''}{corner.group(4)}.0"
        text = re.sub(r"library \(manadora_cep_\w+\)", f"library (manadora_cep_{arguments[0]})", text, count=1)
        text = re.sub(r"nom_voltage : [^;]+;", f"nom_voltage : {volts};", text, count=1)
        text = re.sub(r"nom_temperature : [^;]+;", f"nom_temperature : {degrees};", text, count=1)
        text = re.sub(r'voltage_map\("VDD", [^)]+\)', f'voltage_map("VDD", {volts})', text, count=1)
        note = f"library named {arguments[0]} with the delays of {source}"

    elif kind == "netlist-swap":
        first, second = (f"({port})" for port in arguments)
        if text.count(first) != 1 or text.count(second) != 1:
            sys.exit(f"ports {arguments} are not each driven once")
        text = text.replace(first, "\0").replace(second, first).replace("\0", second)
        note = f"drivers of {arguments[0]} and {arguments[1]} traded"

    elif kind == "sdc-source":
        text += f"source {arguments[0]}\n"
        note = f"sources {arguments[0]}"

    else:
        sys.exit(USAGE)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {note}")


if __name__ == "__main__":
    main()
