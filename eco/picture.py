#!/usr/bin/env python3
"""Placement picture of a DEF with the ECO's new or changed cells marked."""

import argparse
import re
import struct
import zlib

BACKGROUND = (24, 24, 32)
CELL = (120, 124, 136)
FILL = (52, 54, 62)
NEW = (255, 64, 48)
OUTLINE = (255, 210, 0)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True,
                        help="the ECO's change report: after its first blank line, one changed cell a line")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    parser.add_argument("--margin", type=float, default=1.2, help="outline around each mark, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new = set()
    for line in open(args.changes).read().split("\n\n")[1].splitlines():
        new.add(line.split()[0])

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def box(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * args.scale))
        right = min(width - 1, int((x1 - die[0]) * args.scale))
        top = max(0, int((die[3] - y1) * args.scale))
        bottom = min(height - 1, int((die[3] - y0) * args.scale))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    found = set()
    marks = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name in new:
            found.add(name)
            marks.append((x, y, x + w, y + h))
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            box(x, y, x + w, y + h, FILL)
        else:
            box(x + 0.02, y + 0.02, x + w - 0.02, y + h - 0.02, CELL)
    margin = args.margin
    for x0, y0, x1, y1 in marks:
        box(x0 - margin, y0 - margin, x1 + margin, y1 + margin, OUTLINE)
    for x0, y0, x1, y1 in marks:
        box(x0, y0, x1, y1, NEW)

    missing = new - found
    if missing:
        raise SystemExit(f"new cells not in {args.def_file}: {sorted(missing)[:5]}")
    write_png(args.out, width, height, pixels)
    print(f"{len(found)} cells marked among {len(cells)} in {args.out}")


if __name__ == "__main__":
    main()
