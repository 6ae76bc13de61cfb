import re
import sys

# Packing for the device must finish and report the cells it placed into
# device resources, none above what the LFE5U-85F has.
if len(sys.argv) != 2:
    raise SystemExit("usage: check_pack.py PACK_LOG")
log = open(sys.argv[1]).read()
errors = []
if "Program finished normally" not in log:
    errors.append("nextpnr did not finish normally")
if re.search(r"^ERROR", log, re.MULTILINE):
    errors.append("nextpnr reported an error")
usage = re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log, re.MULTILINE)
if not usage:
    errors.append("no device utilisation section")
for name, used, total, _percent in usage:
    if int(used) > int(total):
        errors.append("%s uses %s of %s" % (name, used, total))
for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
    entry = [u for u in usage if u[0] == name]
    if not entry:
        errors.append("%s missing from the utilisation section" % name)
    else:
        print("%-14s %6s of %6s (%s%%)" % entry[0])
for error in errors:
    print("ERROR: " + error)
print("%d passed, %d failed" % (int(not errors), int(bool(errors))))
sys.exit(1 if errors else 0)
