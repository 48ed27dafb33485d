#!/usr/bin/env python3
"""Draw a PNG of a placed or routed DEF: registers coloured by unit, gates grey, macros dark."""
import argparse
import re
import struct
import zlib

import numpy

UNITS = [
    ("u_obs", (228, 26, 28)), ("g_bank", (55, 126, 184)), ("u_stream", (152, 78, 163)),
    ("u_spatial", (255, 127, 0)), ("u_addr_gen", (166, 86, 40)), ("u_l1_queue", (247, 129, 191)),
    ("u_l2_queue", (247, 129, 191)), ("u_filter", (27, 158, 119)), ("u_ahb", (90, 90, 90)),
    ("u_cfg", (120, 120, 120)), ("u_perf", (150, 150, 150)), ("u_epoch", (120, 120, 120)),
]
LOGIC = (215, 215, 215)
MACRO = (40, 40, 40)
HIGHLIGHT = (0, 0, 0)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--highlight", help="file of cell names, one a line, drawn on top in black (an ECO's new cells)")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    highlight = set()
    if args.highlight:
        highlight = {line.split()[0].replace("\\", "") for line in open(args.highlight) if line.strip()}
    units, die, components = read_def(args.def_file)
    if die is None or not components:
        raise SystemExit("no die area or no placed components in " + args.def_file)
    scale = args.width / (die[2] - die[0])
    height = max(1, round((die[3] - die[1]) * scale))
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def fill(x, y, w, h, colour):
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + 1, int((x + w - die[0]) * scale))
        y1 = height - int((y - die[1]) * scale)
        y0 = min(y1 - 1, height - int((y + h - die[1]) * scale))
        image[max(y0, 0):max(y1, 0), max(x0, 0):min(x1, args.width)] = colour

    # GATES, THEN REGISTERS, THEN MACROS
    # Synthesis renames most gates, so only registers, which keep their names, show their unit.
    layers = ([], [], [], [])
    missing = set()
    for name, master, x, y, orient in components:
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = (value * units for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fakeregfile"):
            layers[2].append((x, y, w, h, MACRO))
            continue
        if name in highlight:
            # A new cell is drawn at least four pixels wide, so that single gates show.
            grow = 2.0 / scale
            layers[3].append((x - grow, y - grow, w + 2 * grow, h + 2 * grow, HIGHLIGHT))
            continue
        colour = next((c for prefix, c in UNITS if name.startswith(prefix)), None)
        layers[0 if colour is None else 1].append((x, y, w, h, colour or LOGIC))
    if missing:
        raise SystemExit("no LEF size for " + " ".join(sorted(missing)))
    for layer in layers:
        for box in layer:
            fill(*box)

    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(args.png_file, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
