#!/usr/bin/env python3
"""Placement picture (cells coloured by unit, macros grey) and cell-density map from a dump of scripts/placement_dump.tcl."""

import argparse
import struct
import zlib

UNITS = [
    ("u_hog", (230, 159, 0)), ("u_fft", (86, 180, 233)), ("u_bank_read", (0, 0, 0)), ("u_corr", (0, 158, 115)),
    ("u_recip", (120, 120, 120)), ("u_peak", (204, 121, 167)), ("u_scale", (213, 94, 0)), ("u_update", (0, 114, 178)),
    ("u_seq", (240, 228, 66)), ("u_regs", (128, 0, 128)), ("u_result", (128, 64, 0)),
]
OTHER = (170, 170, 170)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour_of(name):
    plain = name.replace("\\", "")
    for prefix, colour in UNITS:
        if plain.startswith(prefix + ".") or plain.startswith(prefix + "/"):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--out", required=True, help="prefix of the PNG files")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--bin", type=float, default=5.0, help="density bin in um")
    arguments = parser.parse_args()

    records = [line.rstrip("\n").split("\t") for line in open(arguments.dump)]
    die = [float(value) for value in records[0][3:7]]
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, max(top, int((die[3] - y0) * scale)))
        for y in range(top, bottom + 1):
            start = (y * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    columns = int((die[2] - die[0]) / arguments.bin) + 1
    lines = int((die[3] - die[1]) / arguments.bin) + 1
    area = [0.0] * (columns * lines)
    blocked = [0.0] * (columns * lines)
    for name, master, kind, *box in records[1:]:
        x0, y0, x1, y1 = (float(value) for value in box)
        if kind == "macro":
            paint(x0, y0, x1, y1, (90, 90, 90))
            for column in range(int((x0 - die[0]) / arguments.bin), int((x1 - die[0]) / arguments.bin) + 1):
                for line in range(int((y0 - die[1]) / arguments.bin), int((y1 - die[1]) / arguments.bin) + 1):
                    if column < columns and line < lines:
                        blocked[line * columns + column] = 1.0
            continue
        if "TAPCELL" in master or "FILLER" in master or kind.startswith("ENDCAP"):
            continue
        paint(x0, y0, x1, y1, colour_of(name))
        centre = int(((x0 + x1) / 2 - die[0]) / arguments.bin), int(((y0 + y1) / 2 - die[1]) / arguments.bin)
        if centre[0] < columns and centre[1] < lines:
            area[centre[1] * columns + centre[0]] += (x1 - x0) * (y1 - y0)
    write_png(arguments.out + "_layout.png", width, height, pixels)

    # density: cell area over bin area, white 0% to red 100%, macros grey
    density = bytearray([255]) * (width * height * 3)
    bin_area = arguments.bin * arguments.bin
    peak = 0.0
    for line in range(lines):
        for column in range(columns):
            value = min(1.0, area[line * columns + column] / bin_area)
            peak = max(peak, value)
            colour = (90, 90, 90) if blocked[line * columns + column] else (255, int(255 * (1 - value)), int(255 * (1 - value)))
            left = int(column * arguments.bin * scale)
            right = min(width - 1, int((column + 1) * arguments.bin * scale))
            top = max(0, int(height - (line + 1) * arguments.bin * scale))
            bottom = min(height - 1, int(height - line * arguments.bin * scale))
            for y in range(top, bottom):
                start = (y * width + left) * 3
                density[start:start + (right - left) * 3] = bytes(colour) * (right - left)
    write_png(arguments.out + "_density.png", width, height, density)
    print(f"wrote {arguments.out}_layout.png and {arguments.out}_density.png ({width} x {height}); densest {arguments.bin:g} um bin {100 * peak:.0f}%")


if __name__ == "__main__":
    main()
