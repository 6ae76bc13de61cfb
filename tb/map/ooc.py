import json
import sys


def main(target, reports):
    failed = 0
    print("%-12s %6s %6s %4s %5s %9s" % ("unit", "COMB", "FF", "EBR", "MULT", "fmax MHz"))
    for path in reports:
        with open(path) as f:
            report = json.load(f)
        use = report["utilization"]
        clocks = report["fmax"]
        if not clocks:
            print("%s: no clock in the report" % path)
            failed += 1
            continue
        fmax = min(c["achieved"] for c in clocks.values())
        unit = path.rsplit("/", 1)[-1].replace("_report.json", "")
        print("%-12s %6d %6d %4d %5d %9.1f" % (unit, use["TRELLIS_COMB"]["used"], use["TRELLIS_FF"]["used"],
                                               use["DP16KD"]["used"], use["MULT18X18D"]["used"], fmax))
        if fmax < target:
            failed += 1
    print("%d passed, %d failed" % (len(reports) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(float(sys.argv[1]), sys.argv[2:]))
