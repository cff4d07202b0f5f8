#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ============================================================================

import argparse
import glob
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
TARGETS = {
    "sgx_tile": {
        "aspect": 1.5,                  # core and die width over height
        "aspect_tolerance": 0.01,       # share of the aspect, see below
        "utilization": 0.52,            # cells with scan flops, at the floorplan
        "utilization_tolerance": 0.01,
        "placed_utilization_max": 0.62, # after repair, before the clock tree
        "sides": [(r"pe_(dst|ret)_", "north")],
        "lanes": 16,
        "lane_ports": r"(pe_(dst|ret)_\w+|bcast_(valid|value|coord))",
        "pin_layers": {"M3", "M5"},
        "top_layer": 6,                 # signal and clock routing
        "supply_top_layer": 6,          # the M6 straps are the tile's supply pins
        "chains": list(range(8)),
        "balanced_chains": list(range(8)),
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "scan_cells": r"SDFH",
        "centre_pins": ["clk"],
    },
    "sgx_top": {
        "tiles": 8,
        "tile_master": "sgx_tile",
        "channel_max": 10.0,            # plain channel between neighbouring tiles, um
        "sides": [(r"pe_(dst|ret)_", "north"), (r"act_in_", "west"), (r"act_out_", "east")],
        "pin_layers": {"M3", "M5", "M6"},
        "top_layer": 7,
        "supply_top_layer": 9,          # M8 and M9 carry power down from the bumps
        "chains": list(range(64, 72)),  # the top's own; 0 to 63 pass through the tiles
        "balanced_chains": list(range(64, 71)),
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "scan_cells": r"SDFH",
        "centre_pins": [],
    },
}

# The tile's width is a multiple of 0.432 um and its height a whole number
# of 0.27 um rows, which moves the core's aspect by up to 0.35% from 3:2.
# The die adds 0.432 um a side in x and 0.54 um in y, a further 0.6% at
# about 124 x 83 um. A tolerance of 1% admits that rounding and no more.

# Sequential cells without a scan input break full scan (ICG is a clock gate)
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL)")

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
# Buffers and inverters that a chain may pass. Synthesis uses the CKINVDC
# cells as inverters too, and the setup repair may put a scan input behind
# one of them.
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINVDC)")
failures = []


def fail(text):
    failures.append(text)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "signal_layers": set(),
              "special_layers": set(), "rows": []}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]),
                                           int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = None
        orient = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (int(words[at + 2]), int(words[at + 3]))
                orient = words[at + 5]
        design["components"][name] = {"master": words[2], "place": place, "orient": orient}
    elif section == "PINS":
        pin = {"layer": None, "place": None}
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                pin["place"] = (int(words[at + 2]), int(words[at + 3]))
        design["pins"][name] = pin
    elif section == "NETS":
        joined = " ".join(words)
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)]
        for layer in re.findall(r"\b(M\d+)\b", joined):
            design["signal_layers"].add(layer)
    elif section == "SPECIALNETS":
        for layer in re.findall(r"\b(M\d+)\b", " ".join(words)):
            design["special_layers"].add(layer)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def core_box(design):
    dbu = design["dbu"]
    x0 = min(row[0] for row in design["rows"]) / dbu
    y0 = min(row[1] for row in design["rows"]) / dbu
    x1 = max((row[0] + row[2] * row[3]) / dbu for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) / dbu + 0.27
    return x0, y0, x1, y1


def cell_area(design, sizes, skip_taps):
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if skip_taps and master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        total += width * height
    return total


def check_outline(target, floorplan, placed, sizes):
    x0, y0, x1, y1 = core_box(floorplan)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    die_x0, die_y0, die_x1, die_y1 = floorplan["die"]
    die_aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    for name, value in (("core", aspect), ("die", die_aspect)):
        if abs(value - target["aspect"]) > target["aspect_tolerance"] * target["aspect"]:
            fail(f"{name} aspect {value:.3f}, target {target['aspect']}")
    planned = cell_area(floorplan, sizes, skip_taps=True) / (width * height)
    if abs(planned - target["utilization"]) > target["utilization_tolerance"]:
        fail(f"floorplan utilization {planned:.3f}, target {target['utilization']}")
    reached = cell_area(placed, sizes, skip_taps=False) / (width * height)
    if reached > target["placed_utilization_max"]:
        fail(f"placed utilization {reached:.3f} over {target['placed_utilization_max']}")
    print(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (die {die_aspect:.3f}), "
          f"utilization {planned:.3f} planned, {reached:.3f} placed")


def pin_side(target, name):
    for pattern, side in target["sides"]:
        if re.match(pattern, name):
            return side
    return "south"


def check_pins(target, design):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [value / dbu for value in design["die"]]
    width = die_x1 - die_x0
    lanes = target.get("lanes")
    if lanes:
        slice_width = width / lanes
        lane_port = re.compile(r"^" + target["lane_ports"] + r"\[(\d+)\]$")
    bus_width = defaultdict(int)
    for name in design["pins"]:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            bus_width[match.group(1)] = max(bus_width[match.group(1)], int(match.group(2)) + 1)

    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            fail(f"pin {name} not placed")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distances, key=distances.get)
        wanted = pin_side(target, name)
        if edge != wanted:
            fail(f"pin {name} on the {edge} edge, wanted {wanted}")
        if pin["layer"] not in target["pin_layers"]:
            fail(f"pin {name} on {pin['layer']}")
        match = lane_port.match(name) if lanes else None
        if match:
            bus = name.split("[")[0]
            lane = int(match.group(match.lastindex)) // (bus_width[bus] // lanes)
            if not lane * slice_width <= x - die_x0 <= (lane + 1) * slice_width:
                fail(f"pin {name} at x {x:.2f}, outside the sixteenth of lane {lane}")
        if name in target["centre_pins"] and abs(x - (die_x0 + die_x1) / 2) > 1.0:
            fail(f"pin {name} at x {x:.2f}, not at the centre")


def check_tile_row(target, design, sizes):
    dbu = design["dbu"]
    tiles = sorted((component["place"][0] / dbu, component["place"][1] / dbu,
                    component["orient"], name)
                   for name, component in design["components"].items()
                   if component["master"] == target["tile_master"] and component["place"])
    if len(tiles) != target["tiles"]:
        fail(f"{len(tiles)} placed tiles, target {target['tiles']}")
        return
    width, height = sizes[target["tile_master"]]

    # One row, unmirrored, tile k at position k from the west
    if len({y for _, y, _, _ in tiles}) != 1:
        fail("tiles not in one row")
    if {orient for _, _, orient, _ in tiles} != {"N"}:
        fail("tiles not all in orientation N")
    order = [int(re.search(r"\[(\d+)\]", name).group(1)) for _, _, _, name in tiles]
    if order != sorted(order):
        fail(f"tiles in the order {order} from west to east")

    # Plain channels between neighbours
    channels = [tiles[k + 1][0] - (tiles[k][0] + width) for k in range(len(tiles) - 1)]
    if min(channels) < 0:
        fail(f"tiles overlap by {-min(channels):.3f} um")
    if max(channels) > target["channel_max"]:
        fail(f"channel of {max(channels):.3f} um, over {target['channel_max']} um")

    # Spine: cell rows across the die below the tile row
    row_y = tiles[0][1]
    spine_rows = [row for row in design["rows"] if row[1] / dbu + 0.27 <= row_y]
    spine_height = row_y - min((row[1] / dbu for row in design["rows"]), default=row_y)
    die_width = (design["die"][2] - design["die"][0]) / dbu
    spine_width = max(((row[0] + row[2] * row[3]) / dbu for row in spine_rows), default=0.0) - \
        min((row[0] / dbu for row in spine_rows), default=0.0)
    if not spine_rows or spine_width < tiles[-1][0] + width - tiles[0][0]:
        fail("no spine of cell rows under the whole tile row")
    print(f"tiles {len(tiles)} of {width:.3f} x {height:.3f} um in one row at y {row_y:.3f} um, "
          f"channels {min(channels):.3f} to {max(channels):.3f} um, spine {spine_height:.3f} um "
          f"of {die_width:.3f} um")


def check_layers(target, design):
    for kind, layers, limit in (("signal", design["signal_layers"], target["top_layer"]),
                                ("supply", design["special_layers"], target["supply_top_layer"])):
        for layer in layers:
            if int(layer[1:]) > limit:
                fail(f"{kind} wires on {layer}, above M{limit}")


def check_settings(target, flow_dir):
    highest = []
    for path in sorted(glob.glob(f"{flow_dir}/*.tcl")):
        with open(path) as text:
            for line in text:
                if not line.lstrip().startswith("set_routing_layers"):
                    continue
                for kind, span in re.findall(r"-(signal|clock)\s+(\S+)", line):
                    layer = span.split("-")[-1]
                    highest.append(int(layer[1:]))
                    if int(layer[1:]) > target["top_layer"]:
                        fail(f"{path} routes {kind} nets up to {layer}, above M{target['top_layer']}")
    if not highest:
        fail(f"no routing layer settings in {flow_dir}")
    else:
        print(f"routing layer settings up to M{max(highest)}")


def check_chains(target, design):
    scan = re.compile(target["scan_cells"])
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if pin not in OUTPUT_PINS:
                loads[net].append((inst, pin))
    flops = {name for name, component in design["components"].items()
             if scan.match(component["master"])}
    masters = {name: component["master"] for name, component in design["components"].items()}

    def next_stage(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif inst in flops and pin == "SI":
                found.append((inst, "SI"))
            elif PASS_CELLS.match(masters.get(inst, "")) and (inst, "Y") in net_of:
                following = net_of[(inst, "Y")]
                if following not in seen:
                    seen.add(following)
                    found.extend(next_stage(following, seen))
        return found

    on_chain = set()
    lengths = {}
    for chain in target["chains"]:
        in_port = f"{target['scan_in']}[{chain}]"
        out_port = f"{target['scan_out']}[{chain}]"
        net = net_of.get(("PIN", in_port))
        length = 0
        ended = False
        while net is not None:
            stages = next_stage(net, {net})
            flop_stages = [stage for stage in stages if stage[1] == "SI"]
            port_stages = [stage for stage in stages if stage[0] == "PIN"]
            if len(flop_stages) == 1:
                inst = flop_stages[0][0]
                if inst in on_chain:
                    fail(f"chain {chain} meets {inst} a second time")
                    break
                on_chain.add(inst)
                length += 1
                net = net_of.get((inst, "QN"))
            elif not flop_stages and out_port in [stage[1] for stage in port_stages]:
                ended = True
                break
            else:
                fail(f"chain {chain} forks or ends after {length} flops")
                break
        if not ended:
            fail(f"chain {chain} does not reach {out_port}")
        lengths[chain] = length
    missing = len(flops - on_chain)
    if missing:
        fail(f"{missing} scan flops on no chain")
    balanced = [lengths[chain] for chain in target["balanced_chains"]]
    if balanced and max(balanced) - min(balanced) > 1:
        fail(f"chain lengths {min(balanced)} to {max(balanced)}")
    plain = sorted(name for name, master in masters.items() if PLAIN_FLOPS.match(master))
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")
    print(f"chains {len(lengths)}, {sum(lengths.values())} of {len(flops)} scan flops, "
          f"lengths {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}, "
          f"{len(plain)} flops without scan")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--flow", help="folder of the level's layout scripts (flow/LEVEL)")
    arguments = parser.parse_args()
    if arguments.level not in TARGETS:
        print(f"FLOORPLAN CHECK FAIL: no targets for {arguments.level}")
        return 1
    target = TARGETS[arguments.level]

    lefs = [f"{arguments.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
    sizes = read_lef_sizes(lefs + arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    if "aspect" in target:
        check_outline(target, floorplan, placed, sizes)
    if "tiles" in target:
        check_tile_row(target, placed, sizes)
    check_pins(target, placed)
    check_layers(target, placed)
    check_settings(target, arguments.flow or f"flow/{arguments.level}")
    check_chains(target, placed)

    for text in failures:
        print(f"FLOORPLAN CHECK FAIL: {text}")
    if failures:
        return 1
    print(f"FLOORPLAN CHECK PASS: {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
