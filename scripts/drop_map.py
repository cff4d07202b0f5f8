#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static drop map pictures of a sign-off run
# ============================================================================
# Run with the Python that holds the klayout module, whose built-in font
# draws the labels; the picture itself is written as a plain PNG.

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drop_points

NETS = ("VDD", "VSS")


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------------
def read_die(def_path):
    if not os.path.isfile(def_path):
        fail(f"{def_path}: no such file")
    dbu = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if dbu is None or len(numbers) < 4:
                    fail(f"{def_path}: unparsed DIEAREA line")
                return tuple(value / dbu for value in numbers[:4])
            elif line.startswith("COMPONENTS"):
                break
    fail(f"{def_path}: no DIEAREA")


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (3 * width * height))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                at = 3 * (y * self.width + x)
                self.pixels[at:at + 3] = bytes(colour)

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        for step in range(thickness):
            self.box(x0 - step, y0 - step, x1 + step, y0 - step, colour)
            self.box(x0 - step, y1 + step, x1 + step, y1 + step, colour)
            self.box(x0 - step, y0 - step, x0 - step, y1 + step, colour)
            self.box(x1 + step, y0 - step, x1 + step, y1 + step, colour)

    def write(self, path):
        rows = bytearray()
        stride = 3 * self.width
        for y in range(self.height):
            rows.append(0)
            rows.extend(self.pixels[y * stride:(y + 1) * stride])

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", header))
            stream.write(chunk(b"IDAT", zlib.compress(bytes(rows), 6)))
            stream.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
# The klayout font is 16 pixels high at a target unit of 0.05 um. It has
# capitals only, so instance names are drawn in upper case.
def text(picture, left, top, string, colour, scale=1.0):
    try:
        import pya
    except ImportError:
        fail("the klayout module (pya) is needed for the labels; run with the Python that holds it")
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, 0.05 / scale, 1.0)
    height = region.bbox().top
    for polygon in region.each():
        bounds = polygon.bbox()
        shape = pya.DPolygon(polygon)
        for y in range(bounds.bottom, bounds.top):
            for x in range(bounds.left, bounds.right):
                if shape.inside(pya.DPoint(x + 0.5, y + 0.5)):
                    picture.put(left + x, top + height - 1 - y, colour)
    return region.bbox().right


def ramp(fraction):
    """Blue, cyan, green, yellow, red."""
    fraction = min(1.0, max(0.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 190, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 210, 0)), (1.0, (220, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# ----------------------------------------------------------------------------
# Map of one rail
# ----------------------------------------------------------------------------
def draw_map(net, points, die, supply, scale_max, title, path):
    ground = net == "VSS"
    drops = [(100 * (volts if ground else supply - volts) / supply, name, x, y)
             for name, x, y, volts in points]
    worst = max(drops, key=lambda item: item[0])
    drops.sort(key=lambda item: item[0])

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    plot_width = 2000 if die_width > 4 * die_height else 1200
    pixel = plot_width / die_width
    plot_height = max(1, round(die_height * pixel))
    margin, bar_width, title_height = 24, 28, 40
    scale_width = 110
    width = margin + plot_width + margin + bar_width + scale_width
    height = title_height + plot_height + 3 * margin + 20
    picture = Picture(width, height)

    def place(x, y):
        return (margin + round((x - die[0]) * pixel),
                title_height + plot_height - 1 - round((y - die[1]) * pixel))

    dot = max(1, round(0.5 * pixel))
    for drop, name, x, y in drops:
        px, py = place(x, y)
        picture.box(px - dot // 2, py - dot // 2, px + (dot - 1) // 2, py + (dot - 1) // 2,
                    ramp(drop / scale_max))
    picture.frame(margin, title_height, margin + plot_width - 1, title_height + plot_height - 1,
                  (0, 0, 0))

    wx, wy = place(worst[2], worst[3])
    picture.frame(wx - 6, wy - 6, wx + 6, wy + 6, (0, 0, 0), 2)
    label = f"worst {worst[1]} {worst[0]:.3f}% ({10 * supply * worst[0]:.2f} mV)"
    label_width = 12 * len(label)
    label_left = min(max(margin, wx - label_width // 2), width - label_width - margin)
    label_top = title_height + plot_height + 8
    text(picture, max(margin, label_left), label_top, label, (0, 0, 0))
    picture.box(wx, min(wy + 7, label_top - 2), wx, label_top - 2, (0, 0, 0))

    text(picture, margin, 10, f"{title}  {net}  die {die_width:.1f} x {die_height:.1f} um", (0, 0, 0))

    bar_left = margin + plot_width + margin
    bar_top, bar_bottom = title_height, title_height + plot_height - 1
    if bar_bottom - bar_top < 60:
        bar_top, bar_bottom = 10, height - 10
    for y in range(bar_top, bar_bottom + 1):
        fraction = (bar_bottom - y) / max(1, bar_bottom - bar_top)
        picture.box(bar_left, y, bar_left + bar_width, y, ramp(fraction))
    picture.frame(bar_left, bar_top, bar_left + bar_width, bar_bottom, (0, 0, 0))
    for step in range(5):
        fraction = step / 4
        y = round(bar_bottom - fraction * (bar_bottom - bar_top))
        picture.box(bar_left + bar_width, y, bar_left + bar_width + 4, y, (0, 0, 0))
        value = f"{scale_max * fraction:.2f}%"
        text(picture, bar_left + bar_width + 8, min(max(0, y - 8), height - 18), value, (0, 0, 0), 0.75)
    picture.write(path)
    return worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Static drop map pictures of a sign-off run.")
    parser.add_argument("--run", required=True, help="sign-off run folder (ir/, layout/)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--scale-max", type=float, required=True, help="top of the colour scale, percent")
    parser.add_argument("--output-prefix", required=True, help="pictures are PREFIX_VDD.png and PREFIX_VSS.png")
    parser.add_argument("--def", dest="def_file", help="DEF for the die outline; default RUN/layout/final.def")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()
    if args.scale_max <= 0:
        fail("--scale-max must be above 0")

    die = read_die(args.def_file or os.path.join(args.run, "layout", "final.def"))
    maps = {}
    for net in NETS:
        try:
            maps[net] = drop_points.read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv"))
        except drop_points.InputError as error:
            fail(str(error))
    for net in NETS:
        path = f"{args.output_prefix}_{net}.png"
        worst = draw_map(net, maps[net], die, args.supply, args.scale_max, args.title, path)
        print(f"{path}: {len(maps[net])} points, worst {worst[1]} {worst[0]:.4f}% at ({worst[2]:.3f}, {worst[3]:.3f})")


if __name__ == "__main__":
    main()
