#!/usr/bin/env python3

import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import check_io_regs  # noqa: E402

IO_TIMING = Path(__file__).resolve().parents[2] / "doc" / "io_timing.rst"
LUT_ESTIMATE = 2400
EBR_ESTIMATE = 12


def parse_clocks(arguments):
    clocks = {}
    for argument in arguments:
        match = re.match(r"^(\w+)=(\d+(?:\.\d+)?)$", argument)
        if not match:
            raise ValueError("unparsed clock target '%s'" % argument)
        clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        raise ValueError("no clock targets given")
    return clocks


def check_clocks(report, clocks):
    results = []
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        return [(False, "no clock figures in the report")]

    matched = set()
    for clock, target in clocks.items():
        pattern = re.compile(r"(^|\$)%s($|\$)" % re.escape(clock))
        names = [name for name in fmax if pattern.search(name)]
        matched.update(names)
        if len(names) != 1:
            results.append((False, "%s: %d clock figures in the report" % (clock, len(names))))
            continue
        achieved = fmax[names[0]].get("achieved")
        constraint = fmax[names[0]].get("constraint")
        if not isinstance(achieved, (int, float)) or not isinstance(constraint, (int, float)):
            results.append((False, "%s: unparsed clock figure %r" % (clock, fmax[names[0]])))
            continue

        # nextpnr rounds the period to whole picoseconds
        if abs(constraint - target) > 0.1:
            results.append((False, "%s: constrained at %.2f MHz, target %.1f MHz" % (clock, constraint, target)))
        results.append((achieved >= target, "%s: %.1f MHz, target %.1f MHz" % (clock, achieved, target)))

    for name in sorted(set(fmax) - matched):
        results.append((False, "clock %s has no target" % name))
    return results


def check_usb_pins(folder):
    results = []
    netlist = json.loads((folder / "host_ooc.json").read_text())
    ports = netlist["modules"]["host_ooc"]["ports"]
    constraints = (folder / "ooc.lpf").read_text()
    located = set(re.findall(r'^LOCATE COMP "([^"]+)" SITE "\w+";', constraints, re.M))
    standard = set(re.findall(r'^IOBUF PORT "([^"]+)" IO_TYPE=\w+', constraints, re.M))

    pins = []
    for name, port in ports.items():
        width = len(port["bits"])
        pins += [name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)]
    usb_pins = [pin for pin in pins if pin.startswith("usb_")]
    missing = [pin for pin in usb_pins if pin not in located or pin not in standard]
    results.append((bool(usb_pins) and not missing,
                    "USB pins with site and I/O standard: %d of %d%s"
                    % (len(usb_pins) - len(missing), len(usb_pins), " (missing %s)" % ", ".join(missing) if missing else "")))

    free = [pin for pin in pins if pin not in located]
    print("left to the placer: %s" % ", ".join(free))
    return results


def check_pin_registers(folder):
    errors = []
    ports = 0
    try:
        table = check_io_regs.read_table(str(IO_TIMING))
        netlist = check_io_regs.Netlist(str(folder / "routed.json"))
    except SystemExit as error:
        return [(False, "I/O register check cannot run: %s" % error)]

    for label, pins, cells, clock in table:
        if not all(pin.startswith("usb_") for pin in pins):
            continue
        for pin in pins:
            errors += check_io_regs.check_pin(netlist, pin, cells, clock)
            ports += 1
    for error in errors:
        print("    %s" % error)
    return [(ports > 0 and not errors, "USB pins with their registers in the I/O cells: %d ports, %d errors"
             % (ports, len(errors)))]


# The unit sizes in the specification are estimates, so a size is reported
# beside its estimate and fails only when the report does not give it.
def check_utilisation(report):
    utilisation = report.get("utilization", {})
    comb = utilisation.get("TRELLIS_COMB", {}).get("used")
    ebr = utilisation.get("DP16KD", {}).get("used")
    logic = utilisation.get("SIOLOGIC", {}).get("used", 0) + utilisation.get("IOLOGIC", {}).get("used", 0)
    if not isinstance(comb, int) or not isinstance(ebr, int):
        return [(False, "utilisation missing from the report")]
    print("I/O logic cells: %d" % logic)
    return [(None, "LUTs (TRELLIS_COMB, wrapper included): %d, estimate %d (%.1f%%)"
             % (comb, LUT_ESTIMATE, 100.0 * comb / LUT_ESTIMATE)),
            (None, "EBR: %d, estimate %d (%.1f%%)" % (ebr, EBR_ESTIMATE, 100.0 * ebr / EBR_ESTIMATE))]


def main():
    if len(sys.argv) < 3:
        print("usage: check_ooc.py RUN_FOLDER CLOCK=MHZ...")
        return 1
    folder = Path(sys.argv[1])
    results = []

    try:
        clocks = parse_clocks(sys.argv[2:])
        status = (folder / "pnr.status").read_text().strip()
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        print("FAIL cannot read the run: %s" % error)
        print("0 passed, 1 failed")
        return 1

    results.append((status == "0", "nextpnr exit status %s" % status))
    results += check_clocks(report, clocks)
    try:
        results += check_usb_pins(folder)
    except (OSError, ValueError, KeyError) as error:
        results.append((False, "pin constraints cannot be checked: %s" % error))
    results += check_pin_registers(folder)
    results += check_utilisation(report)

    for good, text in results:
        print("%s %s" % ({True: "PASS", False: "FAIL", None: "SIZE"}[good], text))
    passed = sum(1 for good, _ in results if good is True)
    failed = sum(1 for good, _ in results if good is False)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
