# ============================================================================
# handoff.py : hand-off folders of both levels with manifests
# ============================================================================

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

TILE   = "sgx_tile"
TOP    = "sgx_top"
LEVELS = [TILE, TOP]
RAILS  = ["VDD", "VSS"]

# Load factor of the specification's drop limit over the virus power
LOAD_FACTOR = 1.25
TOTAL_LIMIT = 3.0

SPEF_NOTE = ("one extraction serves ss, ff and tt: the kit's extraction rules hold a single "
             "RC corner, and sign-off also times every corner on one SPEF")

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
parser.add_argument("--alignment", required=True, help="folder of the bump alignment runs")
parser.add_argument("--work", required=True, help="netlists and views written for the hand-off")
parser.add_argument("--output", required=True)
parser.add_argument("--run-suffix", default="", help="sign-off runs are named LEVEL and this")
parser.add_argument("--run-build", default="build", help="build folder as the runs name their inputs")
args = parser.parse_args()

problems = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        problems.append("no commit: " + head.stderr.strip())
        return "unknown"
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode != 0
    return head.stdout.strip() + ("+dirty" if dirty else "")


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
# A sign-off run names the sha256 of every input it read. The hand-off takes
# its power and drop only from runs that read the handed-off database.
def signoff_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        problems.append(f"{path}: missing")
        return None
    with open(path) as stream:
        return json.load(stream)


def same_input(report, key, path, label):
    if report is None:
        return False
    if not os.path.isfile(path):
        problems.append(f"{label}: {path} missing")
        return False
    recorded = report.get("inputs", {}).get(key)
    actual   = sha256(path)
    if recorded is None:
        problems.append(f"{label}: the run lists no {key}")
        return False
    if recorded != actual:
        problems.append(f"{label}: the run read {key} {recorded[:12]}, the hand-off has {actual[:12]}")
        return False
    return True


# ----------------------------------------------------------------------------
# Drop per rail from a run's voltage file
# ----------------------------------------------------------------------------
def supply_volts(log_path):
    with open(log_path) as stream:
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", stream.read())
    if not match:
        raise ValueError(f"{log_path}: no supply voltage")
    return float(match.group(1))


# The ground rail's log gives its own net's 0 V, so both rails take the
# supply from the power rail's log.
def rail_drop(folder, rail):
    voltage_path = os.path.join(folder, f"{rail}.voltage.csv")
    supply = supply_volts(os.path.join(folder, "VDD.log"))
    worst  = None
    tiles  = {}
    with open(voltage_path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop  = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Layer"], row["X location"], row["Y location"])
            name = row["Instance"].replace("\\", "")
            if re.fullmatch(r"g_tile\[\d+\]\.u_tile", name):
                tiles[name] = (drop, row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{voltage_path}: no nodes")
    return {"supply": supply, "drop": worst[0], "pct": 100.0 * worst[0] / supply,
            "instance": worst[1], "layer": worst[2], "x": worst[3], "y": worst[4], "tiles": tiles}


def limit_of(level):
    with open(f"signoff/{level}.limits.toml", "rb") as stream:
        return tomllib.load(stream)["limits"]["ir_drop_pct"]


# ----------------------------------------------------------------------------
# Copy and manifest
# ----------------------------------------------------------------------------
revision = commit()
rows     = {level: [] for level in LEVELS}


def take(level, name, source, stage, note=""):
    target = os.path.join(args.output, level, name)
    if not os.path.isfile(source):
        problems.append(f"{level}: {name} missing ({source})")
        return None
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    rows[level].append((name, stage, source, note))
    return target


def write(level, name, text, stage):
    target = os.path.join(args.output, level, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write(text)
    rows[level].append((name, stage, "", ""))


reports = {level: signoff_report(os.path.join(args.signoff, level + args.run_suffix)) for level in LEVELS}
matched = {}

for level in LEVELS:
    build = os.path.join(args.build, level)
    take(level, f"{level}.odb", f"{build}/final.odb", "final", "routed database")
    take(level, f"{level}.def", f"{build}/final.def", "final", "routed layout")
    take(level, f"{level}.gds", f"{build}/final.gds", "gds", "final DEF with the kit's cell layouts")
    take(level, f"{level}.v", f"{build}/final.v", "final", "netlist without taps, fill and decap")
    take(level, f"{level}_physical.v", f"{args.work}/{level}/{level}_physical.v", "handoff netlist",
         "netlist with taps, fill and decap")
    take(level, f"{level}.spef", f"{build}/final.spef", "final", SPEF_NOTE)
    for mode in ["func", "shift"]:
        take(level, f"{level}_{mode}.sdc", f"{args.work}/{level}/{level}_{mode}.sdc", "handoff constraints",
             f"mode {mode}, references resolved, sources nothing")

    # The run's report must name this very layout
    matched[level] = same_input(reports[level], f"{args.run_build}/{level}/final.def", f"{build}/final.def",
                                f"sign-off run of {level}")

# Tile views: exactly the ones that the top's sign-off read
for name in [f"{TILE}.lef"] + [f"{TILE}_{corner}.lib" for corner in ["ss", "ff", "tt"]]:
    source = os.path.join(args.build, TILE, "views", name)
    take(TILE, name, source, "views", f"read by the top's sign-off run")
    same_input(reports[TOP], f"{args.run_build}/{TILE}/views/{name}", source, f"top's sign-off run, tile view")

for name in [f"{TOP}.lef"] + [f"{TOP}_{corner}.lib" for corner in ["ss", "ff", "tt"]]:
    take(TOP, name, os.path.join(args.work, TOP, name), "handoff views", "one corner a session")

# ----------------------------------------------------------------------------
# Power virus
# ----------------------------------------------------------------------------
# The activity is the one that sign-off annotated: toggle rate per second and
# fraction of time high for every pin, over the workload's steady window.
power = {}
for level in LEVELS:
    folder = os.path.join(args.signoff, level + args.run_suffix)
    take(level, f"power/{level}_activity.tcl", f"{folder}/activity/activity.tcl", "sign-off activity",
         "pin activity of the workload run")
    take(level, f"power/{level}_workload.log", f"{folder}/activity/run.log", "sign-off activity",
         "workload run on the final netlist")
    take(level, f"power/{level}_instances.tsv", f"{folder}/power/instances.tsv", "sign-off power",
         "power of each instance")
    report = reports[level]
    if report is None:
        continue
    figures = report.get("figures", {})
    missing = [key for key in ["power_mw", "ir_drop_pct"] if key not in figures]
    if missing:
        problems.append(f"sign-off run of {level}: no figure {', '.join(missing)}")
        continue
    window = {}
    log = f"{folder}/activity/run.log"
    if os.path.isfile(log):
        with open(log) as stream:
            window = dict(re.findall(r"^FIGURE (\S+) (\S+)", stream.read(), re.M))
    power[level] = (report.get("verdict"), figures, window)

    lines = [f"Power of {level} at the power virus, from its sign-off run ({report.get('verdict')}).",
             "", f"{'figure':<28} {'value':>12}"]
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "workload_ns", "workload_energy_nj"]:
        if key in figures:
            lines.append(f"{key:<28} {figures[key]:>12.3f}")
    if level == TOP and "macro_power_mw" in figures:
        lines.append(f"{'own_power_mw':<28} {figures['power_mw'] - figures['macro_power_mw']:>12.3f}")
    lines.append("")
    for key in ["window_start_ns", "window_end_ns", "lane_busy_min_pct", "port_busy_min_pct",
                "gather_per_cycle"]:
        if key in window:
            lines.append(f"{key:<28} {window[key]:>12}")
    lines += ["", "The workload run is the bench's workload test. Power counts the steady window",
              "only; glitches are not counted, since the simulation has no cell delays."]
    if level == TOP:
        lines += ["macro_power_mw is eight times the tile's own run, one tile instance each."]
    write(level, "power/POWER.txt", "\n".join(lines) + "\n", "handoff")

# ----------------------------------------------------------------------------
# Drop reports
# ----------------------------------------------------------------------------
drops = {}
for level in LEVELS:
    folder = os.path.join(args.signoff, level + args.run_suffix, "ir")
    drops[level] = {}
    for rail in RAILS:
        for suffix in ["voltage.csv", "current.csv", "log"]:
            take(level, f"ir/{rail}.{suffix}", f"{folder}/{rail}.{suffix}", "sign-off ir")
        try:
            drops[level][rail] = rail_drop(folder, rail)
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{level} {rail}: {error}")

# Moved bump maps of the top, each a run of sign-off's power and drop checks
maps = {}
summary = os.path.join(args.alignment, "alignment.txt")
take(TOP, "ir/alignment/alignment.txt", summary, "ir-alignment")
labels = []
if os.path.isfile(summary):
    with open(summary) as stream:
        labels = re.findall(r"^(ir_x\S+_y\S+)\s", stream.read(), re.M)
if not labels:
    problems.append(f"{summary}: no bump maps")
for label in labels:
    take(TOP, f"ir/alignment/{label}.toml", f"{args.alignment}/{label}.toml", "ir-alignment",
         "feed points of the moved map")
    run = os.path.join(args.signoff, label)
    matched[label] = same_input(signoff_report(run), f"{args.run_build}/{TOP}/final.def",
                                os.path.join(args.build, TOP, "final.def"), f"bump map run {label}")
    maps[label] = {}
    for rail in RAILS:
        for suffix in ["voltage.csv", "log"]:
            take(TOP, f"ir/alignment/{label}/{rail}.{suffix}", f"{run}/ir/{rail}.{suffix}", "ir-alignment")
        try:
            maps[label][rail] = rail_drop(os.path.join(run, "ir"), rail)
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{label} {rail}: {error}")


def describe(drop):
    return (f"{drop['pct']:6.3f}% {1000 * drop['drop']:6.2f} mV at ({drop['x']}, {drop['y']}) um "
            f"on {drop['layer']}, {drop['instance'].replace(chr(92), '')}")


limits = {level: limit_of(level) for level in LEVELS}
for level in LEVELS:
    verdict = power.get(level, ("no run",))[0]
    lines = [f"Static drop of {level} at the power virus, from its sign-off run ({verdict}).",
             f"Share of the specification's limit: {limits[level]}% per rail at the virus power.", ""]
    runs = [level] + (labels if level == TOP else [])
    stale = [run for run in runs if not matched.get(run)]
    if stale:
        lines += [f"Not the handed-off layout: {', '.join(stale)} read another DEF or left no report,",
                  "so their figures below do not describe this hand-off.", ""]
    lines.append(f"{'rail':<6} worst drop and its node")
    for rail in RAILS:
        if rail in drops[level]:
            drop = drops[level][rail]
            verdict = "PASS" if drop["pct"] <= limits[level] else "FAIL"
            lines.append(f"{rail:<6} {describe(drop)}, against {limits[level]}%: {verdict}")

    if level == TOP:
        lines += ["", "Each tile is one load of its own run's power, taken in at one node in the",
                  "tile's centre column (listed below). The top's drop at that node is the",
                  "tile's supply in the top's analysis. How the tile spreads its current over",
                  "its M6 pins, and the top's drop between the centre and a tile's edges, are not",
                  "analysed here; the tile's own analysis feeds every M6 pin at the full supply.",
                  "The two levels are therefore added, not solved together, and every tile takes",
                  "the activity of the same workload run.", ""]
        lines.append(f"{'map':<14} {'rail':<5} worst drop and its node")
        for label in ["nominal"] + labels:
            results = drops[TOP] if label == "nominal" else maps.get(label, {})
            for rail in RAILS:
                if rail in results:
                    lines.append(f"{label:<14} {rail:<5} {describe(results[rail])}")
        lines += ["", f"{'map':<14} {'rail':<5} tile feed nodes, worst first (tile: drop % at x, y um)"]
        for label in ["nominal"] + labels:
            results = drops[TOP] if label == "nominal" else maps.get(label, {})
            for rail in RAILS:
                if rail in results:
                    tiles = sorted(results[rail]["tiles"].items(), key=lambda item: -item[1][0])
                    text  = "  ".join(f"{name[7]}: {100 * drop / results[rail]['supply']:.3f} at {x}, {y}"
                                      for name, (drop, x, y) in tiles)
                    lines.append(f"{label:<14} {rail:<5} {text}")

    # Sum of both levels, the top at its worst map
    lines += ["", f"Sum of both levels at {LOAD_FACTOR} times the virus power, against {TOTAL_LIMIT}% per rail:"]
    for rail in RAILS:
        top_runs = [drops[TOP].get(rail)] + [maps[label].get(rail) for label in labels if label in maps]
        top_runs = [run for run in top_runs if run]
        if rail not in drops[TILE] or not top_runs:
            lines.append(f"{rail:<6} not computed: a drop report is missing")
            problems.append(f"sum of both levels on {rail}: a drop report is missing")
            continue
        tile_pct = drops[TILE][rail]["pct"]
        top_pct  = max(run["pct"] for run in top_runs)
        total    = LOAD_FACTOR * (tile_pct + top_pct)
        verdict  = "PASS" if total <= TOTAL_LIMIT else "FAIL"
        lines.append(f"{rail:<6} {LOAD_FACTOR} x ({tile_pct:.3f}% tile + {top_pct:.3f}% top) = "
                     f"{total:.3f}% against {TOTAL_LIMIT}%: {verdict}")
    write(level, "IR_SUMMARY.txt", "\n".join(lines) + "\n", "handoff")

# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------
for level in LEVELS:
    lines = ["file\tsha256\tcommit\tstage\tsource\tnote"]
    for name, stage, source, note in rows[level]:
        digest = sha256(os.path.join(args.output, level, name))
        lines.append("\t".join([name, digest, revision, stage, source, note]))
    with open(os.path.join(args.output, level, "MANIFEST.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{level}: {len(rows[level])} files, commit {revision}")

for problem in problems:
    print(f"HANDOFF FAIL: {problem}")
print("HANDOFF ASSEMBLY " + ("FAIL" if problems else "PASS"))
sys.exit(1 if problems else 0)
