import collections
import json
import re
import sys

# CLOCK NETS
# Routed clock net name patterns, the clock they carry and its period in ns.
CLOCKS = [
    (r"^(u_pll\.)?sdram_clk$|sdram_clk", "sdram_clk", 1000 / 128.0),
    (r"core_clk", "core_clk", 1000 / 51.2),
    (r"word_clk|cdivx|CDIVX", "word_clk", 1000 / 102.4),
    (r"usb_clk", "usb_clk", 1000 / 60.0),
    (r"clk_ref", "clk_ref", 1000 / 25.6),
    (r"eclk|ECLKO", "lvds_eclk", 1000 / 204.8),
]

# DOCUMENTED CROSSINGS
# Clock pairs that doc/clocks.rst lists. Any other pair in the routed design fails.
EXPECTED = {
    ("word_clk", "sdram_clk"), ("sdram_clk", "word_clk"),
    ("sdram_clk", "core_clk"), ("core_clk", "sdram_clk"),
    ("usb_clk", "core_clk"), ("core_clk", "usb_clk"),
    ("core_clk", "word_clk"), ("word_clk", "core_clk"),
    ("core_clk", "clk_ref"),
}


def clock_name(net):
    for pattern, name, period in CLOCKS:
        if re.search(pattern, net):
            return name, period
    return None, None


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: check_crossings.py CROSSINGS_JSON...")
    failures = 0
    for path in sys.argv[1:]:
        data = json.load(open(path))
        connections = data["connections"]
        if not connections:
            print("ERROR: %s lists no crossing connection" % path)
            failures += 1
            continue
        groups = collections.defaultdict(list)
        for connection in connections:
            source, source_period = clock_name(connection["from_clock"])
            target, target_period = clock_name(connection["to_clock"])
            if source is None or target is None:
                print("ERROR: unknown clock net in %s -> %s" % (connection["from_clock"], connection["to_clock"]))
                failures += 1
                continue
            if source == target:
                continue
            bound = min(source_period, target_period)
            groups[(source, target)].append((connection["delay_ns"], bound, connection))
        print("%s:" % path)
        print("  %-10s %-10s %6s %9s %9s" % ("from", "to", "count", "max ns", "bound ns"))
        for pair in sorted(groups):
            entries = groups[pair]
            worst = max(entries, key=lambda entry: entry[0] - entry[1])
            status = "ok"
            if pair not in EXPECTED:
                status = "NOT DOCUMENTED"
                failures += 1
            elif worst[0] > worst[1]:
                status = "OVER BOUND (%s -> %s)" % (worst[2]["from"], worst[2]["to"])
                failures += 1
            print("  %-10s %-10s %6d %9.3f %9.3f  %s" % (pair[0], pair[1], len(entries),
                                                         max(e[0] for e in entries), worst[1], status))
    print("%d failures" % failures)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
