import json
import sys

# Prints the utilisation and fmax of an out-of-context run and fails below the target.
target = float(sys.argv[1])
failed = 0 if len(sys.argv) > 2 else 1
if failed:
    print("no report given")
for path in sys.argv[2:]:
    try:
        report = json.load(open(path))
        fmax = report["fmax"]["clk"]["achieved"]
        used = {cell: report["utilization"][cell]["used"]
                for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
    except (OSError, KeyError, ValueError) as error:
        print("%s: unreadable (%s)" % (path, error))
        failed += 1
        continue
    ok = fmax >= target
    failed += not ok
    print("%s: fmax %.1f MHz, LUT %d, FF %d, EBR %d, MULT18 %d%s" % (
        path, fmax, used["TRELLIS_COMB"], used["TRELLIS_FF"], used["DP16KD"], used["MULT18X18D"],
        "" if ok else ", below %.0f MHz" % target))

print("%d passed, %d failed" % (max(len(sys.argv) - 2 - failed, 0), failed))
sys.exit(1 if failed else 0)
