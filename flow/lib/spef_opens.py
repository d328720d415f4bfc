# Nets left open by the extraction
import argparse
import sys


def parse(path):
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    edges = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and head[1:].isdigit() and len(fields) == 2:
                names[head] = fields[1]
            elif head == "*D_NET":
                section = "net"
                net = fields[1]
                pins = []
                edges = []
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if net is None:
                    raise ValueError(f"{path}:{number}: *END outside a net")
                nets += 1
                if not connected(pins, edges):
                    opens.append(names.get(net, net))
                net = None
                section = None
            elif section == "*CONN" and head in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES":
                if len(fields) < 4:
                    raise ValueError(f"{path}:{number}: resistor line not understood")
                edges.append((fields[1], fields[2]))
    if net is not None:
        raise ValueError(f"{path}: net {net} has no *END")
    if nets == 0:
        raise ValueError(f"{path}: no nets")
    return nets, opens


# Join the resistor nodes and check that every pin lands in one part
def connected(pins, edges):
    if len(pins) < 2:
        return True
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        parent[root(first)] = root(second)
    return len({root(pin) for pin in pins}) == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("report")
    arguments = parser.parse_args()
    try:
        nets, opens = parse(arguments.spef)
    except (OSError, ValueError) as error:
        print(f"spef_opens: {error}")
        return 2
    with open(arguments.report, "w") as handle:
        handle.write("".join(f"{name}\n" for name in opens))
    print(f"spef_opens: {nets} nets, {len(opens)} with pins that the extraction leaves apart")
    for name in opens:
        print(f"spef_opens: open {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
