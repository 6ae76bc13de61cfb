import json
import re
import struct
import sys
import zlib

# Placement picture from nextpnr's routed JSON: one pixel per slice-sized
# tile, coloured by the top-level block that the cell belongs to.
COLOURS = [
    (r"g_lane\[0\]", (230, 75, 60)),
    (r"g_lane\[1\]", (60, 160, 70)),
    (r"g_lane\[2\]", (60, 110, 220)),
    (r"g_lane\[3\]", (230, 170, 40)),
    (r"u_lvds", (150, 60, 190)),
    (r"u_capture", (40, 170, 180)),
    (r"u_bridge|u_regbank|u_results|u_trace", (120, 120, 120)),
]
OTHER = (200, 200, 200)
SCALE = 4


def colour(name):
    for pattern, rgb in COLOURS:
        if re.search(pattern, name):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: placement_png.py ROUTED_JSON PNG")
    design = json.load(open(sys.argv[1]))
    top = max(design["modules"].values(), key=lambda m: len(m.get("cells", {})))
    points = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), colour(name)))
    if not points:
        raise SystemExit("no placed cell in %s" % sys.argv[1])
    width = (max(p[0] for p in points) + 1) * SCALE
    height = (max(p[1] for p in points) + 1) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, rgb in points:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(sys.argv[2], width, height, pixels)
    print("%d placed cells drawn into %s (%d x %d)" % (len(points), sys.argv[2], width, height))


if __name__ == "__main__":
    main()
