#!/usr/bin/env python3
# Power breakdown summary

import argparse
import collections
import glob
import re
import statistics
import sys

CLOCKS = ("core_clk", "sample_clk", "ring_clk")
# Ports by the clock that times them in the functional mode
PORT_CLOCKS = (("s_axis_sample_", "sample_clk"), ("fe_", "sample_clk"), ("sample_rst_n", "sample_clk"),
               ("ring_", "ring_clk"), ("m_axis_event_", "core_clk"), ("core_rst_n", "core_clk"))
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")
UNIT_GATES = ("u_cg_acquisition.u_cell", "u_cg_pilot_search.u_cell", "u_cg_fft.u_cell", "u_cg_equalizer.u_cell",
              "u_cg_demapper.u_cell", "u_cg_viterbi.u_cell")
# Thresholds for a register that is clocked in most cycles and holds in most of them
CLOCKED_LEAST = 0.9
CHANGED_MOST = 0.05
LEAF_LIMITS = (6, 8)
NEW_GATE_BANK = 8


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


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def bank_of(name):
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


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


def share(value, total):
    return f"{100.0 * value / total:.1f}%"


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description="Summarize the power breakdown of a drm_scanner revision")
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    args = parser.parse_args()

    # Read the measured power and pin activity
    power = read_power(f"{args.power_dir}/power.tsv")
    clock_only = read_power(f"{args.power_dir}/clock_pins.tsv")
    signoff = read_power(f"{args.signoff_run}/power/instances.tsv")
    pins = read_table(f"{args.power_dir}/pins.tsv")
    total = sum(entry[4] for entry in power.values())
    print(f"power_breakdown: {len(power)} instances, {len(pins)} pins, total {mw(total)} mW")

    # Compare with sign-off, instance by instance
    signoff_total = sum(entry[4] for entry in signoff.values())
    missing = set(signoff) ^ set(power)
    worst = max((abs(power[name][4] - signoff[name][4]), name) for name in set(signoff) & set(power))
    difference_pct = 100.0 * (total - signoff_total) / signoff_total
    print(f"power_breakdown: sign-off {mw(signoff_total)} mW over {len(signoff)} instances, this run {mw(total)} mW, "
          f"{difference_pct:+.4f}% (tolerance {args.tolerance_pct}%), {len(missing)} instances in one list only, "
          f"largest instance difference {worst[0] * 1e9:.3f} nW at {worst[1]}")
    unannotated = [row for row in pins if row["net"] != "-" and row["instance"] != "-" and row["origin"] != "user"]
    print(f"power_breakdown: {len(unannotated)} connected pins without a workload activity")
    failed = abs(difference_pct) > args.tolerance_pct or missing or unannotated

    # Build the netlist from the pins
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(dict)
    activity = {}
    net_of = {}
    for row in pins:
        key = (row["instance"], row["pin"])
        activity[key] = (float(row["density"]), float(row["duty"]))
        net_of[key] = row["net"]
        if row["net"] == "-":
            continue
        if row["instance"] == "-":
            if row["direction"] == "input":
                drivers[row["net"]] = ("-", row["pin"])
            continue
        if row["direction"] == "output":
            drivers[row["net"]] = key
            outputs[row["instance"]][row["pin"]] = row["net"]
        else:
            loads[row["net"]].append(key)
    cell_of = {name: entry[0] for name, entry in power.items()}
    clock_rate = {clock: activity[("-", clock)][0] for clock in CLOCKS}

    # Walk each clock tree from its port
    tree = {}       # clock-network instance: (clock, gate above, driver net)
    sinks = {}      # register or macro: (clock, gate above, leaf net)
    gates = {}      # gate: (clock, gate above, depth)
    net_sinks = collections.Counter()
    for clock in CLOCKS:
        stack = [(clock, None, 0)]
        while stack:
            net, gate, depth = stack.pop()
            for instance, pin in loads[net]:
                cell = cell_of[instance]
                kind = kind_of(cell)
                if kind in ("register", "macro") and pin in CLOCK_PINS:
                    sinks.setdefault(instance, (clock, gate, net))
                    net_sinks[net] += 1
                elif kind == "gate" and pin == "CLK":
                    gates[instance] = (clock, gate, depth + 1)
                    tree[instance] = (clock, gate, net)
                    net_sinks[net] += 1
                    for output in outputs[instance].values():
                        stack.append((output, instance, depth + 1))
                elif kind == "logic" and re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", cell):
                    tree[instance] = (clock, gate, net)
                    for output in outputs[instance].values():
                        stack.append((output, gate, depth))

    # Sort the clock network into its parts
    def tree_part(instance):
        cell = cell_of[instance]
        if kind_of(cell) == "gate":
            return "clock gates"
        if instance.startswith("delaybuf_") or cell.startswith("sg13g2_dlygate"):
            return "balance chains"
        if not outputs[instance] or all(not loads[net] for net in outputs[instance].values()):
            return "dummy loads"
        if any(net_sinks[net] for net in outputs[instance].values()):
            return "leaf buffers"
        return "tree buffers"

    part_of = {instance: tree_part(instance) for instance in tree}
    groups = collections.OrderedDict((name, [0.0] * 4) for name in (
        "tree buffers", "leaf buffers", "balance chains", "clock gates", "dummy loads", "clock wires",
        "clock-network leakage", "register clock pins", "registers, rest", "SRAM macros",
        "combinational logic"))
    by_clock = {clock: collections.Counter() for clock in CLOCKS + ("none",)}

    def add(group, clock, value):
        groups[group][0] += value
        by_clock[clock][group] += value

    for instance, (cell, internal, switching, leakage, whole) in power.items():
        kind = kind_of(cell)
        if instance in tree:
            clock = tree[instance][0]
            add(part_of[instance], clock, internal)
            add("clock wires", clock, switching)
            add("clock-network leakage", clock, leakage)
        elif kind == "register":
            clock = sinks[instance][0] if instance in sinks else "none"
            clock_pin = clock_only[instance][1]
            add("register clock pins", clock, clock_pin)
            add("registers, rest", clock, whole - clock_pin)
        elif kind == "macro":
            add("SRAM macros", sinks[instance][0] if instance in sinks else "none", whole)
        else:
            add("combinational logic", "none", whole)
    clocked_total = sum(value[0] for value in groups.values())
    if abs(clocked_total - total) > 1e-9:
        raise Failure(f"groups add up to {mw(clocked_total)} mW against {mw(total)} mW")

    # Check the clock network against sign-off's own clock group
    signoff_clock = set()
    try:
        with open(f"{args.signoff_run}/power/clocks.log") as handle:
            signoff_clock = {line.split()[2] for line in handle if line.startswith("GROUP clock ")}
    except OSError:
        print("power_breakdown: sign-off's clock group is not readable")
        failed = True
    network = sum(power[name][4] for name in tree)
    print(f"power_breakdown: clock network {len(tree)} cells, {mw(network)} mW; sign-off's clock group "
          f"{len(signoff_clock)} cells, {mw(sum(power[name][4] for name in signoff_clock if name in power))} mW, "
          f"{len(set(tree) - signoff_clock)} here only, {len(signoff_clock - set(tree))} there only")

    # Give combinational logic to the clocks whose launch points reach it
    reach = collections.defaultdict(set)
    for clock in CLOCKS:
        starts = [instance for instance, entry in sinks.items() if entry[0] == clock]
        starts += [net for net, driver in drivers.items() if driver[0] == "-" and
                   any(net.startswith(prefix) and owner == clock for prefix, owner in PORT_CLOCKS)]
        frontier = []
        for start in starts:
            if start in outputs:
                frontier.extend(outputs[start].values())
            else:
                frontier.append(start)
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                if kind_of(cell_of[instance]) != "logic" or instance in tree or clock in reach[instance]:
                    continue
                reach[instance].add(clock)
                frontier.extend(outputs[instance].values())
    mixed = 0.0
    for instance, (cell, internal, switching, leakage, whole) in power.items():
        if kind_of(cell) != "logic" or instance in tree:
            continue
        owners = sorted(reach.get(instance, ()))
        by_clock["none"]["combinational logic"] -= whole
        if not owners:
            by_clock["none"]["combinational logic"] += whole
            continue
        if len(owners) > 1:
            mixed += whole
        for clock in owners:
            by_clock[clock]["combinational logic"] += whole / len(owners)

    rows = [[name, mw(value[0]), share(value[0], total)] for name, value in groups.items()]
    clock_network = sum(groups[name][0] for name in list(groups)[:8])
    rows.append(["clock network with register clock pins", mw(clock_network), share(clock_network, total)])
    rows.append(["total", mw(total), "100.0%"])
    print_table("Power by group (mW)", ["group", "mW", "share"], rows)
    rows = []
    for clock in CLOCKS + ("none",):
        network_part = sum(by_clock[clock][name] for name in list(groups)[:8])
        whole = sum(by_clock[clock].values())
        rows.append([clock, mw(network_part), mw(by_clock[clock]["registers, rest"]),
                     mw(by_clock[clock]["SRAM macros"]), mw(by_clock[clock]["combinational logic"]), mw(whole),
                     share(whole, total)])
    print_table("Power by clock (mW)", ["clock", "clock network", "registers, rest", "SRAM", "logic", "total", "share"],
                rows)
    print(f"power_breakdown: {mw(mixed)} mW of logic is reached from more than one clock and is split evenly")

    # Describe each part of the clock network
    rows = []
    for name in ("tree buffers", "leaf buffers", "balance chains", "clock gates", "dummy loads"):
        members = [instance for instance in tree if part_of[instance] == name]
        cells = collections.Counter(cell_of[instance] for instance in members)
        rows.append([name, len(members), " ".join(f"{cell}:{count}" for cell, count in cells.most_common()),
                     mw(sum(power[i][1] for i in members)), mw(sum(power[i][2] for i in members)),
                     mw(sum(power[i][4] for i in members))])
    print_table("Clock network cells (mW)", ["part", "cells", "types", "internal", "switching", "total"], rows)

    # Summarize leaves by the gate or root above them
    leaf_rows = collections.defaultdict(list)
    for instance in tree:
        if part_of[instance] == "leaf buffers":
            count = sum(net_sinks[net] for net in outputs[instance].values())
            leaf_rows[(tree[instance][0], tree[instance][1])].append((instance, count))
    fanouts = [count for entries in leaf_rows.values() for _, count in entries]
    rows = []
    savings = collections.Counter()
    for clock in CLOCKS:
        entries = [entry for key, values in leaf_rows.items() if key[0] == clock for entry in values]
        if not entries:
            continue
        needed = {}
        for limit in LEAF_LIMITS:
            needed[limit] = 0
            for key, values in leaf_rows.items():
                if key[0] != clock:
                    continue
                # Each domain keeps its own leaves, at its own leaves' mean power
                count = -(-sum(fanout for _, fanout in values) // limit)
                needed[limit] += count
                mean_power = statistics.mean(power[name][1] + power[name][3] for name, _ in values)
                savings[limit] += max(0, len(values) - count) * mean_power
        types = collections.Counter(cell_of[name] for name, _ in entries)
        rows.append([clock, len(entries), f"{statistics.mean(count for _, count in entries):.2f}",
                     min(count for _, count in entries), max(count for _, count in entries),
                     " ".join(f"{cell.replace('sg13g2_', '')}:{count}" for cell, count in types.most_common(3)),
                     *[needed[limit] for limit in LEAF_LIMITS], mw(sum(power[name][4] for name, _ in entries))])
    print_table("Leaf buffers (mW)", ["clock", "leaves", "mean fanout", "least", "most", "types",
                                      *[f"needed at {limit}" for limit in LEAF_LIMITS], "power"], rows)
    print(f"power_breakdown: {len(fanouts)} leaves, mean fanout {statistics.mean(fanouts):.2f}; fuller leaves save "
          + ", ".join(f"{mw(savings[limit])} mW at {limit} sinks" for limit in LEAF_LIMITS)
          + " (estimate: internal and leakage power of the leaves made spare in each gate's domain, at that domain's "
          "mean leaf power)")

    # Trace every balance chain from its first cell
    chains = []
    for instance in tree:
        if part_of[instance] != "balance chains":
            continue
        driver = drivers.get(tree[instance][2], ("-", ""))[0]
        if driver != "-" and part_of.get(driver) == "balance chains":
            continue
        chain = [instance]
        while True:
            following = [load for net in outputs[chain[-1]].values() for load, _ in loads[net]
                         if part_of.get(load) == "balance chains"]
            if len(following) != 1:
                break
            chain.append(following[0])
        chains.append(chain)

    # Read the clock arrivals of both corners
    arrivals = {}
    for corner in ("typ", "slow"):
        arrivals[corner] = {row["pin"]: (float(row["latest_rise_ns"]), float(row["earliest_rise_ns"]))
                            for row in read_table(f"{args.power_dir}/arrival_{corner}.tsv")
                            if row["latest_rise_ns"] not in ("", "INF", "-INF")}

    def pin_arrival(corner, instance, pin):
        return arrivals[corner].get(f"{instance}/{pin}", (float("nan"),))[0]

    rows = []
    for chain in sorted(chains, key=len, reverse=True):
        start = tree[chain[0]][2]
        driver, driver_pin = drivers.get(start, ("-", start))
        end_pin = next(iter(outputs[chain[-1]]))
        below = [load for net in outputs[chain[-1]].values() for load, _ in loads[net]]
        behind = [name for name, entry in gates.items() if entry[1] is None and tree[name][0] == tree[chain[0]][0]]
        delays = []
        for corner in ("typ", "slow"):
            begin = pin_arrival(corner, driver, driver_pin) if driver != "-" else 0.0
            delays.append(f"{pin_arrival(corner, chain[-1], end_pin) - begin:.3f}")
        rows.append([tree[chain[0]][0], tree[chain[0]][1] or "root", len(chain), chain[0], chain[-1],
                     ",".join(sorted({cell_of[name] for name in chain})),
                     mw(sum(power[name][4] for name in chain)), *delays,
                     " ".join(sorted({part_of.get(name, kind_of(cell_of[name])) for name in below}))])
    print_table("Balance chains", ["clock", "gate above", "cells", "first", "last", "types", "mW", "delay typ (ns)",
                                   "delay slow (ns)", "drives"], rows)

    chain_cells = [name for chain in chains for name in chain]
    kept = sum(power[chain[-1]][2] for chain in chains)
    by_gate = collections.Counter()
    for chain in chains:
        by_gate[tree[chain[0]][1] or f"{tree[chain[0]][0]} root"] += sum(power[name][4] for name in chain)
    print(f"power_breakdown: {len(chains)} balance chains, {len(chain_cells)} cells, "
          f"{mw(sum(power[name][4] for name in chain_cells))} mW, of which {mw(kept)} mW switches the nets after them; "
          "by the gate above: " + ", ".join(f"{gate} {mw(value)}" for gate, value in by_gate.most_common()))

    # Take the middle of early and late arrival, which the 5% derates leave at the nominal arrival
    def middle(corner, pin):
        entry = arrivals[corner].get(pin)
        return (entry[0] + entry[1]) / 2.0 if entry else float("nan")

    def output_pin(instance):
        return f"{instance}/{next(iter(outputs[instance]))}"

    chain_above = {corner: {} for corner in ("typ", "slow")}

    def delay_above(corner, instance):
        if instance == "-" or instance not in tree:
            return 0.0
        memo = chain_above[corner]
        if instance not in memo:
            driver, driver_pin = drivers.get(tree[instance][2], ("-", ""))
            own = 0.0
            if part_of[instance] == "balance chains":
                begin = middle(corner, f"{driver}/{driver_pin}") if driver != "-" else 0.0
                own = middle(corner, output_pin(instance)) - begin
            memo[instance] = delay_above(corner, driver) + own
        return memo[instance]

    # Count the cells between a sink and its port, balance chains aside
    levels = {}

    def levels_above(instance):
        if instance == "-" or instance not in tree:
            return 0
        if instance not in levels:
            driver = drivers.get(tree[instance][2], ("-", ""))[0]
            levels[instance] = levels_above(driver) + (part_of[instance] != "balance chains")
        return levels[instance]

    def top_gate(instance):
        gate = sinks[instance][1]
        while gate is not None and gates[gate][1] is not None:
            gate = gates[gate][1]
        return gate or "ungated"

    # Report insertion at the register clock pins
    rows = []
    branch_rows = []
    for corner in ("slow", "typ"):
        for clock in CLOCKS:
            names = [name for name, entry in sinks.items() if entry[0] == clock and
                     kind_of(cell_of[name]) == "register" and f"{name}/CLK" in arrivals[corner]]
            values = sorted(middle(corner, f"{name}/CLK") for name in names)
            latest = statistics.mean(arrivals[corner][f"{name}/CLK"][0] for name in names)
            rows.append([corner, clock, len(values), f"{values[0]:.3f}", f"{statistics.mean(values):.3f}",
                         f"{values[-1]:.3f}", f"{latest:.3f}"])
            branches = collections.defaultdict(list)
            for name in names:
                driver = drivers[sinks[name][2]][0]
                branches[top_gate(name)].append((middle(corner, f"{name}/CLK"), delay_above(corner, driver),
                                                 levels_above(driver)))
            for branch, entries in sorted(branches.items(), key=lambda item: -len(item[1])):
                arrival = [value for value, _, _ in entries]
                without = [value - chain for value, chain, _ in entries]
                branch_rows.append([corner, clock, branch, len(entries), f"{min(arrival):.3f}",
                                    f"{statistics.mean(arrival):.3f}", f"{max(arrival):.3f}",
                                    f"{statistics.mean(chain for _, chain, _ in entries):.3f}",
                                    f"{min(without):.3f}", f"{max(without):.3f}",
                                    f"{min(level for _, _, level in entries)}-{max(level for _, _, level in entries)}"])
    # Estimate what a shallower deepest branch would let the chains give up, at slow
    deepest = {}
    for row in branch_rows:
        if row[0] == "slow" and row[1] == "core_clk":
            deepest[row[2]] = float(row[9])
    order = sorted(deepest, key=deepest.get, reverse=True)
    lead = deepest[order[0]] - deepest[order[1]]
    shorter = 0.0
    for chain in chains:
        if tree[chain[0]][0] != "core_clk" or tree[chain[0]][1] == order[0]:
            continue
        driver, driver_pin = drivers.get(tree[chain[0]][2], ("-", ""))
        begin = middle("slow", f"{driver}/{driver_pin}") if driver != "-" else 0.0
        step = (middle("slow", output_pin(chain[-1])) - begin) / len(chain)
        cells = min(len(chain), int(lead / step))
        shorter += cells * sum(power[name][4] for name in chain) / len(chain)
    print(f"power_breakdown: without chains the deepest core_clk branch, {order[0]}, ends {lead:.3f} ns after "
          f"the next, {order[1]}, at slow; bringing it level would shorten the other chains by about {mw(shorter)} mW "
          f"(estimate: each chain loses the cells that make up that delay at its own mean delay per cell)")

    print_table("Clock arrival at register clock pins, middle of early and late (ns)",
                ["corner", "clock", "registers", "min", "mean", "max", "mean latest"], rows)
    print_table("Clock arrival by branch, middle of early and late (ns)",
                ["corner", "clock", "branch", "registers", "min", "mean", "max", "chain delay, mean",
                 "min without chains", "max without chains", "levels"], branch_rows)

    # Describe every clock gate
    below_gate = collections.defaultdict(list)
    for instance, (clock, gate, net) in list(tree.items()) + list(sinks.items()):
        parent = gate
        while parent is not None:
            below_gate[parent].append(instance)
            parent = gates[parent][1]
    gate_rows = []
    for gate, (clock, parent, depth) in gates.items():
        members = below_gate[gate]
        registers = [name for name in members if name in sinks and kind_of(cell_of[name]) == "register"]
        direct = [name for name in registers if sinks[name][1] == gate]
        banks = collections.Counter(f"{unit_of(name)}:{bank_of(name)}" for name in registers)
        output = outputs[gate].get("GCLK")
        gated_rate = activity[(gate, "GCLK")][0]
        open_fraction = gated_rate / clock_rate[clock]
        tree_power = sum(power[name][4] for name in members if name in tree)
        pin_power = sum(clock_only[name][1] for name in registers)
        gate_rows.append({
            "gate": gate, "clock": clock, "depth": depth, "above": parent or "-", "registers": len(registers),
            "direct": len(direct), "units": ",".join(sorted({unit_of(name) for name in registers})),
            "banks": " ".join(f"{bank}:{count}" for bank, count in banks.most_common(4)),
            "gate_duty": activity[(gate, "GATE")][1], "open": open_fraction,
            "open_of_input": gated_rate / max(activity[(gate, "CLK")][0], 1e-30),
            "tree_w": tree_power, "clock_pins_w": pin_power, "gate_w": power[gate][4], "net": output})
    gate_rows.sort(key=lambda row: -(row["tree_w"] + row["clock_pins_w"]))
    with open(f"{args.power_dir}/gates.tsv", "w") as handle:
        keys = list(gate_rows[0])
        handle.write("\t".join(keys) + "\n")
        for row in gate_rows:
            handle.write("\t".join(f"{row[key]:.6g}" if isinstance(row[key], float) else str(row[key])
                                   for key in keys) + "\n")
    quiet = [row for row in gate_rows if row["open"] < 0.01]
    print(f"power_breakdown: {len(quiet)} gates open in under 1% of cycles, {sum(row['registers'] for row in quiet)} "
          f"registers behind them, {mw(sum(row['tree_w'] + row['clock_pins_w'] for row in quiet))} mW of tree and "
          "clock pins")
    depths = collections.Counter(row["depth"] for row in gate_rows)
    print(f"\npower_breakdown: {len(gate_rows)} clock gates, by depth " +
          ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
    rows = [[row["gate"], row["clock"], row["depth"], row["above"], row["registers"], row["units"], row["banks"][:60],
             f"{row['gate_duty']:.3f}", f"{row['open']:.3f}", mw(row["tree_w"]), mw(row["clock_pins_w"])]
            for row in gate_rows[:40]]
    print_table("Clock gates, largest tree and clock-pin power first (mW)",
                ["gate", "clock", "depth", "above", "registers", "units", "banks", "GATE duty", "open",
                 "tree", "clock pins"], rows)

    # Sum the gates under each gate on the root tree
    rows = []
    for top in [row for row in gate_rows if row["depth"] == 1]:
        nested = [row for row in gate_rows if row["above"] == top["gate"]]
        if not nested and top["gate"] not in UNIT_GATES:
            continue
        weight = sum(row["registers"] for row in nested)
        mean_open = sum(row["open"] * row["registers"] for row in nested) / weight if weight else 0.0
        rows.append([top["gate"], top["clock"], top["registers"], top["direct"], len(nested), weight,
                     f"{top['open']:.3f}", f"{mean_open:.3f}", mw(top["tree_w"]), mw(top["clock_pins_w"])])
    for clock in CLOCKS:
        registers = [name for name, entry in sinks.items() if entry[0] == clock and entry[1] is None and
                     kind_of(cell_of[name]) == "register"]
        cells = [name for name, entry in tree.items() if entry[0] == clock and entry[1] is None and
                 name not in gates]
        rows.append([f"ungated ({clock})", clock, len(registers), len(registers), 0, 0, "1.000", "-",
                     mw(sum(power[name][4] for name in cells)), mw(sum(clock_only[name][1] for name in registers))])
    plain = [row for row in gate_rows if row["depth"] == 1 and row["gate"] not in UNIT_GATES
             and not any(other["above"] == row["gate"] for other in gate_rows)]
    for clock in CLOCKS:
        members = [row for row in plain if row["clock"] == clock]
        if members:
            weight = sum(row["registers"] for row in members)
            rows.append([f"{len(members)} synthesized gates on the root tree", clock, weight, weight, 0, 0,
                         f"{sum(row['open'] * row['registers'] for row in members) / weight:.3f}", "-",
                         mw(sum(row["tree_w"] for row in members)), mw(sum(row["clock_pins_w"] for row in members))])
    print_table("Clock gates by branch (mW; open is the fraction of the clock's cycles, register-weighted for nested "
                "gates)", ["gate", "clock", "registers", "direct", "nested gates", "behind nested", "open",
                           "nested open", "tree", "clock pins"], rows)

    # Find registers that are clocked in most cycles and hold in most of them
    # A new gate costs what the gates on the root tree draw for each cycle that they are open, and each bank is taken
    # at its own clock rate. Changed is the share of the register's own clock edges after which its output differs.
    root_gates = [row for row in gate_rows if row["depth"] == 1]
    gate_cost = statistics.mean(power[row["gate"]][1] + power[row["gate"]][3] for row in root_gates)
    for tier, (least, most) in (("ungated", (CLOCKED_LEAST, 1.01)), ("behind open gates", (0.5, CLOCKED_LEAST))):
        holding = collections.defaultdict(list)
        clocked_all = 0
        for name, (clock, gate, net) in sinks.items():
            if kind_of(cell_of[name]) != "register":
                continue
            clocked = activity[(name, "CLK")][0] / clock_rate[clock]
            if not least <= clocked < most:
                continue
            clocked_all += 1
            changed = activity[(name, "Q")][0] / (activity[(name, "CLK")][0] / 2.0)
            if changed <= CHANGED_MOST:
                holding[(unit_of(name), bank_of(name), clock, gate or "-")].append((name, changed))
        bank_rows = []
        for (unit, bank, clock, gate), members in holding.items():
            bank_rows.append((unit, bank, clock, gate, len(members), sum(clock_only[name][1] for name, _ in members),
                              max(changed for _, changed in members), min(1.0, sum(changed for _, changed in members))))
        by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
        estimate_low = estimate_high = 0.0
        for unit, bank, clock, gate, count, pin_power, bit_most, bits_sum in bank_rows:
            by_unit[unit][0] += count
            by_unit[unit][1] += 1
            by_unit[unit][2] += pin_power
            if count >= NEW_GATE_BANK:
                estimate_high += pin_power * (1.0 - bit_most) - gate_cost
                estimate_low += pin_power * (1.0 - bits_sum) - gate_cost
        with open(f"{args.power_dir}/holding_{tier.split()[0]}.tsv", "w") as handle:
            handle.write("unit\tbank\tclock\tgate\tregisters\tclock_pins_w\tchanged_bit_most\tchanged_bits_sum\n")
            for row in sorted(bank_rows, key=lambda row: -row[5]):
                handle.write("\t".join(f"{value:.6g}" if isinstance(value, float) else str(value)
                                       for value in row) + "\n")
        rows = [[unit, count, banks, mw(pin_power)] for unit, (count, banks, pin_power) in
                sorted(by_unit.items(), key=lambda item: -item[1][2])]
        rows.append(["all", sum(v[0] for v in by_unit.values()), sum(v[1] for v in by_unit.values()),
                     mw(sum(v[2] for v in by_unit.values()))])
        print_table(f"Registers {tier}, clocked in {least:.0%} to {min(most, 1.0):.0%} of cycles, that change after "
                    f"at most {CHANGED_MOST:.0%} of their clock edges, of {clocked_all} clocked that often (mW)",
                    ["unit", "registers", "banks", "clock pins"], rows)
        rows = [[unit, bank, clock, gate, count, mw(pin_power), f"{bit_most:.4f}", f"{bits_sum:.4f}"]
                for unit, bank, clock, gate, count, pin_power, bit_most, bits_sum in
                sorted(bank_rows, key=lambda row: -row[5])[:25]]
        print_table(f"Largest holding banks, {tier} (mW)", ["unit", "bank", "clock", "gate", "registers",
                                                            "clock pins", "changed, bit most", "changed, sum"], rows)
        print(f"power_breakdown: a gate on each {tier} holding bank of {NEW_GATE_BANK} registers or more saves "
              f"about {mw(estimate_low)} to {mw(estimate_high)} mW (estimate: the banks' clock-pin power in the "
              f"cycles that no bit changes, from the sum and the largest of the bits' change rates, less "
              f"{mw(gate_cost)} mW for each new gate)")

    # Model each SRAM clock pin from its Liberty states, with the enables taken as independent as the timer does
    energies = {}
    for lib in sorted(glob.glob(f"{args.signoff_run}/power/macro*.lib")):
        with open(lib) as handle:
            text = handle.read()
        cell = re.search(r"library\s*\(\s*(\w+?)_typ_", text).group(1)
        for match in re.finditer(r"pin\s*\(\s*([AB]_CLK)\s*\)", text):
            following = re.search(r"\n\s*(pin|bus)\s*\(", text[match.end():])
            block = text[match.end():match.end() + following.start()] if following else text[match.end():]
            energies[(cell, match.group(1))] = [(when, float(rise)) for when, rise in re.findall(
                r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)'
                r'\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)', block)]
    rows = []
    idle_all = write_read_all = 0.0
    tied_measured = tied_model = 0.0
    tied_macros = []
    for name, (clock, gate, net) in sorted(sinks.items()):
        cell = cell_of[name]
        if kind_of(cell) != "macro":
            continue
        modelled = idle = write_read = tied = 0.0
        for port in ("A", "B"):
            if (cell, f"{port}_CLK") not in energies:
                continue
            duty = {pin: activity[(name, f"{port}_{pin}")][1] for pin in ("MEN", "WEN", "REN")}
            rises = activity[(name, f"{port}_CLK")][0] / 2.0
            states = {}
            for when, rise in energies[(cell, f"{port}_CLK")]:
                chance = 1.0
                for term in when.replace(" ", "").split("&"):
                    value = duty[term.lstrip("!")[2:]]
                    chance *= 1.0 - value if term.startswith("!") else value
                key = tuple(not term.startswith("!") for term in when.replace(" ", "").split("&"))
                states[key] = (chance, rise)
                modelled += rises * chance * rise * 1e-12
                if not key[0]:
                    idle += rises * chance * rise * 1e-12
            both = states[(True, True, True)]
            write_read += rises * both[0] * (both[1] - states[(True, True, False)][1]) * 1e-12

            # Count the states again with REN equal to MEN where both pins are on one net, which the timer's
            # independent weighting cannot see
            if net_of.get((name, f"{port}_REN")) == net_of.get((name, f"{port}_MEN")) != "-":
                for (select, write, read), (chance, rise) in states.items():
                    if read != select:
                        continue
                    men = duty["MEN"] if select else 1.0 - duty["MEN"]
                    wen = duty["WEN"] if write else 1.0 - duty["WEN"]
                    tied += rises * men * wen * rise * 1e-12
                tied_measured += clock_only[name][1] if port == "A" else 0.0
                if name not in tied_macros:
                    tied_macros.append(name)
            rows.append([name if port == "A" else "", port,
                         f"{activity[(name, f'{port}_CLK')][0] / clock_rate[clock]:.3f}",
                         f"{duty['MEN']:.4f}", f"{duty['WEN']:.4f}", f"{duty['REN']:.4f}", "", "", "", "", ""])
        idle_all += idle
        write_read_all += write_read
        tied_model += tied
        first = max(index for index, row in enumerate(rows) if row[0] == name)
        rows[first][6:] = [mw(power[name][4]), mw(clock_only[name][1]), mw(modelled), mw(idle), mw(write_read)]
    print_table("SRAM macros (mW): clocked cycles, enable duties, power, clock-pin power as measured and as modelled, "
                "clock-pin power while not selected, and the read energy added to writes",
                ["macro", "port", "clocked", "MEN", "WEN", "REN", "total", "clock pin", "model", "not selected",
                 "read in writes"], rows)
    print(f"power_breakdown: SRAM clocks while not selected {mw(idle_all)} mW, reads enabled during writes "
          f"{mw(write_read_all)} mW (estimate from the Liberty states, enables independent)")

    if tied_macros:
        print(f"power_breakdown: {len(tied_macros)} macros have REN on MEN's net; their clock pins take "
              f"{mw(tied_measured)} mW as the timer weights the states and {mw(tied_model)} mW with REN counted equal "
              f"to MEN, so the total would be {mw(total - tied_measured + tied_model)} mW (estimate)")

    if failed:
        print("power_breakdown: FAILED, the breakdown does not reproduce sign-off's power")
        return 1
    print("power_breakdown: reproduces sign-off's power")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"power_breakdown: FAILED, {error}")
        sys.exit(1)
