import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

VCCIO_OF_TYPE = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5",
    "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2",
}
DIFFERENTIAL = {"LVDS"}
LEFT_RIGHT_BANKS = {2, 3, 6, 7}


def parse_lpf(path):
    banks, sites, types = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise SystemExit("%s:%d: statement without ';'" % (path, number))
        match = re.match(r'BANK (\d+) VCCIO ([\d.]+) V;', line)
        if match:
            banks[int(match.group(1))] = match.group(2)
            continue
        match = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            if match.group(1) in sites:
                raise SystemExit("%s:%d: %s located twice" % (path, number, match.group(1)))
            sites[match.group(1)] = match.group(2)
            continue
        match = re.match(r'IOBUF PORT "([^"]+)" (.*);', line)
        if match:
            attributes = dict(item.split("=") for item in match.group(2).split())
            types[match.group(1)] = attributes
            continue
        if re.match(r'(FREQUENCY|SYSCONFIG|BLOCK) ', line):
            continue
        raise SystemExit("%s:%d: unparsed constraint: %s" % (path, number, line))
    return banks, sites, types


def top_ports(netlist_path, top):
    netlist = json.load(open(netlist_path))
    module = netlist["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports.append(name)
        else:
            ports.extend("%s[%d]" % (name, i) for i in range(width))
    return ports


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_pins.py LPF NETLIST_JSON TOP")
    lpf, netlist, top = sys.argv[1:]
    banks, sites, types = parse_lpf(lpf)

    database = json.load(open(IODB))
    package = database["packages"][PACKAGE]
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    by_location = {(loc["col"], loc["row"], loc["pio"]): pin for pin, loc in package.items()}

    errors = []
    used_sites = {}
    for port in top_ports(netlist, top):
        if port not in sites:
            errors.append("%s has no pin" % port)
            continue
        if port not in types or "IO_TYPE" not in types[port]:
            errors.append("%s has no I/O standard" % port)
            continue
        site = sites[port]
        if site not in package:
            errors.append("%s: site %s is not a %s pin" % (port, site, PACKAGE))
            continue
        location = package[site]
        meta = metadata[(location["col"], location["row"], location["pio"])]
        bank = meta["bank"]
        io_type = types[port]["IO_TYPE"]
        if bank not in banks:
            errors.append("%s: bank %d has no VCCIO" % (port, bank))
        elif VCCIO_OF_TYPE.get(io_type) is None:
            errors.append("%s: unknown I/O standard %s" % (port, io_type))
        elif io_type not in DIFFERENTIAL and VCCIO_OF_TYPE[io_type] != banks[bank]:
            errors.append("%s: %s in bank %d at %s V" % (port, io_type, bank, banks[bank]))
        if site in used_sites:
            errors.append("%s and %s share site %s" % (port, used_sites[site], site))
        used_sites[site] = port
        if io_type in DIFFERENTIAL:
            if location["pio"] not in ("A", "C"):
                errors.append("%s: %s is not the true pin of a pair" % (port, site))
                continue
            if bank not in LEFT_RIGHT_BANKS:
                errors.append("%s: differential input on bank %d" % (port, bank))
            partner = {"A": "B", "C": "D"}[location["pio"]]
            complement = by_location.get((location["col"], location["row"], partner))
            if complement is None:
                errors.append("%s: %s has no complement pin" % (port, site))
            elif complement in used_sites.values() or complement in sites.values():
                errors.append("%s: complement %s of %s is in use" % (port, complement, site))
            used_sites[complement] = port + " (complement)"

    for port in sites:
        base = port.split("[")[0]
        if port not in top_ports(netlist, top) and base:
            errors.append("constraint for %s, which the top level does not have" % port)

    for error in errors:
        print("ERROR: " + error)
    pins = len(used_sites)
    print("%d ports, %d pins, %d errors" % (len(top_ports(netlist, top)), pins, len(errors)))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
