# nextpnr pre-place script: keep the logic of the I/O-bound shell blocks beside their banks.
REGIONS = [
    # name, cell name prefixes, x0, y0, x1, y1
    ("lvds", ("u_lvds.",), 0, 36, 34, 94),
    ("sdram", ("u_capture.",), 92, 2, 126, 94),
    ("host", ("u_bridge.", "u_regbank.", "u_results.", "u_trace."), 36, 0, 90, 24),
]
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


# CLUSTERS
# A carry chain or a LUT RAM is placed as one cluster, and the placers
# legalize a cluster by the region of its root alone. Yosys names each cell
# after a net it touches and nextpnr names the cells it adds to a chain
# $nextpnr_CCU2C_n, so one chain can hold cells with and without a prefix.
# Every cell of a cluster therefore takes the cluster's region.
parent = {}


def find(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    root_first, root_second = find(first), find(second)
    if root_first != root_second:
        parent[root_second] = root_first


def mode(cell):
    return cell.params["MODE"] if "MODE" in cell.params else None


carry_nets = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB" and mode(cell) == "CCU2":
        for port in ("FCI", "FCO"):
            net = cell.ports[port].net
            if net is not None:
                carry_nets.setdefault(net.name, []).append(name)
    elif (cell.type == "TRELLIS_COMB" and mode(cell) == "DPRAM") or cell.type == "TRELLIS_RAMW":
        join(name.rsplit("$", 1)[0], name)

for members in carry_nets.values():
    for member in members[1:]:
        join(members[0], member)


def region_of(name):
    for region, prefixes, x0, y0, x1, y1 in REGIONS:
        if name.startswith(prefixes):
            return region
    return None


cluster_regions = {}
for name, cell in ctx.cells:
    if cell.type in LOGIC_TYPES:
        region = region_of(name)
        if region is not None:
            cluster_regions.setdefault(find(name), set()).add(region)

# PLACEMENT REGIONS
for region, prefixes, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

placed = {region[0]: 0 for region in REGIONS}
split = 0
for name, cell in ctx.cells:
    if cell.type not in LOGIC_TYPES:
        continue
    regions = cluster_regions.get(find(name), set())
    if len(regions) == 1:
        region = next(iter(regions))
        ctx.constrainCellToRegion(name, region)
        placed[region] += 1
    elif len(regions) > 1:
        split += 1

for region in placed:
    print("floorplan: %d cells in region %s" % (placed[region], region))
print("floorplan: %d cells left free because their cluster spans two regions" % split)
