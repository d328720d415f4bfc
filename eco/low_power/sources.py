# Sources of the low_power checks

import json
import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECKS = ROOT / "build" / "low_power_checks"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"

ECO_PATCHES = ["eco/eco_a.patch", "eco/eco_b.patch", "eco/eco_c.patch"]
LOW_POWER_PATCH = "eco/low_power.patch"
PLANTED_PATCH = "eco/low_power/planted_wrong_enable.patch"


class CheckError(Exception):
    pass


# Copy rtl/ and tb/ and apply the patches in turn, as eco/make_copy.sh does
def make_copy(folder, name, patches):
    copy = folder / name
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for part in ["rtl", "tb"]:
        shutil.copytree(ROOT / part, copy / part)
    shutil.copy(ROOT / "design.json", copy / "design.json")
    for patch in patches:
        path = ROOT / patch
        if not path.is_file():
            raise CheckError(f"missing patch {patch}")
        with open(path) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--quiet"],
                                    cwd=copy, stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{patch} does not apply to {copy}: {result.stdout}{result.stderr}")
    return copy


# Copy eco_abc, and low_power with an optional fault patch on top
def copies(folder, fault):
    gold = make_copy(folder, "eco_abc", ECO_PATCHES)
    gate_patches = ECO_PATCHES + [LOW_POWER_PATCH] + ([fault] if fault else [])
    gate = make_copy(folder, "low_power_planted" if fault else "low_power", gate_patches)
    return gold, gate


def rtl_files(copy):
    with open(copy / "design.json") as handle:
        return [copy / name for name in json.load(handle)["files"]]


def bench_files(copy):
    with open(copy / "design.json") as handle:
        design = json.load(handle)
    bench = dict(design["bench"], period_ns=design["clocks"][0]["period_ns"])
    return [copy / name for name in bench["files"]], bench


# List the modules of the RTL files that the patch changes, one module to a file
def touched_modules():
    modules = []
    for line in (ROOT / LOW_POWER_PATCH).read_text().splitlines():
        if line.startswith("+++ b/rtl/") and line.split()[1].endswith(".sv"):
            modules.append(pathlib.Path(line.split()[1]).stem)
    if not modules:
        raise CheckError(f"{LOW_POWER_PATCH} changes no RTL file")
    return modules


# Find the kit's behavioural models of the macros in design.json
# Yosys cannot read the two-port core model, which keeps times in real variables. No unit that the patch changes
# holds a two-port macro, so the proof reads the single-port models alone, and a unit with a two-port macro would
# fail to elaborate.
def sram_models(two_port=False):
    with open(ROOT / "design.json") as handle:
        macros = [macro for macro in json.load(handle)["macros"] if two_port or macro.startswith("RM_IHPSG13_1P_")]
    models = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    if two_port:
        models.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    models += [SRAM_MODELS / f"{macro}.v" for macro in macros]
    return existing(models)


# Find the kit's cell models, for the clock gate cells in the RTL
def cell_models():
    return existing([CELL_MODELS / "sg13g2_udp.v", CELL_MODELS / "sg13g2_stdcell.v"])


def existing(paths):
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError(f"missing models: {' '.join(missing)}")
    return paths
