import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import endpoint_report  # noqa: E402

# Clocks that must appear in every full-design report, by routed net name,
# with the specification's frequency in MHz.
REQUIRED = [
    ("word_clk", r"word_clk", 102.4),
    ("sdram_clk", r"sdram_clk", 128.0),
    ("core_clk", r"core_clk", 51.2),
    ("usb_clk", r"usb_clk", 60.0),
    ("clk_ref", r"clk_ref", 25.6),
]

ANY_FMAX_LINE = re.compile(r"Max frequency for clock.*")
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
# nextpnr prints a hold section only when it finds a violation, so the hold
# figures come from the routed SDF as well (endpoint_report.hold_analysis).
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations|Hold/min time violation for")
ROUTED_LINE = re.compile(r"Info: Routing complete|Router2 time|Info: Routing\.\.|Running router2")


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
    for line in log.splitlines():
        found = ANY_FMAX_LINE.search(line)
        if not found:
            continue
        match = FMAX_LINE.search(line)
        if not match:
            errors.append("%s: unconstrained clock or unparsed line: %s" % (folder, found.group(0)))
            continue
        final[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not final:
        errors.append("%s: no 'Max frequency' line in the log" % folder)
    if "Program finished normally" not in log:
        errors.append("%s: nextpnr did not finish normally" % folder)
    if not ROUTED_LINE.search(log) or "Slack histogram" not in log:
        errors.append("%s: no routing or slack section in the log" % folder)
    holds = HOLD_LINE.findall(log)
    if holds:
        errors.append("%s: hold violations reported (%d lines)" % (folder, len(holds)))
    for clock, (achieved, status, constraint) in final.items():
        if status != "PASS":
            errors.append("%s: log reports %s %s at %.2f MHz" % (folder, clock, status, constraint))

    rows = []
    for clock, entry in sorted(fmax.items()):
        achieved, constraint = entry["achieved"], entry["constraint"]
        status = "PASS" if achieved >= constraint else "FAIL"
        if status == "FAIL":
            errors.append("%s: %s at %.1f MHz, needs %.1f" % (folder, clock, achieved, constraint))
        rows.append((clock, achieved, constraint, status))
    for name, pattern, frequency in REQUIRED:
        matches = [clock for clock in fmax if re.search(pattern, clock)]
        if not matches:
            errors.append("%s: clock %s missing from the report" % (folder, name))
        for clock in matches:
            if abs(fmax[clock]["constraint"] - frequency) > 0.001 * frequency:
                errors.append("%s: %s constrained to %.3f MHz, the specification gives %.1f"
                              % (folder, clock, fmax[clock]["constraint"], frequency))
    if len(fmax) != len(REQUIRED):
        errors.append("%s: %d clocks in the report, %d expected" % (folder, len(fmax), len(REQUIRED)))
    return errors, rows


def check_hold(folder):
    sdf = os.path.join(folder, "gowanda_top.sdf")
    try:
        hold = endpoint_report.analyse_hold(os.path.join(folder, "routed.json"), os.path.join(folder, "report.json"), sdf)
    except (endpoint_report.ReportError, KeyError, ValueError, TypeError, IndexError) as error:
        return ["%s: no hold figures: %s" % (folder, error)], {}

    errors = []
    figures = {}
    for clock, entry in hold["clocks"].items():
        slack = entry.get("worst_slack")
        if not isinstance(slack, (int, float)) or math.isnan(slack) or math.isinf(slack):
            errors.append("%s: hold figure of %s unreadable: %r" % (folder, clock, slack))
            continue
        figures[clock] = entry
        if slack < 0:
            errors.append("%s: %s hold slack %.3f ns at %s (%d endpoints negative)"
                          % (folder, clock, slack, entry["worst_end_pin"], entry["failing_count"]))
        if not entry["pass"]:
            errors.append("%s: %s minimum arrivals differ from nextpnr's (%d differing, %d not found, %d compared)"
                          % (folder, clock, entry["nextpnr_differing"], entry["nextpnr_endpoints_not_found"],
                             entry["nextpnr_matched"] + entry["nextpnr_io_launched"]))
    for name, pattern, _ in REQUIRED:
        if not any(re.search(pattern, clock) for clock in figures):
            errors.append("%s: no hold figure for clock %s" % (folder, name))
    return errors, figures


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: check_timing.py PNR_FOLDER...")
    all_errors = []
    for folder in sys.argv[1:]:
        errors, rows = check_run(folder)
        hold_errors, holds = check_hold(folder)
        errors += hold_errors
        print(folder)
        for clock, achieved, constraint, status in rows:
            hold = holds.get(clock)
            print("  %-40s %8.2f MHz  target %7.2f  %s   hold %s" % (
                clock, achieved, constraint, status,
                "%7.3f ns  %s" % (hold["worst_slack"], hold["worst_end_pin"]) if hold else "missing"))
        for clock in sorted(set(holds) - {row[0] for row in rows}):
            print("  %-40s %34s hold %7.3f ns  %s" % (clock, "", holds[clock]["worst_slack"], holds[clock]["worst_end_pin"]))
        for error in errors:
            print("  ERROR: " + error)
        all_errors += errors
    print("%d runs checked, %d errors" % (len(sys.argv) - 1, len(all_errors)))
    sys.exit(1 if all_errors else 0)


if __name__ == "__main__":
    main()
