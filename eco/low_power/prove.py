# Register equivalence proof of low_power against eco_abc

import argparse
import json
import re
import shutil
import subprocess
import sys
import time

from sources import CHECKS, PLANTED_PATCH, CheckError, copies, rtl_files, sram_models, touched_modules

DEPTH = 4
TIMEOUT_S = 3600
WRAPPER = re.compile(r"sram_[12]p_\w+$")
REGISTER_TYPES = re.compile(r"dff|latch|^\$_?ff|^\$_?sr|^\$mem", re.IGNORECASE)


# Flatten one unit to plain registers and logic
# A wrapper is read with the kit's model of its macro. Any other unit has its wrapper instances cut out, their pins
# turned into ports of the unit, and the wrapper's own proof stands in for them.
def elaborate(side, copy, module, work):
    files = rtl_files(copy)
    models = [str(model) for model in sram_models()]
    lines = []
    if WRAPPER.match(module):
        lines.append(f"read_verilog -DFUNCTIONAL {' '.join(models)}")
        lines.append(f"read_slang --top {module} {copy / 'rtl' / (module + '.sv')}")
    else:
        macros = [model for model in models if "core_behavioral" not in model]
        lines.append(f"read_verilog -lib -DFUNCTIONAL {' '.join(macros)}")
        for name in files:
            if name.stem.startswith("sram_1p_"):
                lines.append(f"read_slang --top {name.stem} {name}")
        lines.append("blackbox sram_*")
        others = " ".join(str(name) for name in files if not WRAPPER.match(name.stem))
        lines.append(f"read_slang --top {module} {others}")
    lines += [
        f"hierarchy -check -top {module}",
        "proc",
        "flatten",
        "opt_expr -keepdc",
        "opt_clean",
        "expose -evert t:sram_*",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "async2sync",
        "dffunmap",
        "opt_clean",
        f"rename {module} {side}",
        f"write_json {work}/{side}.json",
    ]
    script = work / f"{side}.ys"
    script.write_text("\n".join(lines) + "\n")
    log = work / f"{side}_yosys.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"yosys failed on the {side} copy of {module}, see {log}")
    with open(work / f"{side}.json") as handle:
        return json.load(handle)["modules"][side]


# Name each register bit
# A bit takes the shortest public wire name that holds it, else its cell's name.
def registers(side, unit):
    clock_ports = {data["bits"][0]: name for name, data in unit["ports"].items()
                   if data["direction"] == "input" and len(data["bits"]) == 1}
    names = {}
    for name, data in sorted(unit["netnames"].items(), key=lambda item: (len(item[0]), item[0])):
        if not data.get("hide_name", 0):
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, f"{name}[{index + data.get('offset', 0)}]")
    table = {}
    for cell_name, cell in unit["cells"].items():
        if cell["type"] == "$dff":
            if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
                raise CheckError(f"{side}: register {cell_name} on a falling edge")
            clock = clock_ports.get(cell["connections"]["CLK"][0])
            if clock is None:
                raise CheckError(f"{side}: register {cell_name} has no clock port")
            for position, bit in enumerate(cell["connections"]["Q"]):
                table[names.get(bit, f"{cell_name}.Q[{position}]")] = (cell_name, position, clock)
        elif REGISTER_TYPES.search(cell["type"]):
            raise CheckError(f"{side}: cell {cell_name} of type {cell['type']} left after mapping")
    return table


# Cut registers out of a unit, each Q becoming an input q_N and each D an output d_N
def evert(unit, cells):
    numbers = {}
    for number, cell_name in enumerate(sorted(cells)):
        cell = unit["cells"].pop(cell_name)
        unit["ports"][f"q_{number}"] = {"direction": "input", "bits": cell["connections"]["Q"]}
        unit["ports"][f"d_{number}"] = {"direction": "output", "bits": cell["connections"]["D"]}
        numbers[cell_name] = (number, len(cell["connections"]["Q"]))
    return numbers


def escaped(name):
    return f"\\{name} "


# Build the miter
# Each eco_abc register and its low_power partner of the same name are merged into one register of the miter, which
# loads eco_abc's next value, and the two next values are asserted equal in every cycle. Whenever the assertions
# hold, both units hold the same value in every merged register, so no check of a merged pair is lost. Both units
# thus start from the same state, and registers that only low_power has start from any value. A wrapper cut out of a
# unit gives both units one shared output, which its own proof covers, because its inputs are asserted equal and its
# output is a register.
def write_miter(module, gold, gate, work):
    gold_ports = {name: (data["direction"], len(data["bits"])) for name, data in gold["ports"].items()}
    gate_ports = {name: (data["direction"], len(data["bits"])) for name, data in gate["ports"].items()}
    gold_registers = registers("eco_abc", gold)
    gate_registers = registers("low_power", gate)

    # Pair the registers by name
    lost = sorted(set(gold_registers) - set(gate_registers))
    if lost:
        raise CheckError(f"{module}: register bits of eco_abc without a partner in low_power: {' '.join(lost[:20])}")
    shared = sorted(gold_registers)
    new = sorted(set(gate_registers) - set(gold_registers))
    for name in shared:
        if gold_registers[name][2] != gate_registers[name][2]:
            raise CheckError(f"{module}: register {name} changes its clock")
    gate_cells = {gate_registers[name][0] for name in shared}
    for name in new:
        if gate_registers[name][0] in gate_cells:
            raise CheckError(f"{module}: new register {name} shares a cell with a paired one")
    gold_numbers = evert(gold, {gold_registers[name][0] for name in shared})
    gate_numbers = evert(gate, gate_cells)
    gate_bits = {(gate_registers[name][0], gate_registers[name][1]): name for name in shared}

    # Match the ports
    inputs = {}
    for ports in [gold_ports, gate_ports]:
        for name, (direction, width) in ports.items():
            if direction == "input":
                if inputs.get(name, width) != width:
                    raise CheckError(f"{module}: input {name} differs in width")
                inputs[name] = width
    gold_outputs = {name: width for name, (direction, width) in gold_ports.items() if direction == "output"}
    gate_outputs = {name: width for name, (direction, width) in gate_ports.items() if direction == "output"}
    extra = set(gate_outputs) - set(gold_outputs)
    wrapper_resets = sorted(name for name in extra if name.endswith(".rst_n"))
    if set(gold_outputs) - set(gate_outputs) or extra - set(wrapper_resets) or \
            any(gate_outputs[name] != width for name, width in gold_outputs.items()):
        raise CheckError(f"{module}: outputs differ between eco_abc and low_power")
    # Hold the resets low in the first cycle only where low_power adds registers, which start from any value
    resets = [name for name in inputs if "rst_n" in name] if new or wrapper_resets else []
    outputs = {name: index for index, name in enumerate(sorted(gold_outputs))}

    # Declare the merged registers and the nets
    lines = ["module miter ("]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {escaped(name)}" for name, width in inputs.items()))
    lines.append(");")
    for cell, (number, width) in gold_numbers.items():
        clock = next(clock for name, (cell_name, position, clock) in gold_registers.items() if cell_name == cell)
        lines.append(f"  reg [{width - 1}:0] merged_{number};")
        lines.append(f"  wire [{width - 1}:0] gold_d_{number};")
        lines.append(f"  always @(posedge {escaped(clock)}) merged_{number} <= gold_d_{number};")
    gate_q = {}
    gate_expected = {}
    for cell, (number, width) in gate_numbers.items():
        q_bits = []
        d_bits = []
        for position in range(width):
            gold_cell, gold_position, clock = gold_registers[gate_bits[(cell, position)]]
            gold_number = gold_numbers[gold_cell][0]
            q_bits.append(f"merged_{gold_number}[{gold_position}]")
            d_bits.append(f"gold_d_{gold_number}[{gold_position}]")
        gate_q[number] = "{" + ", ".join(reversed(q_bits)) + "}"
        gate_expected[number] = "{" + ", ".join(reversed(d_bits)) + "}"
        lines.append(f"  wire [{width - 1}:0] gate_d_{number};")
    for name, index in outputs.items():
        lines.append(f"  wire [{gold_outputs[name] - 1}:0] gold_out_{index}, gate_out_{index};  // {name}")
    for index, name in enumerate(wrapper_resets):
        lines.append(f"  wire gate_wrapper_reset_{index};  // {name}")

    # Instantiate both units
    for side, ports, numbers in [("gold", gold_ports, gold_numbers), ("gate", gate_ports, gate_numbers)]:
        items = [f"    .{escaped(name)}({escaped(name)})" for name, (direction, width) in ports.items()
                 if direction == "input" and not re.fullmatch(r"q_\d+", name)]
        items += [f"    .{escaped(name)}({side}_out_{index})" for name, index in outputs.items()]
        if side == "gate":
            items += [f"    .{escaped(name)}(gate_wrapper_reset_{index})" for index, name in enumerate(wrapper_resets)]
        for cell, (number, width) in numbers.items():
            items.append(f"    .q_{number}({gate_q[number] if side == 'gate' else f'merged_{number}'})")
            items.append(f"    .d_{number}({side}_d_{number})")
        lines.append(f"  {side} {side}_unit (\n" + ",\n".join(items) + "\n  );")

    # Compare in every cycle
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    lines += [f"      assume ({escaped(name)} == 1'b0);" for name in resets]
    lines += [f"      wrapper_reset_{index}: assert (gate_wrapper_reset_{index} == 1'b0);"
              for index in range(len(wrapper_resets))]
    lines.append("    end")
    lines += [f"    out_{index}: assert (gold_out_{index} == gate_out_{index});" for index in outputs.values()]
    lines += [f"    next_{number}: assert (gate_d_{number} == {gate_expected[number]});"
              for number, width in gate_numbers.values()]
    lines.append("  end")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")

    # Keep a key to the assertions
    labels = [f"out_{index} output {name}" for name, index in outputs.items()]
    for cell, (number, width) in gate_numbers.items():
        names = sorted(gate_bits[(cell, position)] for position in range(width))
        labels.append(f"next_{number} registers {' '.join(names)}")
    labels += [f"wrapper_reset_{index} wrapper reset {name}" for index, name in enumerate(wrapper_resets)]
    (work / "compared.txt").write_text("\n".join(labels) + "\n")

    for side, unit in [("gold", gold), ("gate", gate)]:
        with open(work / f"{side}_merged.json", "w") as handle:
            json.dump({"creator": "eco/low_power/prove.py", "modules": {side: unit}}, handle)
    clocks = sorted({clock for cell, position, clock in list(gold_registers.values()) + list(gate_registers.values())})
    return len(outputs), shared, new, clocks, resets


# Run the k-induction
def run_sby(clocks, work):
    (work / "miter.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {DEPTH}",
        f"multiclock {'on' if len(clocks) > 1 else 'off'}",
        f"timeout {TIMEOUT_S}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_json gold_merged.json",
        "read_json gate_merged.json",
        "read_verilog -formal miter.sv",
        "prep -flatten -top miter",
        "",
        "[files]",
        str(work / "gold_merged.json"),
        str(work / "gate_merged.json"),
        str(work / "miter.sv"),
    ]) + "\n")
    start = time.monotonic()
    with open(work / "sby.log", "w") as handle:
        subprocess.run(["sby", "-f", "miter.sby"], cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    status_file = work / "miter" / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    failed = sorted(set(re.findall(r"Assert failed in miter: (\w+)", (work / "sby.log").read_text())))
    return status, seconds, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--planted", nargs="?", const=PLANTED_PATCH, metavar="PATCH",
                        help="prove low_power with a fault patch on top, by default the planted wrong enable")
    parser.add_argument("--only", nargs="*", help="units to prove, by default every unit that the patch changes")
    arguments = parser.parse_args()

    out = CHECKS / ("prove_planted" if arguments.planted else "prove")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    gold_copy, gate_copy = copies(out / "src", arguments.planted)
    modules = arguments.only or touched_modules()
    print(f"prove: eco_abc in {gold_copy}, against {gate_copy}")
    print(f"prove: units {' '.join(modules)}; k-induction of depth {DEPTH}, time-out {TIMEOUT_S} s each", flush=True)

    results = []
    for module in modules:
        work = out / module
        work.mkdir()
        start = time.monotonic()
        gold = elaborate("gold", gold_copy, module, work)
        gate = elaborate("gate", gate_copy, module, work)
        outputs, shared, new, clocks, resets = write_miter(module, gold, gate, work)
        print(f"prove: {module}: {outputs} outputs and {len(shared)} register bits compared, new register bits "
              f"{' '.join(new) or 'none'}, clocks {' '.join(clocks)}, reset low in the first cycle "
              f"{' '.join(resets) or 'not assumed'}", flush=True)
        status, seconds, failed = run_sby(clocks, work)
        total = time.monotonic() - start
        print(f"prove: {module}: {status}, proof {seconds:.0f} s, {total:.0f} s with elaboration", flush=True)
        labels = dict(line.split(" ", 1) for line in (work / "compared.txt").read_text().splitlines())
        for label in failed:
            print(f"prove: {module}:   failed {label}: {labels.get(label, '')[:300]}")
        results.append((module, status, seconds))

    (out / "summary.txt").write_text("".join(f"{module} {status} {seconds:.0f} s\n"
                                             for module, status, seconds in results))
    failures = [module for module, status, seconds in results if status != "PASS"]
    if failures:
        print(f"prove: FAIL, not proved: {' '.join(failures)}")
        return 1
    print(f"prove: PASS, every output and register of the {len(results)} units equals eco_abc's in every cycle")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"prove: FAIL, {error}")
        sys.exit(1)
