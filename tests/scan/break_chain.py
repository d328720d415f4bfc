#!/usr/bin/env python3
# Netlist copy with one broken scan connection

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                chain = int(fields[1])
                chains[chain] = []
            elif fields:
                chains[chain].append(fields[0].replace("\\", ""))
    return chains


def pin_net(text, name, pin):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"\s" + re.escape(escaped) + r"\s*\(([^;]*);", text, re.S)
    if not match:
        sys.exit(f"break_chain: {name} is not in the netlist")
    net = re.search(r"\." + pin + r"\(([^)]*)\)", match.group(1))
    return match, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--source-chain", type=int, default=5)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chain_list)
    victim = chains[arguments.chain][arguments.position]
    source = chains[arguments.source_chain][arguments.position]
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Take the source register's output net
    _, source_net = pin_net(text, source, "Q")
    if not source_net:
        sys.exit(f"break_chain: {source} has no Q net")

    # Tie the victim's scan input to it
    # Escaped net names keep their closing space, so the source net is copied as written.
    cell, old_net = pin_net(text, victim, "SCD")
    if not old_net:
        sys.exit(f"break_chain: {victim} has no SCD net")
    body = cell.group(1)
    start = cell.start(1)
    patched = body.replace(old_net.group(0), f".SCD({source_net.group(1)})", 1)
    text = text[:start] + patched + text[start + len(body):]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break_chain: {victim} (chain {arguments.chain}, register {arguments.position}) "
          f"now shifts from {source_net.group(1).strip()} of chain {arguments.source_chain} "
          f"in place of {old_net.group(1).strip()}")


if __name__ == "__main__":
    main()
