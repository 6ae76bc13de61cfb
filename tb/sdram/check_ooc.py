#!/usr/bin/env python3

import json
import re
import sys
from pathlib import Path

CLOCKS = {"sdram_clk": 171.0, "word_clk": 137.0, "core_clk": 68.0}
PIN_REGISTERS = 112
LUT_ESTIMATE = 3400
EBR_ESTIMATE = 8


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
        achieved = found[0].get("achieved")
        if not isinstance(achieved, (int, float)):
            results.append((False, "%s: unparsed clock figure %r" % (clock, found[0])))
            continue
        results.append((achieved >= target, "%s: %.1f MHz, target %.1f MHz" % (clock, achieved, target)))

    packed = len(re.findall(r"IOLOGIC component \S+ connected to PIO", log))
    results.append((packed >= PIN_REGISTERS, "pin registers in I/O cells: %d of %d" % (packed, PIN_REGISTERS)))

    # Sizes are the specification's estimates, so they are shown and never fail
    utilisation = report.get("utilization", {})
    comb = utilisation.get("TRELLIS_COMB", {}).get("used")
    ebr = utilisation.get("DP16KD", {}).get("used")
    if not isinstance(comb, int) or not isinstance(ebr, int):
        results.append((False, "utilisation missing from the report"))
    else:
        results.append((None, "LUTs (TRELLIS_COMB, wrapper included): %d, estimate %d (%.1f%%)"
                        % (comb, LUT_ESTIMATE, 100.0 * comb / LUT_ESTIMATE)))
        results.append((None, "EBR: %d, estimate %d (%.1f%%)" % (ebr, EBR_ESTIMATE, 100.0 * ebr / EBR_ESTIMATE)))

    for good, text in results:
        print("%s %s" % ({True: "PASS", False: "FAIL", None: "SIZE"}[good], text))
    passed = sum(1 for good, _ in results if good is True)
    failed = sum(1 for good, _ in results if good is False)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
