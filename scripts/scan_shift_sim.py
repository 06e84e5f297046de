#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests/scan"))
import netlist_inputs as inputs  # noqa: E402

# chain numbering on the top's scan ports: the top's own chains on bits 8:0,
# lane N's chain C on bit 9 + 4N + C
LANES = 8
TOP_CHAINS = 9
LANE_CHAINS = 4
MARGIN = 256


def lane_bit(lane, chain):
    return TOP_CHAINS + LANE_CHAINS * lane + chain


# the stitch script's own account of each chain: clock, flops in order and
# whether an inverter ends it
def read_chain_report(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r"chain (\d+) clock (\S+) flops (\d+) end_inverter ([01])$", line)
        if match:
            bit, clock, count, inverter = match.groups()
            current = {"clock": clock, "length": int(count), "inverter": int(inverter), "flops": []}
            chains[int(bit)] = current
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise inputs.InputError(f"{path}:{number}: unparsed line: {line}")
    for bit, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise inputs.InputError(f"{path}: chain {bit} lists {len(chain['flops'])} flops, "
                                    f"its header says {chain['length']}")
    if not chains:
        raise inputs.InputError(f"{path}: no chains")
    return chains


# scan flops of the database by clock domain, as the timer finds them from
# the stage's SDC, without looking at any scan connection
def count_scan_flops(level, files, folder):
    log = folder / "count_scan_flops.log"
    libraries = inputs.cell_libraries() + inputs.memory_libraries()
    inputs.run(["openroad", "-exit", "-no_splash", "-no_init", str(ROOT / "tests/scan/count_scan_flops.tcl")],
               log, {"SCAN_LIBERTY": " ".join(map(str, libraries)),
                     "SCAN_DB": str(files["odb"]), "SCAN_SDC": str(files["sdc"])})
    counts = {"total": None, "clocks": {}, "inverters": set()}
    for line in log.read_text().splitlines():
        match = re.match(r"total (\d+)$", line)
        if match:
            counts["total"] = int(match.group(1))
        match = re.match(r"clock (\S+) (\d+)$", line)
        if match:
            counts["clocks"][match.group(1)] = int(match.group(2))
        match = re.match(r"end_inverter (\d+)$", line)
        if match:
            counts["inverters"].add(int(match.group(1)))
    if counts["total"] is None or not counts["clocks"]:
        raise inputs.InputError(f"the {level}'s flop count is incomplete, see {log}")
    return counts


def cross_check(level, chains, counts, quiet=False):
    problems = []
    names = [name for chain in chains.values() for name in chain["flops"]]
    if len(set(names)) != len(names):
        problems.append(f"{level}: {len(names) - len(set(names))} flops listed in two chains")
    if len(names) != counts["total"]:
        problems.append(f"{level}: chains hold {len(names)} flops, the database has {counts['total']} scan flops")
    for clock in sorted({chain["clock"] for chain in chains.values()} | set(counts["clocks"])):
        listed = sum(chain["length"] for chain in chains.values() if chain["clock"] == clock)
        counted = counts["clocks"].get(clock, 0)
        if listed == counted == 0:
            continue
        if not quiet:
            print(f"{level} {clock}: {counted} scan flops in the database, {listed} in the chain report")
        if listed != counted:
            problems.append(f"{level} {clock}: report {listed}, database {counted}")
    reported = {bit for bit, chain in chains.items() if chain["inverter"]}
    if reported != counts["inverters"]:
        problems.append(f"{level}: end inverters on chains {sorted(reported)} in the report, "
                        f"{sorted(counts['inverters'])} in the database")
    return problems


def expected_chains(levels, reports):
    expected = {}
    for level in levels:
        for chain_index, chain in reports[level].items():
            polarity = (chain["length"] + chain["inverter"]) % 2
            if level == "lane" and "top" in levels:
                for lane in range(LANES):
                    name = f"u_lane{lane} chain {chain_index}"
                    expected[lane_bit(lane, chain_index)] = dict(chain, polarity=polarity, name=name)
            else:
                name = f"{level} chain {chain_index}"
                expected[chain_index] = dict(chain, polarity=polarity, name=name)
    return expected


# swapping the scan inputs of two neighbours leaves the first on a loop of its
# own, so the chain loses one flop and its polarity turns
def break_chain(netlist, copy, flops):
    first, second = flops
    text = netlist.read_text()
    pins = {}
    for name in (first, second):
        match = re.search(r"^ \S+ \\?" + re.escape(name) + r" +\((.*?)\);", text, re.M | re.S)
        if not match:
            raise inputs.InputError(f"flop {name} not found in {netlist}")
        si = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not si:
            raise inputs.InputError(f"flop {name} has no SI connection")
        pins[name] = (match.start(1) + si.start(1), match.start(1) + si.end(1), si.group(1))
    ordered = sorted(pins.items(), key=lambda item: item[1][0], reverse=True)
    for name, (start, end, _) in ordered:
        other = second if name == first else first
        text = text[:start] + pins[other][2] + text[end:]
    copy.write_text(text)
    print(f"broken copy: SI of {first} ({pins[first][2]}) and {second} ({pins[second][2]}) swapped")


def build(out, sources, lane_only, threads):
    objects = out / "obj"
    if objects.exists():
        shutil.rmtree(objects)

    # the DFG pass alone takes minutes on the flat netlist and buys nothing
    # for a two-thousand-cycle run, so it is off and the C++ is built at -O0
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-fno-dfg", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
               "--top-module", "tb_scan", "-Mdir", str(objects), "-o", "tb_scan"]
    if lane_only:
        command.append("-DSCAN_LANE")
    else:
        command += ["--hierarchical", str(ROOT / "tests/scan/lane_block.vlt")]
    command += [str(ROOT / "tests/scan/tb_scan.sv")] + [str(path) for path in sources]
    inputs.run(command, out / "verilate.log")

    # make is called here rather than through --build, because a parallel
    # build runs the lane block's two-target rule twice at once and the two
    # runs overwrite each other's files
    makefile = "Vtb_scan.mk" if lane_only else "Vtb_scan_hier.mk"
    target = [] if lane_only else ["hier_build"]
    inputs.run(["make", "-C", str(objects), "-f", makefile, "-j", str(threads), *target,
                "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OPT_SLOW=-O0"], out / "build.log")
    return objects / "tb_scan"


def simulate(binary, out, cycles, seed, chains):
    log = out / "sim.log"
    inputs.run([str(binary), f"+cycles={cycles}", f"+seed={seed}",
                "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log)
    driven = []
    seen = []
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"cycle (\d+) in ([01xz]+) out ([01xz]+)$", line)
        if match:
            if int(match.group(1)) != len(driven) or len(match.group(2)) != chains:
                raise inputs.InputError(f"{log}: unexpected line: {line}")
            driven.append(match.group(2)[::-1])
            seen.append(match.group(3)[::-1])
        elif line == "tb_scan done":
            done = True
    if not done or len(driven) != cycles:
        raise inputs.InputError(f"{log}: the simulation stopped after {len(driven)} of {cycles} cycles")
    return driven, seen


def shifted(driven, seen, bit, lag, polarity):
    flip = str.maketrans("01", "10")
    sent = "".join(cycle[bit] for cycle in driven)
    received = "".join(cycle[bit] for cycle in seen)
    if polarity:
        sent = sent.translate(flip)
    return received[lag:] == sent[:len(sent) - lag]


def measure(driven, seen, bit):
    for lag in range(len(driven) - MARGIN // 2):
        for polarity in (0, 1):
            if shifted(driven, seen, bit, lag, polarity):
                return lag, polarity
    return None


def polarity_name(polarity):
    return "inverted" if polarity else "direct"


def run_check(args, out, break_level=None):
    levels = ("lane",) if args.lane_only else ("lane", "top")
    prepared, models, used = inputs.prepare(args.stage, out / "inputs", args.lane_work, args.top_work, levels)
    print(f"stage {args.stage}: {len(used)} cell types, every one modeled")

    reports = {}
    counts = {}
    problems = []
    for level in levels:
        reports[level] = read_chain_report(prepared[level]["chains"])
        counts[level] = count_scan_flops(level, prepared[level], out / "inputs" / level)
        problems += cross_check(level, reports[level], counts[level])

    # a report that leaves one flop out must not agree with the database
    if break_level:
        chain = reports[break_level][0]
        short = dict(reports[break_level])
        short[0] = dict(chain, length=chain["length"] - 1, flops=chain["flops"][:-1])
        found = cross_check(break_level, short, counts[break_level], quiet=True)
        print(f"report with one flop left out: {'; '.join(found) or 'not detected'}")
        if not found:
            problems.append("a report with one flop left out was not detected")

    expected = expected_chains(levels, reports)
    chains = 4 if args.lane_only else TOP_CHAINS + LANES * LANE_CHAINS
    if sorted(expected) != list(range(chains)):
        problems.append(f"chain reports cover bits {sorted(expected)}, the ports have {chains}")

    netlists = {level: prepared[level]["netlist"] for level in levels}
    broken = None
    if break_level:
        chain_index = 3 if break_level == "top" else 2
        flops = reports[break_level][chain_index]["flops"][9:11]
        copy = out / f"{break_level}_broken.v"
        break_chain(netlists[break_level], copy, flops)
        netlists[break_level] = copy
        if break_level == "top" or args.lane_only:
            broken = {chain_index}
        else:
            broken = {lane_bit(lane, chain_index) for lane in range(LANES)}

    longest = max(chain["length"] for chain in expected.values())
    cycles = longest + MARGIN
    binary = build(out, list(netlists.values()) + models, args.lane_only, args.threads)
    driven, seen = simulate(binary, out, cycles, args.seed, chains)

    failed = set()
    for bit in range(chains):
        chain = expected.get(bit)
        if chain is None:
            failed.add(bit)
            print(f"chain {bit:2d}: no expected length FAIL")
            continue
        good = shifted(driven, seen, bit, chain["length"], chain["polarity"])
        found = measure(driven, seen, bit)
        found_text = f"{found[0]} {polarity_name(found[1])}" if found else "no match"
        verdict = "PASS" if good else "FAIL"
        if not good:
            failed.add(bit)
        print(f"chain {bit:2d} ({chain['name']}, {chain['clock']}): length {chain['length']} "
              f"{polarity_name(chain['polarity'])}, seen {found_text}, "
              f"{cycles - chain['length']} bits compared {verdict}")
    for problem in problems:
        print(f"chain source: {problem}")
    passed = not failed and not problems
    print("SCAN PASS" if passed else "SCAN FAIL")
    return passed, failed, broken, problems


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the flat netlist")
    parser.add_argument("--stage", default="6_final", help="flow stage: 3_place, 4_cts, 5_route or 6_final")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan_sim")
    parser.add_argument("--lane-work", type=Path, default=ROOT / "build/lane")
    parser.add_argument("--top-work", type=Path, default=ROOT / "build/top")
    parser.add_argument("--lane-only", action="store_true", help="the lane's four chains alone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true",
                        help="break one chain in a copy of the netlist and expect exactly it to fail")
    args = parser.parse_args()

    out = args.out / args.stage / ("selftest" if args.selftest else "run")
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not args.selftest:
            passed = run_check(args, out)[0]
            return 0 if passed else 1
        level = "lane" if args.lane_only else "top"
        passed, failed, broken, problems = run_check(args, out, level)
    except inputs.InputError as error:
        print(f"scan: {error}")
        print("SCAN FAIL")
        return 1

    if not passed and failed == broken and not problems:
        print(f"SCAN SELFTEST PASS: the broken chain failed (bits {sorted(broken)}), every other chain passed")
        return 0
    print(f"SCAN SELFTEST FAIL: expected failures on bits {sorted(broken)}, got {sorted(failed)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
