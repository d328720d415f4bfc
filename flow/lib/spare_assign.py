#!/usr/bin/env python3
"""Assign the gates of a metal-only ECO to unused spare cells.

Each new gate of the edit list must take an unused spare of its own type within reach of the place that the
comparison gave it. The assignment keeps the new wires short as a whole, not gate by gate: each gate first gets the
place where its nets pull it, from the pins of existing cells and from the other new gates, then the nearest free
spare of its type there, and then moves or swaps with another gate of its type while that shortens the wires. The
cost of a net is its half-perimeter wire length, and every micrometre over a threshold counts three times, since a
spare gate drives a long wire slowly.

A second round of moves and swaps raises the worst slack of the change up to a goal. The new gates are timed with a
load-dependent delay for each spare type at the slow corner, from the timed arrival of the existing nets that they
read to the required time of the existing pins that they drive. Each existing net loses slack by its driver's
resistance times the load that the new gates add to it, with the slower edge counted, and by the loss of the
existing nets that feed its driver and carry new gates as well. Where an existing net with little slack would carry new
gates, a spare buffer may take them off it: the buffer stays when it raises the estimated worst slack. All of this
is an estimate that only ranks one assignment against another; the stage times the routed result with extracted
parasitics.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\{([^}]*)\}|(\S+)")

# Delay of each spare type at the slow corner: intrinsic delay in ns and drive resistance in ns per pF, rounded
# from the Liberty tables at an input slew of 0.3 to 0.5 ns
DRIVE = {
    "sg13g2_inv_1": (0.10, 6.0), "sg13g2_nand2_1": (0.15, 10.0), "sg13g2_nor2_1": (0.15, 12.0),
    "sg13g2_a21oi_1": (0.15, 10.0), "sg13g2_o21ai_1": (0.15, 10.0), "sg13g2_xor2_1": (0.30, 7.0),
    "sg13g2_xnor2_1": (0.30, 7.0), "sg13g2_mux2_1": (0.30, 7.0), "sg13g2_buf_4": (0.20, 1.5),
    "sg13g2_dlygate4sd3_1": (0.80, 7.0), "sg13g2_sdfrbpq_1": (0.60, 6.0),
}
REGISTERS = ("sg13g2_sdfrbpq_1",)
SETUP = 0.8  # ns: setup time and clock uncertainty of a new register at the slow corner
# An existing driver's resistance follows its drive strength; the slower edge that a heavier load gives it also slows
# the next stage, which the resistances, set a little high, cover: they matched trial routes within 0.2 ns
STRENGTH_DRIVE = {"1": 8.0, "2": 4.0, "4": 2.0, "8": 1.0, "16": 0.5}
SLEW_FACTOR = 1.0
WIRE_PF_PER_UM = 0.16e-3
PIN_PF = 3.0e-3
OUTPUT_PINS = ("X", "Y", "Q")


def words(line):
    return [braced if braced else plain for braced, plain in TOKEN.findall(line)]


def read_database(path):
    """Instances with their place and size, the net of each instance pin, and the output pins."""
    cells = {}
    pin_net = {}
    outputs = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                name, master, x, y, width, height = fields[1:7]
                cells[name] = (master, int(x), int(y), int(width), int(height))
            elif fields[0] == "T":
                inst, pin, net, direction = fields[1:5]
                pin_net[(inst, pin)] = net
                if direction == "OUTPUT":
                    outputs.add((inst, pin))
    return cells, pin_net, outputs


def read_edits(path):
    """Edit lines, new gates with their type and place, and the connections that the edits make."""
    lines = []
    gates = {}
    connections = []
    with open(path) as handle:
        for line in handle:
            lines.append(line)
            if line.startswith("eco_cell "):
                _, name, master, x, y = words(line)
                gates[name] = (master, int(x), int(y))
            elif line.startswith("eco_connect "):
                _, inst, pin, net = words(line)
                connections.append((inst, pin, net))
    return lines, gates, connections


def read_spares(path):
    """Unused spares by type: name, x and y of each."""
    spares = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"spare_assign: cannot read '{line.strip()}' in {path}")
            master, name, x, y = fields
            spares.setdefault(master, []).append((name, int(x), int(y)))
    return spares


def read_timing(path):
    """Timed slack and arrival of existing nets, and required times of existing pins, before the change."""
    net_timing = {}
    pin_required = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 4:
                net_timing[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "pin" and len(fields) == 4:
                pin_required[(fields[1], fields[2])] = float(fields[3])
            else:
                raise SystemExit(f"spare_assign: cannot read '{line.strip()}' in {path}")
    return net_timing, pin_required


class Change:
    """The new gates and the nets that they sit on, with wire cost and estimated slack for a set of places."""

    def __init__(self, design, gates, connections, args):
        cells, pin_net, outputs, net_timing, pin_required = design
        self.gates = gates
        self.connections = connections
        self.dbu = args.dbu
        self.long = args.long
        self.slack_goal = args.slack_goal
        self.net_timing = net_timing
        self.pin_required = pin_required

        # Nets after the edits, as sets of pins
        pin_net = dict(pin_net)
        nets = {}
        for (inst, pin), net in pin_net.items():
            nets.setdefault(net, set()).add((inst, pin))
        for inst, pin, net in connections:
            old = pin_net.get((inst, pin))
            if old is not None:
                nets[old].discard((inst, pin))
            nets.setdefault(net, set()).add((inst, pin))
            pin_net[(inst, pin)] = net

        self.nets = nets
        self.outputs = outputs

        # Nets that hold a new gate, with the places of their other pins
        self.gate_nets = {name: [] for name in gates}
        self.net_fixed = {}
        self.net_gates = {}
        self.net_sinks = {}
        self.fixed_sinks = {}
        for net, pins in nets.items():
            members = sorted({inst for inst, _ in pins if inst in gates})
            if not members:
                continue
            fixed = []
            fixed_sinks = 0
            for inst, pin in pins:
                if inst in gates:
                    continue
                if inst not in cells:
                    raise SystemExit(f"spare_assign: {inst} on net {net} is not in the database")
                _, x, y, width, height = cells[inst]
                fixed.append((x + width // 2, y + height // 2))
                if (inst, pin) not in outputs:
                    fixed_sinks += 1
            self.net_fixed[net] = fixed
            self.net_gates[net] = members
            self.fixed_sinks[net] = fixed_sinks
            self.net_sinks[net] = fixed_sinks + sum(1 for inst, pin in pins if inst in gates
                                                    and pin not in OUTPUT_PINS)
            for inst in members:
                self.gate_nets[inst].append(net)

        # Each gate's output and inputs
        self.gate_output = {}
        self.gate_inputs = {name: [] for name in gates}
        self.register_pins = {name: {} for name in gates if gates[name][0] in REGISTERS}
        for inst, pin, net in connections:
            if inst in gates:
                if pin in OUTPUT_PINS:
                    self.gate_output[inst] = net
                elif inst in self.register_pins:
                    self.register_pins[inst][pin] = net
                else:
                    self.gate_inputs[inst].append(net)
        self.period = args.period
        for gate in gates:
            if gate not in self.gate_output:
                raise SystemExit(f"spare_assign: {gate} has no output in the edits")
            if gates[gate][0] not in DRIVE:
                raise SystemExit(f"spare_assign: no delay for {gates[gate][0]} of {gate}")
        self.net_driver = {net: gate for gate, net in self.gate_output.items()}

        # Existing nets: their driver, timing and load without the new gates
        self.existing_drive = {}
        self.driver_of = {}
        for net, pins in nets.items():
            if net not in self.net_fixed or net in gates:
                continue
            drivers = [inst for inst, pin in pins if (inst, pin) in outputs and inst not in gates]
            if drivers:
                master = cells[drivers[0]][0]
                if master in DRIVE:
                    resistance = DRIVE[master][1]
                else:
                    strength = master.rsplit("_", 1)[-1]
                    resistance = STRENGTH_DRIVE.get(strength, STRENGTH_DRIVE["1"])
                self.existing_drive[net] = SLEW_FACTOR * resistance
                if not any(kind in master for kind in ("dfrbp", "sdfrbp", "dllr", "lgcp", "dlh")):
                    self.driver_of[net] = drivers[0]

        # Existing nets that the new gates load, ahead of another one through its driver
        inputs = {}
        for (inst, pin), net in pin_net.items():
            if (inst, pin) not in outputs:
                inputs.setdefault(inst, []).append(net)
        self.ahead = {}
        for net, driver in self.driver_of.items():
            self.ahead[net] = sorted({other for other in inputs.get(driver, [])
                                      if other in self.net_fixed and other not in self.net_driver and other != net})
        self.old_load = {}
        for net in self.net_fixed:
            if net in self.net_driver:
                continue
            if net not in net_timing:
                raise SystemExit(f"spare_assign: no timing for the existing net {net}")
            fixed = self.net_fixed[net]
            self.old_load[net] = self.wire_load([x for x, _ in fixed], [y for _, y in fixed], self.fixed_sinks[net]) \
                if len(fixed) >= 2 else PIN_PF * self.fixed_sinks[net]
        self.endpoints = []
        for inst, pin, net in connections:
            if inst not in gates and net in self.net_driver:
                if (inst, pin) not in pin_required:
                    raise SystemExit(f"spare_assign: no required time for {inst}/{pin}")
                self.endpoints.append((pin_required[(inst, pin)], net))

        # Gates in an order where each comes after the gates that drive it
        self.order = []
        state = {}

        def visit(gate):
            if state.get(gate) == 2:
                return
            if state.get(gate) == 1:
                raise SystemExit(f"spare_assign: the new logic has a loop through {gate}")
            state[gate] = 1
            for net in self.gate_inputs[gate]:
                if net in self.net_driver:
                    visit(self.net_driver[net])
            state[gate] = 2
            self.order.append(gate)

        for gate in sorted(gates):
            visit(gate)

    def sinks(self, net):
        """Load pins of a net after the edits."""
        return sorted((inst, pin) for inst, pin in self.nets[net]
                      if (pin not in OUTPUT_PINS if inst in self.gates else (inst, pin) not in self.outputs))

    def length(self, net, where):
        xs = [x for x, _ in self.net_fixed[net]] + [where[gate][0] for gate in self.net_gates[net]]
        ys = [y for _, y in self.net_fixed[net]] + [where[gate][1] for gate in self.net_gates[net]]
        return ((max(xs) - min(xs)) + (max(ys) - min(ys))) / self.dbu, len(xs)

    def wire_load(self, xs, ys, sinks):
        length = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / self.dbu
        return WIRE_PF_PER_UM * length * (1.0 + 0.08 * max(0, len(xs) - 3)) + PIN_PF * sinks

    def net_load(self, net, where):
        length, pins = self.length(net, where)
        return WIRE_PF_PER_UM * length * (1.0 + 0.08 * max(0, pins - 3)) + PIN_PF * self.net_sinks[net]

    def wire_cost(self, where):
        total = 0.0
        for net in self.net_fixed:
            length, _ = self.length(net, where)
            total += length + 2.0 * max(0.0, length - self.long)
        return total

    def slacks(self, where):
        """Estimated slack of each existing net that the change loads and of each pin that it drives."""
        arrival = {}
        items = []
        added = {}
        for net in self.net_fixed:
            if net in self.net_driver:
                continue
            slack, start = self.net_timing[net]
            drive = self.existing_drive.get(net, SLEW_FACTOR * STRENGTH_DRIVE["1"])
            added[net] = drive * max(0.0, self.net_load(net, where) - self.old_load[net])
            arrival[net] = start + added[net]
        # An existing net loses what its own load adds and what the loads of the existing nets that feed its driver
        # add, up to three stages back
        def loss(net, depth):
            ahead = [loss(other, depth - 1) for other in self.ahead.get(net, [])] if depth > 0 else []
            return added[net] + max(ahead, default=0.0)

        for net in added:
            total = loss(net, 3)
            arrival[net] = self.net_timing[net][1] + total
            items.append((self.net_timing[net][0] - total, f"existing net {net}"))
        # A new register starts its paths at its clock's arrival and ends those into its data input there, a
        # period later
        clock = {gate: self.net_timing.get(pins.get("CLK"), (0.0, 0.0))[1] for gate, pins in self.register_pins.items()}
        for gate in self.order:
            intrinsic, resistance = DRIVE[self.gates[gate][0]]
            if gate in self.register_pins:
                start = clock[gate]
            else:
                start = max([arrival.get(net, 0.0) for net in self.gate_inputs[gate]], default=0.0)
            arrival[self.gate_output[gate]] = start + intrinsic + resistance * self.net_load(self.gate_output[gate],
                                                                                              where)
        for required, net in self.endpoints:
            items.append((required - arrival[net], f"new net {net}"))
        for gate, pins in self.register_pins.items():
            if "D" in pins:
                items.append((clock[gate] + self.period - SETUP - arrival.get(pins["D"], 0.0),
                              f"new register {gate}"))
        return items

    def worst_slack(self, where):
        return min(slack for slack, _ in self.slacks(where))

    def timing_cost(self, where):
        return -1000.0 * min(self.worst_slack(where), self.slack_goal) + 0.05 * self.wire_cost(where)


def improve(change, assigned, free, within_reach, cost):
    """Move gates to free spares of their type, or swap two gates of one type, while the cost falls."""
    where = {gate: (spare[1], spare[2]) for gate, spare in assigned.items()}
    current = cost(where)
    for _ in range(100):
        improved = False
        for gate in sorted(change.gates):
            master = change.gates[gate][0]
            best = None
            for spare in free.get(master, []):
                if not within_reach(gate, spare):
                    continue
                trial = dict(where)
                trial[gate] = (spare[1], spare[2])
                value = cost(trial)
                if value < current - 1e-6 and (best is None or value < best[0]):
                    best = (value, "move", spare)
            for other in sorted(change.gates):
                if other == gate or change.gates[other][0] != master:
                    continue
                if not within_reach(gate, assigned[other]) or not within_reach(other, assigned[gate]):
                    continue
                trial = dict(where)
                trial[gate], trial[other] = where[other], where[gate]
                value = cost(trial)
                if value < current - 1e-6 and (best is None or value < best[0]):
                    best = (value, "swap", other)
            if best is None:
                continue
            improved = True
            current = best[0]
            if best[1] == "move":
                spare = best[2]
                free[master].remove(spare)
                free[master].append(assigned[gate])
                assigned[gate] = spare
                where[gate] = (spare[1], spare[2])
            else:
                other = best[2]
                assigned[gate], assigned[other] = assigned[other], assigned[gate]
                where[gate], where[other] = where[other], where[gate]
        if not improved:
            break
    return where


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spares", required=True, help="unused spares, one 'master name x y' a line")
    parser.add_argument("--timing", required=True, help="slack and arrival of existing nets, required times of pins")
    parser.add_argument("--dbu", type=int, required=True, help="database units per micrometre")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a gate's place, um")
    parser.add_argument("--long", type=float, default=150.0, help="net length beyond which a micrometre counts more")
    parser.add_argument("--slack-goal", type=float, default=1.0, help="slack beyond which only wire length counts")
    parser.add_argument("--buffer", default="sg13g2_buf_4", help="spare type that may take new gates off a net")
    parser.add_argument("--buffer-slack", type=float, default=2.5,
                        help="existing nets with less slack than this may get a buffer for their new gates")
    parser.add_argument("--prefix", required=True, help="name prefix of the buffers and their nets")
    parser.add_argument("--period", type=float, required=True, help="shortest clock period, for new registers")
    parser.add_argument("--fanout-limit", type=int, required=True, help="largest number of loads on a net")
    parser.add_argument("--out", required=True, help="assignment to write: gate spare master distance")
    parser.add_argument("--edits-out", required=True, help="edit list to write, with the buffers added")
    args = parser.parse_args()

    cells, pin_net, outputs = read_database(args.database)
    lines, gates, connections = read_edits(args.edits)
    spares = read_spares(args.spares)
    net_timing, pin_required = read_timing(args.timing)
    design = (cells, pin_net, outputs, net_timing, pin_required)
    dbu = args.dbu
    change = Change(design, gates, connections, args)

    # Spare places, at the centre of each spare
    def centre(name, x, y):
        _, _, _, width, height = cells[name]
        return (x + width // 2, y + height // 2)

    free = {master: [(name, *centre(name, x, y)) for name, x, y in entries] for master, entries in spares.items()}

    def within_reach(gate, spare):
        _, gx, gy = gates[gate]
        return (abs(spare[1] - gx) + abs(spare[2] - gy)) / dbu <= args.reach

    # Place each gate where its nets pull it
    place = {name: (x, y) for name, (_, x, y) in gates.items()}
    for _ in range(40):
        moved = {}
        for gate, own in change.gate_nets.items():
            sx = sy = weight = 0.0
            for net in own:
                others = change.net_fixed[net] + [place[other] for other in change.net_gates[net] if other != gate]
                if not others:
                    continue
                share = 1.0 / len(others)
                for x, y in others:
                    sx += share * x
                    sy += share * y
                weight += 1.0
            moved[gate] = (sx / weight, sy / weight) if weight else place[gate]
        place = moved

    # Take the nearest free spare of each gate's type, the scarcest types first
    assigned = {}
    unplaced = []
    for gate in sorted(gates, key=lambda gate: (len(free.get(gates[gate][0], [])), gate)):
        master = gates[gate][0]
        candidates = [spare for spare in free.get(master, []) if within_reach(gate, spare)]
        if not candidates:
            unplaced.append(gate)
            continue
        px, py = place[gate]
        best = min(candidates, key=lambda spare: (abs(spare[1] - px) + abs(spare[2] - py), spare[0]))
        free[master].remove(best)
        assigned[gate] = best
    if unplaced:
        with open(args.out, "w") as handle:
            for gate in sorted(unplaced):
                master, x, y = gates[gate]
                handle.write(f"unplaced {gate} {master} {x / dbu:.1f} {y / dbu:.1f}\n")
        print(f"spare_assign: {len(unplaced)} gates have no spare of their type within {args.reach:.0f} um")
        return 0

    # Shorten the wires, then raise the worst slack
    where = {gate: (spare[1], spare[2]) for gate, spare in assigned.items()}
    start_cost = change.wire_cost(where)
    where = improve(change, assigned, free, within_reach, change.wire_cost)
    wire_cost = change.wire_cost(where)
    slack_by_wire = change.worst_slack(where)
    where = improve(change, assigned, free, within_reach, change.timing_cost)
    print(f"spare_assign: {len(gates)} gates, wire cost {start_cost:.0f} um nearest-first, {wire_cost:.0f} um "
          f"after moves and swaps")
    print(f"spare_assign: worst slack {slack_by_wire:.2f} ns by wire length, {change.worst_slack(where):.2f} ns "
          f"after timing moves (estimate)")

    # Take the new gates off existing nets with little slack through a spare buffer, where that gains slack
    buffers = []
    candidates = sorted((net_timing[net][0], net) for net in change.net_fixed
                        if net not in change.net_driver and net_timing[net][0] < args.buffer_slack)

    def add_buffer(net, slack, force=False):
        nonlocal change, assigned, free, where, within_reach
        if not free.get(args.buffer):
            if force:
                raise SystemExit(f"spare_assign: no spare {args.buffer} left for {net}")
            return False
        if change.worst_slack(where) >= args.slack_goal and not force:
            return False
        name = f"{args.prefix}_buffer_{len(buffers) + 1}"
        buffer_net = f"{args.prefix}_buffer_net_{len(buffers) + 1}"
        fixed = change.net_fixed[net]
        x = sum(px for px, _ in fixed) // len(fixed)
        y = sum(py for _, py in fixed) // len(fixed)
        trial_gates = dict(change.gates)
        trial_gates[name] = (args.buffer, x, y)
        moved = [(inst, pin, n) for inst, pin, n in change.connections if n == net and inst in change.gates
                 and pin not in OUTPUT_PINS]
        trial_connections = [(inst, pin, buffer_net if (inst, pin, n) in moved else n)
                             for inst, pin, n in change.connections]
        trial_connections += [(name, "A", net), (name, "X", buffer_net)]
        trial = Change(design, trial_gates, trial_connections, args)

        def reach_trial(gate, spare):
            _, gx, gy = trial_gates[gate]
            return (abs(spare[1] - gx) + abs(spare[2] - gy)) / dbu <= args.reach

        nearest = [spare for spare in free[args.buffer] if reach_trial(name, spare)]
        if not nearest:
            if force:
                raise SystemExit(f"spare_assign: no spare {args.buffer} within reach of {net}")
            return False
        spare = min(nearest, key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))
        trial_assigned = dict(assigned)
        trial_assigned[name] = spare
        trial_free = {master: list(entries) for master, entries in free.items()}
        trial_free[args.buffer].remove(spare)
        trial_where = improve(trial, trial_assigned, trial_free, reach_trial, trial.timing_cost)
        if force or trial.worst_slack(trial_where) > change.worst_slack(where) + 0.02:
            print(f"spare_assign: {name} takes {len(moved)} new gates off {net} ({slack:.2f} ns before the change), "
                  f"worst slack {change.worst_slack(where):.2f} to {trial.worst_slack(trial_where):.2f} ns "
                  f"(estimate)")
            change, assigned, free, where = trial, trial_assigned, trial_free, trial_where
            within_reach = reach_trial
            buffers.append((name, buffer_net, net, moved))
            return True
        return False

    # Try each net in turn, again after any buffer is kept, since a kept buffer moves the worst slack elsewhere
    tried = []
    while candidates != tried:
        tried = list(candidates)
        for slack, net in tried:
            if any(net == buffered for _, _, buffered, _ in buffers):
                continue
            if add_buffer(net, slack):
                candidates = [entry for entry in candidates if entry[1] != net]
                break

    # Hold every net to the fanout limit, as no repair follows: a spare buffer takes the new gates off an existing
    # net that would exceed it, and where the net was full before the change, also the existing loads nearest to
    # the buffer, whose required time is then taken as the net's worst
    for net in sorted(change.net_fixed):
        if net in change.net_driver or len(change.sinks(net)) <= args.fanout_limit:
            continue
        if not any(buffered == net for _, _, buffered, _ in buffers):
            add_buffer(net, net_timing[net][0], force=True)
        excess = len(change.sinks(net)) - args.fanout_limit
        if excess <= 0:
            continue
        entry = next(entry for entry in buffers if entry[2] == net)
        name, buffer_net, _, moved = entry
        bx, by = where[name]
        existing = [(inst, pin) for inst, pin in change.sinks(net) if inst not in change.gates]
        existing.sort(key=lambda sink: (abs(cells[sink[0]][1] - bx) + abs(cells[sink[0]][2] - by), sink))
        for inst, pin in existing[:excess]:
            pin_required[(inst, pin)] = net_timing[net][1] + net_timing[net][0]
            moved.append((inst, pin, net))
        connections_now = change.connections + [(inst, pin, buffer_net) for inst, pin in existing[:excess]]
        change = Change(design, change.gates, connections_now, args)
        where = improve(change, assigned, free, within_reach, change.timing_cost)
        print(f"spare_assign: {name} also takes {excess} existing loads off {net}, which the fanout limit of "
              f"{args.fanout_limit} would otherwise exceed; worst slack {change.worst_slack(where):.2f} ns (estimate)")
    for net in sorted(change.net_fixed):
        if len(change.sinks(net)) > args.fanout_limit:
            raise SystemExit(f"spare_assign: {net} has {len(change.sinks(net))} loads, over the limit of "
                             f"{args.fanout_limit}")

    lengths = sorted(((change.length(net, where)[0], net) for net in change.net_fixed), reverse=True)
    print(f"spare_assign: {len(change.gates)} gates with {len(buffers)} buffers, worst slack "
          f"{change.worst_slack(where):.2f} ns (estimate), {len(lengths)} nets, longest {lengths[0][0]:.0f} um "
          f"({lengths[0][1]}), {sum(1 for length, _ in lengths if length > args.long)} over {args.long:.0f} um")

    for slack, item in sorted(change.slacks(where))[:3]:
        print(f"spare_assign: {slack:.2f} ns at {item} (estimate)")

    # Write the edits with the buffers, and the assignment
    with open(args.edits_out, "w") as handle:
        handle.writelines(lines)
        if buffers:
            handle.write("\n# Spare buffers that take new gates off existing nets, added by flow/lib/spare_assign.py\n")
        for name, buffer_net, net, moved in buffers:
            _, x, y = change.gates[name]
            handle.write(f"eco_net {{{buffer_net}}}\n")
            handle.write(f"eco_cell {{{name}}} {args.buffer} {x} {y}\n")
            handle.write(f"eco_connect {{{name}}} A {{{net}}}\n")
            handle.write(f"eco_connect {{{name}}} X {{{buffer_net}}}\n")
            for inst, pin, _ in moved:
                handle.write(f"eco_connect {{{inst}}} {pin} {{{buffer_net}}}\n")
    with open(args.out, "w") as handle:
        for gate in sorted(assigned):
            master, x, y = change.gates[gate]
            spare = assigned[gate]
            distance = (abs(spare[1] - x) + abs(spare[2] - y)) / dbu
            handle.write(f"assigned {gate} {spare[0]} {master} {distance:.1f}\n")
        for length, net in lengths:
            handle.write(f"net {net} {length:.1f} fixed={len(change.net_fixed[net])} "
                         f"gates={len(change.net_gates[net])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
