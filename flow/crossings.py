# nextpnr post-route script: routed delay of every connection between flip-flops on different clocks,
# direct or through logic.
import json
import os
import sys

# The LUT4 delay is taken as a fixed worst case because the Python API gives
# routed net delays but no cell delays.
LUT_DELAY_NS = 0.45
OUTPUT = os.environ.get("CROSSINGS_JSON", "crossings.json")


def clock_of(cell):
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            return port.net.name
    return None


def route_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


# Data pins and the set/reset pin of a flip-flop. LSR is listed with the
# flip-flop's SRMODE, so that the check can tell an asynchronous reset from a
# synchronous one.
DATA_PINS = ("M", "DI", "CE")
RESET_PINS = ("LSR",)


def pin_kind(cell, pin):
    if pin in DATA_PINS:
        return "data"
    if pin in RESET_PINS:
        return "async_reset" if param(cell, "SRMODE") == "ASYNC" else "sync_reset"
    return None


def param(cell, name, table="params"):
    for key, value in getattr(cell, table):
        if key == name:
            text = value.as_string() if hasattr(value, "as_string") else str(value)
            return text.strip('"')
    return None


def source_file(cell):
    text = param(cell, "src", "attrs") or ""
    return os.path.basename(text.split("|")[0].split(":")[0])


def port_net(cell, name):
    for port_name, port in cell.ports:
        if port_name == name:
            return port.net
    return None


flops = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flops[name] = cell

connections = []

# DIRECT CONNECTIONS
for name, cell in flops.items():
    source_clock = clock_of(cell)
    q_net = port_net(cell, "Q")
    if q_net is None or source_clock is None:
        continue
    for user in q_net.users:
        target = user.cell
        if target.type != "TRELLIS_FF":
            continue
        kind = pin_kind(target, user.port)
        if kind and clock_of(target) not in (None, source_clock):
            connections.append({
                "from": name, "to": target.name, "from_clock": source_clock,
                "to_clock": clock_of(target), "pin": user.port, "kind": kind,
                "from_file": source_file(cell), "to_file": source_file(target),
                "delay_ns": round(route_ns(q_net, user), 3), "levels": 0, "sources": 1})

# CONNECTIONS THROUGH LOGIC
# Each net gets the flip-flops in its fan-in cone, walked back through every
# LUT and carry cell, grouped by clock and source file with the most cells
# passed and the longest delay. The contents of distributed RAM are not
# traced, only its read address.
NOT_TRACED = ("WD", "WAD", "WRE", "WCK")
MAX_LEVELS = 256
MAX_SOURCES = 32                                 # source names kept per clock and file
cones = {}
sys.setrecursionlimit(20000)


def user_delay(net, cell_name, pin):
    for user in net.users:
        if user.cell.name == cell_name and user.port == pin:
            return route_ns(net, user)
    raise RuntimeError("crossings: %s.%s is not a user of %s" % (cell_name, pin, net.name))


def cone(net, depth=0):
    if net.name in cones:
        if cones[net.name] is None:
            raise RuntimeError("crossings: combinational loop through %s" % net.name)
        return cones[net.name]
    if depth > MAX_LEVELS:
        raise RuntimeError("crossings: more than %d cells of logic before %s" % (MAX_LEVELS, net.name))
    driver = net.driver.cell
    result = {}
    if driver is None:
        pass
    elif driver.type == "TRELLIS_FF":
        if clock_of(driver) is not None:
            result[(clock_of(driver), source_file(driver))] = [0, 0.0, {driver.name}]
    elif driver.type == "TRELLIS_COMB":
        cones[net.name] = None
        for pin, port in driver.ports:
            if port.net is None or not str(port.type).endswith("PORT_IN") or pin.startswith(NOT_TRACED):
                continue
            wire_ns = user_delay(port.net, driver.name, pin)
            for key, (levels, delay, sources) in cone(port.net, depth + 1).items():
                entry = result.setdefault(key, [0, 0.0, set()])
                entry[0] = max(entry[0], levels + 1)
                entry[1] = max(entry[1], delay + wire_ns + LUT_DELAY_NS)
                entry[2] |= sources
                if len(entry[2]) > MAX_SOURCES:
                    entry[2] = set(sorted(entry[2])[:MAX_SOURCES])
    cones[net.name] = result
    return result


for name, cell in flops.items():
    target_clock = clock_of(cell)
    if target_clock is None:
        continue
    for pin, port in cell.ports:
        kind = pin_kind(cell, pin)
        if kind is None or port.net is None or port.net.driver.cell is None:
            continue
        if port.net.driver.cell.type != "TRELLIS_COMB":
            continue
        wire_ns = user_delay(port.net, name, pin)
        for (source_clock, source_name), (levels, delay, sources) in cone(port.net).items():
            if source_clock == target_clock:
                continue
            connections.append({
                "from": sorted(sources)[0], "to": name, "from_clock": source_clock,
                "to_clock": target_clock, "pin": pin, "kind": kind,
                "from_file": source_name, "to_file": source_file(cell),
                "delay_ns": round(delay + wire_ns, 3), "levels": levels, "sources": len(sources)})

with open(OUTPUT, "w") as handle:
    json.dump({"lut_delay_ns": LUT_DELAY_NS, "connections": connections}, handle, indent=1)
print("crossings: %d connections written to %s" % (len(connections), OUTPUT))
