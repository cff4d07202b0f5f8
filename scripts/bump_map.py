# ============================================================================
# bump_map.py : supply feed points under the top's bump array
# ============================================================================

import argparse
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# Nominal map: 16 um bumps on a 50 um grid from (25, 25) um, VDD and VSS
# alternating as a checkerboard with VDD at the first. Each bump feeds the
# M9 straps of its own net under it, at points every 4 um along each strap.
BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_SIZE  = 16.0
POINT_STEP = 4.0
NETS       = ("VDD", "VSS")


def read_layout(def_path):
    """Die box and the M9 straps of VDD and VSS, in um, from a DEF."""
    straps = {net: [] for net in NETS}
    die    = None
    dbu    = None
    net    = None
    in_special = False
    point  = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    wire   = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s.*?" + point + r"\s*" + point)

    with open(def_path) as stream:
        for line in stream:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                match = wire.search(line)
                if match and net in straps:
                    width = float(match.group(1))
                    x0, y0, x1, y1 = match.group(2, 3, 4, 5)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
                    half = width / 2
                    straps[net].append((
                        (min(x0, x1) - half) / dbu, (max(x0, x1) + half) / dbu,
                        min(y0, y1) / dbu, max(y0, y1) / dbu))

    if dbu is None or die is None:
        sys.exit(f"{def_path}: no units or die area")
    die = [value / dbu for value in die]
    return die, straps


def feed_points(die, straps, shift_x=0.0, shift_y=0.0):
    """Feed points of each net for the bump array moved by (shift_x, shift_y)."""
    x_low, y_low, x_high, y_high = die
    half   = BUMP_SIZE / 2
    points = {net: [] for net in NETS}

    first_i = math.floor((x_low - half - BUMP_FIRST - shift_x) / BUMP_PITCH)
    last_i  = math.ceil((x_high + half - BUMP_FIRST - shift_x) / BUMP_PITCH)
    first_j = math.floor((y_low - half - BUMP_FIRST - shift_y) / BUMP_PITCH)
    last_j  = math.ceil((y_high + half - BUMP_FIRST - shift_y) / BUMP_PITCH)

    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            net      = NETS[(i + j) % 2]
            centre_x = BUMP_FIRST + shift_x + i * BUMP_PITCH
            centre_y = BUMP_FIRST + shift_y + j * BUMP_PITCH
            left     = centre_x - half
            right    = centre_x + half
            bottom   = max(centre_y - half, y_low)
            top      = min(centre_y + half, y_high)
            if right < x_low or left > x_high or top <= bottom:
                continue
            for strap_left, strap_right, strap_bottom, strap_top in straps[net]:
                x = (strap_left + strap_right) / 2
                if x < left or x > right:
                    continue
                y = max(bottom, strap_bottom) + POINT_STEP / 2
                while y < min(top, strap_top):
                    points[net].append((x, y))
                    y += POINT_STEP

    for net in NETS:
        points[net].sort()
    return points


def write_sources(points, path, shift_x=0.0, shift_y=0.0):
    """Sign-off's [power] sources, one feed point a line."""
    rule = "# " + "=" * 76 + "\n"
    with open(path, "w") as stream:
        stream.write(rule)
        stream.write(f"# {os.path.basename(path)} : feed points under the bump map "
                     f"at ({shift_x:g}, {shift_y:g}) um\n")
        stream.write(rule)
        stream.write("# Written by scripts/bump_map.py from the M9 straps of the top's DEF.\n")
        stream.write("[power]\n")
        for net in NETS:
            rows = ",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            stream.write(f"sources.{net} = [\n{rows}\n]\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--shift-x", type=float, default=0.0, help="um")
    parser.add_argument("--shift-y", type=float, default=0.0, help="um")
    args = parser.parse_args()

    die, straps = read_layout(args.def_file)
    for net in NETS:
        if not straps[net]:
            sys.exit(f"{args.def_file}: no M9 straps of {net}")
    points = feed_points(die, straps, args.shift_x, args.shift_y)
    write_sources(points, args.output, args.shift_x, args.shift_y)
    print(f"{args.output}: shift ({args.shift_x}, {args.shift_y}) um, "
          + ", ".join(f"{len(points[net])} {net} points" for net in NETS))
