#!/usr/bin/env python3
"""Power of a layout by unit, by kind and by register group.

Reads sign-off's per-instance power table, the flop table of power_split.tcl (each
flop's clock-pin part) and the layout's DEF (which cells drive clock nets, and what
each clock net drives). Writes the tables as reStructuredText-ready TSV files.
"""
import argparse
import collections
import csv
import re
import sys


def fail(text):
    print(f"power groups: FAIL: {text}")
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} lacks one of the columns {', '.join(columns)}")
    return rows


def clock_nets(def_path):
    """Driver and loads of every net marked USE CLOCK in the DEF."""
    nets = {}
    in_nets = False
    statement = []
    try:
        handle = open(def_path)
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            head = text.split("+", 1)[0]
            name = head.split()[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[name] = pins
    if not nets:
        fail(f"no clock nets in {def_path}")
    return nets


def unit_of(instance):
    first = instance.split(".", 1)[0]
    return first if first.startswith("u_") else "top"


def group_of(instance):
    base = re.sub(r"\$_\w+$", "", instance)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="prefix of the output tables")
    args = parser.parse_args()

    instances = read_table(args.instances, ["instance", "cell", "total_w", "switching_w"])
    flops = {row["instance"]: row for row in read_table(args.flops, ["instance", "total_w", "clock_pin_w"])}
    nets = clock_nets(args.def_path)

    # clock cells: drivers of clock nets; a leaf drives a register or a gate's clock pin
    register_pins = {"CLK"}
    drivers = {}
    for name, pins in nets.items():
        loads = [pin for pin in pins if pin[0] != "PIN"]
        for instance, pin in loads:
            if pin in ("X", "Y", "GCLK"):
                drivers[instance] = name
    leaf = set()
    for name, pins in nets.items():
        driver = [instance for instance, pin in pins if pin in ("X", "Y", "GCLK")]
        if any(pin in register_pins for _, pin in pins) and driver:
            leaf.update(driver)

    kinds = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    seen_flops = 0
    for row in instances:
        name = row["instance"]
        cell = row["cell"]
        total = float(row["total_w"])
        unit = unit_of(name)
        if cell.startswith("RM_IHPSG13"):
            kind = "sram"
        elif cell.startswith("sg13g2_sdf"):
            if name not in flops:
                fail(f"flop {name} is missing from {args.flops}")
            seen_flops += 1
            clock = float(flops[name]["clock_pin_w"])
            kinds["flop clock pin"] += clock
            kinds["flop data"] += total - clock
            units[unit]["flop clock pin"] += clock
            units[unit]["flop data"] += total - clock
            entry = groups[group_of(name)]
            entry[0] += 1
            entry[1] += clock
            entry[2] += total - clock
            continue
        elif re.match(r"sg13g2_s?lgcp_", cell):
            kind = "clock gate"
        elif name in drivers:
            kind = "clock leaf" if name in leaf else "clock trunk"
        else:
            kind = "logic"
        kinds[kind] += total
        units[unit][kind] += total
    if seen_flops != len(flops):
        fail(f"{len(flops)} flops in {args.flops}, {seen_flops} in {args.instances}")

    columns = ["flop clock pin", "flop data", "clock gate", "clock leaf", "clock trunk", "sram", "logic"]
    with open(args.out + "kinds.tsv", "w") as handle:
        handle.write("kind\tmw\n")
        for column in columns:
            handle.write(f"{column}\t{kinds[column] * 1e3:.3f}\n")
        handle.write(f"total\t{sum(kinds.values()) * 1e3:.3f}\n")
    with open(args.out + "units.tsv", "w") as handle:
        handle.write("unit\t" + "\t".join(columns) + "\ttotal\n")
        for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
            values = [parts[column] * 1e3 for column in columns]
            handle.write(unit + "\t" + "\t".join(f"{value:.3f}" for value in values) + f"\t{sum(values):.3f}\n")
    with open(args.out + "groups.tsv", "w") as handle:
        handle.write("group\tflops\tclock_pin_mw\tdata_mw\n")
        for group, (count, clock, data) in sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2])):
            handle.write(f"{group}\t{count}\t{clock * 1e3:.3f}\t{data * 1e3:.3f}\n")
    print(f"power groups: {seen_flops} flops, {len(drivers)} clock cells ({len(leaf)} leaves), "
          f"total {sum(kinds.values()) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
