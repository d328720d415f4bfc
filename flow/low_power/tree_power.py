#!/usr/bin/env python3
# Tree-stage power summary

import argparse
import collections
import re
import statistics
import sys

GROUPS = ("tree buffers", "leaf buffers", "balance chains", "clock gates", "dummy loads", "clock wires",
          "clock-network leakage", "register clock pins", "registers, rest", "SRAM macros", "combinational logic")
NETWORK_GROUPS = GROUPS[:8]
PART_GROUPS = {"tree": "tree buffers", "leaf": "leaf buffers", "chain": "balance chains", "gate": "clock gates",
               "dummy": "dummy loads"}


class Failure(Exception):
    pass


def kind_of(cell):
    if re.match(r"sg13g2_s?df", cell):
        return "register"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "gate"
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    return "logic"


def read_table(path):
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_power(path):
    power = {}
    for row in read_table(path):
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        raise Failure(f"{path} has no instances")
    return power


def mw(value):
    return f"{value * 1e3:.3f}"


def group_power(power, clock_only, tree):
    groups = collections.OrderedDict((name, 0.0) for name in GROUPS)
    for instance, (cell, internal, switching, leakage, whole) in power.items():
        kind = kind_of(cell)
        if instance in tree:
            groups[PART_GROUPS[tree[instance]["part"]]] += internal
            groups["clock wires"] += switching
            groups["clock-network leakage"] += leakage
        elif kind == "register":
            clock_pin = clock_only[instance][1]
            groups["register clock pins"] += clock_pin
            groups["registers, rest"] += whole - clock_pin
        elif kind == "macro":
            groups["SRAM macros"] += whole
        else:
            groups["combinational logic"] += whole
    total = sum(power[name][4] for name in power)
    if abs(sum(groups.values()) - total) > 1e-9:
        raise Failure(f"groups add up to {mw(sum(groups.values()))} mW against {mw(total)} mW")
    return groups, total


def main():
    parser = argparse.ArgumentParser(description="Summarize a tree-stage power estimate of drm_scanner")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--database", default="-")
    parser.add_argument("--activity-run", default="-")
    parser.add_argument("--measured", help="power breakdown folder of the same database, to compare with")
    args = parser.parse_args()
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def table(title, header, rows):
        say(f"\n{title}")
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            say("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Read the session's tables
    power = read_power(f"{args.out_dir}/power.tsv")
    clock_only = read_power(f"{args.out_dir}/clock_pins.tsv")
    tree = {row["instance"]: row for row in read_table(f"{args.out_dir}/tree.tsv")}
    sinks = read_table(f"{args.out_dir}/sinks.tsv")
    gates = {row["gate"]: row for row in read_table(f"{args.out_dir}/gates.tsv")}
    clocks = [(row["clock"], float(row["frequency_hz"])) for row in read_table(f"{args.out_dir}/clocks.tsv")]
    if not tree or not gates:
        raise Failure("the clock network or its gates are empty")
    say(f"tree_power: estimate of {args.database}")
    say(f"tree_power: workload activity of {args.activity_run}, placement parasitics, typical")
    counts = {row["item"]: int(row["count"]) for row in read_table(f"{args.out_dir}/annotation.tsv")}
    connected = counts["connected pins off the clock network"]
    missing = counts["of them without workload activity"]
    say(f"tree_power: {counts['table entries']} table entries, {missing} of {connected} connected pins off the "
        f"clock network without one ({100.0 * missing / max(connected, 1):.2f}%), "
        f"{counts['clock-network pins']} clock-network pins from the open shares, "
        f"{counts['other loads on clock nets']} other loads on clock nets")
    say("tree_power: " + ", ".join(f"{clock} {frequency / 1e6:.3f} MHz" for clock, frequency in clocks))

    # Sum the groups
    groups, total = group_power(power, clock_only, tree)
    network = sum(power[name][4] for name in tree)
    with_pins = sum(groups[name] for name in NETWORK_GROUPS)
    rows = [[name, mw(value), f"{100.0 * value / total:.1f}%"] for name, value in groups.items()]
    rows.append(["clock network cells", mw(network), f"{100.0 * network / total:.1f}%"])
    rows.append(["clock network with register clock pins", mw(with_pins), f"{100.0 * with_pins / total:.1f}%"])
    rows.append(["total", mw(total), "100.0%"])
    table("Power by group, estimate (mW)", ["group", "mW", "share"], rows)
    with open(f"{args.out_dir}/groups.tsv", "w") as handle:
        handle.write("group\tpower_w\n")
        for name, value in groups.items():
            handle.write(f"{name}\t{value:.6g}\n")
        handle.write(f"clock network cells\t{network:.6g}\n")
        handle.write(f"clock network with register clock pins\t{with_pins:.6g}\n")
        handle.write(f"total\t{total:.6g}\n")

    # Count the parts of the clock network
    parts = collections.Counter(row["part"] for row in tree.values())
    rows = []
    for clock, _ in clocks:
        members = [row for row in tree.values() if row["clock"] == clock]
        leaves = [int(row["sinks"]) for row in members if row["part"] == "leaf"]
        counts = collections.Counter(row["part"] for row in members)
        rows.append([clock, counts["tree"] + counts["leaf"] + counts["chain"], len(leaves),
                     f"{statistics.mean(leaves):.2f}" if leaves else "-",
                     f"{min(leaves)}, {max(leaves)}" if leaves else "-", counts["chain"], counts["gate"],
                     counts["dummy"]])
    rows.append(["all", parts["tree"] + parts["leaf"] + parts["chain"], parts["leaf"],
                 f"{statistics.mean(int(row['sinks']) for row in tree.values() if row['part'] == 'leaf'):.2f}"
                 if parts["leaf"] else "-", "", parts["chain"], parts["gate"], parts["dummy"]])
    table("Clock network cells", ["clock", "clock buffers", "leaves", "mean leaf fanout", "fewest, most sinks",
                                  "balance cells", "gates", "dummy loads"], rows)

    # Tell how each gate's open share was found
    sources = collections.Counter(row["source"] for row in gates.values())
    with_sinks = [row for row in gates.values() if int(row["sinks"])]
    matched = sum(int(row["matched"]) for row in with_sinks)
    behind = sum(int(row["sinks"]) for row in with_sinks)
    full = sum(1 for row in with_sinks if row["matched"] == row["sinks"])
    say(f"\ntree_power: {len(gates)} clock gates, open share from " +
        ", ".join(f"{name} {sources[name]}" for name in ("table", "gate_duty", "change_rate", "parent")))
    say(f"tree_power: {matched} of {behind} sinks directly behind gates found in the table "
        f"({100.0 * matched / max(behind, 1):.1f}%), every sink found behind {full} of {len(with_sinks)} gates, "
        f"{len(gates) - len(with_sinks)} gates with no sink of their own")
    set_aside = [row for row in gates.values() if row["source"] != "table"]
    rows = [[row["gate"], row["above"], row["sinks"], f"{float(row['match_rate']):.2f}",
             row["table_share"] if row["table_share"] == "-" else f"{float(row['table_share']):.4f}",
             row["gate_duty"] if row["gate_duty"] == "-" else f"{float(row['gate_duty']):.4f}",
             row["change_rate"] if row["change_rate"] == "-" else f"{float(row['change_rate']):.4f}",
             row["source"], f"{float(row['open']):.4f}"] for row in sorted(set_aside, key=lambda row: row["gate"])]
    if rows:
        table("Gates not taking the table's share", ["gate", "above", "sinks", "matched", "table share",
                                                     "GATE duty", "change rate", "source", "open"], rows)

    # Sum the tree behind each gate on the root tree
    def chain_of(gate):
        while gate != "-":
            yield gate
            gate = gates[gate]["above"]

    tree_behind = collections.Counter()
    pins_behind = collections.Counter()
    registers_behind = collections.Counter()
    for name, row in tree.items():
        for gate in chain_of(row["gate"]):
            tree_behind[gate] += power[name][4]
    for row in sinks:
        if kind_of(row["cell"]) != "register":
            continue
        for gate in chain_of(row["gate"]):
            pins_behind[gate] += clock_only[row["instance"]][1]
            registers_behind[gate] += 1
    rows = []
    root_gates = sorted((row for row in gates.values() if row["depth"] == "1"),
                        key=lambda row: -(tree_behind[row["gate"]] + pins_behind[row["gate"]]))
    for row in root_gates:
        gate = row["gate"]
        nested = sum(1 for other in gates.values() if other["above"] == gate)
        rows.append([gate, row["clock"], registers_behind[gate], nested, f"{float(row['open']):.4f}", row["source"],
                     mw(tree_behind[gate]), mw(pins_behind[gate])])
    for clock, _ in clocks:
        cells = [name for name, row in tree.items() if row["clock"] == clock and row["gate"] == "-"
                 and row["part"] != "gate"]
        registers = [row["instance"] for row in sinks if row["clock"] == clock and row["gate"] == "-"
                     and kind_of(row["cell"]) == "register"]
        rows.append([f"ungated {clock}", clock, len(registers), 0, "1", "-",
                     mw(sum(power[name][4] for name in cells)),
                     mw(sum(clock_only[name][1] for name in registers))])
    with open(f"{args.out_dir}/root_gates.tsv", "w") as handle:
        handle.write("gate\tclock\tregisters\tnested_gates\topen\tsource\ttree_mw\tclock_pins_mw\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")
    table("Tree behind each gate on the root tree (mW)", ["gate", "clock", "registers", "nested gates", "open",
                                                          "source", "tree", "register clock pins"], rows)

    # Compare with a measured breakdown of the same database
    if args.measured:
        measured = read_power(f"{args.measured}/power.tsv")
        measured_pins = read_power(f"{args.measured}/clock_pins.tsv")
        only = set(measured) ^ set(power)
        if only:
            raise Failure(f"{len(only)} instances are in one of the estimate and the measurement only")
        reference, reference_total = group_power(measured, measured_pins, tree)
        reference_network = sum(measured[name][4] for name in tree)
        rows = [[name, mw(groups[name]), mw(value), f"{groups[name] / value:.3f}" if value else "-"]
                for name, value in reference.items()]
        reference_pins = sum(reference[name] for name in NETWORK_GROUPS)
        rows.append(["clock network cells", mw(network), mw(reference_network), f"{reference_network / network:.3f}"])
        rows.append(["clock network with register clock pins", mw(with_pins), mw(reference_pins),
                     f"{reference_pins / with_pins:.3f}"])
        rows.append(["total", mw(total), mw(reference_total), f"{reference_total / total:.3f}"])
        table(f"Estimate against the measurement in {args.measured} (mW)",
              ["group", "estimate", "measured", "measured / estimate"], rows)

    with open(f"{args.out_dir}/summary.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"tree_power: FAILED, {error}")
        sys.exit(1)
