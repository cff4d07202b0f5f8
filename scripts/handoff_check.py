# ============================================================================
# handoff_check.py : hand-off files against manifests, GDS read back
# ============================================================================

import argparse
import hashlib
import os
import sys

import klayout.db as db

LEVELS = {"sgx_tile": [], "sgx_top": ["sgx_tile"]}

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
args = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def required(level):
    names = [f"{level}.{kind}" for kind in ["odb", "def", "gds", "v", "spef", "lef"]]
    names += [f"{level}_physical.v", f"{level}_func.sdc", f"{level}_shift.sdc"]
    names += [f"{level}_{corner}.lib" for corner in ["ss", "ff", "tt"]]
    names += [f"power/{level}_activity.tcl", "power/POWER.txt", "IR_SUMMARY.txt"]
    names += [f"ir/{rail}.{kind}" for rail in ["VDD", "VSS"] for kind in ["voltage.csv", "log"]]
    if level == "sgx_top":
        names += ["ir/alignment/alignment.txt"]
    return names


failed = False
for level, blocks in LEVELS.items():
    folder   = os.path.join(args.handoff, level)
    problems = []

    # ------------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------------
    listed   = {}
    manifest = os.path.join(folder, "MANIFEST.tsv")
    if os.path.isfile(manifest):
        with open(manifest) as stream:
            for line in stream.read().splitlines()[1:]:
                fields = line.split("\t")
                if len(fields) != 6:
                    problems.append(f"MANIFEST.tsv: unparsed line '{line}'")
                    continue
                listed[fields[0]] = fields[1]
    else:
        problems.append("MANIFEST.tsv missing")

    for name in required(level):
        if name not in listed:
            problems.append(f"{name} not in the manifest")
    for name, digest in listed.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} missing")
        elif sha256(path) != digest:
            problems.append(f"{name} differs from its manifest checksum")

    # ------------------------------------------------------------------------
    # GDS
    # ------------------------------------------------------------------------
    gds = os.path.join(folder, f"{level}.gds")
    if os.path.isfile(gds):
        try:
            layout = db.Layout()
            layout.read(gds)
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [level]:
                problems.append(f"{level}.gds: top cells {tops}")
            for name in [level] + blocks:
                cell = layout.cell(name)
                if cell is None:
                    problems.append(f"{level}.gds: no cell {name}")
                    continue
                shapes = sum(layout.cell(index).shapes(layer).size()
                             for index in [cell.cell_index()] + list(cell.each_child_cell())
                             for layer in layout.layer_indexes())
                box = cell.dbbox()
                print(f"NOTE {level}: GDS cell {name}: {shapes} shapes in it and its children, "
                      f"{box.width():.3f} x {box.height():.3f} um")
                if shapes == 0:
                    problems.append(f"{level}.gds: cell {name} has no shapes")
        except RuntimeError as error:
            problems.append(f"{level}.gds unreadable: {error}")

    print(f"NOTE {level}: {len(listed)} files in the manifest")
    for problem in problems:
        print(f"HANDOFF CHECK FAIL {level}: {problem}")
    if problems:
        failed = True
    else:
        print(f"HANDOFF CHECK PASS {level}")

sys.exit(1 if failed else 0)
