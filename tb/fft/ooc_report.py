import json
import sys

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def main():
    target = float(sys.argv[1])
    failed = 0
    print("%-12s %8s %8s %6s %6s %6s %10s" % ("unit", "COMB", "FF", "RAMW", "EBR", "MULT", "fmax MHz"))
    for path in sys.argv[2:]:
        unit = path.split("/")[-1].replace("_report.json", "")
        try:
            with open(path) as f:
                report = json.load(f)
            used = [report["utilization"][cell]["used"] for cell in CELLS]
            fmax = report["fmax"]["clk"]["achieved"]
        except (OSError, KeyError, ValueError) as error:
            print("%-12s report unreadable: %s" % (unit, error))
            failed += 1
            continue
        print("%-12s %8d %8d %6d %6d %6d %10.1f" % ((unit,) + tuple(used) + (fmax,)))
        if fmax < target:
            failed += 1
    print("%d passed, %d failed" % (len(sys.argv) - 2 - failed, failed))
    sys.exit(1 if failed or len(sys.argv) < 3 else 0)


if __name__ == "__main__":
    main()
