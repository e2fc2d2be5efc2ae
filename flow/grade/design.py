import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Design file of a speed grade, on a patched copy of the RTL and bench")
parser.add_argument("design")
parser.add_argument("source", help="folder holding the patched rtl/ and tb/")
parser.add_argument("--period", type=float, required=True, help="core_clk and rx_clk period in ns")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
args = parser.parse_args()

design = json.load(open(args.design))
source = args.source.rstrip("/")


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]

# CLOCKS
# The sign-off runs the bench at the first clock's period, so every grade names its own.
changed = 0
for clock in design["clocks"]:
    if clock["port"] == "core_clk" or clock["port"].startswith("rx_clk"):
        clock["period_ns"] = args.period
        clock["target_ns"] = args.period
        changed += 1
if changed != 5 or design["clocks"][0]["port"] != "core_clk":
    sys.exit(f"design.py: expected core_clk first and four rx clocks in {args.design}, changed {changed}")
design["flow"]["sdc"] = [args.sdc]
json.dump(design, sys.stdout, indent=2)
print()
