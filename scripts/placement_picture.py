#!/usr/bin/env python3
"""Placement picture: cells coloured by unit, macros in grey, from a placed DEF."""

import re
import struct
import sys
import zlib

UNITS = {
    "u_axi_slave_port": (230, 80, 60),
    "u_stream_table": (240, 170, 40),
    "u_read_splitter": (250, 210, 90),
    "u_write_splitter": (200, 150, 30),
    "u_issue_stage": (160, 90, 200),
    "u_tx_framer": (60, 130, 240),
    "u_rx_parser": (40, 190, 220),
    "u_reassembly_buffer": (60, 200, 90),
    "u_read_releaser": (230, 60, 160),
    "u_write_retire": (150, 60, 100),
    "u_cfg_registers": (120, 120, 120),
    "u_cfg_slave": (90, 90, 90),
}
MACRO = (170, 170, 170)
OTHER = (200, 200, 200)
BACKGROUND = (20, 20, 30)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    text = open(def_path).read()

    # read the die and the units per micron
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = [[list(BACKGROUND) for _ in range(width)] for _ in range(height)]

    # read the macro sizes from the components' masters
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)
    print(f"placement picture: {len(placed)} placed components")

    # draw macros first, as 16.72 x 84 or their own size from the master name
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0),
             "fakeram7_256x34": (8.93, 42.0), "fakeram7_256x32": (8.36, 42.0)}
    for name, master, x, y in placed:
        if master in sizes:
            w, h = sizes[master]
            xa = int((int(x) - x0) * scale)
            ya = int((int(y) - y0) * scale)
            for row in range(ya, min(height, ya + int(h * dbu * scale) + 1)):
                for col in range(xa, min(width, xa + int(w * dbu * scale) + 1)):
                    image[height - 1 - row][col] = list(MACRO)

    # draw each cell as one dot in its unit's colour
    for name, master, x, y in placed:
        if master in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = name.lstrip("\\").split(".")[0]
        colour = UNITS.get(unit, OTHER)
        col = min(width - 1, int((int(x) - x0) * scale))
        row = min(height - 1, int((int(y) - y0) * scale))
        image[height - 1 - row][col] = list(colour)

    write_png(png_path, width, height, [[value for pixel in line for value in pixel] for line in image])
    print(f"placement picture: {png_path}, {width} x {height}")


if __name__ == "__main__":
    main()
