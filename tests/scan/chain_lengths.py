#!/usr/bin/env python3
# Scan chain lengths

import re
import sys


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: chain_lengths.py CHAIN_LIST NETLIST")
    chain_list, netlist = sys.argv[1:]

    # Read the chain list written at stitching
    lengths = {}
    members = {}
    chain = None
    with open(chain_list) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chain = int(fields[1])
                if chain in lengths:
                    fail(f"chain {chain} is listed twice in {chain_list}")
                lengths[chain] = int(fields[3])
                members[chain] = []
            elif chain is None:
                fail(f"{chain_list} has a register before its first chain")
            else:
                members[chain].append(fields[0].replace("\\", ""))

    # Find the scan port width and the scan registers of the netlist
    with open(netlist) as handle:
        text = handle.read()
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        fail(f"{netlist} has no scan_in bus")
    chains = int(width.group(1)) + 1
    # Spare flops whose clock is still tied off join a chain only when a change uses them
    registers = set()
    spares = 0
    for name, pins in re.findall(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        clock = re.search(r"\.CLK\s*\(\s*(\S+?)\s*\)", pins)
        if name.startswith("spare_") and clock and re.match(r"spare_\w+_tie_net_\d+$", clock.group(1)):
            spares += 1
            continue
        registers.add(name.lstrip("\\"))
    if spares:
        print(f"scan: {spares} tied-off spare flops left out", file=sys.stderr)

    # Check the list against the netlist
    for chain in range(chains):
        if chain not in lengths:
            fail(f"chain {chain} has no length in {chain_list}")
        if lengths[chain] <= 0 or len(members[chain]) != lengths[chain]:
            fail(f"chain {chain} is listed with length {lengths[chain]} "
                 f"but {len(members[chain])} registers")
        missing = [name for name in members[chain] if name not in registers]
        if missing:
            fail(f"chain {chain}: {len(missing)} listed registers are not in the netlist, "
                 f"first {missing[0]}")
    names = [name for chain in members for name in members[chain]]
    if len(set(names)) != len(names):
        fail(f"{len(names) - len(set(names))} registers are listed in more than one place")
    extra = sorted(set(lengths) - set(range(chains)))
    if extra:
        fail(f"{chain_list} lists chain {extra[0]}, but scan_in has {chains} bits")
    listed = sum(lengths.values())
    if listed != len(registers):
        fail(f"the chains hold {listed} registers, the netlist {len(registers)}")
    print(f"scan: {chains} chains hold all {listed} scan registers of the netlist",
          file=sys.stderr)

    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(chains)))


if __name__ == "__main__":
    main()
