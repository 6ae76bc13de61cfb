import re
import sys

# Clock table of the plan: every clock the design uses and its frequency.
CLOCKS = {
    "clk_ref": 25.6,
    "lvds_clk_p": 204.8,
    "word_clk": 102.4,
    "sdram_clk": 128.0,
    "sdram_pin_clk": 128.0,
    "core_clk": 51.2,
    "usb_clk": 60.0,
}


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_constraints.py LPF")
    found = {}
    for number, raw in enumerate(open(sys.argv[1]), 1):
        line = raw.split("#")[0].strip()
        if not line.startswith("FREQUENCY"):
            continue
        match = re.match(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ;$', line)
        if not match:
            raise SystemExit("line %d: unparsed frequency constraint: %s" % (number, line))
        found[match.group(2)] = float(match.group(3))
    errors = []
    for clock, frequency in CLOCKS.items():
        if clock not in found:
            errors.append("%s has no frequency constraint" % clock)
        elif abs(found[clock] - frequency) > 1e-6:
            errors.append("%s constrained at %g MHz, the clock runs at %g MHz" % (clock, found[clock], frequency))
    for clock in found:
        if clock not in CLOCKS:
            errors.append("%s is constrained but is not in the clock table" % clock)
    for error in errors:
        print("ERROR: " + error)
    print("%d clocks checked, %d errors" % (len(CLOCKS), len(errors)))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
