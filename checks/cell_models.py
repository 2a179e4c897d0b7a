#!/usr/bin/env python3
"""Lists the kit's cell models, with LVT copies of the RVT ones, for simulation."""
import os
import re
import sys

kit_models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
output = os.path.abspath(sys.argv[1])
os.makedirs(output, exist_ok=True)

sources = sorted(f for f in os.listdir(kit_models) if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", f))
if not sources:
    sys.exit(f"no cell models in {kit_models}")

# The kit ships RVT models only. LVT cells share their function, so each RVT
# file is repeated with its cells under their _L names. The primitives are
# guarded by defines, so the copy does not declare them twice.
written = []
for name in sources:
    with open(os.path.join(kit_models, name)) as source:
        text = source.read()
    rvt_path = os.path.join(kit_models, name)
    lvt_text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text)
    lvt_path = os.path.join(output, name.replace("_RVT_", "_LVT_"))
    with open(lvt_path, "w") as lvt:
        lvt.write(lvt_text)
    written += [rvt_path, lvt_path]

with open(os.path.join(output, "cells.f"), "w") as listing:
    for path in written:
        listing.write(f"-v {path}\n")
