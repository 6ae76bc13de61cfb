#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

WRAPPERS = ["rtl/wrap/sram_2p.v", "rtl/wrap/rom_1p.v"]

UNITS = {
    "pilot_est": ["rtl/core/pilot_est.v"] + WRAPPERS,
    "loop_update": ["rtl/core/loop_update.v", "rtl/core/loop_norm.v"],
    "burst_map": ["rtl/core/burst_map.v"] + WRAPPERS,
    "range_state": ["rtl/core/range_state.v"] + WRAPPERS,
    "rotator": ["rtl/core/rotator.v"] + WRAPPERS,
}

GROUPS = {
    "pilot estimators and loop update": ["pilot_est", "loop_update"],
    "burst map and ranging state": ["burst_map", "range_state"],
    "subcarrier rotator": ["rotator"],
}

# LUTs are packed TRELLIS_COMB cells, which count every LUT4, both halves of a
# carry cell and the LUTs of LUT RAM.
CELLS = {"lut": "TRELLIS_COMB", "ff": "TRELLIS_FF", "ebr": "DP16KD", "mult": "MULT18X18D"}
# the drift change may grow a group by a tenth at most
GROWTH = 1.10


def measure(unit, out_dir):
    netlist = os.path.join(out_dir, unit + ".json")
    report = os.path.join(out_dir, unit + "_report.json")
    for path in (netlist, report):
        if os.path.exists(path):
            os.remove(path)
    subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, unit + "_synth.log"), "-p",
                    "read_verilog %s; synth_ecp5 -nowidelut -top %s -json %s" % (" ".join(UNITS[unit]), unit, netlist)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist,
                    "--out-of-context", "--pack-only", "--report", report,
                    "--log", os.path.join(out_dir, unit + "_pack.log")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    with open(report) as f:
        utilization = json.load(f)["utilization"]
    return {key: utilization[cell]["used"] if cell in utilization else 0 for key, cell in CELLS.items()}


def group_sizes(units):
    return {name: {key: sum(units[u][key] for u in members) for key in CELLS} for name, members in GROUPS.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--write")
    parser.add_argument("--baseline")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    with ThreadPoolExecutor(len(UNITS)) as pool:
        sizes = dict(zip(UNITS, pool.map(lambda u: measure(u, args.out_dir), UNITS)))

    print("%-12s %6s %6s %4s %5s" % ("unit", "LUT", "FF", "EBR", "MULT"))
    for unit, size in sizes.items():
        print("%-12s %6d %6d %4d %5d" % (unit, size["lut"], size["ff"], size["ebr"], size["mult"]))

    groups = group_sizes(sizes)
    if args.write:
        with open(args.write, "w") as f:
            json.dump({"units": sizes, "groups": groups}, f, indent=1, sort_keys=True)
            f.write("\n")

    if not args.baseline:
        return 0

    with open(args.baseline) as f:
        base = json.load(f)["groups"]
    failed = 0
    print()
    print("%-34s %-5s %6s %6s %6s  %s" % ("group", "cell", "before", "after", "limit", "result"))
    for name in GROUPS:
        for key in CELLS:
            before, after = base[name][key], groups[name][key]
            limit = int(before * GROWTH) if key in ("lut", "ff") else before
            ok = after <= limit
            failed += not ok
            print("%-34s %-5s %6d %6d %6d  %s" % (name, key.upper(), before, after, limit, "ok" if ok else "OVER"))
    checks = len(GROUPS) * len(CELLS)
    print("%d passed, %d failed" % (checks - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
