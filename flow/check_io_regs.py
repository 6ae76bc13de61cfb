import json
import os
import re
import sys

SECTION = "I/O register check"
CELLS = ("IREG", "OREG", "TSREG", "ODDRX1F", "IDDRX2F", "DELAYF")
SITE = re.compile(r"X(\d+)/Y(\d+)/(?:S?IOLOGIC|PIO)([A-D])$")


# TABLE IN THE DOCUMENT
def read_table(path):
    lines = open(path).read().splitlines()
    start = None
    for number in range(len(lines) - 1):
        if lines[number].strip() == SECTION and re.match(r"^[-=~^]{3,}$", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise SystemExit("%s: no section '%s'" % (path, SECTION))

    rows = []
    in_table = False
    entry = None
    for number in range(start, len(lines)):
        line = lines[number]
        if re.match(r"^[-=~^]{3,}$", line.strip()) and number > start:
            break
        if line.strip() == ".. list-table::":
            if in_table:
                break
            in_table = True
            continue
        if not in_table:
            continue
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            entry = [match.group(1).strip()]
            rows.append((number + 1, entry))
            continue
        match = re.match(r"^     - (.*)$", line)
        if match and entry is not None:
            entry.append(match.group(1).strip())
            continue
        if line.strip() == "" or line.startswith("   :"):
            continue
        if not line.startswith(" "):
            break
        raise SystemExit("%s:%d: unparsed table line: %s" % (path, number + 1, line))

    if not rows:
        raise SystemExit("%s: section '%s' has no list-table" % (path, SECTION))
    if rows[0][1] != ["Ports", "I/O cells", "Clock"]:
        raise SystemExit("%s:%d: header must be Ports, I/O cells, Clock" % (path, rows[0][0]))

    table = []
    for number, entry in rows[1:]:
        if len(entry) != 3:
            raise SystemExit("%s:%d: row needs 3 entries, has %d" % (path, number, len(entry)))
        ports = []
        for item in re.split(r",\s*", entry[0]):
            match = re.match(r"^``([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+):(\d+)\])?``$", item)
            if not match:
                raise SystemExit("%s:%d: unparsed port '%s'" % (path, number, item))
            name, high, low = match.groups()
            if high is None:
                ports.append(name)
            else:
                ports.extend("%s[%d]" % (name, i) for i in range(int(low), int(high) + 1))
        cells = entry[1].replace(",", " ").split()
        for cell in cells:
            if cell not in CELLS:
                raise SystemExit("%s:%d: unknown I/O cell '%s'" % (path, number, cell))
        match = re.match(r"^``([A-Za-z_][A-Za-z0-9_]*)``$", entry[2])
        if not cells or not match:
            raise SystemExit("%s:%d: unparsed cells or clock" % (path, number))
        table.append((entry[0], ports, cells, match.group(1)))
    return table


# ROUTED NETLIST
class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            raise SystemExit("%s: routed netlist missing" % path)
        data = json.load(open(path))
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise SystemExit("%s: expected one module, found %d" % (path, len(modules)))
        module = list(modules.values())[0]
        if module.get("settings", {}).get("route", "0").strip("0 ") == "":
            raise SystemExit("%s: netlist is not routed" % path)

        self.cells = module["cells"]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.net_names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.net_names.setdefault(bit, name)

        self.driver = {}
        self.loads = {}
        self.pad_of_bit = {}
        self.logic_at = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"].get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
            if cell["type"] == "TRELLIS_IO":
                for bit in cell["connections"].get("B", []):
                    self.pad_of_bit[bit] = name
            if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                site = SITE.match(cell["attributes"].get("NEXTPNR_BEL", ""))
                if site:
                    self.logic_at[site.groups()] = name

    def port_bit(self, port):
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
        name, index = match.group(1), match.group(2)
        bits = self.ports.get(name)
        if bits is None:
            return None
        if index is None:
            return bits[0] if len(bits) == 1 else None
        return bits[int(index)] if int(index) < len(bits) else None

    def net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def describe_driver(self, bit):
        if bit not in self.driver:
            return "nothing"
        name, pin = self.driver[bit]
        return "%s.%s (%s)" % (name, pin, self.cells[name]["type"])

    def describe_loads(self, bit):
        loads = self.loads.get(bit, [])
        if not loads:
            return "nothing"
        return ", ".join("%s.%s (%s)" % (name, pin, self.cells[name]["type"]) for name, pin in loads[:3])


# CHECKS PER PIN
def check_pin(netlist, port, cells, clock):
    bit = netlist.port_bit(port)
    if bit is None:
        return ["%s: no such port in the routed design" % port]
    pad = netlist.pad_of_bit.get(bit)
    if pad is None:
        return ["%s: no TRELLIS_IO on the port" % port]
    pad_cell = netlist.cells[pad]
    pad_site = SITE.match(pad_cell["attributes"].get("NEXTPNR_BEL", ""))
    if not pad_site:
        return ["%s: %s is not placed on a PIO" % (port, pad)]
    logic = netlist.logic_at.get(pad_site.groups())
    if logic is None:
        errors = ["%s: no I/O logic cell at %s" % (port, pad_cell["attributes"]["NEXTPNR_BEL"])]
        if netlist.net(pad, "I") is not None:
            errors.append("%s: output driven by %s" % (port, netlist.describe_driver(netlist.net(pad, "I"))))
        if netlist.net(pad, "T") is not None:
            errors.append("%s: enable driven by %s" % (port, netlist.describe_driver(netlist.net(pad, "T"))))
        if netlist.net(pad, "O") is not None and ("IREG" in cells or "IDDRX2F" in cells):
            errors.append("%s: input taken by %s" % (port, netlist.describe_loads(netlist.net(pad, "O"))))
        return errors

    logic_cell = netlist.cells[logic]
    params = logic_cell["parameters"]
    pad_params = pad_cell["parameters"]
    errors = []

    def fail(text):
        errors.append("%s: %s" % (port, text))

    def used(pin):
        bit = netlist.net(logic, pin)
        return bit is not None and not netlist.net_names.get(bit, "").startswith("$PACKER_")

    clock_net = netlist.net_names.get(netlist.net(logic, "CLK"), "")
    if not re.search(r"(^|\$)%s($|\$)" % re.escape(clock), clock_net):
        fail("I/O logic clock is '%s', expected %s" % (clock_net, clock))

    if "OREG" in cells or "ODDRX1F" in cells:
        if netlist.net(pad, "I") is not None:
            fail("output driven by %s, not by the I/O logic" % netlist.describe_driver(netlist.net(pad, "I")))
        if netlist.net(pad, "IOLDO") is None or netlist.net(pad, "IOLDO") != netlist.net(logic, "IOLDO"):
            fail("PIO IOLDO is not connected to the I/O logic at its site")
    if "OREG" in cells:
        if params.get("OUTREG.OUTREGMODE") != "FF" or pad_params.get("DATAMUX_OREG") != "IOLDO":
            fail("no output register in the I/O logic")
    if "ODDRX1F" in cells:
        if params.get("MODE") != "IDDRX1_ODDRX1" or pad_params.get("DATAMUX_ODDR") != "IOLDO":
            fail("no ODDRX1F in the I/O logic (MODE %s)" % params.get("MODE"))
    if "TSREG" in cells:
        if netlist.net(pad, "T") is not None:
            fail("enable driven by %s, not by the I/O logic" % netlist.describe_driver(netlist.net(pad, "T")))
        if params.get("TSREG.OUTREGMODE") != "FF" or pad_params.get("TRIMUX_TSREG") != "IOLTO":
            fail("no tristate register in the I/O logic")
        elif netlist.net(pad, "IOLTO") is None or netlist.net(pad, "IOLTO") != netlist.net(logic, "IOLTO"):
            fail("PIO IOLTO is not connected to the I/O logic at its site")
    if "IREG" in cells or "IDDRX2F" in cells:
        if netlist.net(pad, "O") is None or netlist.net(pad, "O") != netlist.net(logic, "PADDI"):
            fail("pad input does not reach the I/O logic at its site")
    if "IREG" in cells:
        if params.get("FF.INREGMODE") != "FF" or not used("INFF"):
            fail("no input register in the I/O logic")
    if "IDDRX2F" in cells:
        if params.get("MODE") != "IDDRXN" or params.get("IDDRXN.MODE") != "IDDRX2":
            fail("no IDDRX2F in the I/O logic (MODE %s)" % params.get("MODE"))
        elif not all(used("RXDATA%d" % i) for i in range(4)) or not used("ECLK"):
            fail("IDDRX2F outputs or edge clock not connected")
    if "DELAYF" in cells:
        if not used("LOADN") or not used("MOVE"):
            fail("no DELAYF control on the I/O logic")
    return errors


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_io_regs.py IO_TIMING_RST ROUTED_JSON")
    table = read_table(sys.argv[1])
    netlist = Netlist(sys.argv[2])

    all_errors = []
    seen = set()
    checked = 0
    for label, ports, cells, clock in table:
        row_errors = []
        for port in ports:
            if port in seen:
                row_errors.append("%s: listed twice" % port)
            seen.add(port)
            row_errors += check_pin(netlist, port, cells, clock)
            checked += 1
        failed = len(set(error.split(":")[0] for error in row_errors))
        print(label.replace("``", ""))
        print("    %s on %s: %d ports, %d failing" % (" ".join(cells), clock, len(ports), failed))
        all_errors += row_errors

    for error in all_errors:
        print("ERROR: " + error)
    print("%d ports checked, %d errors" % (checked, len(all_errors)))
    sys.exit(1 if all_errors else 0)


if __name__ == "__main__":
    main()
