import json
import os
import re
import sys

# Clocks that must appear in every full-design report, by routed net name.
REQUIRED = [
    ("word_clk", r"word_clk"),
    ("sdram_clk", r"sdram_clk"),
    ("core_clk", r"core_clk"),
    ("usb_clk", r"usb_clk"),
]

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")


def check_run(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    errors = []
    if not os.path.exists(report_path) or not os.path.exists(log_path):
        return ["%s: report.json or nextpnr.log missing" % folder], []

    report = json.load(open(report_path))
    fmax = report.get("fmax")
    if not fmax:
        return ["%s: report has no fmax section" % folder], []

    # the last fmax block of the log is the post-route one
    log = open(log_path).read()
    final = {}
    for match in FMAX_LINE.finditer(log):
        final[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not final:
        errors.append("%s: no 'Max frequency' line in the log" % folder)
    if "Program finished normally" not in log:
        errors.append("%s: nextpnr did not finish normally" % folder)
    holds = [int(match.group(1)) for match in HOLD_LINE.finditer(log)]
    if holds and holds[-1] > 0:
        errors.append("%s: %d hold violations" % (folder, holds[-1]))

    rows = []
    for clock, entry in sorted(fmax.items()):
        achieved, constraint = entry["achieved"], entry["constraint"]
        status = "PASS" if achieved >= constraint else "FAIL"
        if status == "FAIL":
            errors.append("%s: %s at %.1f MHz, needs %.1f" % (folder, clock, achieved, constraint))
        rows.append((clock, achieved, constraint, status))
    for name, pattern in REQUIRED:
        if not any(re.search(pattern, clock) for clock in fmax):
            errors.append("%s: clock %s missing from the report" % (folder, name))
    return errors, rows


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: check_timing.py PNR_FOLDER...")
    all_errors = []
    for folder in sys.argv[1:]:
        errors, rows = check_run(folder)
        print(folder)
        for clock, achieved, constraint, status in rows:
            print("  %-40s %8.2f MHz  target %7.2f  %s" % (clock, achieved, constraint, status))
        for error in errors:
            print("  ERROR: " + error)
        all_errors += errors
    print("%d runs checked, %d errors" % (len(sys.argv) - 1, len(all_errors)))
    sys.exit(1 if all_errors else 0)


if __name__ == "__main__":
    main()
