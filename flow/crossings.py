# nextpnr post-route script: routed delay of every connection between flip-flops on different clocks.
import json
import os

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
for name, cell in flops.items():
    source_clock = clock_of(cell)
    q_net = port_net(cell, "Q")
    if q_net is None or source_clock is None:
        continue
    for user in q_net.users:
        first = route_ns(q_net, user)
        target = user.cell
        if target.type == "TRELLIS_FF":
            kind = pin_kind(target, user.port)
            if kind and clock_of(target) not in (None, source_clock):
                connections.append({
                    "from": name, "to": target.name, "from_clock": source_clock,
                    "to_clock": clock_of(target), "pin": user.port, "kind": kind,
                    "from_file": source_file(cell), "to_file": source_file(target),
                    "delay_ns": round(first, 3), "levels": 0})
        elif target.type == "TRELLIS_COMB":
            f_net = port_net(target, "F")
            if f_net is None:
                continue
            for next_user in f_net.users:
                if next_user.cell.type != "TRELLIS_FF":
                    continue
                kind = pin_kind(next_user.cell, next_user.port)
                target_clock = clock_of(next_user.cell)
                if kind is None or target_clock in (None, source_clock):
                    continue
                connections.append({
                    "from": name, "to": next_user.cell.name, "from_clock": source_clock,
                    "to_clock": target_clock, "pin": next_user.port, "kind": kind, "levels": 1,
                    "from_file": source_file(cell), "to_file": source_file(next_user.cell),
                    "delay_ns": round(first + LUT_DELAY_NS + route_ns(f_net, next_user), 3)})

with open(OUTPUT, "w") as handle:
    json.dump({"lut_delay_ns": LUT_DELAY_NS, "connections": connections}, handle, indent=1)
print("crossings: %d connections written to %s" % (len(connections), OUTPUT))
