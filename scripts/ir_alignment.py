# ============================================================================
# ir_alignment.py : top static drop with the bump map moved
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_map

# ----------------------------------------------------------------------------
# Alignments
# ----------------------------------------------------------------------------
# The nominal map, then the map moved in y by an eighth, a quarter and three
# eighths of its 100 um period, and in x by an eighth. The eight tiles sample
# x offsets already, since their pitch is not a multiple of the period.
SHIFTS = [(0.0, 0.0), (0.0, 12.5), (0.0, 25.0), (0.0, 37.5), (12.5, 0.0)]

parser = argparse.ArgumentParser()
parser.add_argument("--config", default="signoff/sgx_top.toml")
parser.add_argument("--limits", default="signoff/sgx_top.limits.toml")
parser.add_argument("--def", dest="def_file", default="build/sgx_top/final.def")
parser.add_argument("--work", default="build/sgx_top/ir")
parser.add_argument("--out", default="build/signoff", help="folder of the runs' reports")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--map", action="append", default=[],
                    help="check this sources file in place of the moved maps")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Limit and the variable that names the sources
# ----------------------------------------------------------------------------
with open(args.config, "rb") as stream:
    config = tomllib.load(stream)
if "bump_map" not in config.get("vars", {}):
    sys.exit(f"{args.config}: no bump_map in [vars]")

with open(args.limits, "rb") as stream:
    limit = tomllib.load(stream)["limits"]["ir_drop_pct"]

# ----------------------------------------------------------------------------
# Sources files
# ----------------------------------------------------------------------------
os.makedirs(args.work, exist_ok=True)
runs = []
if args.map:
    for path in args.map:
        runs.append((os.path.splitext(os.path.basename(path))[0], path))
else:
    die, straps = bump_map.read_layout(args.def_file)
    for shift_x, shift_y in SHIFTS:
        label = f"ir_x{shift_x:g}_y{shift_y:g}"
        path  = os.path.join(args.work, f"{label}.toml")
        bump_map.write_sources(bump_map.feed_points(die, straps, shift_x, shift_y),
                               path, shift_x, shift_y)
        runs.append((label, path))

# ----------------------------------------------------------------------------
# Drop check for each map
# ----------------------------------------------------------------------------
# Sign-off's own power and drop checks do the work. A run that fails, or
# leaves no figure, counts as a failed alignment.
def drop_figures(report_path):
    with open(report_path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    return {name: value for name, value in figures.items() if name.startswith("ir_drop")}


# The maps run side by side, each on its own share of the threads.
share   = max(1, args.threads // len(runs))
started = []
for label, path in runs:
    out = os.path.join(args.out, label)
    command = ["signoff", "run", args.config, "--only", "power,ir", "--out", out,
               "-D", f"bump_map={path}", "-j", str(share)]
    print(" ".join(command), flush=True)
    log = open(os.path.join(args.work, f"{label}.log"), "w")
    started.append((label, out, log, subprocess.Popen(command, stdout=log,
                                                      stderr=subprocess.STDOUT, text=True)))

results = []
for label, out, log, process in started:
    returncode = process.wait()
    log.close()
    with open(os.path.join(args.work, f"{label}.log")) as stream:
        verdict = (stream.read().strip().splitlines() or ["no output"])[-1]

    report  = os.path.join(out, "report.json")
    figures = drop_figures(report) if os.path.exists(report) else {}
    drop    = figures.get("ir_drop_pct")
    failure = None
    if returncode != 0:
        failure = f"run exit {returncode}: {verdict}"
    elif drop is None:
        failure = "no ir_drop_pct figure"
    elif drop > limit:
        failure = f"drop {drop:.3f}% over {limit}%"
    results.append((label, drop, figures.get("ir_drop_mv"), failure))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
lines = [f"{'map':<20} {'drop %':>8} {'drop mV':>8}  verdict"]
for label, drop, millivolts, failure in results:
    drop_text = "-" if drop is None else f"{drop:.3f}"
    mv_text   = "-" if millivolts is None else f"{millivolts:.2f}"
    lines.append(f"{label:<20} {drop_text:>8} {mv_text:>8}  {failure or 'pass'}")

drops = [drop for _, drop, _, _ in results if drop is not None]
worst = max(drops) if drops else None
failed = [result for result in results if result[3]]
lines.append(f"worst drop {'-' if worst is None else f'{worst:.3f}'}% against {limit}%: "
             f"{'FAIL' if failed else 'PASS'}")

with open(os.path.join(args.work, "alignment.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
