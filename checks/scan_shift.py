#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def fail(text):
    print(text)
    print("FAIL")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    with open(log, errors="replace") as handle:
        return status, handle.read()


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--work", required=True)
parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
options = parser.parse_args()

root = options.root
work = os.path.abspath(options.work)
os.makedirs(work, exist_ok=True)
if not os.path.isfile(options.odb):
    fail(f"no database '{options.odb}'")

# chains and netlist from the database
environment = dict(os.environ, ODB=os.path.abspath(options.odb), WORK=work)
try:
    traced = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "3", os.path.join(root, "checks/scan_chains.tcl")],
                            env=environment, capture_output=True, text=True, timeout=900)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"openroad: {error}")
if traced.returncode != 0:
    print("\n".join(line for line in traced.stdout.splitlines() if line.startswith("chain ")))
    print(traced.stderr[-2000:])
    fail("the chains could not be traced")

# the kit's cell models for every threshold voltage, each flop with a clock-to-output of 20 ps so that
# a flop whose clock passes more buffers than its neighbour's still takes the old data
cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
models = []
for vt in ("R", "L", "SL"):
    path = os.path.join(work, f"cells_{vt}.v")
    with open(path, "w") as output:
        for name in CELL_FILES:
            try:
                with open(os.path.join(cells, name)) as handle:
                    text = handle.read()
            except OSError as error:
                fail(f"cell models: {error}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.02 (\2, ", text, flags=re.M)

            # The timing checks hold only zero limits and take most of the run time. Without them the
            # delayed copies of the inputs are the inputs themselves.
            text = re.sub(r"^\s*// Timing$.*?^\s*endspecify$", "", text, flags=re.M | re.S)
            text = re.sub(r"^\s*wire delayed_.*$", "", text, flags=re.M)
            text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
            output.write(text + "\n")
    models.append(path)

# shift simulation
simulation = os.path.join(work, "shift.vvp")
status, text = run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", "-I", work,
                    os.path.join(root, "checks/scan_shift_tb.v"), os.path.join(work, "netlist.v"), *models,
                    *[os.path.join(root, "sram", name) for name in sorted(os.listdir(os.path.join(root, "sram")))]],
                   os.path.join(work, "compile.log"), 1800)
if status != 0:
    print(text[-3000:])
    fail("the netlist did not compile")
status, text = run(["vvp", "-n", simulation], os.path.join(work, "shift.log"), 3600)
lines = text.splitlines()
print("\n".join(line for line in lines if line.startswith(("FIGURE", "chain "))))
if status != 0 or "PASS" not in lines or "FAIL" in lines:
    print("\n".join(lines[-20:]))
    fail("a chain did not shift")
print("PASS")
