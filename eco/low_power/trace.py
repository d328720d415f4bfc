# Per-cycle register traces of eco_abc and low_power in the top-level bench

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
import time

from sources import CHECKS, PLANTED_PATCH, ROOT, CheckError, bench_files, cell_models, copies, rtl_files, sram_models

DEFAULT_RUNS = ["+test=workload", "+test=low_snr"]

# Registers the patch touches or that a macro pin under a changed control feeds, and the block's outputs
MACRO_OUTPUT = "u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r"
TRACED = [
    ("ring_lo_rdata", "u_capture.ring_rdata[0]", 32),
    ("ring_hi_rdata", "u_capture.ring_rdata[1]", 32),
    ("ring_lo_dout", f"u_capture.u_ring_lo.{MACRO_OUTPUT}", 32),
    ("ring_hi_dout", f"u_capture.u_ring_hi.{MACRO_OUTPUT}", 32),
    ("fft_rdata", "u_fft.ram_rdata", 32),
    ("fft_dout", f"u_fft.u_fft_ram.{MACRO_OUTPUT}", 32),
    ("deint_rdata", "u_demapper.dec_rd_data", 16),
    ("deint_dout", f"u_demapper.u_deint_ram.{MACRO_OUTPUT}", 16),
    ("table_rdata", "u_scorer.mem_rdata", 48),
    ("table_dout", f"u_scorer.u_table_ram.{MACRO_OUTPUT}", 48),
    ("gain_rdata", "u_equalizer.gain_rdata", 32),
    ("gain_dout", f"u_equalizer.u_gain_ram.{MACRO_OUTPUT}", 32),
    ("ecc_corrected_count", "u_scorer.ecc_corrected_count", 8),
    ("ecc_double_flag", "u_scorer.ecc_double_flag", 1),
    ("scan_service_id", "u_sequencer.scan_service_id", 24),
    ("service_id", "u_sequencer.service_id", 24),
    ("product_high", "u_corrections.product_high", 29),
    ("round_bit", "u_corrections.round_bit", 1),
    ("work_tag", "u_corrections.work_tag", 4),
    ("work_mode", "u_corrections.work_mode", 2),
    ("work_timing", "u_corrections.work_timing", 11),
    ("offset_word", "u_corrections.offset_word", 27),
    ("accumulator", "u_equalizer.accumulator", 38),
] + [(f"fifo_word_{slot}", f"u_event_out.fifo_word[{slot}]", 33) for slot in range(16)] + [
    ("s_axis_sample_tready", "s_axis_sample_tready", 1),
    ("fe_valid", "fe_valid", 1),
    ("fe_tag", "fe_tag", 4),
    ("fe_mode", "fe_mode", 2),
    ("fe_timing", "fe_timing", 11),
    ("fe_mixer_freq", "fe_mixer_freq", 24),
    ("fe_rate", "fe_rate", 16),
    ("m_axis_event_tdata", "m_axis_event_tdata", 32),
    ("m_axis_event_tvalid", "m_axis_event_tvalid", 1),
    ("m_axis_event_tlast", "m_axis_event_tlast", 1),
    ("ring_out_data", "ring_out_data", 8),
    ("ring_out_frame", "ring_out_frame", 1),
    ("scan_out", "scan_out", 10),
]


# Write a probe, bound into drm_scanner, that logs each change of a traced signal at a core_clk edge
def write_probe(path):
    lines = ["// Register trace of drm_scanner", "", "module lp_trace ("]
    lines.append("  input logic clk,")
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, path_name, width in TRACED))
    lines.append(");")
    lines.append("")
    lines.append("  int handle;")
    lines.append("  longint cycle;")
    lines.append("  string file_name;")
    for name, path_name, width in TRACED:
        lines.append(f"  logic [{width - 1}:0] last_{name};")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    cycle = 0;")
    lines.append("    if (!$value$plusargs(\"lp_trace=%s\", file_name)) $fatal(1, \"lp_trace: no +lp_trace file\");")
    lines.append("    handle = $fopen(file_name, \"w\");")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    for name, path_name, width in TRACED:
        lines.append(f"    if (cycle == 0 || {name} !== last_{name}) "
                     f"$fwrite(handle, \"%0d {name} %h\\n\", cycle, {name});")
        lines.append(f"    last_{name} <= {name};")
    lines.append("    cycle <= cycle + 1;")
    lines.append("  end")
    lines.append("")
    lines.append("  final $fclose(handle);")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    connections = ",\n".join([f"  .clk(core_clk)"] + [f"  .{name}({path_name})" for name, path_name, width in TRACED])
    lines.append(f"bind drm_scanner lp_trace u_lp_trace (\n{connections}\n);")
    path.write_text("\n".join(lines) + "\n")


# Build the bench on one copy as sign-off builds it, with the probe beside it
def build(name, copy, probe, out):
    files, bench = bench_files(copy)
    folder = out / name
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-j", "2", "--Mdir", str(folder), "--top-module", bench["top"], "-o", "bench",
               "-O1"]
    command += [str(model) for model in sram_models(two_port=True) + cell_models()]
    command += [str(name) for name in rtl_files(copy)] + [str(name) for name in files] + [str(probe)]
    start = time.monotonic()
    with open(out / f"{name}_build.log", "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"the bench does not build on {name}, see {out / (name + '_build.log')}")
    print(f"trace: built the bench on {name} in {time.monotonic() - start:.0f} s", flush=True)
    return folder / "bench"


# Run the bench once, with the first clock's period last, as sign-off does
def run(binary, name, plusargs, period_ns, out):
    label = plusargs.replace("+", "").replace("=", "_").replace(" ", "_")
    log = out / f"{name}_{label}.log"
    trace = out / f"{name}_{label}.trace"
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run([str(binary), *plusargs.split(), f"+lp_trace={trace}",
                                 f"+period_ns={period_ns}"], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    seconds = time.monotonic() - start
    # Judge the run as sign-off does, past Verilator's closing report
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and \
        not any("BENCH FAIL" in line for line in lines)
    return trace, passed, seconds


# Find the first line where two change logs part
def compare(gold_trace, gate_trace):
    with open(gold_trace) as gold, open(gate_trace) as gate:
        number = 0
        while True:
            gold_line = gold.readline()
            gate_line = gate.readline()
            number += 1
            if gold_line != gate_line:
                return number, gold_line.strip() or "end of trace", gate_line.strip() or "end of trace"
            if not gold_line:
                return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--planted", nargs="?", const=PLANTED_PATCH, metavar="PATCH",
                        help="trace low_power with a fault patch on top, by default the planted wrong enable")
    parser.add_argument("--runs", nargs="*", default=DEFAULT_RUNS, help="plusargs of each bench run")
    arguments = parser.parse_args()

    out = CHECKS / ("trace_planted" if arguments.planted else "trace")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    gold_copy, gate_copy = copies(out / "src", arguments.planted)
    gate_name = "planted" if arguments.planted else "low_power"
    period_ns = bench_files(gold_copy)[1]["period_ns"]
    probe = out / "lp_trace.sv"
    write_probe(probe)
    print(f"trace: {len(TRACED)} signals traced at every core_clk edge, runs {' '.join(arguments.runs)}", flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        gold_binary, gate_binary = pool.map(lambda item: build(*item, probe, out),
                                            [("eco_abc", gold_copy), (gate_name, gate_copy)])

    failures = []
    for plusargs in arguments.runs:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            gold_future = pool.submit(run, gold_binary, "eco_abc", plusargs, period_ns, out)
            gate_future = pool.submit(run, gate_binary, gate_name, plusargs, period_ns, out)
            gold_trace, gold_passed, gold_seconds = gold_future.result()
            gate_trace, gate_passed, gate_seconds = gate_future.result()
        print(f"trace: {plusargs}: bench on eco_abc {'passes' if gold_passed else 'FAILS'} in {gold_seconds:.0f} s, "
              f"on {gate_name} {'passes' if gate_passed else 'FAILS'} in {gate_seconds:.0f} s", flush=True)
        difference = compare(gold_trace, gate_trace)
        changes = sum(1 for _ in open(gold_trace))
        if changes < len(TRACED):
            print(f"trace: {plusargs}: the trace holds {changes} lines, fewer than the first cycle alone")
            failures.append(plusargs)
        elif difference:
            line, gold_line, gate_line = difference
            print(f"trace: {plusargs}: traces part at change {line}: eco_abc '{gold_line}', {gate_name} '{gate_line}'")
            failures.append(plusargs)
        else:
            print(f"trace: {plusargs}: traces equal, {changes} changes")
        if not gold_passed or not gate_passed:
            failures.append(plusargs)

    if failures:
        print(f"trace: FAIL, {' '.join(sorted(set(failures)))}")
        return 1
    print(f"trace: PASS, every traced signal of {gate_name} equals eco_abc's at every core_clk edge")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"trace: FAIL, {error}")
        sys.exit(1)
