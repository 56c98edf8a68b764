# ============================================================================
# handoff_manifest.py : table of the hand-off files
# ============================================================================
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--run", action="append", default=[])
parser.add_argument("files", nargs="+")
options = parser.parse_args()

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The run table's rows read: run, commit, level, stage and figures. The last
# row of a level is its latest run.
latest = {}
commit_of = {}
for line in open(options.runs):
    row = re.match(r"([VT]\d+)\s+([0-9a-f]{7,40})\s+(vsw_\w+)\s", line)
    if row:
        run, commit, level = row.groups()
        latest[level] = run
        commit_of[run] = commit

runs = {}
named = {}
for item in options.run:
    level, _, run = item.partition("=")
    named[level] = bool(run)
    runs[level] = run or latest.get(level)
    if not runs[level]:
        sys.exit(f"handoff: no run of {level} in {options.runs}, and none named")

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Layout and views by level. The hand-off session writes the rest.
generators = {
    "vsw_vpair": {"gds": "flow/common/stream.py", "view": "flow/vpair/views.tcl"},
    "vsw_top":   {"gds": "flow/common/stream.py", "view": "flow/top/views.tcl"},
}
session = "flow/common/handoff.tcl"
# A generator named here that the checkout does not hold stops the manifest.
for script in [session] + [g for level in generators.values() for g in level.values()]:
    if not os.path.isfile(script):
        sys.exit(f"handoff: generator {script} is not in the checkout")

rows = []
for path in options.files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"handoff: {path} is missing or empty")
    name = os.path.basename(path)
    level = os.path.basename(os.path.dirname(path))
    if level not in runs or level not in generators:
        sys.exit(f"handoff: {path} belongs to no level of the hand-off")
    corner, mode = "any", "any"
    if name.endswith(".gds"):
        generator = generators[level]["gds"]
    elif name.endswith(".lef") or name.endswith("_physical.v"):
        generator = generators[level]["view"]
    elif name.endswith(".lib"):
        corner = name[-6:-4].upper()
        mode = "func"
        generator = generators[level]["view"]
    elif name.endswith(".spef"):
        corner = name[-7:-5].upper()
        generator = session
    elif name.endswith(".v"):
        generator = session
    elif name.endswith(".sdc"):
        mode = name.split(".")[-2]
        generator = "written by hand"
    else:
        sys.exit(f"handoff: {path} is of no known kind")
    rows.append((os.path.relpath(path, os.path.dirname(options.out)), level, corner, mode, generator, runs[level]))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
header = ("File", "Level", "Corner", "Mode", "Generator", "Run")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)

def line(row):
    return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

run_lines = []
for level, run in runs.items():
    source = "named for this hand-off" if named[level] else "latest of its level in the run table"
    commit = commit_of.get(run, "not in the run table")
    run_lines.append(f"  {level:10s} {run:5s} commit {commit}, {source}")

text = [
    "Nightjar-VSW hand-off views",
    "",
    "Written by flow/common/handoff_manifest.py (make handoff). Paths are",
    "relative to this file.",
    "",
    "Runs:",
    *run_lines,
    "",
    rule, line(header), rule,
    *[line(row) for row in rows],
    rule,
    "",
    "The kit has one set of extraction rules, so the SS, TT and FF parasitics",
    "of a level hold the same extraction. The Liberty models are timed in",
    "functional mode. The partition's models relate its vault pins to its",
    "clk_core pin, and the top's constraints time them by a 4-cycle setup and",
    "3-cycle hold multicycle.",
    "",
    "fakeregfile_64x64 has a typical Liberty view only, which the constraints",
    "derate by 10% (cell delays) at every corner, so a figure that rests on it",
    "is an estimate. In the Liberty models only the setup and hold arcs of the",
    "partition's vlta_wd_rdy and vltb_wd_rdy take in a register file (its read",
    "enable), and with them those of the top's vlt0_wd_rdy to vlt7_wd_rdy. No",
    "other port of either level has a path through a register file. The kit",
    "has no layout for the register file, so both GDS files hold it as an",
    "empty cell.",
]
with open(options.out, "w") as out:
    out.write("\n".join(text) + "\n")
