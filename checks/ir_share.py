#!/usr/bin/env python3
import argparse
import csv
import os
import sys

# the drop that the integration note of release 1.0.1 leaves to the block; the top's share rests on it
LIMITS_MV = {"VDD": 12.1, "VSS": 13.2}
SUPPLY_V = 0.63


def fail(text):
    print(text)
    print("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off's ir folder with NET.voltage.csv for VDD and VSS")
options = parser.parse_args()

misses = 0
for net, limit in LIMITS_MV.items():
    path = os.path.join(options.folder, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    worst = None
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for line, row in enumerate(rows, start=2):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{line}: no voltage, x and y")
            drop = 1000.0 * (SUPPLY_V - volts if net == "VDD" else volts)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if worst is None:
        fail(f"{path}: no points")
    drop, instance, x, y = worst
    ok = drop <= limit
    print(f"{net}: worst drop {drop:.2f} mV at {instance} ({x:.3f}, {y:.3f}), at most {limit} mV: {'ok' if ok else 'MISS'}")
    print(f"FIGURE ir_drop_{net.lower()}_mv {drop:.2f}")
    misses += not ok

print("FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
