#!/usr/bin/env python3
# The kit's behavioural cell models name only the RVT cells. The netlists use LVT and SLVT cells of
# the same function, so every module is written once for each threshold voltage; the primitives
# that they share are written once.
import re
import sys

output_path = sys.argv[1]
model_paths = sys.argv[2:]
suffixes = ["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"]

primitives = {}
modules = []
for path in model_paths:
    text = open(path).read()
    for found in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive", text, re.M | re.S):
        primitives.setdefault(found.group(1), found.group(0))
    for found in re.finditer(r"^\s*module\s+(\w+_ASAP7_75t_R)\b.*?^\s*endmodule", text, re.M | re.S):
        modules.append((found.group(1), found.group(0)))

if not modules:
    sys.exit("cell_models: no cell models found")

with open(output_path, "w") as output:
    output.write("`timescale 1ns/10ps\n")
    for text in primitives.values():
        output.write(text + "\n\n")
    for name, text in modules:
        for suffix in suffixes:
            output.write(text.replace(name, name.replace("_ASAP7_75t_R", suffix)) + "\n\n")
print(f"cell_models: {len(modules)} cells, {len(primitives)} primitives")
