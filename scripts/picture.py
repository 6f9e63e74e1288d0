#!/usr/bin/env python3
"""Picture of a placed or routed layout (PNG), from its DEF and the LEF sizes of its cells.

Macros and partitions are drawn dark, standard cells as a shade of their density, and
fill cells not at all.
usage: picture.py DEF PNG WIDTH LEF...
"""
import re
import struct
import sys
import zlib


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    die = [int(n) / units for n in numbers]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for statement in section.split(";"):
        words = statement.split()
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if words[:1] == ["-"] and status in words:
                at = words.index(status)
                x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                cells.append((words[2], x, y, words[at + 5]))
                break
    return die, cells


def png(path, pixels, columns, rows):
    raw = bytearray()
    for y in range(rows):
        raw.append(0)
        raw += pixels[y * columns * 3:(y + 1) * columns * 3]

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    deffile, output, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])
    die, cells = read_def(deffile)
    scale = width / (die[2] - die[0])
    columns, rows = width, max(1, int((die[3] - die[1]) * scale))
    fill = [0.0] * (columns * rows)
    dark = [False] * (columns * rows)
    missing = set()
    for master, x, y, orient in cells:
        # Fill cells would shade every free site, so only placed logic is drawn.
        if "_fill_" in master:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, x1 = int((x - die[0]) * scale), int((x + w - die[0]) * scale)
        y0, y1 = int((die[3] - y - h) * scale), int((die[3] - y) * scale)
        if h > 20.0:
            for row in range(max(0, y0), min(rows, y1 + 1)):
                for column in range(max(0, x0), min(columns, x1 + 1)):
                    dark[row * columns + column] = True
        elif 0 <= x0 < columns and 0 <= y0 < rows:
            fill[y0 * columns + x0] += w * h * scale * scale
    if missing:
        sys.exit(f"picture: no LEF size for {sorted(missing)[:5]}")
    pixels = bytearray()
    for index in range(columns * rows):
        if dark[index]:
            pixels += bytes((60, 70, 90))
        else:
            shade = int(255 - 190 * min(1.0, fill[index]))
            pixels += bytes((shade, shade, 255))
    png(output, pixels, columns, rows)
    print(f"picture: {len(cells)} cells, {columns} x {rows} pixels, {output}")


if __name__ == "__main__":
    main()
