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


# RESET SOURCES
# Clock and source file of the flip-flops that may clear a flip-flop of
# another clock asynchronously: the reset controller on clk_ref, with its
# reset_sync and cdc_sync stages, and the clock-loss hold of the word domain
# (lvds_clock_monitor on core_clk, applied by reset_ctrl). Both reset whole
# domains through their reset_sync. Anywhere else a reset from another clock
# must be synchronized to the flip-flop's own clock first, or the logic it
# clears changes part-way through a clock of registers that it does not
# clear. Cell names follow yosys's net names, so the check goes by clock and
# source file rather than by name.
RESET_SOURCES = {
    ("clk_ref", "reset_ctrl.v"), ("clk_ref", "reset_sync.v"), ("clk_ref", "cdc_sync.v"),
    ("core_clk", "lvds_clock_monitor.v"),
}


# CROSSINGS THROUGH LOGIC
# A level that crosses must leave a flip-flop of its own clock, because a
# decode of several bits can pulse while they change and the far side may
# sample the pulse. Connections through logic are allowed only into the flops
# below, each followed by a filter that ignores such a pulse.
THROUGH_LOGIC = {
    "u_bridge.u_idle_sync.": "host_bridge.v, transmit idle: four quiet clocks in a row are required",
}


def filter_for(target):
    for prefix, reason in THROUGH_LOGIC.items():
        if target.startswith(prefix):
            return reason
    return None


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
        connections = data.get("connections") if isinstance(data, dict) else None
        if not connections:
            print("ERROR: %s lists no crossing connection" % path)
            failures += 1
            continue
        unkind = [c for c in connections if c.get("kind") not in ("data", "sync_reset", "async_reset")]
        if unkind:
            print("ERROR: %s gives no pin kind for %d connections, so its reset pins were not listed"
                  % (path, len(unkind)))
            failures += 1
            continue
        unleveled = [c for c in connections if not isinstance(c.get("levels"), int)]
        if unleveled:
            print("ERROR: %s gives no logic depth for %d connections" % (path, len(unleveled)))
            failures += 1
            continue
        groups = collections.defaultdict(list)
        resets = collections.defaultdict(list)
        through = []
        for connection in connections:
            kind = connection["kind"]
            source, source_period = clock_name(connection["from_clock"])
            target, target_period = clock_name(connection["to_clock"])
            if source is None or target is None:
                print("ERROR: unknown clock net in %s -> %s" % (connection["from_clock"], connection["to_clock"]))
                failures += 1
                continue
            if source == target:
                continue
            if kind == "async_reset":
                resets[(source, target)].append((connection, min(source_period, target_period)))
                continue
            if connection["levels"] > 0:
                through.append((source, target, connection))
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
        print("  asynchronous resets from another clock:")
        print("  %-10s %-10s %6s %9s %9s" % ("from", "to", "count", "max ns", "bound ns"))
        for pair in sorted(resets):
            entries = resets[pair]
            status = "ok"
            strays = [c for c, bound in entries if (pair[0], c.get("from_file")) not in RESET_SOURCES]
            worst = max(entries, key=lambda entry: entry[0]["delay_ns"] - entry[1])
            if strays:
                status = "RESET CROSSING (%s in %s -> %s in %s)" % (
                    strays[0]["from"], strays[0].get("from_file"), strays[0]["to"], strays[0].get("to_file"))
                failures += 1
            elif worst[0]["delay_ns"] > worst[1]:
                status = "OVER BOUND (%s -> %s)" % (worst[0]["from"], worst[0]["to"])
                failures += 1
            print("  %-10s %-10s %6d %9.3f %9.3f  %s" % (pair[0], pair[1], len(entries),
                                                         max(c["delay_ns"] for c, bound in entries), worst[1], status))
        print("  data crossings through logic:")
        print("  %-10s %-10s %6s %7s  %s" % ("from", "to", "levels", "sources", "flop"))
        for source, target, connection in sorted(through, key=lambda entry: entry[2]["to"]):
            reason = filter_for(connection["to"])
            if reason:
                status = "ok, filtered (%s)" % reason
            else:
                status = "THROUGH LOGIC (from %s in %s)" % (connection["from"], connection["from_file"])
                failures += 1
            print("  %-10s %-10s %6d %7d  %s %s" % (source, target, connection["levels"],
                                                   connection.get("sources", 1), connection["to"], status))
    print("%d failures" % failures)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
