#!/usr/bin/env python3
"""Counts by type the cells that a change added to a layout, from two DEF files."""
import collections
import re
import sys


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f"no components read from {path}")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_cell_mix.py BEFORE.def AFTER.def")
    before = components(sys.argv[1])
    after = components(sys.argv[2])
    added = collections.Counter()
    for name, master in after.items():
        if name in before or re.match(r"sg13g2_(fill|decap)", master):
            continue
        added[re.sub(r"_\d+$", "", master)] += 1
    if not added:
        sys.exit("no cells were added")
    print("type\tadded")
    for master, count in sorted(added.items(), key=lambda item: (-item[1], item[0])):
        print(f"{master}\t{count}")
    print(f"total\t{sum(added.values())}")


main()
