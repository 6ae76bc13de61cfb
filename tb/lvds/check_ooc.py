#!/usr/bin/env python3

import json
import re
import sys
from pathlib import Path

# A third above the clocks' use: word_clk 102.4 MHz, sdram_clk 128 MHz.
CLOCKS = {"word_clk": 136.0, "sdram_clk": 171.0}
LEVELS = re.compile(r"^Info:\s+logic\s")
SOURCE = re.compile(r"^Info:\s+clk-to-q\s+\S+\s+\S+\s+Source\s+(\S+)")
PATH_HEAD = re.compile(r"^Info: Critical path report for clock '(\S+)' \(posedge -> posedge\)")


def worst_paths(log):
    paths = {}
    clock = None
    for line in log.splitlines():
        head = PATH_HEAD.match(line)
        if head:
            clock = head.group(1)
            paths[clock] = {"levels": 0, "source": ""}
            continue
        if clock is None:
            continue
        source = SOURCE.match(line)
        if source:
            paths[clock]["source"] = source.group(1)
        elif LEVELS.match(line):
            paths[clock]["levels"] += 1
        elif line.startswith("Info:") and " ns logic, " in line:
            clock = None
    return paths


def main():
    results = []
    rows = []
    for folder in map(Path, sys.argv[1:]):
        try:
            report = json.loads((folder / "report.json").read_text())
            log = (folder / "pnr.log").read_text()
        except (OSError, ValueError) as error:
            results.append((False, "%s: cannot read the run: %s" % (folder.name, error)))
            continue
        fmax = report.get("fmax", {})
        paths = worst_paths(log)
        for clock, target in CLOCKS.items():
            found = [value["achieved"] for name, value in fmax.items() if name == clock]
            if not found:
                results.append((False, "%s %s: no figure in the report" % (folder.name, clock)))
                continue
            path = paths.get(clock, {"levels": -1, "source": "?"})
            rows.append((folder.name, clock, found[0], target, path["levels"], path["source"]))
            results.append((found[0] >= target, "%s %s: %.1f MHz, target %.1f MHz" %
                            (folder.name, clock, found[0], target)))

    print("%-8s %-10s %8s %8s %7s  %s" % ("run", "clock", "MHz", "target", "levels", "worst path from"))
    for run, clock, achieved, target, levels, source in rows:
        print("%-8s %-10s %8.1f %8.1f %7d  %s" % (run, clock, achieved, target, levels, source[:70]))
    for good, text in results:
        print("%s %s" % ("PASS" if good else "FAIL", text))
    failed = sum(1 for good, _ in results if not good)
    if not results:
        failed = 1
        print("FAIL no run given")
    print("%d passed, %d failed" % (len(results) - failed if results else 0, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
