import json
import sys


def main(target, reports):
    failed = 0
    print("%-12s %6s %6s %4s %5s %9s" % ("unit", "COMB", "FF", "EBR", "MULT", "fmax MHz"))
    if not reports:
        print("no report given")
        return 1
    for path in reports:
        try:
            with open(path) as f:
                report = json.load(f)
            use = report["utilization"]
            clocks = report["fmax"]
            cells = [use[cell]["used"] for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")]
        except (OSError, KeyError, ValueError) as error:
            print("%s: unreadable (%s)" % (path, error))
            failed += 1
            continue
        if not clocks:
            print("%s: no clock in the report" % path)
            failed += 1
            continue
        fmax = min(c["achieved"] for c in clocks.values())
        unit = path.rsplit("/", 1)[-1].replace("_report.json", "")
        print("%-12s %6d %6d %4d %5d %9.1f" % tuple([unit] + cells + [fmax]))
        if fmax < target:
            failed += 1
    print("%d passed, %d failed" % (len(reports) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(float(sys.argv[1]), sys.argv[2:]))
