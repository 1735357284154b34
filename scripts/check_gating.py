#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

NAME = "gated_flops"
LIMIT = 85.0
COPIES = 8
REFUSED = 1
CANNOT_RUN = 2


def cannot_run(reason):
    print(f"FAIL {NAME} n/a {reason}")
    sys.exit(CANNOT_RUN)


# Each level is counted in a tool session of its own. A database is read by
# OpenROAD and a netlist by OpenSTA, which needs no technology LEF.
def count_level(design, module, sdc, liberty, out, level):
    tool = "openroad" if design.endswith(".odb") else "sta"
    if not shutil.which(tool):
        cannot_run(f"{tool} not on PATH")
    environment = dict(os.environ, TGX_DESIGN=design, TGX_MODULE=module, TGX_SDC=sdc,
                       TGX_LIBERTY=" ".join(liberty))
    run = subprocess.run([tool, "-no_init", "-threads", "4", "-exit", "scripts/gating_level.tcl"],
                         env=environment, capture_output=True, text=True, timeout=1200)
    with open(os.path.join(out, f"{level}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    counts = {"registers": None, "macros": None, "sources": {}}
    for line in (run.stdout + run.stderr).splitlines():
        if re.match(r"\[?ERROR|Error", line):
            cannot_run(f"{level}: {line}")
        if not line.startswith("GATING"):
            continue
        if match := re.fullmatch(r"GATING (registers|macros) (\d+)", line):
            counts[match.group(1)] = int(match.group(2))
        elif match := re.fullmatch(r"GATING (port|gate) (\S+) (\d+)", line):
            counts["sources"][(match.group(1), match.group(2))] = int(match.group(3))
        elif match := re.fullmatch(r"GATING error (.*)", line):
            cannot_run(f"{level}: {match.group(1)}")
        else:
            cannot_run(f"{level}: unexpected line: {line}")
    if run.returncode or counts["registers"] is None or counts["macros"] is None:
        cannot_run(f"{level}: {tool} ended without its counts (see {level}.log)")
    if sum(counts["sources"].values()) != counts["registers"]:
        cannot_run(f"{level}: traced clocks do not add up to the register count")
    if counts["registers"] == 0:
        cannot_run(f"{level}: no register on the core clock")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True)
parser.add_argument("--partition-sdc", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--liberty", nargs="*", default=[], help="Liberty beyond the LVT and SLVT cells at SS")
parser.add_argument("--out", default="build/checks/gated_flops")
arguments = parser.parse_args()

# INPUTS
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    cannot_run("FLOW_HOME is not set")
liberty = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", "*LVT_SS*")))
if not liberty:
    cannot_run("no LVT SS Liberty in the platform")
for path in (arguments.partition, arguments.partition_sdc, arguments.top, arguments.top_sdc,
             *arguments.liberty, "scripts/gating_level.tcl"):
    if not os.path.isfile(path):
        cannot_run(f"{path} not found")
os.makedirs(arguments.out, exist_ok=True)

# COUNTS
partition = count_level(arguments.partition, "tgx_port", arguments.partition_sdc, liberty,
                        arguments.out, "partition")
top = count_level(arguments.top, "weta_tgx", arguments.top_sdc, liberty + arguments.liberty,
                  arguments.out, "top")

# The partition's clock port is its regional gate's output, so each of its
# core flops is gated. Inside it every core flop must trace to that port.
if set(partition["sources"]) != {("port", "clk_core")}:
    cannot_run(f"partition core flops trace to {sorted(partition['sources'])}, not clk_core alone")
gated = 0
gates = []
for (kind, name), count in sorted(top["sources"].items()):
    if kind == "gate" and re.match(r"u_gate_\w+[./]", name):
        gated += count
        gates.append(f"{name.split('.')[0].split('/')[0]} {count}")
    elif (kind, name) != ("port", "clk_core"):
        cannot_run(f"top: {count} core flops clocked from {kind} {name}")
ungated = top["registers"] - gated

# TABLE
partition_flops = partition["registers"]
overall_flops = COPIES * partition_flops + top["registers"]
overall_gated = COPIES * partition_flops + gated
share = 100.0 * overall_gated / overall_flops
print(f"{'level':30} {'core flops':>10} {'gated':>8} {'trunk':>8}")
print(f"{'partition':30} {partition_flops:10} {partition_flops:8} {0:8}")
print(f"{'top':30} {top['registers']:10} {gated:8} {ungated:8}")
print(f"{'overall (8 x partition + top)':30} {overall_flops:10} {overall_gated:8} {ungated:8}")
print(f"top flops on gates: {', '.join(gates) if gates else 'none'}; "
      f"core macros not counted: {top['macros']} at the top")

if share < LIMIT:
    print(f"FAIL {NAME} {share:.2f}% of core flops gated, below {LIMIT:.0f}% with {ungated} top core flops on the trunk")
    sys.exit(REFUSED)
print(f"PASS {NAME} {share:.2f}% of core flops gated, at least {LIMIT:.0f}%")
