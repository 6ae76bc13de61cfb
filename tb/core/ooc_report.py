import argparse
import json
import re
import sys

PRIMITIVES = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")
COMBINATIONAL = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4")

# lane units against the requirements' estimates per lane (LUTs, RAMs, multipliers)
GROUPS = [
    ("Ranging correlator with CORDIC", ["range_corr"], (2400, 5, 4)),
    ("Window buffer and FFT", ["window_buf", "fft2048"], (4600, 20, 12)),
    ("Pilot estimators and loop update", ["pilot_est", "loop_update"], (2800, 3, 6)),
    ("Subcarrier rotator", ["rotator"], (1100, 1, 4)),
    ("Burst map and ranging state", ["burst_map", "range_state"], (600, 4, 0)),
    ("Symbol timing", ["sym_timing"], None),
    ("Result merge", ["result_merge"], None),
]


def base_name(name):
    # $paramod\loop_update\LANE=... and $paramod$hash\sram_2p both give the module name
    name = name.split("\\")[1] if name.startswith("$paramod") else name
    return name


def parse_stat(path):
    # per module: local primitive counts and submodule instance counts
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            current = header.group(1)
            modules[current] = {"cells": {}, "subs": {}}
            in_submodules = False
            continue
        if current is None:
            continue
        if "Count including submodules" in line or line.startswith("design hierarchy"):
            current = None
            continue
        match = re.match(r"^\s+(\d+)\s+submodules$", line)
        if match:
            in_submodules = True
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if not match:
            continue
        count, kind = int(match.group(1)), match.group(2)
        if in_submodules:
            modules[current]["subs"][kind] = modules[current]["subs"].get(kind, 0) + count
        elif kind in PRIMITIVES:
            modules[current]["cells"][kind] = count
    return modules


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    found = dict(modules[name]["cells"])
    for sub, count in modules[name]["subs"].items():
        # submodules are listed by their short or parameterized name
        key = sub if sub in modules else next((m for m in modules if base_name(m) == sub), None)
        if key is None:
            raise KeyError("submodule %s of %s has no statistics" % (sub, name))
        for kind, value in totals(modules, key, cache).items():
            found[kind] = found.get(kind, 0) + count * value
    cache[name] = found
    return found


def lut_count(cells):
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)


def phase_registers(netlist_path, top):
    # flip-flops whose clock enable is the divider's phase, with the source of their data
    netlist = json.load(open(netlist_path))["modules"][top]
    names = {}
    for name, net in netlist["netnames"].items():
        if "TRELLIS" in name or "LUT4" in name or "$" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append("%s[%d]" % (name, index) if len(net["bits"]) > 1 else name)
    phase_bits = set(netlist["netnames"]["u_div.phase"]["bits"])
    ports = {}
    for name, port in netlist["ports"].items():
        for index, bit in enumerate(port["bits"]):
            ports[bit] = "%s[%d]" % (name, index)
    found = []
    for cell in netlist["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        if cell["connections"].get("CE", [None])[0] not in phase_bits:
            continue
        data = cell["connections"]["DI"][0]
        output = cell["connections"]["Q"][0]
        label = max(names.get(output, [""]), key=len) or cell["attributes"].get("src", "?").split("|")[0]
        found.append((label, ports.get(data, "logic")))
    return sorted(found)


def ram_loops(netlist_path, top):
    # block RAM input pins reached from the same RAM's read data through logic alone
    cells = json.load(open(netlist_path))["modules"][top]["cells"]
    sinks = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    sinks.setdefault(bit, []).append((name, port))
    found = []
    for ram, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        stack = [bit for port, bits in cell["connections"].items() if port.startswith("DO")
                 for bit in bits if isinstance(bit, int)]
        seen = set(stack)
        pins = set()
        while stack:
            for name, port in sinks.get(stack.pop(), []):
                if name == ram:
                    pins.add(port)
                if cells[name]["type"] not in COMBINATIONAL:
                    continue
                for out, bits in cells[name]["connections"].items():
                    if cells[name]["port_directions"][out] != "output":
                        continue
                    for bit in bits:
                        if isinstance(bit, int) and bit not in seen:
                            seen.add(bit)
                            stack.append(bit)
        if pins:
            found.append((ram, sorted(pins)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--freq", type=float, default=68.0)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failed = 0
    modules = parse_stat(args.stat)
    cache = {}
    by_name = {base_name(name): name for name in modules}
    print("%-34s %7s %7s %5s %5s   estimate LUT/EBR/MULT" % ("Unit", "LUT", "FF", "EBR", "MULT"))
    for title, units, estimate in GROUPS:
        cells = {}
        for unit in units:
            for kind, value in totals(modules, by_name[unit], cache).items():
                cells[kind] = cells.get(kind, 0) + value
        text = "%d / %d / %d" % estimate if estimate else "none"
        print("%-34s %7d %7d %5d %5d   %s" % (title, lut_count(cells), cells.get("TRELLIS_FF", 0),
                                            cells.get("DP16KD", 0), cells.get("MULT18X18D", 0), text))
    lane = totals(modules, by_name["lane_ooc"], cache)
    print("%-34s %7d %7d %5d %5d   %s" % ("Lane, hierarchical synthesis", lut_count(lane), lane.get("TRELLIS_FF", 0),
                                        lane.get("DP16KD", 0), lane.get("MULT18X18D", 0), "11500 / 33 / 26"))

    for path in args.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            print("%s: no report (%s)" % (path, error))
            failed += 1
            continue
        used = report["utilization"]
        clocks = report.get("fmax") or {}
        if not clocks:
            print("%s: no clock in the report" % path)
            failed += 1
        for clock, figures in clocks.items():
            ok = figures["achieved"] >= args.freq
            failed += 0 if ok else 1
            print("%s: %s achieved %.1f MHz against %.1f, COMB %d, FF %d, EBR %d, MULT18 %d%s"
                  % (path, clock, figures["achieved"], args.freq, used["TRELLIS_COMB"]["used"],
                     used["TRELLIS_FF"]["used"], used["DP16KD"]["used"], used["MULT18X18D"]["used"],
                     "" if ok else "  MISSED"))

    # A block RAM whose read data reaches its own address or data in one clock
    # puts the RAM's 4 ns output delay on a path with two long routes.
    loops = ram_loops(args.netlist, "lane_ooc")
    failed += 1 if loops else 0
    print("%d block RAMs with a one-clock path from read data to their own inputs" % len(loops))
    for ram, pins in loops:
        print("  %s: %s  FAILED" % (ram, " ".join(pins)))

    registers = phase_registers(args.netlist, "lane_ooc")
    direct = sum(1 for _, source in registers if source != "logic")
    print("%d registers enabled by the divider phase, %d of them loaded straight from a port" % (len(registers), direct))
    for label, source in registers:
        print("  %s <= %s" % (label, source))
    print("%d passed, %d failed" % (len(args.reports) + 1 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
