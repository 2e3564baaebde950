"""ASAP7 cell models for the scan shift simulation in Icarus."""

import re
import sys
from pathlib import Path

# Read the kit's RVT models and the output file from the command line
model_dir = Path(sys.argv[1])
output = Path(sys.argv[2])
files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if not files:
    sys.exit(f"cell_models: no ASAP7 models in {model_dir}")

unit = re.compile(r"^(primitive|module)\s+(\w+)\s*\((.*?)\);.*?^end\1", re.S | re.M)
specify = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)
delayed = re.compile(r"^(\s*wire\s+)(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)
flop_output = re.compile(r"^(\s*buf\s*)\((QN?,)", re.M)

primitives = {}
modules = {}
for path in files:
    for match in unit.finditer(path.read_text()):
        kind, name, ports = match.group(1), match.group(2), match.group(3)
        text = match.group(0)
        if kind == "primitive":
            primitives.setdefault(name, text)
            continue
        # Strip the timing checks, which Icarus cannot run
        text = specify.sub("", text)
        # Drive the checks' delayed copies from the ports they copy
        port_names = {port.strip() for port in ports.split(",")}

        def assign(declaration):
            names = [name.strip() for name in declaration.group(2).split(",")]
            items = [f"{name} = {name[8:]}" if name[8:] in port_names else name for name in names]
            return declaration.group(1) + ", ".join(items) + ";"

        text = delayed.sub(assign, text)
        # Delay each flop's output by 10 ps
        # Without a clock tree in the netlist, the flops behind a clock gate
        # see their edge a few delta cycles later than the others, and would
        # take the new value of an ungated flop ahead of them in a chain.
        if "altos_dff" in text:
            text = flop_output.sub(r"\1#0.01 (\2", text)
        modules[name] = text

# Write one copy of the primitives and the modules for each threshold
with output.open("w") as out:
    out.write("// ASAP7 cell models for simulation, written by tests/scan/cell_models.py\n")
    out.write("`timescale 1ns/10ps\n\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    for threshold in ("R", "L", "SL"):
        for text in modules.values():
            out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") + "\n\n")
print(f"cell_models: {len(modules)} cells in three thresholds, {len(primitives)} primitives")
