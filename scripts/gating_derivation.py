#!/usr/bin/env python3
"""Expected power saving of each clock gate, from the per-instance power of the
ungated layout.

For each gate: the clock-pin power of its flops in the ungated layout times the
fraction of cycles in which its enable is low, the same fraction of the leaf clock
power that reached those flops (each leaf net's driver shared over its loads), and
for flops that loaded on every cycle before, the same fraction of their data part;
less the gate's own power, taken as that of the configuration bank's gate. Flops are
matched by name without synthesis's cell-type suffix; a flop that the gating renamed
takes the mean clock-pin and leaf power of its unit's flops.
"""
import argparse
import collections
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_groups import clock_nets, fail, read_table  # noqa: E402


def bare(name):
    return re.sub(r"\$_\w+$", "", name.replace("\\", ""))


def gated_flops(netlist):
    """Gate instance -> names of the flops on its GCLK net, from a synthesized netlist."""
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M)
    gates = {}
    for master, name, pins in cells:
        if master.startswith("sg13g2_slgcp"):
            output = re.search(r"\.GCLK\(([^)]*)\)", pins)
            gates[output.group(1).strip()] = re.sub(r"\.u_cell$", "", name.lstrip("\\"))
    flops = collections.defaultdict(list)
    for master, name, pins in cells:
        if "dfrbp" not in master:
            continue
        clock = re.search(r"\.CLK\(([^)]*)\)", pins)
        if clock and clock.group(1).strip() in gates:
            flops[gates[clock.group(1).strip()]].append(bare(name))
    if not gates:
        fail(f"no clock gates in {netlist}")
    return flops


def group_name(gate):
    return re.sub(r"\[\d+\]", "[*]", gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power of the ungated layout")
    parser.add_argument("--flops", required=True, help="power_split.tcl table of the ungated layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the ungated layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the gates")
    parser.add_argument("--duty", required=True, help="gate_duty table of the gated RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = {row["instance"]: row for row in read_table(args.instances, ["instance", "cell", "total_w"])}
    split = {}
    kinds = {}
    for row in read_table(args.flops, ["instance", "total_w", "clock_pin_w"]):
        split[bare(row["instance"])] = (float(row["clock_pin_w"]), float(row["total_w"]) - float(row["clock_pin_w"]))
        kinds[bare(row["instance"])] = "E" in row["instance"].rsplit("$", 1)[-1]
    duty = {row["gate"]: (int(row["open_cycles"]), int(row["cycles"]))
            for row in read_table(args.duty, ["gate", "open_cycles", "cycles"])}

    # leaf clock power that reaches each flop
    leaf_share = {}
    for name, pins in clock_nets(args.def_path).items():
        drivers = [instance for instance, pin in pins if pin in ("X", "Y", "GCLK")]
        loads = [bare(instance) for instance, pin in pins if pin == "CLK"]
        if len(drivers) != 1 or not loads or drivers[0] not in instances:
            continue
        share = float(instances[drivers[0]]["total_w"]) / len(loads)
        for load in loads:
            leaf_share[load] = share
    gate_cost = [float(row["total_w"]) for name, row in instances.items() if row["cell"].startswith("sg13g2_slgcp")]
    if len(gate_cost) != 1:
        fail(f"expected the one gate of the ungated layout, found {len(gate_cost)}")
    gate_cost = gate_cost[0]

    unit_means = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (clock, data) in split.items():
        mean = unit_means[name.split(".", 1)[0]]
        mean[0] += 1
        mean[1] += clock
        mean[2] += leaf_share.get(name, 0.0)

    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    unmatched = 0
    for gate, names in gated_flops(args.netlist).items():
        if gate not in duty:
            fail(f"gate {gate} has no duty in {args.duty}")
        open_cycles, cycles = duty.pop(gate)
        idle = 1.0 - open_cycles / cycles
        entry = groups[group_name(gate)]
        entry["gates"] += 1
        entry["duty"] += open_cycles / cycles
        entry["cost"] += gate_cost
        for name in names:
            if name not in split:
                unmatched += 1
                count, clock, leaf = unit_means[name.split(".", 1)[0]]
                if not count:
                    fail(f"gated flop {name} has no unit in the ungated layout")
                entry["flops"] += 1
                entry["clock"] += clock / count
                entry["saved_clock"] += clock / count * idle
                entry["saved_leaf"] += leaf / count * idle
                continue
            clock, data = split[name]
            entry["flops"] += 1
            entry["clock"] += clock
            entry["saved_clock"] += clock * idle
            entry["saved_leaf"] += leaf_share.get(name, 0.0) * idle
            if not kinds[name]:
                entry["saved_data"] += max(data, 0.0) * idle
    if unmatched:
        print(f"gating derivation: {unmatched} gated flops renamed, taken at their unit's mean")

    total = collections.defaultdict(float)
    with open(args.out, "w") as handle:
        handle.write("group\tgates\tflops\tmean_duty_pct\tclock_pin_mw\tsaved_clock_mw\tsaved_leaf_mw\tsaved_data_mw\tgate_mw\tsaving_mw\n")
        for group, entry in sorted(groups.items(), key=lambda item: -item[1]["saved_clock"]):
            saving = entry["saved_clock"] + entry["saved_leaf"] + entry["saved_data"] - entry["cost"]
            for key in ("gates", "flops", "clock", "saved_clock", "saved_leaf", "saved_data", "cost"):
                total[key] += entry[key]
            total["saving"] += saving
            handle.write(f"{group}\t{int(entry['gates'])}\t{int(entry['flops'])}\t{100 * entry['duty'] / entry['gates']:.2f}\t"
                         f"{entry['clock'] * 1e3:.3f}\t{entry['saved_clock'] * 1e3:.3f}\t{entry['saved_leaf'] * 1e3:.3f}\t"
                         f"{entry['saved_data'] * 1e3:.3f}\t{entry['cost'] * 1e3:.3f}\t{saving * 1e3:.3f}\n")
    before = sum(float(row["total_w"]) for row in instances.values())
    print(f"gating derivation: {int(total['gates'])} gates, {int(total['flops'])} flops, clock pins "
          f"{total['saved_clock'] * 1e3:.2f} mW, leaves {total['saved_leaf'] * 1e3:.2f} mW, data "
          f"{total['saved_data'] * 1e3:.2f} mW, gates -{total['cost'] * 1e3:.2f} mW, saving {total['saving'] * 1e3:.2f} mW, "
          f"{before * 1e3:.2f} mW -> {(before - total['saving']) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
