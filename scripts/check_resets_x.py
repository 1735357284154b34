#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "resets_x"
REFUSED = 1
CANNOT_RUN = 2


def cannot_run(reason):
    print(f"FAIL {NAME} n/a {reason}")
    sys.exit(CANNOT_RUN)


def liberty_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        text = liberty.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        cannot_run(f"{cell} not found in {os.path.basename(path)}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    cannot_run(f"{cell} in {os.path.basename(path)} is not closed")


# The kit ships a Verilog model of the RVT clock gate only, so the LVT one is
# written from its Liberty cell, with the pin roles taken from the
# clock_gate_* attributes. Only the precontrol latch kind is modelled, and any
# other cell stops the check.
def clock_gate_model(path, cell):
    body = liberty_cell(path, cell)
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", body)
    if not kind or kind.group(1) != "latch_posedge_precontrol":
        cannot_run(f"{cell} is not a latch_posedge_precontrol clock gate")
    roles = {}
    for pin, pin_body in re.findall(r"\bpin\s*\((\w+)\)\s*\{(.*?)\n    \}", body, re.S):
        for role in ("clock", "enable", "test", "out"):
            if re.search(rf"clock_gate_{role}_pin\s*:\s*true", pin_body):
                roles[role] = (pin, pin_body)
    if sorted(roles) != ["clock", "enable", "out", "test"]:
        cannot_run(f"{cell} lacks a clock, enable, test or output pin role")
    clock, enable, test = (roles[role][0] for role in ("clock", "enable", "test"))
    output, output_body = roles["out"]
    function = re.search(r"(?<!\w)(?:state_)?function\s*:\s*\"([^\"]+)\"", output_body)
    internal = re.search(r"internal_node\s*:\s*\"(\w+)\"", body)
    if not function or not internal:
        cannot_run(f"{cell} output {output} has no function of an internal node")
    terms = sorted(term.strip() for term in function.group(1).split("&"))
    if terms != sorted([clock, internal.group(1)]):
        cannot_run(f"{cell} output function '{function.group(1)}' is not {clock} & {internal.group(1)}")
    return (
        f"module {cell} (input {clock}, input {enable}, input {test}, output {output});\n"
        f"  reg enabled;\n"
        f"  always @({clock} or {enable} or {test})\n"
        f"    if (!{clock})\n"
        f"      enabled <= {enable} | {test};\n"
        f"  assign {output} = {clock} & enabled;\n"
        f"endmodule\n"
    )


parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/resets_x")
parser.add_argument("--patch", help="change applied to a copy of the RTL before the run")
arguments = parser.parse_args()

# TOOLS AND INPUTS
for tool in ("iverilog", "vvp", "patch"):
    if not shutil.which(tool):
        cannot_run(f"{tool} not on PATH")
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    cannot_run("FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms", "asap7")
sram_model = os.path.join(platform, "verilog", "fakeram_256x128.v")
gate_libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_SEQ_LVT_SS_*.lib*")))
for path in (sram_model, "design.json", "doc/interface.rst", "scripts/reset_x_tb.sv"):
    if not os.path.isfile(path):
        cannot_run(f"{path} not found")
if not gate_libraries:
    cannot_run("no LVT SS sequential Liberty in the platform")
if arguments.patch and not os.path.isfile(arguments.patch):
    cannot_run(f"{arguments.patch} not found")

out = arguments.out
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)

# MODELS
with open(os.path.join(out, "clock_gate.v"), "w") as model:
    model.write(clock_gate_model(gate_libraries[0], "ICGx2_ASAP7_75t_L"))

# Icarus cannot parse the SRAM model's edge-sensitive path delay, so the run
# uses a copy without its specify block, which holds only zero delays and
# timing check placeholders.
with open(sram_model) as source:
    sram_text = source.read()
sram_text, blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", sram_text, flags=re.S | re.M)
if blocks != 1:
    cannot_run("fakeram_256x128 model has no single specify block")
with open(os.path.join(out, "fakeram_256x128.v"), "w") as model:
    model.write(sram_text)

# RTL
with open("design.json") as design:
    rtl = json.load(design)["files"]
if arguments.patch:
    tree = os.path.join(out, "tree")
    for path in rtl:
        os.makedirs(os.path.join(tree, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(tree, path))
    with open(arguments.patch) as change:
        applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", tree],
                                 stdin=change, capture_output=True, text=True)
    if applied.returncode:
        cannot_run(f"{arguments.patch} does not apply ({' '.join(applied.stdout.split()[-12:])})")
    rtl = [os.path.join(tree, path) for path in rtl]

# RESET LENGTHS
# Each pulse is the core-clock duration of its row in the interface
# document's table of minimum reset lengths.
with open("doc/interface.rst") as interface:
    interface_text = interface.read()
lengths = {}
for parameter, reset in (("CORE_RESET", "rst_core_n"), ("LINK_RESET", "p<N>_link_rst_n"), ("APB_RESET", "rst_apb_n")):
    row = re.search(rf"\* - ``{re.escape(reset)}``\s*\n\s*- \d+ \((\d+) ns\)", interface_text)
    if not row:
        cannot_run(f"no minimum length of {reset} in the interface document")
    lengths[parameter] = int(row.group(1))

# COMPILE AND RUN
simulation = os.path.join(out, "reset_x.vvp")
overrides = [f"-Preset_x_tb.{parameter}={length * 1000}" for parameter, length in lengths.items()]
compiled = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", *overrides, "-o", simulation, *rtl,
                           os.path.join(out, "fakeram_256x128.v"), os.path.join(out, "clock_gate.v"),
                           "scripts/reset_x_tb.sv"], capture_output=True, text=True)
with open(os.path.join(out, "compile.log"), "w") as log:
    log.write(compiled.stdout + compiled.stderr)
if compiled.returncode:
    print("\n".join((compiled.stdout + compiled.stderr).strip().splitlines()[-10:]))
    cannot_run("iverilog failed")
try:
    run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=900)
except subprocess.TimeoutExpired:
    cannot_run("simulation did not finish in 900 s")
with open(os.path.join(out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)

# RESULTS
rows = []
result = None
sram_unknown = 0
for line in (run.stdout + run.stderr).splitlines():
    if match := re.fullmatch(r"ROW (\w+) (\d+) (\d+) (-?\d+)", line):
        rows.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
    elif match := re.fullmatch(r"RESULT reads (\d+) timeouts (\d+)", line):
        result = (int(match.group(1)), int(match.group(2)))
    elif re.fullmatch(r"warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram_256x128", line):
        sram_unknown += 1
    elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(1ps\)", line):
        cannot_run(f"unexpected simulation output: {line}")
if run.returncode or result is None or len(rows) != 44:
    cannot_run("simulation ended without its results")

groups = {}
for name, samples, unknown, first in rows:
    signal = re.sub(r"^p\d_", "p<N>_", name)
    group = groups.setdefault(signal, [0, 0, None, []])
    group[0] += samples
    group[1] += unknown
    if unknown:
        group[2] = first if group[2] is None else min(group[2], first)
        group[3].append(name)

print(f"{'output':14} {'samples':>8} {'unknown':>8} {'first (ns)':>11}  where")
for signal, (samples, unknown, first, where) in groups.items():
    first_text = f"{first / 1000:.2f}" if unknown else "-"
    shown = f"{samples:8}" if samples else "       -"
    print(f"{signal:14} {shown} {unknown:8} {first_text:>11}  {' '.join(where[:4])}")
reads, timeouts = result
print(f"Reset pulses of {lengths['CORE_RESET']} ns (core), {lengths['LINK_RESET']} ns (links) "
      f"and {lengths['APB_RESET']} ns (apb)")
print(f"APB reads {reads}, without response {timeouts}")
print(f"SRAM accesses with unknown control {sram_unknown}")

unknown_total = sum(group[1] for group in groups.values())
sampled = sum(group[0] for group in groups.values())
reasons = []
if unknown_total:
    outputs = sorted({name for group in groups.values() for name in group[3]})
    reasons.append(f"unknown on {' '.join(outputs[:6])}")
if timeouts:
    reasons.append(f"{timeouts} APB reads without response")
if sram_unknown:
    reasons.append(f"{sram_unknown} SRAM accesses with unknown control")
if reasons:
    print(f"FAIL {NAME} {unknown_total} of {sampled} samples unknown, {', '.join(reasons)}")
    sys.exit(REFUSED)
print(f"PASS {NAME} {unknown_total} of {sampled} samples unknown")
