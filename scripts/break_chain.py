#!/usr/bin/env python3
import re
import sys


def read_chain(path, wanted):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'chain':
                current = chains.setdefault(int(fields[1]), [])
            elif current is not None:
                current.append(fields[0].replace('\\', ''))
    return chains.get(wanted, [])


def scan_input(text, name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        pattern = r'\b' + re.escape(name) + r'\s*\('
    else:
        pattern = re.escape('\\' + name) + r' \s*\('
    found = re.search(r'^\s*sg13g2_sdf\w+\s+' + pattern, text, re.MULTILINE)
    if not found:
        sys.exit(f'flop {name} is not in the netlist')
    end = text.index(');', found.end())
    pin = re.compile(r'\.SCD\(\s*([^()]*?)\s*\)').search(text, found.end(), end)
    if not pin:
        sys.exit(f'flop {name} has no scan input')
    return pin


netlist, chains, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
flops = read_chain(chains, chain)
if len(flops) < 3:
    sys.exit(f'chain {chain} is missing or too short in {chains}')
with open(netlist) as source:
    text = source.read()

# the first of two neighbours then loops on itself and the second follows the
# flop before it, so the chain is one flop shorter
first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
first_pin = scan_input(text, first)
second_pin = scan_input(text, second)
edits = [(first_pin.span(1), second_pin.group(1)), (second_pin.span(1), first_pin.group(1))]
for (start, stop), net in sorted(edits, reverse=True):
    text = text[:start] + net + text[stop:]

with open(output, 'w') as copy:
    copy.write(text)
print(f'chain {chain}: {first} and {second} trade scan inputs, {len(flops) - 1} flops remain')
