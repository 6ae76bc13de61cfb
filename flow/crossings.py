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
            if user.port in ("M", "DI") and clock_of(target) not in (None, source_clock):
                connections.append({
                    "from": name, "to": target.name, "from_clock": source_clock,
                    "to_clock": clock_of(target), "delay_ns": round(first, 3), "levels": 0})
        elif target.type == "TRELLIS_COMB":
            f_net = port_net(target, "F")
            if f_net is None:
                continue
            for next_user in f_net.users:
                if next_user.cell.type != "TRELLIS_FF" or next_user.port not in ("M", "DI"):
                    continue
                target_clock = clock_of(next_user.cell)
                if target_clock in (None, source_clock):
                    continue
                connections.append({
                    "from": name, "to": next_user.cell.name, "from_clock": source_clock,
                    "to_clock": target_clock, "levels": 1,
                    "delay_ns": round(first + LUT_DELAY_NS + route_ns(f_net, next_user), 3)})

with open(OUTPUT, "w") as handle:
    json.dump({"lut_delay_ns": LUT_DELAY_NS, "connections": connections}, handle, indent=1)
print("crossings: %d connections written to %s" % (len(connections), OUTPUT))
