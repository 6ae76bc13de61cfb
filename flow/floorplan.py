# nextpnr pre-place script: keep the word domain beside its bank and each lane in its own columns.
import re

RECTANGLES = {
    # name: x0, y0, x1, y1
    "lvds": (0, 36, 34, 94),
    "link2": (38, 0, 62, 94),
    "link3": (62, 0, 86, 94),
    "link4": (86, 0, 110, 94),
    "lane0": (0, 0, 42, 94),
    "lane1": (28, 0, 70, 94),
    "lane2": (56, 0, 98, 94),
    "lane3": (82, 0, 126, 94),
    "capture": (100, 26, 126, 78),
    "sdram_a": (104, 0, 126, 56),
    "sdram_b": (104, 46, 126, 94),
    "record0": (0, 44, 42, 48),
    "record1": (28, 44, 70, 48),
    "record2": (56, 44, 98, 48),
    "record3": (82, 44, 126, 48),
    "state0": (0, 36, 42, 58),
    "state1": (28, 36, 70, 58),
    "state2": (56, 36, 98, 58),
    "state3": (82, 36, 126, 58),
}

# The first rule whose prefix starts a cell's name gives its region. The word
# domain and the far side of the capture crossing (its FIFOs, the refusal
# count and the credits) stay beside the LVDS pins. The crossing's register
# hops and near FIFO are left to the placer, which puts them on the way to
# the capture writer, and the host blocks follow their pins.
#
# Each lane, with its block RAM and multipliers, keeps to a band of about a
# third of the columns. Without the bands the placer stacked the record
# memories and commit engines of two lanes beside the host blocks on block
# RAM row 22, and router2 did not converge there. Neighbouring bands overlap
# by 15 to 17 columns, so the placer still sets the boundaries, and the
# bands cover every column because the static placer did not spread the
# lanes when they ended at column 114.
#
# Each lane's ranging state sits in rows 36 to 58 of its band, around block
# RAM row 46, and its record memory is held on that row. Left to the placer,
# one seed split a record memory between rows 22 and 46 and another put the
# commit engine 13 rows from its memory, and the 88-bit write missed
# core_clk on the routes in between.
#
# The last band takes the right edge, so capture and replay are held beside
# their SDRAM pins: each controller beside its own half of them (SDRAM A in
# rows 11 to 50, SDRAM B in rows 53 to 92) and the rest of the block between
# the two. Given the full height, the block followed the capture crossing
# into the bottom rows, which the lanes leave free, 20 to 60 rows away from
# SDRAM A's pins.
RULES = [
    ("u_capture.u_link.u_fifo_", "lvds"),
    ("u_capture.u_link.refused", "lvds"),
    ("u_capture.u_link.restarted", "lvds"),
    ("u_capture.u_link.capture_take", "lvds"),
    ("u_capture.u_link.far_a", "lvds"),
    ("u_capture.u_link.far_b", "lvds"),
    ("u_capture.u_link.far_pop", "lvds"),
    ("u_capture.u_link.credits", "lvds"),
    ("u_lvds.", "lvds"),
    ("u_core.g_lane[0].u_lane.u_state.", "state0"),
    ("u_core.g_lane[1].u_lane.u_state.", "state1"),
    ("u_core.g_lane[2].u_lane.u_state.", "state2"),
    ("u_core.g_lane[3].u_lane.u_state.", "state3"),
    ("u_core.g_lane[0].", "lane0"),
    ("u_core.g_lane[1].", "lane1"),
    ("u_core.g_lane[2].", "lane2"),
    ("u_core.g_lane[3].", "lane3"),
    ("u_capture.u_link.", None),
    ("u_capture.u_sdram_a.", "sdram_a"),
    ("u_capture.u_sdram_b.", "sdram_b"),
    ("u_capture.", "capture"),
]

# REGISTER HOPS OF THE CAPTURE CROSSING
# The placer gathers the hops' valid, credit and reset flops beside the far
# end, since their chain costs the same wire wherever it is cut, and leaves
# one hop to cross the die. Each hop therefore gets a band of columns
# between the LVDS pins and the capture writer, chosen by the flop's output
# net. Hop 1 is beside the far end, and credits and the reset chain run the
# other way (four hops).
LINK_STAGES = 4
HOP_BANDS = {1: "lvds", 2: "link2", 3: "link3", 4: "link4"}
HOP_NETS = [
    (re.compile(r"u_capture\.u_link\.(hop_data|hop_level)\[(\d)\]\[\d+\]$"), False),
    (re.compile(r"u_capture\.u_link\.(hop_valid)\[(\d)\]$"), False),
    (re.compile(r"u_capture\.u_link\.(credit_hop|far_ready)\[(\d)\]$"), True),
]


def hop_region(cell):
    if cell.type != "TRELLIS_FF" or "Q" not in cell.ports or cell.ports["Q"].net is None:
        return None
    net = cell.ports["Q"].net.name
    for pattern, reverse in HOP_NETS:
        match = pattern.match(net)
        if match:
            hop = int(match.group(2))
            return HOP_BANDS[LINK_STAGES + 1 - hop if reverse else hop]
    return None
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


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

# A flip-flop is packed with the LUT that drives its DI, and the pair is a
# cluster too. Its name comes from its output net, which often belongs to the
# block it feeds.
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        for port in cell.ports:
            net = port.second.net
            if port.first == "DI" and net is not None and net.driver.cell is not None \
                    and net.driver.cell.type == "TRELLIS_COMB":
                join(net.driver.cell.name, name)


RECORD_MEMORY = re.compile(r"u_core\.g_lane\[(\d)\]\.u_lane\.u_state\.record_mem\.")


def region_of(name, cell):
    # Logic cells take their names from nets, so only the block RAM itself
    # goes to the record row.
    record = RECORD_MEMORY.match(name)
    if record and cell.type == "DP16KD":
        return "record" + record.group(1)
    for prefix, region in RULES:
        if name.startswith(prefix):
            return region
    return None


cluster_regions = {}
hop_cells = {region: 0 for region in RECTANGLES}
for name, cell in ctx.cells:
    if cell.type in LOGIC_TYPES:
        region = hop_region(cell)
        if region is not None:
            hop_cells[region] += 1
        else:
            region = region_of(name, cell)
        if region is not None:
            cluster_regions.setdefault(find(name), set()).add(region)
for region in ("link2", "link3", "link4"):
    if hop_cells[region] == 0:
        raise RuntimeError("floorplan: no flop of the capture crossing matched band %s" % region)

# PLACEMENT REGIONS
for region, (x0, y0, x1, y1) in RECTANGLES.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

placed = {region: 0 for region in RECTANGLES}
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
