#!/usr/bin/env python3
# ============================================================================
# drop_points.py : worst static drop points with grid and load
# ============================================================================

import argparse
import bisect
import csv
import glob
import math
import os
import re
import statistics
import sys

VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
POWER_COLUMNS   = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
NETS            = ("VDD", "VSS")
STRAP_LAYERS    = ("M5", "M6", "M7", "M8", "M9")
KINDS           = ("clock buffer", "clock gate", "flop", "other")


class InputError(Exception):
    pass


def fail(message):
    print(f"drop_points: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path, newline="")


# ----------------------------------------------------------------------------
# Terminal voltages
# ----------------------------------------------------------------------------
def read_voltages(path):
    """Instance terminal voltages: list of (instance, x, y, volts)."""
    points = []
    with open_input(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        header = [column.strip() for column in header]
        missing = [column for column in VOLTAGE_COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in VOLTAGE_COLUMNS]
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                raise InputError(f"{path}:{line}: {len(row)} fields, expected {len(header)}")
            try:
                x = float(row[index[3]])
                y = float(row[index[4]])
                volts = float(row[index[5]])
            except ValueError:
                raise InputError(f"{path}:{line}: unparsed line {','.join(row)!r}")
            points.append((plain(row[index[0]]), x, y, volts))
    if not points:
        raise InputError(f"{path}: no terminal voltages")
    return points


# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
def read_power(path):
    """Per-instance power: name -> (cell, internal, switching, leakage, total) in W."""
    power = {}
    with open_input(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                raise InputError(f"{path}:{line}: {len(row)} fields, expected {len(header)}")
            try:
                values = tuple(float(row[i]) for i in index[2:])
            except ValueError:
                raise InputError(f"{path}:{line}: unparsed line {chr(9).join(row)!r}")
            power[plain(row[index[0]])] = (row[index[1]],) + values
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# ----------------------------------------------------------------------------
# Sign-off sources and block power
# ----------------------------------------------------------------------------
# The drop script lists its feed boxes (DEF units) and the watts that it set
# on each instance, a hardened block's included.
def read_ir_script(path):
    with open_input(path) as stream:
        text = stream.read()
    sources = []
    match = re.search(r"set ::so::sources \[list (.*?)\]\]\]\n", text, re.S)
    if not match:
        raise InputError(f"{path}: no ::so::sources list")
    for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', match.group(0)):
        sources.append((layer, tuple(int(value) for value in re.findall(r"-?\d+", box))))
    if not sources:
        raise InputError(f"{path}: unparsed ::so::sources list")
    watts = {}
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    if not match:
        raise InputError(f"{path}: no ::so::watts list")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    for name, value in zip(items[0::2], items[1::2]):
        watts[plain(name)] = float(value)
    return sources, watts


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
def read_lef_cells(lef_dir):
    """Cell sizes and output pins: name -> (width, height, set of outputs)."""
    cells = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"{lef_dir}: no LEF files")
    for path in paths:
        macro = pin = None
        size = (0.0, 0.0)
        outputs = set()
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin, size, outputs = words[1], None, (0.0, 0.0), set()
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        cells[macro] = (size[0], size[1], outputs)
                        macro = None
    return cells


def read_lef_vias(lef_dir):
    """Cut count of each fixed via of the technology LEF."""
    vias = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*tech*.lef"))):
        name = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    name, layer = words[1], None
                    vias[name] = {"cuts": 0, "layers": []}
                elif name and words[0] == "LAYER":
                    layer = words[1]
                    vias[name]["layers"].append(layer)
                elif name and words[0] == "RECT" and layer and layer.startswith("V"):
                    vias[name]["cuts"] += 1
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return vias


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(stream, end):
    """Statements of a DEF section, each as its list of tokens."""
    tokens = []
    for line in stream:
        if line.startswith(end):
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise InputError(f"DEF ends before {end}")


def parse_special(tokens, dbu):
    """Wires and vias of one special net, in um."""
    wires, vias = [], []
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index += 1
            continue
        if tokens[index] == "SHIELD":
            index += 1
        layer = tokens[index + 1]
        width = int(tokens[index + 2]) / dbu
        index += 3
        points = []
        via = None
        while index < count and tokens[index] not in ("NEW", ";"):
            token = tokens[index]
            if token == "+":
                if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                break
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0]) / dbu
                y = points[-1][1] if values[1] == "*" else int(values[1]) / dbu
                points.append((x, y))
                index = close + 1
                continue
            via = token
            index += 1
        if len(points) >= 2:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if via and points:
            vias.append((via, points[-1][0], points[-1][1]))
    return wires, vias


def read_def(path, want_nets=True, want_components=False):
    """Die, via cuts, supply wires and vias, clock net pins, components."""
    layout = {"die": None, "dbu": None, "vias": {}, "special": {},
              "clock_pins": [], "components": {}}
    with open_input(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(value / layout["dbu"] for value in numbers[:4])
            elif line.startswith("VIAS"):
                for tokens in statements(stream, "END VIAS"):
                    name = tokens[1]
                    cuts = 0
                    layers = []
                    if "ROWCOL" in tokens:
                        at = tokens.index("ROWCOL")
                        cuts = int(tokens[at + 1]) * int(tokens[at + 2])
                    if "LAYERS" in tokens:
                        at = tokens.index("LAYERS")
                        layers = tokens[at + 1:at + 4]
                    for at, token in enumerate(tokens):
                        if token == "RECT":
                            if tokens[at + 1] not in layers:
                                layers.append(tokens[at + 1])
                            if tokens[at + 1].startswith("V") and "ROWCOL" not in tokens:
                                cuts += 1
                    layout["vias"][name] = {"cuts": cuts, "layers": layers}
            elif line.startswith("COMPONENTS") and want_components:
                for tokens in statements(stream, "END COMPONENTS"):
                    if "PLACED" in tokens or "FIXED" in tokens:
                        at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                        x = int(tokens[at + 2]) / layout["dbu"]
                        y = int(tokens[at + 3]) / layout["dbu"]
                        layout["components"][plain(tokens[1])] = (tokens[2], x, y, tokens[at + 5])
            elif line.startswith("SPECIALNETS"):
                for tokens in statements(stream, "END SPECIALNETS"):
                    wires, vias = parse_special(tokens, layout["dbu"])
                    layout["special"][tokens[1]] = {"wires": wires, "vias": vias}
            elif line.startswith("NETS") and want_nets:
                read_clock_pins(stream, layout["clock_pins"])
                break
    if layout["die"] is None or not layout["special"]:
        raise InputError(f"{path}: no DIEAREA or SPECIALNETS")
    return layout


def read_clock_pins(stream, clock_pins):
    """Pins of nets marked USE CLOCK, read up to the first routing of each net."""
    pins = []
    collecting = False
    clock = False
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in stream:
        if line.startswith("END NETS"):
            if clock:
                clock_pins.extend(pins)
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            if clock:
                clock_pins.extend(pins)
            pins, clock, collecting = [], False, True
            stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
        if not collecting:
            continue
        head, plus, tail = stripped.partition("+")
        pins.extend(pin_pattern.findall(head))
        if plus:
            if "USE CLOCK" in "+" + tail:
                clock = True
            if "ROUTED" in tail or "FIXED" in tail or "COVER" in tail or tail.rstrip().endswith(";"):
                collecting = False
        elif stripped.endswith(";"):
            collecting = False
    raise InputError("DEF ends before END NETS")


# ----------------------------------------------------------------------------
# Supply grid queries
# ----------------------------------------------------------------------------
class Grid:
    """Straps, rails and vias of one supply net."""

    def __init__(self, special, via_table):
        self.straps = {layer: [] for layer in STRAP_LAYERS}
        self.rails = []
        for layer, width, x0, y0, x1, y1 in special["wires"]:
            if width <= 0:
                continue
            if layer in self.straps:
                vertical = x0 == x1
                self.straps[layer].append((vertical, x0 if vertical else y0,
                                           y0 if vertical else x0, y1 if vertical else x1, width))
            elif layer in ("M1", "M2") and y0 == y1:
                self.rails.append((y0, x0, x1))
        self.rail_ys = sorted({rail[0] for rail in self.rails})
        self.cuts_at = {}
        self.stacks = {}
        for name, x, y in special["vias"]:
            entry = via_table.get(name)
            if entry is None:
                raise InputError(f"via {name} has no definition")
            cut = next((layer for layer in entry["layers"] if layer.startswith("V")), "V?")
            key = (round(x, 3), round(y, 3))
            self.cuts_at.setdefault(key, {})
            self.cuts_at[key][cut] = self.cuts_at[key].get(cut, 0) + entry["cuts"]
            if cut == "V4":
                self.stacks.setdefault(round(y, 3), []).append(x)
        for xs in self.stacks.values():
            xs.sort()
        self.top_layer = max((layer for layer in STRAP_LAYERS if self.straps[layer]), default=None)

    def crossing(self, layer, along, at):
        """Straps of a layer that cross position 'along' (the other axis), with 'at' nearest."""
        found = []
        for vertical, position, low, high, width in self.straps[layer]:
            if low - width <= along <= high + width:
                found.append((abs(position - at), position, vertical, width))
        found.sort()
        return found

    def strap_summary(self, x, y):
        """Nearest strap on each layer over a point and the local pitch."""
        summary = []
        for layer in STRAP_LAYERS:
            if not self.straps[layer]:
                continue
            vertical = self.straps[layer][0][0]
            along, at = (y, x) if vertical else (x, y)
            found = self.crossing(layer, along, at)
            if not found:
                summary.append(f"{layer} none")
                continue
            positions = sorted({item[1] for item in found})
            gaps = [b - a for a, b in zip(positions, positions[1:]) if b - a > 0.01]
            pitch = statistics.median(gaps) if gaps else 0.0
            axis = "x" if vertical else "y"
            summary.append(f"{layer} {axis}{found[0][1]:.2f}/{pitch:.2f}")
        return summary

    def rail_of(self, y):
        if not self.rail_ys:
            return None
        at = bisect.bisect_left(self.rail_ys, y)
        near = [self.rail_ys[i] for i in (at - 1, at) if 0 <= i < len(self.rail_ys)]
        return min(near, key=lambda value: abs(value - y))

    def nearest_stack(self, x, rail_y):
        xs = self.stacks.get(round(rail_y, 3), [])
        if not xs:
            return None
        at = bisect.bisect_left(xs, x)
        near = [xs[i] for i in (at - 1, at) if 0 <= i < len(xs)]
        return min(near, key=lambda value: abs(value - x))

    def cuts_near(self, x, y, reach):
        key = (round(x, 3), round(y, 3))
        if key in self.cuts_at:
            return self.cuts_at[key]
        merged = {}
        for (vx, vy), cuts in self.cuts_at.items():
            if abs(vx - x) <= reach and abs(vy - y) <= reach:
                for cut, count in cuts.items():
                    merged[cut] = merged.get(cut, 0) + count
        return merged

    def via_stack(self, x, y):
        """Rail, nearest M2-M5 stack and the cuts from the rail to the top strap."""
        rail_y = self.rail_of(y)
        if rail_y is None:
            return None, None, "no rail"
        stack_x = self.nearest_stack(x, rail_y)
        if stack_x is None:
            return rail_y, None, "no M2-M5 stack on the rail"
        parts = []
        cuts = self.cuts_at.get((round(stack_x, 3), round(rail_y, 3)), {})
        for cut in ("V2", "V3", "V4"):
            parts.append(f"{cut}:{cuts.get(cut, 0)}")
        here = (stack_x, rail_y)
        below_vertical = True
        below_width = 0.12
        for layer, cut in (("M6", "V5"), ("M7", "V6"), ("M8", "V7"), ("M9", "V8")):
            if not self.straps[layer]:
                break
            along = here[0] if below_vertical else here[1]
            at = y if below_vertical else x
            found = self.crossing(layer, along, at)
            if not found:
                parts.append(f"{cut}:no strap")
                break
            position, vertical, width = found[0][1], found[0][2], found[0][3]
            here = (here[0], position) if below_vertical else (position, here[1])
            reach = max(width, below_width) / 2
            parts.append(f"{cut}:{self.cuts_near(here[0], here[1], reach).get(cut, 0)}")
            below_vertical, below_width = vertical, width
        return rail_y, stack_x, " ".join(parts)


# ----------------------------------------------------------------------------
# Kinds and power
# ----------------------------------------------------------------------------
def kind_of(name, cell, clock_drivers):
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("DFF") or cell.startswith("SDF"):
        return "flop"
    if name.startswith("clkbuf") or name in clock_drivers:
        return "clock buffer"
    return "other"


def clock_part(kind, entry):
    """Clock tree share of an instance's power (W); a flop counts its internal power."""
    if kind in ("clock buffer", "clock gate"):
        return entry[4]
    if kind == "flop":
        return entry[1]
    return 0.0


class Bins:
    """Instances in square bins for radius queries."""

    def __init__(self, items, size):
        self.size = size
        self.bins = {}
        for item in items:
            key = (int(item[1] // size), int(item[2] // size))
            self.bins.setdefault(key, []).append(item)

    def within(self, x, y, radius):
        reach = int(math.ceil(radius / self.size))
        cx, cy = int(x // self.size), int(y // self.size)
        found = []
        for bx in range(cx - reach, cx + reach + 1):
            for by in range(cy - reach, cy + reach + 1):
                for item in self.bins.get((bx, by), ()):
                    distance = math.hypot(item[1] - x, item[2] - y)
                    if distance <= radius:
                        found.append((distance, item))
        return found


def feed_distance(sources, x, y, dbu):
    best = None
    for _, (x0, y0, x1, y1) in sources:
        dx = max(x0 / dbu - x, 0.0, x - x1 / dbu)
        dy = max(y0 / dbu - y, 0.0, y - y1 / dbu)
        distance = math.hypot(dx, dy)
        best = distance if best is None else min(best, distance)
    return best


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report_split(power, kinds, watts):
    totals = {kind: 0.0 for kind in KINDS}
    flop_internal = 0.0
    blocks = 0.0
    block_count = 0
    for name, entry in power.items():
        kind = kinds.get(name, "other")
        if entry[4] == 0.0 and watts.get(name, 0.0) > 0.0:
            blocks += watts[name]
            block_count += 1
            continue
        totals[kind] += entry[4]
        if kind == "flop":
            flop_internal += entry[1]
    cells = sum(totals.values())
    clock = totals["clock buffer"] + totals["clock gate"] + flop_internal
    print("Power split at the virus (instances.tsv, mW)")
    print(f"  {'part':42s} {'mW':>9s} {'share':>7s}")
    rows = [
        ("clock buffers", totals["clock buffer"]),
        ("clock gates", totals["clock gate"]),
        ("flops, internal power (clock pin share)", flop_internal),
        ("clock tree", clock),
        ("rest (flop data and leakage, logic, other)", cells - clock),
        ("cells of this level", cells),
    ]
    for label, value in rows:
        print(f"  {label:42s} {value * 1e3:9.3f} {100 * value / cells:6.1f}%")
    if block_count:
        print(f"  {'hardened blocks (' + str(block_count) + ', from the ir script)':42s} {blocks * 1e3:9.3f}")
    print("  The flop's internal power stands in for its clock pin's share, an approximation:")
    print("  it also holds the internal power of data and output transitions.")
    print()


def report_rail(net, points, power, kinds, grid, sources, dbu, supply, count, radius):
    ground = net == "VSS"
    drops = [(volts if ground else supply - volts, name, x, y) for name, x, y, volts in points]
    drops.sort(key=lambda item: -item[0])
    worst = drops[:count]
    items = []
    for drop, name, x, y in drops:
        entry = power.get(name)
        watt = entry[4] if entry else 0.0
        clock = clock_part(kinds.get(name, "other"), entry) if entry else 0.0
        items.append((name, x, y, drop, watt, clock))
    bins = Bins(items, radius)
    fine = Bins(items, 2.0)

    print(f"Rail {net}: {len(points)} terminals, worst drop {100 * worst[0][0] / supply:.4f}% "
          f"({1e3 * worst[0][0]:.3f} mV), median {100 * drops[len(drops) // 2][0] / supply:.4f}%")
    print()
    print(f"Table A, {net}: the {len(worst)} worst points")
    print(f"  {'#':>2s} {'instance':56s} {'cell':24s} {'kind':12s} {'x um':>8s} {'y um':>7s} "
          f"{'drop %':>7s} {'mV':>6s}")
    for rank, (drop, name, x, y) in enumerate(worst, 1):
        cell = power[name][0] if name in power else "?"
        print(f"  {rank:2d} {name[:56]:56s} {cell[:24]:24s} {kinds.get(name, 'other'):12s} "
              f"{x:8.3f} {y:7.3f} {100 * drop / supply:7.4f} {1e3 * drop:6.3f}")
    print()
    print(f"Table B, {net}: grid and load at the worst points")
    print("  straps: layer, nearest strap position / local pitch of this net (um)")
    print("  vias: cuts at the nearest rail-strap crossing, from the M2-M5 stack up to the top strap")
    print(f"  {'#':>2s} {'cell mW':>8s} {'straps':44s} {'vias':40s} {'rail um':>7s} {'feed um':>7s} "
          f"{'P' + str(int(radius)) + ' mW':>7s} {'clk mW':>7s} {'cells':>5s}")
    for rank, (drop, name, x, y) in enumerate(worst, 1):
        straps = " ".join(grid.strap_summary(x, y))
        rail_y, stack_x, vias = grid.via_stack(x, y)
        rail = abs(stack_x - x) if stack_x is not None else float("nan")
        feed = feed_distance(sources, x, y, dbu)
        near = bins.within(x, y, radius)
        total = sum(item[4] for _, item in near)
        clock = sum(item[5] for _, item in near)
        loaded = sum(1 for _, item in near if item[4] > 0)
        own = power[name][4] if name in power else 0.0
        print(f"  {rank:2d} {1e3 * own:8.4f} {straps:44s} {vias:40s} {rail:7.2f} {feed:7.2f} "
              f"{1e3 * total:7.3f} {1e3 * clock:7.3f} {loaded:5d}")
    print()

    drop, name, x, y = worst[0]
    near2 = [item for distance, item in fine.within(x, y, 2.0) if item[0] != name]
    near2.sort(key=lambda item: item[4])
    light = near2[:5]
    print(f"Local part of the worst {net} drop at {name} ({x:.3f}, {y:.3f}), {1e3 * drop:.3f} mV")
    if light:
        light_drop = statistics.median(item[3] for item in light)
        print(f"  5 lightest-loaded cells within 2 um: median drop {1e3 * light_drop:.3f} mV "
              f"(powers {', '.join(f'{1e6 * item[4]:.2f}' for item in light)} uW); "
              f"local part {1e3 * (drop - light_drop):.3f} mV, {100 * (drop - light_drop) / drop:.1f}%")
    else:
        print("  no other cell within 2 um")
    rail_y, stack_x, _ = grid.via_stack(x, y)
    if stack_x is not None:
        at_stack = [item[3] for _, item in fine.within(stack_x, rail_y, 0.6)
                    if abs(item[2] - rail_y) < 0.01 and abs(item[1] - stack_x) <= 0.6]
        if at_stack:
            stack_drop = statistics.median(at_stack)
            print(f"  rail at the nearest M2-M5 stack (x {stack_x:.3f}, {abs(stack_x - x):.2f} um away): "
                  f"median drop {1e3 * stack_drop:.3f} mV of {len(at_stack)} terminals within 0.6 um; "
                  f"rail part {1e3 * (drop - stack_drop):.3f} mV, {100 * (drop - stack_drop) / drop:.1f}%")
        else:
            print(f"  no terminal on the rail within 0.6 um of its M2-M5 stack at x {stack_x:.3f}")
    nearest = sorted(bins.within(x, y, 50.0), key=lambda pair: pair[0])
    nearest = [item for _, item in nearest if item[0] != name][:200]
    if len(nearest) == 200:
        median = statistics.median(item[3] for item in nearest)
        reach = math.hypot(nearest[-1][1] - x, nearest[-1][2] - y)
        print(f"  200 nearest instances (within {reach:.2f} um): median drop {1e3 * median:.3f} mV; "
              f"local part {1e3 * (drop - median):.3f} mV, {100 * (drop - median) / drop:.1f}%")
    else:
        print(f"  only {len(nearest)} instances within 50 um")
    print()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Worst static drop points of a sign-off run.")
    parser.add_argument("--run", required=True, help="sign-off run folder (ir/, power/)")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's layout DEF")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--radius", type=float, default=10.0)
    args = parser.parse_args()

    try:
        power = read_power(os.path.join(args.run, "power", "instances.tsv"))
        voltages = {net: read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv")) for net in NETS}
        scripts = {net: read_ir_script(os.path.join(args.run, "ir", f"{net}.tcl")) for net in NETS}
        cells = read_lef_cells(args.lef_dir)
        layout = read_def(args.def_file)
        via_table = dict(read_lef_vias(args.lef_dir))
        via_table.update(layout["vias"])
        grids = {}
        for net in NETS:
            if net not in layout["special"]:
                raise InputError(f"{args.def_file}: no special net {net}")
            grids[net] = Grid(layout["special"][net], via_table)
    except InputError as error:
        fail(str(error))
    except (OSError, ValueError, IndexError) as error:
        fail(f"unreadable input: {error}")

    clock_drivers = set()
    for inst, pin in layout["clock_pins"]:
        name = plain(inst)
        entry = power.get(name)
        if entry and pin in cells.get(entry[0], (0, 0, set()))[2]:
            clock_drivers.add(name)
    kinds = {name: kind_of(name, entry[0], clock_drivers) for name, entry in power.items()}

    print(f"Run {os.path.abspath(args.run)}")
    print(f"DEF {os.path.abspath(args.def_file)}")
    print(f"Supply {args.supply} V; drop is VDD {args.supply} V minus its voltage, VSS its voltage")
    counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in KINDS}
    print("Instances by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS))
    print()
    report_split(power, kinds, scripts["VDD"][1])
    for net in NETS:
        sources = scripts[net][0]
        report_rail(net, voltages[net], power, kinds, grids[net], sources, layout["dbu"],
                    args.supply, args.count, args.radius)


if __name__ == "__main__":
    main()
