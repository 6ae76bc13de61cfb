import collections
import sys

# Line coverage of the RTL from an lcov file written by verilator_coverage.
if len(sys.argv) != 4:
    raise SystemExit("usage: coverage_report.py INFO RTL_PREFIX MIN_PERCENT")
info, prefix, minimum = sys.argv[1], sys.argv[2], float(sys.argv[3])

hits = collections.defaultdict(dict)
current = None
for line in open(info):
    line = line.strip()
    if line.startswith("SF:"):
        path = line[3:]
        current = path[path.find(prefix):] if prefix in path else None
    elif line.startswith("DA:") and current:
        number, count = line[3:].split(",")[:2]
        hits[current][int(number)] = max(hits[current].get(int(number), 0), int(count))
    elif line == "end_of_record":
        current = None

if not hits:
    print("0 passed, 1 failed")
    raise SystemExit("no coverage data for files under %s" % prefix)

total = covered = 0
print("%-40s %7s %7s %7s" % ("file", "lines", "hit", "percent"))
for path in sorted(hits):
    lines = hits[path]
    hit = sum(1 for count in lines.values() if count > 0)
    total += len(lines)
    covered += hit
    print("%-40s %7d %7d %6.1f%%" % (path, len(lines), hit, 100.0 * hit / len(lines)))
percent = 100.0 * covered / total
print("%-40s %7d %7d %6.1f%%" % ("total", total, covered, percent))
ok = percent >= minimum
print("%d passed, %d failed" % (int(ok), int(not ok)))
sys.exit(0 if ok else 1)
