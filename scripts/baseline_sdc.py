#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the released constraints to another core period.")
parser.add_argument("--period", type=int, required=True)
parser.add_argument("--setup-uncertainty", type=int, required=True)
parser.add_argument("--released-period", type=int, default=888)
parser.add_argument("--released-uncertainty", type=int, default=27)
parser.add_argument("--out", required=True)
parser.add_argument("sdc", nargs="+")
args = parser.parse_args()

# CORE PERIOD EDITS
# Only the core period and what is tied to it change: the clocks' periods, their
# setup uncertainty and every one-period bound. Port budgets stay in ps.
released = args.released_period
edits = [
    (re.compile(rf"(create_clock .*-period ){released}(\s)"), rf"\g<1>{args.period}\2"),
    (re.compile(rf"(set_clock_uncertainty -setup ){args.released_uncertainty}(\s)"), rf"\g<1>{args.setup_uncertainty}\2"),
    (re.compile(rf"(set_max_delay ){released}(\s)"), rf"\g<1>{args.period}\2"),
]

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
status = 0
for name in args.sdc:
    source = Path(name)
    if not source.is_file():
        print(f"baseline sdc: FAIL no {source}")
        status = 1
        continue
    text = source.read_text()
    counts = []
    for pattern, replacement in edits:
        text, count = pattern.subn(replacement, text)
        counts.append(count)

    # A released period left anywhere outside a comment means a line this script does not know.
    code = "\n".join(line.split("#")[0] for line in text.splitlines())
    if args.period != released and re.search(rf"\b{released}\b", code):
        print(f"baseline sdc: FAIL {source} still holds {released} after the edits")
        status = 1
        continue
    target = out / source.name
    target.write_text(text)
    print(f"baseline sdc: read {source.resolve()}, wrote {target}: "
          f"{counts[0]} periods, {counts[1]} setup uncertainties, {counts[2]} bounds set to the {args.period} ps grade")
sys.exit(status)
