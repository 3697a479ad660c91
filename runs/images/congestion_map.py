#!/usr/bin/env python3
"""Draw the global-routing overflow of wse_top over its macros as a small PNG."""
import argparse
import re
import struct
import zlib

GCELL = 6.9


def read_def(path):
    """Die size and macro boxes in um from a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}
    macros = []
    pattern = r"- (\S+) (sky130_sram_\S+) \+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        macros.append((x0, y0, x0 + width, y0 + height))
    return die, macros


def read_overflow(path):
    """Overflow per gcell, horizontal and vertical summed."""
    overflow = {}
    kind = None
    amount = 0
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("comment:"):
            found = re.search(r"congestion:(\d+)", line)
            amount = int(found.group(1)) if found else 0
        elif line.startswith("bbox") and kind:
            x0, y0, x1, y1 = map(float, re.findall(r"-?\d+(?:\.\d+)?", line)[:4])
            key = (int((x0 + x1) / 2 / GCELL), int((y0 + y1) / 2 / GCELL))
            overflow[key] = overflow.get(key, 0) + amount
    return overflow


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("congestion_report")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per um")
    parser.add_argument("--full", type=int, default=20, help="overflow drawn at full red")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    overflow = read_overflow(args.congestion_report)
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray([28, 32, 40] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = height - 1 - py
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row * width + px) * 3:(row * width + px) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(*box, (90, 100, 120))
    for (gx, gy), amount in overflow.items():
        level = min(1.0, amount / args.full)
        colour = (255, int(230 * (1 - level)), 0)
        fill(gx * GCELL, gy * GCELL, (gx + 1) * GCELL, (gy + 1) * GCELL, colour)
    write_png(args.png, pixels, width, height)
    total = sum(overflow.values())
    print(f"{args.png}: {len(overflow)} gcells over, {total} tracks of overflow")


if __name__ == "__main__":
    main()
