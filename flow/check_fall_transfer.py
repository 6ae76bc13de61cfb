import argparse
import json
import os
import re
import sys

# nextpnr does not time the transfer from an input register clocked on the
# falling edge in the I/O logic to its fabric register on the next rising
# edge, so this check takes the routed delays from the SDF and holds them to
# the clock's low time (doc/io_timing.rst, USB FIFO bridge).
parser = argparse.ArgumentParser()
parser.add_argument("folder", help="routed seed folder with routed.json and gowanda_top.sdf")
parser.add_argument("--low-time", type=float, default=7.5, help="minimum clock low time (ns)")
parser.add_argument("--clock-to-out", type=float, default=0.364, help="IOLOGIC IREG CLK to INFF (ns)")
parser.add_argument("--setup", type=float, default=0.0, help="fabric flip-flop setup from M (ns)")
parser.add_argument("--expect", type=int, default=10, help="falling-edge input registers the design has")
args = parser.parse_args()

routed = os.path.join(args.folder, "routed.json")
sdf = os.path.join(args.folder, "gowanda_top.sdf")
for path in (routed, sdf):
    if not os.path.isfile(path):
        sys.exit("check_fall_transfer: missing %s" % path)

# FALLING-EDGE INPUT REGISTERS
modules = json.load(open(routed)).get("modules", {})
if len(modules) != 1:
    sys.exit("%s: expected one module, found %d" % (routed, len(modules)))
falling = []
for name, cell in list(modules.values())[0]["cells"].items():
    parameters = cell.get("parameters", {})
    if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
        continue
    if "IREG" not in parameters.get("MODE", "") or parameters.get("CLKIMUX", "").strip() != "INV":
        continue
    falling.append(name)
if len(falling) != args.expect:
    sys.exit("%s: %d falling-edge input registers, expected %d" % (routed, len(falling), args.expect))


# ROUTED DELAYS FROM THE SDF
def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_.])", r"\\\1", name)


sources = {sdf_name(name) + "/INFF": name for name in falling}
delays = {name: [] for name in falling}
pattern = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\)")
for line in open(sdf):
    if "/INFF " not in line:
        continue
    match = pattern.match(line)
    if not match:
        sys.exit("%s: unparsed line: %s" % (sdf, line.strip()))
    if match.group(1) in sources:
        delays[sources[match.group(1)]].append((int(match.group(5)) / 1000.0, match.group(2)))

# CHECK
limit = args.low_time - args.clock_to_out - args.setup
failed = 0
for name in sorted(falling):
    if not delays[name]:
        print("FAIL %s: no routed connection from INFF" % name)
        failed += 1
        continue
    delay, sink = max(delays[name])
    verdict = "PASS" if delay <= limit else "FAIL"
    failed += verdict == "FAIL"
    print("%s %-28s %.3f ns to %s, margin %.3f ns" % (verdict, name, delay, sink, limit - delay))
worst = max(max(d)[0] for d in delays.values() if d) if any(delays.values()) else float("nan")
print("%d registers, longest transfer %.3f ns against %.3f ns (low time %.3f - clock to INFF %.3f - setup %.3f)"
      % (len(falling), worst, limit, args.low_time, args.clock_to_out, args.setup))
print("%d passed, %d failed" % (len(falling) - failed, failed))
sys.exit(1 if failed else 0)
