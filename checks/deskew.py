#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LANE_PERIOD_NS = 3.555556
TARGET_BLOCKS = 24
TARGET_NS = 85.0
RUNS = ("deskew_ahead", "deskew_behind")

LANE_LINE = re.compile(r"^lane (\d): clock phase .* skew (\d+) blocks \((\d+) lane cycles\)$")
MODEL_LINE = re.compile(r"^check: (\d+) symbols equal to the model \((\d+) mismatches\)$")


def fail(text):
    print(text)
    print("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("logs", help="folder with the bench's run.test=NAME.log files")
parser.add_argument("--design", help="design.json; the logs must be newer than every file it names")
options = parser.parse_args()

sources = []
if options.design:
    root = os.path.dirname(os.path.abspath(options.design))
    with open(options.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(root, name) for name in design["files"] + design["bench"]["files"]]

results = {}
for run in RUNS:
    path = os.path.join(options.logs, f"run.test={run}.log")
    if not os.path.isfile(path):
        fail(f"{path}: no such log")
    newer = [source for source in sources if os.path.getmtime(source) > os.path.getmtime(path)]
    if newer:
        fail(f"{path} is older than {newer[0]}")
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    lanes = {}
    compared = None
    mismatches = None
    for line in lines:
        match = LANE_LINE.match(line)
        if match:
            lanes[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = MODEL_LINE.match(line)
        if match:
            compared, mismatches = int(match.group(1)), int(match.group(2))
    if sorted(lanes) != [0, 1, 2, 3]:
        fail(f"{path}: skew lines found for lanes {sorted(lanes)}, all four expected")
    if compared is None:
        fail(f"{path}: no model comparison line")
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)

    blocks = [entry[0] for entry in lanes.values()]
    cycles = [entry[1] for entry in lanes.values()]
    skew_blocks = max(blocks) - min(blocks)
    skew_ns = (max(cycles) - min(cycles)) * LANE_PERIOD_NS
    results[run] = (skew_blocks, skew_ns, compared, mismatches, passed)
    print(f"FIGURE {run}_skew_blocks {skew_blocks}")
    print(f"FIGURE {run}_skew_ns {skew_ns:.1f}")
    print(f"FIGURE {run}_model_symbols {compared}")
    print(f"FIGURE {run}_model_mismatches {mismatches}")
    print(f"{run}: bench {'passed' if passed else 'failed'}")

# only a run that passed bit for bit counts as absorbed
absorbed = [entry for entry in results.values() if entry[4] and entry[2] > 0 and entry[3] == 0]
best_blocks = max((entry[0] for entry in absorbed), default=0)
best_ns = max((entry[1] for entry in absorbed), default=0.0)
print(f"FIGURE deskew_skew_blocks {best_blocks}")
print(f"FIGURE deskew_skew_ns {best_ns:.1f}")

if len(absorbed) != len(RUNS):
    fail("a deskew run failed or differed from the model")
if best_blocks < TARGET_BLOCKS or best_ns < TARGET_NS:
    fail(f"absorbed skew below {TARGET_BLOCKS} blocks ({TARGET_NS:.0f} ns)")
print("PASS")
