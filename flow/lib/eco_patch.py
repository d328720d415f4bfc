#!/usr/bin/env python3
# Functional ECO patch

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
DELAY = re.compile(r"sg13g2_dlygate\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_PINS = {"SCD", "SCE"}


def log(message):
    print(f"eco_patch: {message}", flush=True)


def family(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


def register_key(name):
    """Register name without the cell kind that synthesis appends ($_DFFE_PN0P_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name.replace("\\", ""))


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """Cells, pins and drivers of a flat netlist, from Yosys JSON or from a database listing."""

    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.pins = {}
        self.directions = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.position = {}
        self.memo = {}

    def add_cell(self, name, cell_type):
        self.cells[name] = cell_type
        self.pins[name] = {}
        self.directions[name] = {}

    def connect(self, name, pin, net, direction):
        self.pins[name][pin] = net
        self.directions[name][pin] = direction
        if direction == "OUTPUT":
            self.driver[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))

    def add_port(self, name, net, direction):
        self.ports[name] = (net, direction)
        if direction == "INPUT":
            self.driver[net] = ("@port", name)
        else:
            self.loads[net].append(("@port", name))

    def kind(self, name):
        cell_type = self.cells[name]
        if REGISTER.match(cell_type):
            return "register"
        if cell_type.startswith("RM_"):
            return "macro"
        if family(cell_type) in TIE or cell_type in TIE:
            return "tie"
        if BUFFER.match(cell_type):
            return "buffer"
        if INVERTER.match(cell_type):
            return "inverter"
        if CLOCK_GATE.match(cell_type):
            return "clock_gate"
        return "gate"

    def registers(self):
        return [name for name in self.cells if self.kind(name) == "register"]


def read_yosys(path, label):
    module = json.load(open(path))["modules"]
    top = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
    body = module[top[0]] if top else max(module.values(), key=lambda body: len(body.get("cells", {})))
    netlist = Netlist(label)
    for name, port in body["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            port_name = f"{name}[{index}]" if len(bits) > 1 else name
            netlist.add_port(port_name, bit, port["direction"].upper())
    for name, cell in body["cells"].items():
        netlist.add_cell(name, cell["type"])
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin, "input").upper()
            for index, bit in enumerate(bits):
                netlist.connect(name, f"{pin}[{index}]" if len(bits) > 1 else pin, bit, direction)
    return netlist


def read_database(path):
    netlist = Netlist("database")
    netlist.signal_types = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            name, master, x, y, width, height = fields[1:7]
            netlist.add_cell(name, master)
            netlist.position[name] = (int(x) + int(width) // 2, int(y) + int(height) // 2)
        elif fields[0] == "T":
            netlist.connect(fields[1], fields[2], fields[3], fields[4])
        elif fields[0] == "B":
            netlist.add_port(fields[1], fields[2], fields[3])
        elif fields[0] == "N":
            netlist.signal_types[fields[1]] = fields[2]
    return netlist


def read_functions(path):
    """Output function of each single-output cell in a Liberty file, as a Python function of its input pins."""
    text = open(path).read()
    functions = {}
    for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = body.split(")")[0].strip().strip('"')
        found = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body, re.S)
        if len(found) != 1:
            continue
        expression = found[0][1].replace("!", "~").replace("*", "&").replace("+", "|")
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        functions[family(name)] = (pins, eval(f"lambda {', '.join(pins)}: {expression}"))
    return functions


class Signatures:
    """Value of every net over a few thousand random patterns at the registers, ports and macro outputs, which
    draw the same patterns in every netlist by name. Nets of equal value are taken as equal functions: structure
    does not count, because ABC maps the whole block afresh for any change."""

    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def leaf(self, key):
        if key[0] == "const":
            return self.mask if key[1] == "1" else 0
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(self.width)

    def node(self, netlist, net):
        """Leaf key, or the cell whose inputs decide the net."""
        if isinstance(net, str) and net in ("0", "1", "x", "z"):
            return ("leaf", ("const", "0" if net in ("x", "z") else net))
        driver = netlist.driver.get(net)
        if driver is None:
            return ("leaf", ("undriven", netlist.label, net))
        name, pin = driver
        if name == "@port":
            return ("leaf", ("port", pin))
        kind = netlist.kind(name)
        if kind == "register":
            return ("leaf", ("register", register_key(name), pin))
        if kind == "macro":
            return ("leaf", ("macro", name.replace("\\", ""), pin))
        if kind == "tie":
            return ("leaf", ("const", TIE[family(netlist.cells[name])]))
        inputs = {input_pin: input_net for input_pin, input_net in netlist.pins[name].items()
                  if netlist.directions[name][input_pin] != "OUTPUT"}
        return ("cell", kind, family(netlist.cells[name]), inputs)

    def of(self, netlist, net):
        memo = netlist.memo
        if net in memo:
            return memo[net]
        stack = [net]
        busy = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            node = self.node(netlist, current)
            if node[0] == "leaf":
                memo[current] = self.leaf(node[1])
                stack.pop()
                continue
            _, kind, cell_family, inputs = node
            pending = [input_net for input_net in inputs.values() if input_net not in memo]
            if pending and current not in busy:
                busy.add(current)
                stack.extend(pending)
                continue
            if pending:
                memo[current] = self.leaf(("loop", netlist.label, current))
            elif kind == "clock_gate":
                memo[current] = memo[inputs["CLK"]] & (memo[inputs["GATE"]] | memo[inputs["SCE"]])
            else:
                if cell_family not in self.functions:
                    raise SystemExit(f"eco_patch: no Liberty function for {cell_family}")
                pins, function = self.functions[cell_family]
                memo[current] = function(*(memo[inputs[pin]] for pin in pins)) & self.mask
            stack.pop()
        return memo[net]

    def constant(self, value):
        return value in (0, self.mask)


def endpoints(netlist, signatures):
    """Signature at each register input, macro input and output port, by a name common to both netlists."""
    found = {}
    for name, cell_type in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "macro"):
            continue
        for pin, net in netlist.pins[name].items():
            if netlist.directions[name][pin] == "OUTPUT" or pin in SCAN_PINS:
                continue
            key = register_key(name) if kind == "register" else name.replace("\\", "")
            found[(kind, key, pin)] = signatures.of(netlist, net)
    for name, (net, direction) in netlist.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out"):
            found[("port", name, "")] = signatures.of(netlist, net)
    return found


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            _, number, root, _ = line.split()
            chains.append([int(number), root, []])
        elif line.strip():
            chains[-1][2].append(line.strip())
    return chains


def write_chains(path, chains):
    with open(path, "w") as handle:
        for number, root, members in chains:
            handle.write(f"chain {number} {root} {len(members)}\n")
            for member in members:
                handle.write(f"  {member}\n")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Patch:
    """Edits that turn the database into the patched netlist."""

    def __init__(self, arguments, base, patched, database, signatures):
        self.arguments = arguments
        self.base = base
        self.patched = patched
        self.database = database
        self.signatures = signatures
        self.prefix = arguments.revision
        self.cells = {}
        self.nets = []
        self.connections = []
        self.removed = []
        self.scan = []
        self.resolved = {}
        self.count = 0
        self.net_driver = {}
        self.extra_loads = defaultdict(int)
        self.registers = {register_key(name): name for name in database.registers()}

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def new_net(self, name=None):
        name = name or self.new_name("net")
        self.nets.append(name)
        return ("net", name)

    def add_cell(self, name, master, role):
        self.cells[name] = {"master": master, "role": role}

    def index_database(self):
        """Every database net by its signature, with the nets that only a delay cell drives marked."""
        self.by_signature = defaultdict(list)
        for net, (name, pin) in self.database.driver.items():
            if name == "@port" or self.database.kind(name) == "tie":
                continue
            self.by_signature[self.signatures.of(self.database, net)].append(net)
        self.delayed = {}
        for net in self.database.driver:
            self.delayed[net] = self.is_delayed(net)

    def is_delayed(self, net):
        seen = 0
        while seen < 64:
            name, pin = self.database.driver.get(net, ("@port", ""))
            if name == "@port" or self.database.kind(name) != "buffer":
                return False
            if DELAY.match(self.database.cells[name]):
                return True
            net = self.database.pins[name]["A"]
            seen += 1
        return False

    def resolve(self, net):
        """Source of a patched net in the database: an existing net of the same value, a new register's output, a
        constant, or a new cell copied from the patched netlist."""
        value = self.signatures.of(self.patched, net)
        node = self.signatures.node(self.patched, net)
        # Values that look constant over the patterns are taken from nobody, so each such cell is copied
        memo = ("net", net) if self.signatures.constant(value) else value
        if memo in self.resolved:
            return self.resolved[memo]
        leaf = node[1] if node[0] == "leaf" else (None,)
        if leaf[0] == "const":
            source = ("const", leaf[1])
        elif leaf[0] == "register" and leaf[1] in self.new_registers:
            source = ("net", self.new_registers[leaf[1]]["q"])
        elif value in self.by_signature and not self.signatures.constant(value):
            source = ("signature", value)
        elif node[0] == "leaf":
            raise SystemExit(f"eco_patch: {leaf} of the patched netlist has no net in the database")
        else:
            name, pin = self.patched.driver[net]
            kind = self.patched.kind(name)
            if kind == "buffer":
                source = self.resolve(self.patched.pins[name]["A"])
            else:
                cell_type = self.patched.cells[name]
                cell = self.new_name("cell")
                self.add_cell(cell, cell_type, "logic")
                source = self.new_net()
                self.net_driver[source[1]] = cell
                self.connections.append((cell, pin, source))
                for input_pin, input_net in self.patched.pins[name].items():
                    if self.patched.directions[name][input_pin] == "OUTPUT":
                        continue
                    self.connections.append((cell, input_pin, self.resolve(input_net)))
        self.resolved[memo] = source
        return source

    def compare(self):
        base_points = endpoints(self.base, self.signatures)
        patched_points = endpoints(self.patched, self.signatures)
        base_registers = {register_key(name) for name in self.base.registers()}
        patched_registers = {register_key(name): name for name in self.patched.registers()}
        self.new_register_names = {key: name for key, name in patched_registers.items() if key not in base_registers}
        self.removed_registers = sorted(base_registers - set(patched_registers))
        self.changed = []
        for point, signature in sorted(patched_points.items()):
            if point[0] == "register" and point[1] in self.new_register_names:
                continue
            if base_points.get(point) != signature:
                self.changed.append(point)
        kinds = defaultdict(int)
        for point in self.changed:
            kinds[point[0]] += 1
        log(f"{len(self.new_register_names)} new registers, {len(self.removed_registers)} removed, "
            f"changed inputs: {dict(kinds) or 'none'}")
        for point in self.changed:
            log(f"  changed {point[0]} {point[1]} {point[2]}".rstrip())
        for key in sorted(self.new_register_names):
            log(f"  new register {key}")
        for key in self.removed_registers:
            log(f"  removed register {key}")

    def build(self):
        arguments = self.arguments
        missing = [key for key in self.changed_register_keys() if key not in self.registers]
        if missing:
            raise SystemExit(f"eco_patch: registers {missing[:5]} are not in the database")

        # Create new registers as scan flops
        self.new_registers = {}
        for key, name in sorted(self.new_register_names.items()):
            cell = database_name(name)
            if cell in self.database.cells:
                raise SystemExit(f"eco_patch: new register {cell} already exists in the database")
            q_name = database_name(key)
            if q_name in self.database.signal_types:
                q_name = f"{q_name}_{self.prefix}"
            self.add_cell(cell, arguments.scan_flop, "register")
            self.nets.append(q_name)
            self.connections.append((cell, "Q", ("net", q_name)))
            self.new_registers[key] = {"cell": cell, "q": q_name, "netlist": name}

        # Copy the cones of changed inputs, clocks aside
        self.targets = []
        for kind, key, pin in self.changed:
            if kind == "register" and pin == "CLK":
                continue
            if kind == "register":
                net = self.patched.pins[self.patched_register(key)][pin]
                self.targets.append(((self.registers[key], pin), self.resolve(net)))
            elif kind == "macro":
                net = self.patched.pins[self.patched_macro(key)][pin]
                self.targets.append(((database_name(key), pin), self.resolve(net)))
            else:
                net = self.patched.ports[key][0]
                self.targets.append((self.port_target(key), self.resolve(net)))
        for key, register in self.new_registers.items():
            name = register["netlist"]
            for pin, net in self.patched.pins[name].items():
                if self.patched.directions[name][pin] == "OUTPUT" or pin == "CLK":
                    continue
                self.connections.append((register["cell"], pin, self.resolve(net)))

        # Registers whose clock is new or changed, unless a new enable of their own clock gate covers them
        gated = self.gate_enables()
        self.clocked = [key for key in self.new_registers]
        self.clocked += [key for kind, key, pin in self.changed if kind == "register" and pin == "CLK"
                         and key not in gated]
        self.enables = {}
        for key in self.clocked:
            name = self.patched_register(key)
            driver = self.patched.driver.get(self.patched.pins[name]["CLK"])
            neighbours = self.clock_neighbours(key)
            if not neighbours and driver and driver[0] != "@port" and self.patched.kind(driver[0]) == "clock_gate":
                gate = driver[0]
                self.enables[key] = self.resolve(self.patched.pins[gate]["GATE"])

        self.place()
        self.connect_clocks()
        self.connect_enables()
        self.choose_sources()
        self.stitch()

    def gate_enables(self):
        """Rewire the enable of a database clock gate whose patched twin clocks exactly the same registers from the
        same clock, and return the registers that this covers."""
        behind = defaultdict(set)
        for name in self.database.registers():
            behind[self.clock_source(self.database.pins[name]["CLK"])].add(register_key(name))
        groups = defaultdict(list)
        for kind, key, pin in self.changed:
            if kind != "register" or pin != "CLK" or key in self.new_registers:
                continue
            driver = self.patched.driver.get(self.patched.pins[self.patched_register(key)]["CLK"])
            if driver and driver[0] != "@port" and self.patched.kind(driver[0]) == "clock_gate":
                groups[driver[0]].append(key)
        covered = set()
        for gate, keys in groups.items():
            # The tree may have cloned the gate, so the registers can sit behind several copies of it
            sources = {self.clock_source(self.database.pins[self.registers[key]]["CLK"]) for key in keys}
            if not all(source in self.database.cells and self.database.kind(source) == "clock_gate"
                       for source in sources):
                continue
            clocked = {register_key(load) for load, pin in self.patched.loads[self.patched.pins[gate]["GCLK"]]
                       if load != "@port" and self.patched.kind(load) == "register"}
            clock = self.signatures.of(self.patched, self.patched.pins[gate]["CLK"])
            if clocked != set().union(*(behind[source] for source in sources)) or any(
                    self.signatures.of(self.database, self.database.pins[source]["CLK"]) != clock
                    for source in sources):
                continue
            for source in sorted(sources):
                for pin in ("GATE", "SCE"):
                    net = self.patched.pins[gate][pin]
                    if self.signatures.of(self.patched, net) != \
                            self.signatures.of(self.database, self.database.pins[source][pin]):
                        self.targets.append(((source, pin), self.resolve(net)))
                log(f"  clock gate {source} takes the new enable of its registers")
            covered |= set(keys)
        return covered

    def changed_register_keys(self):
        return sorted({key for kind, key, pin in self.changed if kind == "register"} | set(self.removed_registers))

    def patched_register(self, key):
        if not hasattr(self, "patched_registers"):
            self.patched_registers = {register_key(name): name for name in self.patched.registers()}
        return self.patched_registers[key]

    def patched_macro(self, key):
        for name in self.patched.cells:
            if name.replace("\\", "") == key:
                return name
        raise SystemExit(f"eco_patch: macro {key} not in the patched netlist")

    def port_target(self, port):
        """Input of the port buffer that drives an output port, or the port itself."""
        net, _ = self.database.ports[port]
        name, pin = self.database.driver.get(net, ("@port", port))
        if name != "@port" and self.database.kind(name) == "buffer":
            return (name, "A")
        return ("@port", port)

    def clock_neighbours(self, key):
        """Database registers on the same patched clock net whose clock stays as it is."""
        name = self.patched_register(key)
        net = self.patched.pins[name]["CLK"]
        clocked = set(self.clocked)
        found = []
        for load, pin in self.patched.loads.get(net, []):
            if load == "@port" or self.patched.kind(load) != "register":
                continue
            load_key = register_key(load)
            if load_key != key and load_key in self.registers and load_key not in clocked:
                found.append(self.registers[load_key])
        return found

    def clock_root(self, netlist, net):
        """Clock port behind a net, through clock gates, buffers and inverters."""
        for _ in range(256):
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "@port":
                return pin
            kind = netlist.kind(name)
            if kind == "clock_gate":
                net = netlist.pins[name]["CLK"]
            elif kind in ("buffer", "inverter"):
                net = netlist.pins[name]["A"]
            else:
                return name
        return None

    def clock_source(self, net):
        """Clock gate or port that drives a database clock net through buffers."""
        for _ in range(256):
            driver = self.database.driver.get(net)
            if driver is None:
                return net
            name, pin = driver
            if name == "@port":
                return pin
            if self.database.kind(name) != "buffer":
                return name
            net = self.database.pins[name]["A"]
        return None

    def place(self):
        """Start each new cell at the weighted mean place of its connections, existing cells fixed: the inputs it
        replaces count three times, and an existing signal counts at its nearest copy."""
        anchors = defaultdict(list)
        choices = defaultdict(list)
        links = defaultdict(set)
        where = self.database.position
        nets = defaultdict(list)
        for cell, pin, source in self.connections:
            nets[source].append(cell)
        for source, cells in nets.items():
            if source[0] == "net":
                members = set(cells)
                for cell in members:
                    links[cell] |= members - {cell}
            elif source[0] == "signature":
                copies = [where[self.database.driver[net][0]] for net in self.by_signature[source[1]]
                          if self.database.driver[net][0] in where]
                for cell in cells:
                    if copies:
                        choices[cell].append(copies)
        for (target, pin), source in self.targets:
            if target in where and source[0] == "net" and source[1] in self.net_driver:
                anchors[self.net_driver[source[1]]] += [where[target]] * 3
        for key, register in self.new_registers.items():
            name = register["netlist"]
            for load, pin in self.patched.loads.get(self.patched.pins[name]["Q"], []):
                if load != "@port" and self.patched.kind(load) == "register" and register_key(load) in self.registers:
                    anchors[register["cell"]].append(where[self.registers[register_key(load)]])
            for neighbour in self.clock_neighbours(key)[:8]:
                anchors[register["cell"]].append(where[neighbour])

        def mean(points):
            return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))

        every = [point for points in anchors.values() for point in points]
        every += [copies[0] for lists in choices.values() for copies in lists]
        centre = mean(every or list(where.values())[:1])
        self.position = {cell: mean(anchors[cell]) if anchors.get(cell) else centre for cell in self.cells}
        for _ in range(40):
            for cell in self.cells:
                here = self.position[cell]
                points = list(anchors.get(cell, []))
                points += [min(copies, key=lambda point: distance(point, here)) for copies in choices.get(cell, [])]
                points += [self.position[other] for other in links[cell] if other in self.position]
                if points:
                    self.position[cell] = mean(points)

    def load_count(self, net):
        return len(self.database.loads.get(net, [])) + self.extra_loads[net]

    def connect_clocks(self):
        """Hang each register with a new clock on the nearest leaf of its clock gate or port that has room."""
        leaves = defaultdict(list)
        for net, loads in self.database.loads.items():
            if any(load != "@port" and self.database.kind(load) == "register" and pin == "CLK" for load, pin in loads):
                leaves[self.clock_source(net)].append(net)
        for key in self.clocked:
            cell = self.new_registers[key]["cell"] if key in self.new_registers else self.registers[key]
            where = self.position.get(cell) or self.database.position[cell]
            neighbours = self.clock_neighbours(key)
            if neighbours:
                sources = {self.clock_source(self.database.pins[name]["CLK"]) for name in neighbours}
            else:
                sources = {self.clock_root(self.patched, self.patched.pins[self.patched_register(key)]["CLK"])}
            best = None
            for source in sorted(sources, key=str):
                for net in leaves.get(source, []):
                    if self.load_count(net) >= self.arguments.fanout_limit:
                        continue
                    driver = self.database.driver[net][0]
                    cost = distance(self.database.position.get(driver, where), where)
                    if best is None or cost < best[0]:
                        best = (cost, net)
            if best is None:
                raise SystemExit(f"eco_patch: no clock leaf of {sorted(sources, key=str)} has room for {key}")
            self.extra_loads[best[1]] += 1
            self.connections.append((cell, "CLK", ("existing", best[1])))
            via = "an enable" if key in self.enables else "its neighbours' gate" if neighbours else "the clock root"
            log(f"  clock of {key} on {best[1]} ({best[0] / 1000:.0f} um away), through {via}")

    def connect_enables(self):
        """Registers behind a clock gate that the patch adds get a hold multiplexer on an ungated leaf instead."""
        for key, enable in self.enables.items():
            register = self.new_registers[key]["cell"] if key in self.new_registers else self.registers[key]
            mux = self.new_name("enable")
            self.add_cell(mux, self.arguments.mux, "logic")
            self.position[mux] = self.position.get(register) or self.database.position[register]
            output = self.new_net()
            q_net = ("net", self.new_registers[key]["q"]) if key in self.new_registers else \
                ("existing", self.database.pins[register]["Q"])
            data = None
            for index, (cell, pin, source) in enumerate(self.connections):
                if cell == register and pin == "D":
                    data = source
                    self.connections[index] = (register, "D", output)
            for index, ((cell, pin), source) in enumerate(self.targets):
                if cell == register and pin == "D":
                    data = source
                    self.targets[index] = ((register, "D"), output)
            if data is None:
                data = self.resolve(self.patched.pins[self.patched_register(key)]["D"])
                self.targets.append(((register, "D"), output))
            self.connections += [(mux, "A0", q_net), (mux, "A1", data), (mux, "S", enable), (mux, "X", output)]

    def nearest_copy(self, value, where):
        """Copy of a signal nearest to a place, with its distance. A copy that a delay cell drives counts 200 um
        farther, and one without room for another load 100 um, since repair must then buffer it."""
        best = None
        for net in self.by_signature.get(value, []):
            driver = self.database.driver[net][0]
            if driver == "@port" or driver not in self.database.position:
                continue
            gap = distance(self.database.position[driver], where)
            full = self.load_count(net) >= self.arguments.fanout_limit
            cost = gap + (200000 if self.delayed.get(net, False) else 0) + (100000 if full else 0)
            if best is None or cost < best[0]:
                best = (cost, net, gap)
        return (best[1], best[2]) if best else (None, None)

    def nearest_tie(self, value, where):
        """Output net of the nearest tie cell of the database that gives the value, outside the spare islands,
        whose tie nets hold unused spares."""
        best = None
        for name, cell_type in self.database.cells.items():
            if TIE.get(cell_type) != value or name.startswith("spare_"):
                continue
            net = next((net for pin, net in self.database.pins[name].items()
                        if self.database.directions[name][pin] == "OUTPUT"), None)
            if net is None:
                continue
            gap = distance(self.database.position[name], where)
            if best is None or (gap, name) < best[:2]:
                best = (gap, name, net)
        if best is None:
            raise SystemExit(f"eco_patch: the database has no tie cell for {value} outside the spare islands")
        log(f"  constant {value} from {best[1]}, {best[0] / 1000:.0f} um away")
        return best[2]

    def choose_sources(self):
        """Pick, for each load of an existing signal, its nearest copy; where only a far copy exists and its
        complement runs nearby, take the complement through a new inverter. Give each constant input a tie cell of
        its own."""
        final = []
        inverted = {}
        loads = [(cell, pin, source) for cell, pin, source in self.connections]
        loads += [(target, pin, source) for (target, pin), source in self.targets]
        for cell, pin, source in loads:
            where = self.position.get(cell) or self.database.position.get(cell) or (0, 0)
            if source[0] == "signature":
                value = source[1]
                net, gap = self.nearest_copy(value, where)
                if net is None:
                    net = self.by_signature[value][0]
                complement, complement_gap = self.nearest_copy(self.signatures.mask ^ value, where)
                if value in inverted:
                    source = inverted[value]
                elif gap is not None and gap > self.arguments.far and complement is not None \
                        and complement_gap < gap / 2:
                    inverter = self.new_name("invert")
                    self.add_cell(inverter, self.arguments.inverter, "logic")
                    self.position[inverter] = where
                    source = self.new_net()
                    self.extra_loads[complement] += 1
                    final += [(inverter, "A", ("existing", complement)), (inverter, "Y", source)]
                    inverted[value] = source
                    log(f"  {net} is {gap / 1000:.0f} um from {cell}: inverting {complement} "
                        f"{complement_gap / 1000:.0f} um away")
                else:
                    self.extra_loads[net] += 1
                    source = ("existing", net)
            elif source[0] == "const" and self.arguments.existing_ties:
                net = self.nearest_tie(source[1], where)
                self.extra_loads[net] += 1
                source = ("existing", net)
            elif source[0] == "const":
                tie = self.new_name("tie")
                master, tie_pin = self.arguments.tie_high if source[1] == "1" else self.arguments.tie_low
                self.add_cell(tie, master, "tie")
                self.position[tie] = where
                net = self.new_net()
                final.append((tie, tie_pin, net))
                source = net
            final.append((cell, pin, source))
        self.final = final

    def stitch(self):
        """Insert new scan registers into a chain of their clock between the two neighbours that add the least
        wire, and close the chains around removed registers."""
        chains = read_chains(self.arguments.chains)
        where = dict(self.database.position)
        where.update(self.position)
        scan_in = {}

        def scan_source(cell):
            return scan_in.get(cell) or ("existing", self.database.pins[cell]["SCD"])

        # Close the chains around removed registers
        outputs = []
        for key in self.removed_registers:
            cell = self.registers[key]
            for chain in chains:
                if cell not in chain[2]:
                    continue
                index = chain[2].index(cell)
                if index + 1 < len(chain[2]):
                    scan_in[chain[2][index + 1]] = scan_source(cell)
                else:
                    outputs.append(("@port", f"scan_out[{chain[0]}]", scan_source(cell)))
                del chain[2][index]
            self.removed.append(cell)
        for cell in self.removed:
            scan_in.pop(cell, None)

        # Insert new registers
        for key, register in sorted(self.new_registers.items()):
            cell = register["cell"]
            root = self.clock_root(self.patched, self.patched.pins[register["netlist"]]["CLK"])
            best = None
            for chain in chains:
                if chain[1] != root:
                    continue
                members = chain[2]
                for index in range(len(members) - 1):
                    first, second = members[index], members[index + 1]
                    cost = distance(where[first], where[cell]) + distance(where[cell], where[second]) \
                        - distance(where[first], where[second])
                    if best is None or cost < best[0]:
                        best = (cost, chain, index)
            if best is None:
                raise SystemExit(f"eco_patch: no scan chain of {root} for {key}")
            _, chain, index = best
            first, second = chain[2][index], chain[2][index + 1]
            scan_in[cell] = scan_source(second)
            scan_in[second] = ("net", register["q"])
            enable = next(self.database.pins[member]["SCE"] for member in
                          sorted(chain[2], key=lambda member: distance(where[member], where[cell]))
                          if member in self.database.pins)
            self.scan.append((cell, "SCE", ("existing", enable)))
            chain[2].insert(index + 1, cell)
            log(f"  scan: {key} in chain {chain[0]} between {first} and {second}")
        self.scan += [(cell, "SCD", source) for cell, source in scan_in.items()] + outputs
        self.chains = chains

    def write(self, path):
        def quoted(name):
            return "{" + name + "}"

        def net_name(source):
            return source[1]

        lines = [f"# {self.prefix} functional ECO edits, written by flow/lib/eco_patch.py", ""]
        if self.removed:
            lines.append("# Remove registers")
            lines += [f"eco_remove {quoted(cell)}" for cell in self.removed]
            lines.append("")
        lines.append("# Create nets")
        lines += [f"eco_net {quoted(name)}" for name in self.nets]
        lines.append("")
        lines.append("# Create cells near their connections")
        for cell, data in self.cells.items():
            x, y = self.position[cell]
            lines.append(f"eco_cell {quoted(cell)} {data['master']} {x} {y}")
        lines.append("")
        lines.append("# Connect new cells and changed inputs")
        for cell, pin, source in self.final + self.scan:
            if cell == "@port":
                lines.append(f"eco_port {quoted(pin)} {quoted(net_name(source))}")
            else:
                lines.append(f"eco_connect {quoted(cell)} {pin} {quoted(net_name(source))}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def summary(self):
        roles = defaultdict(int)
        for data in self.cells.values():
            roles[data["role"]] += 1
        log(f"{len(self.cells)} cells to add ({dict(roles)}), {len(self.nets)} nets, "
            f"{len(self.targets)} inputs reconnected, {len(self.removed)} registers removed")


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from two synthesis netlists")
    parser.add_argument("--base", required=True, help="Yosys JSON of the netlist that the database implements")
    parser.add_argument("--patched", required=True, help="Yosys JSON of the patched netlist")
    parser.add_argument("--database", required=True, help="listing of the routed database")
    parser.add_argument("--chains", required=True, help="scan chain list of the database")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--edits", required=True, help="OpenROAD Tcl edit list to write")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--mux", default="sg13g2_mux2_1")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--far", type=int, default=200000, help="distance in database units beyond which a "
                        "nearby complement is inverted rather than the signal wired from afar")
    parser.add_argument("--tie-high", nargs=2, default=["sg13g2_tiehi", "L_HI"])
    parser.add_argument("--tie-low", nargs=2, default=["sg13g2_tielo", "L_LO"])
    parser.add_argument("--existing-ties", action="store_true", help="take each constant from the nearest tie "
                        "cell of the database instead of a new one, for a change in metal only")
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--liberty", required=True, help="cell Liberty for the cell functions")
    parser.add_argument("--patterns", type=int, default=32768)
    arguments = parser.parse_args()

    # Read the netlists and the database
    base = read_yosys(arguments.base, "base")
    patched = read_yosys(arguments.patched, "patched")
    database = read_database(arguments.database)
    log(f"base {len(base.cells)} cells, patched {len(patched.cells)} cells, database {len(database.cells)} cells")

    # Compare register by register
    signatures = Signatures(read_functions(arguments.liberty), arguments.patterns)
    patch = Patch(arguments, base, patched, database, signatures)
    patch.compare()

    # Build the edits against the database
    patch.index_database()
    patch.build()
    patch.summary()
    patch.write(arguments.edits)
    write_chains(arguments.chains_out, patch.chains)
    log(f"wrote {arguments.edits} and {arguments.chains_out}")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
