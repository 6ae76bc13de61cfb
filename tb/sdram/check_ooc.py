#!/usr/bin/env python3

import json
import re
import sys
from pathlib import Path

CLOCKS = {"sdram_clk": 171.0, "word_clk": 137.0, "core_clk": 68.0}
PIN_REGISTERS = 112
LUT_BUDGET = 3400
EBR_BUDGET = 8


def main():
    folder = Path(sys.argv[1])
    results = []

    try:
        report = json.loads((folder / "report.json").read_text())
        log = (folder / "pnr.log").read_text()
    except (OSError, ValueError) as error:
        print("cannot read the run: %s" % error)
        print("0 passed, 1 failed")
        return 1

    fmax = report.get("fmax", {})
    for clock, target in CLOCKS.items():
        found = [value for name, value in fmax.items() if clock in name]
        if not found:
            results.append((False, "%s: no figure in the report" % clock))
            continue
        achieved = found[0]["achieved"]
        results.append((achieved >= target, "%s: %.1f MHz, target %.1f MHz" % (clock, achieved, target)))

    packed = len(re.findall(r"IOLOGIC component \S+ connected to PIO", log))
    results.append((packed >= PIN_REGISTERS, "pin registers in I/O cells: %d of %d" % (packed, PIN_REGISTERS)))

    utilisation = report.get("utilization", {})
    comb = utilisation.get("TRELLIS_COMB", {}).get("used")
    ebr = utilisation.get("DP16KD", {}).get("used")
    if comb is None or ebr is None:
        results.append((False, "utilisation missing from the report"))
    else:
        results.append((comb <= LUT_BUDGET, "LUTs (TRELLIS_COMB, wrapper included): %d, budget %d" % (comb, LUT_BUDGET)))
        results.append((ebr <= EBR_BUDGET, "EBR: %d, budget %d" % (ebr, EBR_BUDGET)))

    for good, text in results:
        print("%s %s" % ("PASS" if good else "FAIL", text))
    failed = sum(1 for good, _ in results if not good)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
