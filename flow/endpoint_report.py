#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import time

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8"
LUT_INPUTS = ("A", "B", "C", "D")
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK", "CLK0", "CLK1", "CLK2", "CLK3"}
CLOCK_CELLS = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "DQSBUFM"}
HISTOGRAM_BINS = 10
IOLOGIC_MODES = {"IREG_OREG": ("IREG", "OREG", "TSREG"), "IDDRXN": ("IDDRX2F",), "ODDRXN": ("ODDRX2F",),
                 "IDDRX1_ODDRX1": ("IDDRX1F", "ODDRX1F")}


class ReportError(Exception):
    pass


# INPUT FILES

def load_json(path, what):
    if not os.path.isfile(path):
        raise ReportError("%s not found: %s" % (what, path))
    with open(path) as handle:
        return json.load(handle)


def load_timing_db(folder):
    path = os.path.join(folder, "cells.json")
    raw = load_json(path, "Trellis timing database")
    database = {}
    for cell_type, entries in raw.items():
        paths, setups, fastest, holds = {}, {}, {}, {}
        for entry in entries:
            if entry["type"] == "IOPath":
                key = (entry["from_pin"], entry["to_pin"])
                paths[key] = max(paths.get(key, 0.0), max(entry["rising"][2], entry["falling"][2]) / 1000.0)
                shortest = min(entry["rising"][0], entry["falling"][0]) / 1000.0
                fastest[key] = min(fastest.get(key, shortest), shortest)
            elif entry["type"] == "SetupHold" and entry["clock"][0] == "posedge" and isinstance(entry["pin"], str):
                key = (entry["pin"], entry["clock"][1])
                setups[key] = max(setups.get(key, 0.0), entry["setup"][2] / 1000.0)
                holds[key] = max(holds.get(key, 0.0), max(entry["hold"]) / 1000.0)
        database[cell_type] = (paths, setups, fastest, holds)
    return database


def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    match = re.match(r"^(.*[^\\])/([A-Za-z0-9_\[\]]+)$", text)
    if not match:
        raise ReportError("unparsed SDF pin name: %s" % text)
    return sdf_name(match.group(1)), match.group(2)


class Delays:
    def __init__(self):
        self.interconnect = {}
        self.interconnect_min = {}
        self.paths = collections.defaultdict(dict)
        self.paths_min = collections.defaultdict(dict)
        self.setups = collections.defaultdict(dict)
        self.holds = collections.defaultdict(dict)


def shortest(match):
    return min(float(match.group(3)), float(match.group(6) or match.group(3)))


def load_sdf(path):
    if not os.path.isfile(path):
        raise ReportError("SDF not found (per-sink route delays come from it): %s" % path)
    delays = Delays()
    value = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
    rise_fall = value + r"(?:\s+" + value + r")?\)\s*$"
    wire_re = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + rise_fall)
    path_re = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+" + rise_fall)
    check_re = re.compile(r"^\s*\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+"
                          + value + r"\s+" + value + r"\)\s*$")
    entry_re = re.compile(r"^\s*\((INTERCONNECT|IOPATH|SETUPHOLD|SETUP|HOLD)\b")
    instance_re = re.compile(r"^\s*\(INSTANCE\s*(.*)\)\s*$")
    instance = None
    scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "TIMESCALE" in line:
                match = re.search(r"TIMESCALE\s+(\d+)\s*(ps|ns)", line)
                if not match:
                    raise ReportError("unparsed SDF timescale: %s" % line.strip())
                scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                continue
            match = instance_re.match(line)
            if match:
                instance = sdf_name(match.group(1).strip())
                continue
            if not entry_re.match(line):
                continue
            if scale is None:
                raise ReportError("SDF %s has a delay before its TIMESCALE (line %d)" % (path, number))
            match = wire_re.match(line)
            if match:
                sink = split_pin(match.group(2))
                delays.interconnect[sink] = float(match.group(5)) * scale
                delays.interconnect_min[sink] = shortest(match) * scale
                continue
            match = path_re.match(line)
            if match:
                key = (match.group(1), match.group(2))
                delays.paths[instance][key] = float(match.group(5)) * scale
                delays.paths_min[instance][key] = shortest(match) * scale
                continue
            match = check_re.match(line)
            if match:
                key = (match.group(1), match.group(2))
                delays.setups[instance][key] = float(match.group(5)) * scale
                hold = float(match.group(8)) * scale
                delays.holds[instance][key] = max(delays.holds[instance].get(key, hold), hold)
                continue
            raise ReportError("unparsed SDF line %d: %s" % (number, line.strip()))
    if scale is None or not delays.interconnect:
        raise ReportError("SDF has no TIMESCALE or no INTERCONNECT entries: %s" % path)
    return delays


def load_report(path):
    report = load_json(path, "nextpnr report")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise ReportError("report %s has no '%s' section (run nextpnr with --report and "
                              "--detailed-timing-report)" % (path, section))
    if not report["fmax"]:
        raise ReportError("report %s has an empty fmax section" % path)
    periods = {}
    for clock, entry in report["fmax"].items():
        if "constraint" not in entry or entry["constraint"] <= 0:
            raise ReportError("fmax entry for %s has no constraint" % clock)
        periods[clock] = 1000.0 / entry["constraint"]
    return report, periods


# CELL TIMING MODEL

# The max corner gives the setup figures. The min corner takes each delay at
# its smallest and the check at the cell's hold time, and it has no fallback
# to nextpnr's critical paths, which hold max-corner delays only.
class Model:
    def __init__(self, database, report, delays, cells, corner="max"):
        self.database = database
        self.corner = corner
        self.sdf_paths = delays.paths if corner == "max" else delays.paths_min
        self.sdf_setups = delays.setups if corner == "max" else delays.holds
        self.tables = (0, 1) if corner == "max" else (2, 3)
        self.sources = collections.Counter()
        self.fallback = {}
        for critical in report["critical_paths"] if corner == "max" else ():
            for step in critical["path"]:
                if step["type"] in ("logic", "clk-to-q", "setup"):
                    cell = cells.get(step["from"]["cell"])
                    if cell is not None:
                        key = (cell["type"], cell["parameters"].get("MODE", ""), step["type"],
                               step["from"]["port"], step["to"]["port"])
                        self.fallback[key] = max(self.fallback.get(key, 0.0), step["delay"])

    def lookup(self, name, cell, kind, from_port, to_port, db_type, db_key):
        if db_type is not None and db_type in self.database:
            table = self.database[db_type][self.tables[kind == "setup"]]
            if db_key in table:
                self.sources["trellis database"] += 1
                return table[db_key]
        key = (cell["type"], cell["parameters"].get("MODE", ""), kind, from_port, to_port)
        if key in self.fallback:
            self.sources["nextpnr critical-path entries"] += 1
            return self.fallback[key]
        if kind == "setup":
            value = self.sdf_setups.get(name, {}).get((from_port, to_port))
        else:
            value = self.sdf_paths.get(name, {}).get((from_port, to_port))
        if value is not None:
            self.sources["nextpnr SDF cell entries"] += 1
            return value
        if kind == "setup" and self.corner == "min":
            kind = "hold"
        raise ReportError("no %s figure for %s -> %s of cell %s (type %s, mode %s)"
                          % (kind, from_port, to_port, name, cell["type"],
                             cell["parameters"].get("MODE", "LOGIC")))

    def arcs(self, name, cell, connected):
        kind = cell["type"]
        mode = cell["parameters"].get("MODE", "LOGIC")
        paths, launches, checks = [], [], []
        inputs = [port for port in connected if cell["port_directions"].get(port) == "input"]
        outputs = [port for port in connected if cell["port_directions"].get(port) == "output"]

        if kind == "TRELLIS_FF":
            launches.append(("CLK", "Q", self.lookup(name, cell, "clk-to-q", "CLK", "Q", "SLOGICB", ("CLK", "Q0"))))
            for port, pin in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR")):
                if port in connected:
                    checks.append((port, "CLK", self.lookup(name, cell, "setup", port, "CLK", "SLOGICB", (pin, "CLK"))))
            return paths, launches, checks

        if kind == "TRELLIS_COMB" and mode == "CCU2":
            slot = 1 if (cell["attributes"].get("NEXTPNR_BEL", "").endswith("K1") or name.endswith("COMB1")) else 0
            for port in inputs:
                if port in LUT_INPUTS:
                    if "F" in outputs:
                        paths.append((port, "F", self.lookup(name, cell, "logic", port, "F", "SCCU2C", ("%s%d" % (port, slot), "F%d" % slot))))
                    if "FCO" in outputs:
                        paths.append((port, "FCO", self.lookup(name, cell, "logic", port, "FCO", "SCCU2C", ("%s%d" % (port, slot), "FCO"))))
                elif port == "FCI":
                    # The split slice gives the whole FCI to FCO hop to the first half, so the second
                    # half sees FCI to F1 less that hop and a free carry out.
                    hop = self.lookup(name, cell, "logic", "FCI", "FCO", "SCCU2C", ("FCI", "FCO"))
                    if "F" in outputs:
                        delay = self.lookup(name, cell, "logic", "FCI", "F", "SCCU2C", ("FCI", "F%d" % slot))
                        paths.append(("FCI", "F", delay - hop if slot else delay))
                    if "FCO" in outputs:
                        paths.append(("FCI", "FCO", 0.0 if slot else hop))
                else:
                    raise ReportError("unmodelled input %s of carry cell %s" % (port, name))
            return paths, launches, checks

        if kind == "TRELLIS_COMB" and mode in ("LOGIC", "DPRAM"):
            for port in inputs:
                if port in LUT_INPUTS:
                    for output in outputs:
                        pin = "F0" if output == "F" else "OFX0"
                        paths.append((port, output, self.lookup(name, cell, "logic", port, output, "SLOGICB", (port + "0", pin))))
                elif port in ("M", "FXA", "FXB", "F1") and "OFX" in outputs:
                    db_port = {"M": "M0", "FXA": "FXA", "FXB": "FXB", "F1": None}[port]
                    db_pin = "OFX0" if port == "M" else "OFX1"
                    paths.append((port, "OFX", self.lookup(name, cell, "logic", port, "OFX",
                                                           "SLOGICB" if db_port else None, (db_port, db_pin))))
                elif mode == "DPRAM" and (port.startswith("WAD") or port in ("WD", "WRE")):
                    db_pin = port + "0" if port == "WD" else port
                    checks.append((port, "WCK", self.lookup(name, cell, "setup", port, "WCK", "SDPRAME", (db_pin, "WCK"))))
                elif port == "WCK":
                    continue
                else:
                    raise ReportError("unmodelled input %s of %s cell %s" % (port, mode, name))
            return paths, launches, checks

        if kind == "TRELLIS_COMB" and mode == "RAMW_BLOCK":
            if outputs:
                raise ReportError("RAMW_BLOCK cell %s drives %s" % (name, outputs))
            return paths, launches, checks

        if kind == "TRELLIS_RAMW":
            for (source, target), delay in self.database.get("SRAMWB", ({}, {}))[0].items():
                if source in connected and target in connected:
                    self.sources["trellis database"] += 1
                    paths.append((source, target, delay))
            return paths, launches, checks

        if kind == "DP16KD":
            db_type = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (cell["parameters"].get("REGMODE_A", "NOREG"),
                                                             cell["parameters"].get("REGMODE_B", "NOREG"))
            # In the 36-bit mode DOA is read on CLKB and DIB written on CLKA. Take the clock pin that
            # nextpnr wrote to the SDF for each pin, and the figure from the database by the pin's own side.
            for port in outputs:
                side = "CLKA" if port.startswith("DOA") else "CLKB"
                named = [pair[0] for pair in self.sdf_paths.get(name, {}) if pair[1] == port]
                clock = named[0] if named else side
                launches.append((clock, port, self.lookup(name, cell, "clk-to-q", side, port, db_type, (side, port))))
            for port in inputs:
                if port in ("CLKA", "CLKB"):
                    continue
                side = "CLK" + port.rstrip("0123456789")[-1]
                named = [pair[1] for pair in self.sdf_setups.get(name, {}) if pair[0] == port]
                clock = named[0] if named else side
                checks.append((port, clock, self.lookup(name, cell, "setup", port, side, db_type, (port, side))))
            return paths, launches, checks

        if kind == "MULT18X18D":
            registered = [key for key, value in cell["parameters"].items()
                          if key.startswith("REG_") and key.endswith("_CLK") and value.strip() != "NONE"]
            if registered:
                raise ReportError("registered multiplier %s (%s) is not modelled" % (name, ", ".join(registered)))
            for port in inputs:
                bus = port.rstrip("0123456789")
                if bus not in ("A", "B", "SIGNEDA", "SIGNEDB"):
                    if bus in ("C", "CE", "CLK", "RST", "SOURCEA", "SOURCEB", "SRIA", "SRIB"):
                        continue
                    raise ReportError("unmodelled multiplier input %s of %s" % (port, name))
                for output in outputs:
                    if output.startswith("P"):
                        paths.append((port, output, self.lookup(name, cell, "logic", port, output,
                                                                "MULT18X18D:REGS=NONE", (bus, "P"))))
            return paths, launches, checks

        if kind in ("IOLOGIC", "SIOLOGIC"):
            # nextpnr writes fixed figures for the I/O logic (0.5 ns out, 0 ns hold), so the
            # min corner also takes the database's figure for the mode where it is the worse one.
            tables = [self.database.get("IOLOGIC:MODE=" + part, ({}, {}, {}, {}))
                      for part in IOLOGIC_MODES.get(mode, ())] if self.corner == "min" else []
            for (source, target), delay in self.sdf_paths.get(name, {}).items():
                if source == "CLK" and target in connected:
                    self.sources["nextpnr SDF cell entries"] += 1
                    delay = min([delay] + [table[2][(source, target)] for table in tables if (source, target) in table[2]])
                    launches.append(("CLK", target, delay))
            for (pin, clock), delay in self.sdf_setups.get(name, {}).items():
                if pin in connected and clock in connected:
                    self.sources["nextpnr SDF cell entries"] += 1
                    delay = max([delay] + [table[3][(pin, clock)] for table in tables if (pin, clock) in table[3]])
                    checks.append((pin, clock, delay))
            return paths, launches, checks

        if kind == "TRELLIS_IO" or kind in CLOCK_CELLS:
            return paths, launches, checks

        raise ReportError("unknown cell type %s (cell %s) has no timing model" % (kind, name))


# TIMING GRAPH

def clock_of(cell, port, bit_net):
    bits = cell["connections"].get(port, [])
    if not bits or isinstance(bits[0], str):
        return None
    net = bit_net.get(bits[0])
    if cell["parameters"].get("CLKMUX", "").strip() == "INV":
        return ("negedge", net)
    return ("posedge", net)


def build_graph(top, model, interconnect):
    cells = top["cells"]
    bit_net = {}
    for net, entry in top["netnames"].items():
        for bit in entry["bits"]:
            if not isinstance(bit, str) and (bit not in bit_net or net.startswith("$glbnet$")):
                bit_net[bit] = net

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = (name, port)

    # A DCCA fed from logic rather than from a clock source carries a data
    # signal (the core reset) on a global line: a path with nextpnr's delay.
    data_buffers = set()
    for name, cell in cells.items():
        if cell["type"] == "DCCA":
            bits = cell["connections"].get("CLKI", [])
            source = driver.get(bits[0]) if bits and not isinstance(bits[0], str) else None
            if source and cells[source[0]]["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
                data_buffers.add(name)

    pin_id = {}
    pins = []

    def pin(name, port):
        key = (name, port)
        if key not in pin_id:
            pin_id[key] = len(pins)
            pins.append(key)
        return pin_id[key]

    edges = collections.defaultdict(list)
    launches = []
    endpoints = []
    missing_wires = []
    untimed_inputs = 0

    def wire(name, port):
        bits = cells[name]["connections"][port]
        if not bits or isinstance(bits[0], str) or bits[0] not in driver:
            return None
        source = driver[bits[0]]
        if cells[source[0]]["type"] in CLOCK_CELLS and source[0] not in data_buffers:
            return None
        delay = interconnect.get((name, port))
        if delay is None:
            missing_wires.append("%s.%s" % (name, port))
            return None
        return pin(*source), delay

    for name, cell in cells.items():
        connected = {port for port, bits in cell["connections"].items()
                     if bits and not isinstance(bits[0], str)}
        paths, launch_arcs, checks = model.arcs(name, cell, connected)
        if name in data_buffers:
            delay = model.sdf_paths.get(name, {}).get(("CLKI", "CLKO"))
            if delay is None:
                raise ReportError("DCCA %s carries logic but has no CLKI to CLKO delay in the SDF" % name)
            paths = [("CLKI", "CLKO", delay)]
        for source_port, target_port, delay in paths:
            fanin = wire(name, source_port)
            if fanin is not None:
                edges[pin(name, target_port)].append((fanin[0], fanin[1], delay, source_port))
        for clock_port, target_port, delay in launch_arcs:
            clock = clock_of(cell, clock_port, bit_net)
            launches.append((pin(name, target_port), clock, delay))
        for data_port, clock_port, setup in checks:
            fanin = wire(name, data_port)
            if fanin is None:
                untimed_inputs += 1
                continue
            clock = clock_of(cell, clock_port, bit_net)
            endpoints.append((name, data_port, fanin[0], fanin[1], setup, clock))
    if missing_wires:
        raise ReportError("%d timed sinks have no SDF route delay, first %s" % (len(missing_wires), missing_wires[0]))
    return pins, edges, launches, endpoints, bit_net


def topological_order(count, edges):
    state = [0] * count
    order = []
    for root in range(count):
        if state[root]:
            continue
        stack = [(root, 0)]
        state[root] = 1
        while stack:
            node, index = stack.pop()
            fanin = edges.get(node, ())
            if index < len(fanin):
                stack.append((node, index + 1))
                source = fanin[index][0]
                if state[source] == 1:
                    raise ReportError("combinational loop through pin %d" % source)
                if state[source] == 0:
                    state[source] = 1
                    stack.append((source, 0))
            else:
                state[node] = 2
                order.append(node)
    return order


def propagate(pins, edges, order, launches, clock):
    arrival = [-math.inf] * len(pins)
    previous = [None] * len(pins)
    for node, launch_clock, delay in launches:
        if launch_clock == clock and delay > arrival[node]:
            arrival[node] = delay
            previous[node] = ("launch", delay)
    for node in order:
        for source, wire_delay, cell_delay, port in edges.get(node, ()):
            if arrival[source] == -math.inf:
                continue
            value = arrival[source] + wire_delay + cell_delay
            if value > arrival[node]:
                arrival[node] = value
                previous[node] = (source, wire_delay, cell_delay, port)
    return arrival, previous


def trace(pins, previous, node):
    steps = []
    while True:
        link = previous[node]
        if link[0] == "launch":
            steps.append(("clk-to-q", pins[node], pins[node], link[1]))
            break
        source, wire_delay, cell_delay, port = link
        steps.append(("logic", (pins[node][0], port), pins[node], cell_delay))
        steps.append(("routing", pins[source], (pins[node][0], port), wire_delay))
        node = source
    steps.reverse()
    return steps


# NAMING

def register_labels(top):
    # Name a flop after its Q net where the RTL named it, because yosys often names the cell after a neighbour
    best = {}
    for net, entry in top["netnames"].items():
        source = entry.get("attributes", {}).get("src", "")
        if not source or "share/yosys" in source or "$" in net:
            continue
        rank = (entry.get("hide_name", 0) not in (0, "0"), False, len(net))
        for bit in entry["bits"]:
            if not isinstance(bit, str) and (bit not in best or rank < best[bit][0]):
                best[bit] = (rank, net)
    labels = {}
    for name, cell in top["cells"].items():
        bits = cell["connections"].get("Q", [])
        if cell["type"] == "TRELLIS_FF" and bits and bits[0] in best and not best[bits[0]][0][1]:
            labels[name] = register_name(re.sub(r"\[\d+\]$", "", best[bits[0]][1]))
    return labels


def register_name(name, labels=None):
    if labels and name in labels:
        return labels[name]
    cut = len(name)
    for marker in ("_TRELLIS_FF", "_LUT4", "_CCU2C", "_MULT18X18D", "$"):
        index = name.find(marker)
        if 0 < index < cut:
            cut = index
    return name[:cut]


def origin(cells, name):
    source = cells[name]["attributes"].get("src", "")
    for part in source.split("|"):
        if part and "share/yosys" not in part:
            return re.sub(r"\.\d+(-\d+\.\d+)?$", "", part)
    return "-"


def location(cells, name):
    match = re.match(r"X(\d+)/Y(\d+)", cells[name]["attributes"].get("NEXTPNR_BEL", ""))
    return "(%s,%s)" % match.groups() if match else "(?)"


# ANALYSIS

def resolve_clock(periods, text):
    if text in periods:
        return text
    matches = [clock for clock in periods if text in clock]
    if len(matches) != 1:
        raise ReportError("clock %s matches %s of %s" % (text, matches or "none", sorted(periods)))
    return matches[0]


def load_design(routed_path, report_path, sdf_path, db_folder):
    report, periods = load_report(report_path)
    database = load_timing_db(db_folder)
    delays = load_sdf(sdf_path)
    routed = load_json(routed_path, "routed netlist")
    modules = routed.get("modules", {})
    if len(modules) != 1:
        raise ReportError("routed netlist must hold exactly one module, found %d" % len(modules))
    return report, periods, database, delays, next(iter(modules.values()))


def analyse(routed_path, report_path, sdf_path, db_folder, clock_filter, top_count, through, below=0.0):
    started = time.time()
    report, periods, database, delays, top = load_design(routed_path, report_path, sdf_path, db_folder)
    cells = top["cells"]
    model = Model(database, report, delays, cells)
    pins, edges, launches, endpoints, bit_net = build_graph(top, model, delays.interconnect)
    order = topological_order(len(pins), edges)
    labels = register_labels(top)

    clocks = [resolve_clock(periods, name) for name in clock_filter] if clock_filter else sorted(periods)
    launch_clocks = sorted({clock for _, clock, _ in launches if clock is not None}, key=str)
    result = {"clocks": {}, "cross_clock": [], "delay_sources": {}, "checks": {}}

    nextpnr_arrival = {}
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if sink["event"] == net["event"]:
                key = (sink["cell"], sink["port"], sink["event"])
                nextpnr_arrival[key] = max(nextpnr_arrival.get(key, -math.inf), sink["delay"][-1])

    cross = collections.Counter()
    cross_worst = {}
    for launch_clock in launch_clocks:
        arrival, previous = propagate(pins, edges, order, launches, launch_clock)
        for name, port, source, wire_delay, setup, capture_clock in endpoints:
            if arrival[source] == -math.inf:
                continue
            total = arrival[source] + wire_delay + setup
            if capture_clock != launch_clock:
                key = ("%s %s" % launch_clock, "%s %s" % capture_clock if capture_clock else "none")
                cross[key] += 1
                if total > cross_worst.get(key, (-1,))[0]:
                    cross_worst[key] = (total, trace(pins, previous, source)[0][1][0], name)
                continue
            clock = launch_clock[1]
            if clock not in clocks:
                continue
            if launch_clock[0] != "posedge":
                raise ReportError("negedge launch on clock %s is not modelled" % clock)
            entry = result["clocks"].setdefault(clock, {"period": periods[clock], "endpoints": []})
            steps = trace(pins, previous, source)
            steps.append(("routing", pins[source], (name, port), wire_delay))
            steps.append(("setup", (name, port), (name, port), setup))
            entry["endpoints"].append({"cell": name, "port": port, "arrival": total - setup,
                                       "delay": total, "slack": periods[clock] - total, "steps": steps})

    for key, count in sorted(cross.items()):
        result["cross_clock"].append({"from": key[0], "to": key[1], "endpoints": count,
                                      "worst_delay": cross_worst[key][0], "start": cross_worst[key][1],
                                      "end": cross_worst[key][2]})

    for clock in clocks:
        if clock not in result["clocks"]:
            raise ReportError("no timed same-clock endpoint found on clock %s" % clock)
        entry = result["clocks"][clock]
        matched = compared = 0
        largest = 0.0
        for point in entry["endpoints"]:
            key = (point["cell"], point["port"], "posedge " + clock)
            if key in nextpnr_arrival:
                compared += 1
                largest = max(largest, abs(nextpnr_arrival[key] - point["arrival"]))
                if abs(nextpnr_arrival[key] - point["arrival"]) <= 0.03 * max(nextpnr_arrival[key], 0.1):
                    matched += 1
        ours = {(point["cell"], point["port"]) for point in entry["endpoints"]}
        entry["nextpnr_endpoints_not_found"] = sum(1 for key in nextpnr_arrival
                                                   if key[2] == "posedge " + clock and key[:2] not in ours)
        entry["nextpnr_arrival_compared"] = compared
        entry["nextpnr_arrival_largest_difference"] = largest
        entry["nextpnr_arrival_within_3pct"] = matched
        summarise(cells, entry, top_count, through, below, labels)
        acceptance(report, clock, entry)
    result["delay_sources"] = dict(model.sources)
    del pins, edges, launches, endpoints, order
    result["hold"] = hold_analysis(top, report, periods, database, delays, clocks, labels)
    result["runtime_s"] = time.time() - started
    return result


def analyse_hold(routed_path, report_path, sdf_path, db_folder=TIMING_DB):
    report, periods, database, delays, top = load_design(routed_path, report_path, sdf_path, db_folder)
    return hold_analysis(top, report, periods, database, delays, sorted(periods), register_labels(top))


# HOLD

def propagate_min(pins, edges, order, launches, net, route):
    arrival = [math.inf] * len(pins)
    previous = [None] * len(pins)
    for node, launch_clock, delay in launches:
        if launch_clock is not None and launch_clock[1] == net and delay < arrival[node]:
            arrival[node] = delay
            previous[node] = ("launch", delay)
    for node in order:
        for source, wire_delays, cell_delay, port in edges.get(node, ()):
            if arrival[source] == math.inf:
                continue
            value = arrival[source] + wire_delays[route] + cell_delay
            if value < arrival[node]:
                arrival[node] = value
                previous[node] = (source, wire_delays[route], cell_delay, port)
    return arrival, previous


def falling_cells(cells):
    falling = set()
    for name, cell in cells.items():
        parameters = cell["parameters"]
        if cell["type"] == "TRELLIS_FF" and parameters.get("CLKMUX", "").strip() == "INV":
            falling.add(name)
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and parameters.get("CLKIMUX", "").strip() == "INV":
            falling.add(name)
    return falling


# The global clock lines have no delay in nextpnr's SDF, so the clock reaches
# every register at the same time and a hold check is the shortest data
# arrival less the hold time on the same edge. Crossings between clocks are
# asynchronous by design and have no hold relation.
#
# nextpnr's own minimum arrival takes the shortest cell delays with the
# longest route delays, so a second pass with those routes is compared with
# it endpoint by endpoint.
def hold_analysis(top, report, periods, database, delays, clocks, labels=None):
    cells = top["cells"]
    model = Model(database, report, delays, cells, corner="min")
    routes = {sink: (delays.interconnect_min[sink], delay) for sink, delay in delays.interconnect.items()}
    pins, edges, launches, endpoints, bit_net = build_graph(top, model, routes)
    del routes
    order = topological_order(len(pins), edges)
    falling = falling_cells(cells)
    io_types = ("IOLOGIC", "SIOLOGIC")

    # nextpnr gives INDD, the pad input after the delay line, a clock-to-out
    # arc. It carries pad data, which the input budgets time, so it launches nothing here.
    delay_line = {node for node, _, _ in launches if pins[node][1] == "INDD" and cells[pins[node][0]]["type"] in io_types}
    launches = [launch for launch in launches if launch[0] not in delay_line]
    delay_line_ends = {(name, port) for name, port, source, _, _, _ in endpoints if source in delay_line}

    nextpnr_min = {}
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if sink["event"] == net["event"] and sink["event"].startswith("posedge "):
                key = (sink["cell"], sink["port"], sink["event"][len("posedge "):])
                nextpnr_min[key] = min(nextpnr_min.get(key, math.inf), sink["delay"][0])

    nets = sorted({clock[1] for _, clock, _ in launches if clock and clock[1]})
    result = {"clocks": {}, "cross_clock": [], "delay_sources": {}}
    reached = set()
    cross = collections.Counter()
    for net in nets:
        arrival, previous = propagate_min(pins, edges, order, launches, net, 0)
        points = []
        for index, (name, port, source, wire_delays, hold, capture_clock) in enumerate(endpoints):
            if arrival[source] == math.inf:
                continue
            reached.add(index)
            if capture_clock is None or capture_clock[1] != net:
                cross[(net, capture_clock[1] if capture_clock else "none")] += 1
                continue
            total = arrival[source] + wire_delays[0]
            points.append((total - hold, total, hold, name, port, source, wire_delays[0], index))
        if not points:
            continue
        points.sort(key=lambda point: point[0])
        slack, total, hold, name, port, source, wire_delay, _ = points[0]
        steps = trace(pins, previous, source)
        steps.append(("routing", pins[source], (name, port), wire_delay))
        steps.append(("hold", (name, port), (name, port), -hold))
        start = steps[0][1][0]
        io_points = [point for point in points if cells[point[3]]["type"] in io_types]

        # Comparison with nextpnr's minimum arrivals
        long_arrival, long_previous = propagate_min(pins, edges, order, launches, net, 1)
        matched = io_launched = 0
        differing = []
        ours = set()
        for point in points:
            name_, port_, source_, index = point[3], point[4], point[5], point[7]
            ours.add((name_, port_))
            key = (name_, port_, net)
            if key not in nextpnr_min:
                continue
            value = long_arrival[source_] + endpoints[index][3][1]
            if abs(value - nextpnr_min[key]) <= max(0.001, 0.03 * nextpnr_min[key]):
                matched += 1
            elif cells[trace(pins, long_previous, source_)[0][1][0]]["type"] in io_types:
                io_launched += 1
            else:
                differing.append("%s.%s %.3f ns, nextpnr %.3f ns" % (name_, port_, value, nextpnr_min[key]))
        not_found = sum(1 for key in nextpnr_min if key[2] == net and key[:2] not in ours and key[:2] not in delay_line_ends)
        del long_arrival, long_previous

        result["clocks"][net] = {
            "endpoint_count": len(points),
            "failing_count": sum(1 for point in points if point[0] < 0),
            "worst_slack": slack, "worst_arrival": total, "worst_hold": hold,
            "worst_end_pin": "%s.%s" % (name, port), "worst_start_cell": start,
            "worst_start": register_name(start, labels), "worst_end": register_name(name, labels),
            "worst_path": [[step[0], "%s.%s" % step[1], "%s.%s" % step[2], step[3]] for step in steps],
            "io_endpoint_count": len(io_points),
            "io_worst_slack": io_points[0][0] if io_points else None,
            "io_worst_end_pin": "%s.%s" % (io_points[0][3], io_points[0][4]) if io_points else None,
            "falling_launch_cells": len({pins[node][0] for node, clock, _ in launches
                                         if clock and clock[1] == net and pins[node][0] in falling}),
            "nextpnr_matched": matched,
            "nextpnr_io_launched": io_launched,
            "nextpnr_differing": len(differing),
            "nextpnr_differing_first": differing[:5],
            "nextpnr_endpoints_not_found": not_found,
            "pass": not differing and not not_found and matched + io_launched > 0,
        }
    for net in clocks:
        if net not in result["clocks"]:
            raise ReportError("no hold endpoint found on clock %s" % net)
    result["cross_clock"] = [{"from": key[0], "to": key[1], "endpoints": count} for key, count in sorted(cross.items())]

    # Endpoints that no register launches
    from_pad = [cells[name]["type"] == "TRELLIS_IO" for name, _ in pins]
    for node in order:
        if not from_pad[node]:
            from_pad[node] = any(from_pad[edge[0]] for edge in edges.get(node, ()))
    unlaunched = [endpoint for index, endpoint in enumerate(endpoints) if index not in reached]
    result["delay_line_endpoints"] = len(delay_line_ends)
    result["pad_endpoints"] = sum(1 for endpoint in unlaunched if from_pad[endpoint[2]] and endpoint[2] not in delay_line)
    result["constant_endpoints"] = len(unlaunched) - result["pad_endpoints"] - len(delay_line_ends)

    clock_pins = collections.Counter()
    for name, cell in cells.items():
        if cell["type"] in ("TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "IOLOGIC", "SIOLOGIC", "MULT18X18D"):
            for port in CLOCK_PORTS:
                bits = cell["connections"].get(port, [])
                if bits and not isinstance(bits[0], str):
                    clock_pins[bit_net.get(bits[0])] += 1
    result["clocks_without_hold"] = {net: count for net, count in sorted(clock_pins.items(), key=str)
                                     if net not in result["clocks"]}
    result["delay_sources"] = dict(model.sources)
    return result


def summarise(cells, entry, top_count, through, below, labels=None):
    points = entry["endpoints"]
    points.sort(key=lambda point: point["slack"])
    failing = [point for point in points if point["slack"] < 0]
    listed = [point for point in points if point["slack"] < below]
    entry["listed_below"] = below
    entry["endpoint_count"] = len(points)
    entry["failing_count"] = len(failing)
    entry["worst_slack"] = points[0]["slack"]
    entry["tns"] = sum(point["slack"] for point in failing)
    entry["failing_by_pin"] = dict(collections.Counter(point["port"] for point in failing))

    # Bin edges fall on multiples of the width, so one edge sits at zero slack
    high = points[-1]["slack"]
    width = (high - points[0]["slack"]) / HISTOGRAM_BINS or 1.0
    low = math.floor(points[0]["slack"] / width) * width
    bins = max(1, int(math.floor((high - low) / width)) + 1)
    counts = [0] * bins
    for point in points:
        counts[min(int((point["slack"] - low) / width), bins - 1)] += 1
    entry["histogram"] = [[low + index * width, low + (index + 1) * width, count] for index, count in enumerate(counts)]

    groups = collections.OrderedDict()
    for point in listed:
        steps = point["steps"]
        start = steps[0][1][0]
        key = (register_name(start, labels), register_name(point["cell"], labels))
        group = groups.get(key)
        if group is None:
            routes = [step for step in steps if step[0] == "routing"]
            largest = max(routes, key=lambda step: step[3])
            routing = sum(step[3] for step in routes)
            group = groups[key] = {
                "start": key[0], "start_origin": origin(cells, start),
                "end": key[1], "end_origin": origin(cells, point["cell"]),
                "worst_slack": point["slack"], "worst_delay": point["delay"],
                "worst_start_cell": start, "worst_end_pin": "%s.%s" % (point["cell"], point["port"]),
                "endpoints": 0,
                "logic_levels": sum(1 for step in steps if step[0] == "logic"),
                "largest_route": largest[3],
                "largest_route_from": location(cells, largest[1][0]),
                "largest_route_to": location(cells, largest[2][0]),
                "largest_route_net_sink": "%s.%s" % largest[2],
                "route_share": routing / point["delay"] if point["delay"] else 0.0,
            }
        group["endpoints"] += 1
    entry["groups"] = list(groups.values())[:top_count] if top_count else list(groups.values())
    entry["group_count"] = len(groups)

    if through:
        chosen = []
        for point in points:
            if any(step[1][0].startswith(through) for step in point["steps"]):
                chosen.append(point)
            if len(chosen) >= (top_count or 10):
                break
        entry["through"] = [{"end": "%s.%s" % (point["cell"], point["port"]), "slack": point["slack"],
                             "path": [[step[0], "%s.%s" % step[2], step[3]] for step in point["steps"]]}
                            for point in chosen]
    worst = points[0]
    # Endpoints as late as the worst one, since nextpnr may name any of them
    entry["worst_ties"] = [[point["steps"][0][1][0], point["cell"]] for point in points
                           if point["slack"] <= worst["slack"] + 0.001]
    entry["worst_path"] = [[step[0], "%s.%s" % step[1], "%s.%s" % step[2], step[3]] for step in worst["steps"]]
    for point in points:
        del point["steps"]
    entry["endpoints"] = listed


def acceptance(report, clock, entry):
    event = "posedge " + clock
    critical = [path for path in report["critical_paths"] if path["from"] == event and path["to"] == event]
    if not critical:
        raise ReportError("report has no critical path for clock %s" % clock)
    path = critical[0]["path"]
    nextpnr_delay = sum(step["delay"] for step in path)
    ours = entry["worst_path"]
    entry["acceptance"] = {
        "nextpnr_delay": nextpnr_delay, "delay": ours and sum(step[3] for step in ours),
        "nextpnr_start": path[0]["from"]["cell"], "nextpnr_end": path[-1]["to"]["cell"],
        "start": ours[0][1].rsplit(".", 1)[0], "end": ours[-1][2].rsplit(".", 1)[0],
    }
    check = entry["acceptance"]
    check["error"] = (check["delay"] - nextpnr_delay) / nextpnr_delay
    ties = {tuple(pair) for pair in entry.get("worst_ties", [])}
    check["same_cells"] = ((check["start"] == check["nextpnr_start"] and check["end"] == check["nextpnr_end"])
                           or (check["nextpnr_start"], check["nextpnr_end"]) in ties)
    check["pass"] = abs(check["error"]) <= 0.03 and check["same_cells"]


# OUTPUT

def write_hold_clock(entry, stream):
    stream.write("  hold: endpoints %d  failing %d  worst slack %.3f ns  (%s -> %s)\n"
                 % (entry["endpoint_count"], entry["failing_count"], entry["worst_slack"],
                    entry["worst_start_cell"], entry["worst_end_pin"]))
    if entry["io_endpoint_count"]:
        stream.write("  hold at I/O registers: endpoints %d  worst slack %.3f ns  (%s)\n"
                     % (entry["io_endpoint_count"], entry["io_worst_slack"], entry["io_worst_end_pin"]))
    if entry["falling_launch_cells"]:
        stream.write("  hold: %d falling-edge launch cells timed from the rising edge\n" % entry["falling_launch_cells"])
    stream.write("  hold: minimum arrivals with nextpnr's longest routes equal to nextpnr's on %d endpoints, "
                 "%d launched from I/O logic, %d differing, %d nextpnr endpoints not found -> %s\n"
                 % (entry["nextpnr_matched"], entry["nextpnr_io_launched"], entry["nextpnr_differing"],
                    entry["nextpnr_endpoints_not_found"], "PASS" if entry["pass"] else "FAIL"))
    for line in entry["nextpnr_differing_first"]:
        stream.write("    differs: %s\n" % line)


def write_hold(hold, written, stream):
    for clock, entry in hold["clocks"].items():
        if clock not in written:
            stream.write("\nClock %s (hold only)\n" % clock)
            write_hold_clock(entry, stream)
    stream.write("\nHold left out\n")
    for entry in hold["cross_clock"]:
        stream.write("  %-40s -> %-40s %6d endpoints (asynchronous crossing)\n" % (entry["from"], entry["to"], entry["endpoints"]))
    stream.write("  %d endpoints fed only from pads, %d from an input delay line (INDD), %d only from constants "
                 "or unconnected pins\n" % (hold["pad_endpoints"], hold["delay_line_endpoints"], hold["constant_endpoints"]))
    for clock, count in hold["clocks_without_hold"].items():
        stream.write("  clock %s: %d clock pins, no register-to-register path\n" % (clock, count))
    stream.write("Hold cell delay sources: %s\n" % ", ".join("%s %d" % item for item in sorted(hold["delay_sources"].items())))


def write_text(result, stream):
    for clock, entry in result["clocks"].items():
        check = entry["acceptance"]
        stream.write("Clock %s  period %.3f ns\n" % (clock, entry["period"]))
        stream.write("  endpoints %d  failing %d  worst slack %.3f ns  total negative slack %.3f ns\n"
                     % (entry["endpoint_count"], entry["failing_count"], entry["worst_slack"], entry["tns"]))
        if entry["failing_by_pin"]:
            stream.write("  failing endpoints by pin: %s\n" % ", ".join("%s %d" % item for item in sorted(entry["failing_by_pin"].items())))
        if clock in result["hold"]["clocks"]:
            write_hold_clock(result["hold"]["clocks"][clock], stream)
        stream.write("  nextpnr critical path %.3f ns, this analysis %.3f ns (%+.2f%%), start/end %s -> %s\n"
                     % (check["nextpnr_delay"], check["delay"], 100 * check["error"],
                        "same" if check["same_cells"] else "DIFFERENT", "PASS" if check["pass"] else "FAIL"))
        stream.write("  endpoint arrivals within 3%% of nextpnr: %d of %d compared (largest difference %.3f ns), "
                     "%d nextpnr endpoints not found%s\n"
                     % (entry["nextpnr_arrival_within_3pct"], entry["nextpnr_arrival_compared"],
                        entry["nextpnr_arrival_largest_difference"], entry["nextpnr_endpoints_not_found"],
                        " -> FAIL" if entry["nextpnr_endpoints_not_found"] else ""))
        stream.write("  slack histogram (ns)\n")
        for low, high, count in entry["histogram"]:
            stream.write("    [%8.3f, %8.3f)  %6d\n" % (low, high, count))
        stream.write("  groups of endpoints with slack under %.3f ns: %d (start register -> end register)\n"
                     % (entry["listed_below"], entry["group_count"]))
        stream.write("    %8s %5s %6s %6s %-36s %5s  %s\n" % ("slack", "ends", "levels", "route", "largest route (from -> to)", "share", "start -> end"))
        for group in entry["groups"]:
            stream.write("    %8.3f %5d %6d %6.3f %-36s %4.0f%%  %s [%s] -> %s [%s]\n"
                         % (group["worst_slack"], group["endpoints"], group["logic_levels"], group["largest_route"],
                            "%s -> %s" % (group["largest_route_from"], group["largest_route_to"]),
                            100 * group["route_share"], group["start"], group["start_origin"],
                            group["end"], group["end_origin"]))
        for path in entry.get("through", []):
            stream.write("  through: %s slack %.3f\n" % (path["end"], path["slack"]))
            for kind, pin, delay in path["path"]:
                stream.write("      %-9s %6.3f  %s\n" % (kind, delay, pin))
        stream.write("\n")
    stream.write("Paths between clocks (counted, not checked)\n")
    for entry in result["cross_clock"]:
        stream.write("  %-40s -> %-40s %6d endpoints, longest %.3f ns (%s -> %s)\n"
                     % (entry["from"], entry["to"], entry["endpoints"], entry["worst_delay"], entry["start"], entry["end"]))
    write_hold(result["hold"], set(result["clocks"]), stream)
    stream.write("\nCell delay sources: %s\n" % ", ".join("%s %d" % item for item in sorted(result["delay_sources"].items())))
    stream.write("Runtime %.1f s\n" % result["runtime_s"])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Setup and hold slack of every endpoint of a routed nextpnr-ecp5 result")
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--sdf", help="SDF written by the same nextpnr run (default: gowanda_top.sdf beside ROUTED)")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--through")
    parser.add_argument("--below", type=float, default=0.0, help="group endpoints with slack under this (ns)")
    parser.add_argument("--json")
    parser.add_argument("--timing-db", default=TIMING_DB)
    args = parser.parse_args(argv)
    sdf = args.sdf or os.path.join(os.path.dirname(os.path.abspath(args.routed)), "gowanda_top.sdf")
    try:
        result = analyse(args.routed, args.report, sdf, args.timing_db, args.clock, args.top, args.through, args.below)
    except (ReportError, KeyError, ValueError) as error:
        sys.stderr.write("endpoint_report: %s\n" % error)
        return 2
    write_text(result, sys.stdout)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    # An endpoint that nextpnr timed and this analysis did not find is a gap
    # in the timing graph, so it fails the run as a wrong critical path does.
    setup_ok = all(entry["acceptance"]["pass"] and not entry["nextpnr_endpoints_not_found"]
                   for entry in result["clocks"].values())
    hold_ok = all(entry["pass"] for entry in result["hold"]["clocks"].values())
    return 0 if setup_ok and hold_ok else 1


if __name__ == "__main__":
    sys.exit(main())
