#!/usr/bin/env python3
"""Picture of where the top's units were placed, one colour a unit, from a DEF."""

import re
import struct
import sys
import zlib

import numpy

# unit by the first part of the instance name, in drawing order
UNITS = [
    ("u_demand_port", (80, 200, 255)),
    ("u_demand_credits", (0, 120, 255)),
    ("u_return_port", (255, 210, 0)),
    ("g_column", (120, 255, 120)),
    ("u_fill_arbiter", (255, 80, 80)),
    ("u_predictor", (255, 0, 255)),
    ("u_regs", (0, 255, 255)),
    ("u_config", (255, 140, 0)),
    ("u_counters", (180, 120, 255)),
]
OTHER = (150, 150, 150)
PARTITION = (60, 40, 50)
KEEPOUT = (90, 130, 40)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main(def_path, png_path, lef_path, scale=2.0):
    size = re.search(r"MACRO tfu_bank.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(), re.S)
    bank_width, bank_height = float(size.group(1)), float(size.group(2))
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] / dbu * scale) + 1
    height = int(die[3] / dbu * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour):
        image[height - int(y1 * scale) - 1:height - int(y0 * scale), int(x0 * scale):int(x1 * scale) + 1] = colour

    block = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    if block:
        for rect in re.finditer(r"PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block.group(0), re.S):
            x0, y0, x1, y1 = (int(v) / dbu for v in rect.groups())
            box(x0, y0, x1, y1, KEEPOUT)

    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    counts = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if master == "tfu_bank":
            box(x, y, x + bank_width, y + bank_height, PARTITION)
            continue
        if master.startswith("TAPCELL"):
            continue
        colour = OTHER
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix):
                colour = unit_colour
                counts[prefix] = counts.get(prefix, 0) + 1
                break
        box(x, y, x + 0.5, y + 0.27, colour)
    write_png(png_path, image)
    for prefix, _ in UNITS:
        print(f"{prefix:18s} {counts.get(prefix, 0):6d} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
