#!/usr/bin/env python3
"""Design description of the 1.1 GHz speed grade, written from design.json."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: fast_design.py design.json OUTPUT")
source, target = sys.argv[1:]
with open(source) as file:
    design = json.load(file)

# clocks
# The bench takes +period_ns from the first clock, so the core clock must come first.
ports = [clock["port"] for clock in design["clocks"]]
if ports != ["core_clk", "fabric_clk"]:
    sys.exit(f"fast_design.py: {source} has the clocks {ports}, not exactly core_clk then fabric_clk")
core, fabric = design["clocks"]
core["period_ns"] = 0.909
core["target_ns"] = 0.909
fabric["period_ns"] = 2.5
fabric["target_ns"] = 2.5

# bench runs
# Without +fabric_period_ns the bench runs the fabric clock at 2.5 core periods, which would move it with the core.
plusargs = design["bench"]["plusargs"]
for entry in plusargs:
    if "+fabric_period_ns" in entry:
        sys.exit(f"fast_design.py: {source} already sets +fabric_period_ns in '{entry}'")
design["bench"]["plusargs"] = [entry + " +fabric_period_ns=2.5" for entry in plusargs]

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
