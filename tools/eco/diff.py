#!/usr/bin/env python3
"""Logic that differs between two synthesized netlists of one top.

diff.py GOLDEN.v CANDIDATE.v WORK SOURCES..

Registers pair by name. Each clock gate present in both netlists gets its
enable brought out as an extra output in copies of both, so that the
checker compares every gate's enable as well as every register's next
state. WORK/changed.txt lists what differs, one item a line:

    register NAME   a register whose next state differs
    gate NAME       a clock gate whose enable differs
    new NAME        a register or clock gate that only the candidate has
    old NAME        a register or clock gate that only the golden has
    resting N       points that rest on new registers and were not compared

The checker answers 'not equivalent' or 'inconclusive' with a list of
differing points here; any other answer, or a list that it did not finish,
fails the script.
"""

import json
import os
import re
import shutil
import subprocess
import sys

golden, candidate, work = sys.argv[1:4]
sources = sys.argv[4:]
if not sources:
    sys.exit("diff.py: no RTL sources given for the black box ports")

kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
libraries = []
for vt in ("RVT", "LVT"):
    libraries += [f"{kit}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  f"{kit}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
                  f"{kit}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
                  f"{kit}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
libraries.append(f"{kit}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
libraries += [f"{kit}/{macro}.lib" for macro in ("fakeram_256x64", "fakeram7_256x34", "fakeregfile_128x64")]

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
os.makedirs(work, exist_ok=True)
work = os.path.realpath(work)
inputs = os.path.join(work, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
for name in ("report.json", "equiv.log", "run.log", "changed.txt"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))

# black box ports from the candidate's RTL
ref_options = ["--top", "isb_top", "--blackbox", "isb_slice", "-o", os.path.join(inputs, "reference.v")]
for library in libraries:
    ref_options += ["--lib", library]
with open(os.path.join(work, "reference.log"), "w") as log:
    if subprocess.run(["gatesyn", "ref"] + ref_options + sources, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"diff.py: the reference for the black box ports failed, see {work}/reference.log")

# clock gate enables as outputs
gate_pattern = re.compile(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
enable_pattern = re.compile(r"\.ENA\(([^)]*)\)")


def gates(text):
    found = {}
    for match in gate_pattern.finditer(text):
        enable = enable_pattern.search(match.group(2))
        if not enable:
            sys.exit(f"diff.py: clock gate {match.group(1)} has no enable")
        found[match.group(1).lstrip("\\")] = enable.group(1).strip()
    return found


texts = {side: open(path).read() for side, path in (("golden", golden), ("candidate", candidate))}
enables = {side: gates(text) for side, text in texts.items()}
common = sorted(set(enables["golden"]) & set(enables["candidate"]))
ports = {name: f"eco_enable_{index}" for index, name in enumerate(common)}
for side, text in texts.items():
    head = re.search(r"module isb_top\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"diff.py: no module isb_top in the {side} netlist")
    extra_ports = "".join(f", {port}" for port in ports.values())
    declarations = "".join(f"  output {port};\n" for port in ports.values())
    assignments = "".join(f"  assign {port} = {enables[side][name]};\n" for name, port in ports.items())
    end = text.rindex("endmodule")
    text = (text[:head.end(1)] + extra_ports + text[head.end(1):head.end()] + "\n" + declarations
            + text[head.end():end] + assignments + text[end:])
    with open(os.path.join(inputs, f"{side}.v"), "w") as out:
        out.write(text)

# job
with open(os.path.join(work, "job.yaml"), "w") as job:
    job.write("input_paths:\n")
    job.write("  - ['in/golden.v', 'in/reference.v.boxes']\n")
    job.write("  - ['in/candidate.v', 'in/reference.v.boxes']\n")
    job.write("verilog_design1_top: isb_top\nverilog_design2_top: isb_top\nliberty_files:\n")
    for library in libraries:
        job.write(f"  - '{library}'\n")
    job.write("registers: paired\nclock: [clk_core, pclk]\ncontrol_rule: off\nsearch: points\n")
    job.write("max_reported_differences: 5000\nthreads: 4\nbudget_wall_s: 1800\n")
    job.write("report_json: report.json\nlog_file: equiv.log\n")

with open(os.path.join(work, "run.log"), "w") as log:
    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
report = json.load(open(os.path.join(work, "report.json")))
diagnosis = report.get("diagnosis") or {}
if status not in (1, 2) or not diagnosis or diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit(f"diff.py: the checker gave no complete list of differences (exit {status}), see {work}/run.log")
if report["comparison"].get("differences_truncated") or diagnosis["failing_found"] != len(diagnosis["failing"]):
    sys.exit("diff.py: the list of differences was cut short")

# what differs
names = {port: name for name, port in ports.items()}
items = []
for point in diagnosis["failing"]:
    name = point["candidate"]
    if name in names:
        items.append(("gate", names[name]))
    elif name.endswith(":data"):
        items.append(("register", name[:-len(":data")]))
    else:
        sys.exit(f"diff.py: a differing point that is neither a register nor a gate enable: {name}")
for entry in diagnosis.get("unmatched", []):
    if entry["cause"] not in ("no partner", "gate: a clock gate"):
        sys.exit(f"diff.py: register {entry['register']} unmatched: {entry['cause']}")
    items.append(("new" if entry["design"] == "candidate" else "old", entry["register"]))
for name in set(enables["candidate"]) - set(enables["golden"]):
    items.append(("new", name))
for name in set(enables["golden"]) - set(enables["candidate"]):
    items.append(("old", name))
resting = 0
for note in diagnosis.get("notes", []):
    match = re.match(r"(\d+) points rest on registers without partner", note)
    if match:
        resting = int(match.group(1))
    else:
        sys.exit(f"diff.py: a note that is not understood: {note}")

with open(os.path.join(work, "changed.txt"), "w") as out:
    out.write("# generated by tools/eco/diff.py from the equivalence run in this folder\n")
    for kind, name in sorted(set(items)):
        out.write(f"{kind} {name}\n")
    out.write(f"resting {resting}\n")
counts = {kind: sum(1 for item in set(items) if item[0] == kind) for kind in ("register", "gate", "new", "old")}
print("eco diff: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f", {resting} resting on new registers")
