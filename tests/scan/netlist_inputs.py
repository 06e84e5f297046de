#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
DESIGNS = {"lane": "wba_lane", "top": "wba_top"}
MEMORIES = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class InputError(Exception):
    pass


def run(command, log, env=None, timeout=1800):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=None if env is None else {**os.environ, **env})
    except FileNotFoundError:
        raise InputError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise InputError(f"{Path(command[0]).name} ran out of time after {timeout} s, see {log}")
    if result.returncode != 0:
        raise InputError(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}")


def cell_libraries():
    names = []
    for vt in ("LVT", "RVT", "SLVT"):
        names += [f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"]
    return existing([LIB_DIR / name for name in names])


def memory_libraries():
    return existing([LIB_DIR / f"{memory}.lib" for memory in MEMORIES])


def memory_models():
    return existing([ROOT / "tb/models" / f"{memory}.sv" for memory in MEMORIES])


def existing(paths):
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise InputError("missing: " + ", ".join(missing))
    return paths


def level_paths(level, work_home, stage):
    design = DESIGNS[level]
    results = work_home / "results/asap7" / design / "base"
    reports = work_home / "reports/asap7" / design / "base"
    paths = {"odb": results / f"{stage}.odb", "sdc": results / f"{stage}.sdc",
             "chains": reports / "scan_chains.txt"}
    if stage == "6_final":
        paths["netlist"] = results / "6_final.v"
    return paths


# the stage's database, SDC and chain report are copied, so that a flow run
# in progress cannot change them under the simulation
def prepare_level(level, work_home, stage, out):
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)
    sources = level_paths(level, work_home, stage)
    existing(list(sources.values()))
    copies = {}
    for key, source in sources.items():
        copies[key] = folder / source.name
        shutil.copy2(source, copies[key])
    if "netlist" not in copies:
        copies["netlist"] = folder / f"{stage}.v"
        run(["openroad", "-exit", "-no_splash", "-no_init", str(ROOT / "tests/scan/write_netlist.tcl")],
            folder / "write_netlist.log",
            {"NETLIST_DB": str(copies["odb"]), "NETLIST_OUT": str(copies["netlist"])})
    if not copies["netlist"].is_file() or copies["netlist"].stat().st_size == 0:
        raise InputError(f"no netlist written for the {level}")
    return copies


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cell = None
    gating = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                if cell:
                    yield cell, gating
                cell, gating = match.group(1), None
                continue
            match = re.match(r'\s*clock_gating_integrated_cell\s*:\s*"?(\w+)', line)
            if match:
                gating = match.group(1)
    if cell:
        yield cell, gating


# yosys models every cell with a function. The clock gates are statetables,
# which it skips, and they get the hand-written latch instead.
def cell_models(out):
    out.mkdir(parents=True, exist_ok=True)
    libraries = cell_libraries()
    derived = out / "liberty_cells.v"
    script = out / "liberty_cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libraries)
                      + f"opt_clean -purge\nwrite_verilog -noattr {derived}\n")
    run(["yosys", "-q", "-s", str(script)], out / "liberty_cells.log")
    modeled = defined_modules(derived)

    wrappers = []
    unmodeled = []
    for library in libraries:
        for cell, gating in liberty_cells(library):
            if cell in modeled:
                continue
            if gating == "latch_posedge_precontrol":
                wrappers.append(cell)
            else:
                unmodeled.append(cell)

    gates = out / "icg_cells.v"
    with open(gates, "w") as handle:
        handle.write("// generated by tests/scan/netlist_inputs.py from the ASAP7 Liberty\n")
        for cell in sorted(set(wrappers)):
            handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  asap7_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n")
    return [derived, gates, ROOT / "tests/scan/asap7_icg.v"], sorted(set(unmodeled))


def defined_modules(path):
    text = Path(path).read_text()
    return {name.lstrip("\\") for name in re.findall(r"^\s*module\s+(\\?\S+?)\s*[(#;]", text, re.M)}


def used_cells(path):
    cells = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^ ([A-Za-z_][\w$]*) +(\\\S+|[A-Za-z_][\w$]*) *\(", line)
            if match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def check_models(netlists, models, unmodeled):
    defined = set()
    for path in list(netlists) + list(models):
        defined |= defined_modules(path)
    used = set()
    for path in netlists:
        used |= used_cells(path)
    missing = sorted(used - defined)
    if missing:
        known = [cell for cell in missing if cell in unmodeled]
        raise InputError("no model for " + ", ".join(missing)
                         + (f" (Liberty cannot model {', '.join(known)})" if known else ""))
    return used


def prepare(stage, out, lane_work, top_work, levels=("lane", "top")):
    homes = {"lane": lane_work, "top": top_work}
    inputs = {level: prepare_level(level, homes[level], stage, out) for level in levels}
    models, unmodeled = cell_models(out / "models")
    models += memory_models()
    netlists = [inputs[level]["netlist"] for level in levels]
    used = check_models(netlists, models, unmodeled)
    return inputs, models, used


def main():
    parser = argparse.ArgumentParser(description="netlists and cell models for gate-level simulation")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lane-work", type=Path, default=ROOT / "build/lane")
    parser.add_argument("--top-work", type=Path, default=ROOT / "build/top")
    args = parser.parse_args()
    try:
        inputs, models, used = prepare(args.stage, args.out, args.lane_work, args.top_work)
    except InputError as error:
        print(f"netlist inputs: {error}")
        return 1
    files = [inputs["lane"]["netlist"], inputs["top"]["netlist"]] + models
    (args.out / "netlist_files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"netlist inputs: {len(used)} cell types, files in {args.out / 'netlist_files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
