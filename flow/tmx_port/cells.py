#!/usr/bin/env python3
import collections
import re
import sys

# The threshold share is the specification's target: SLVT at most 28% of the cells of each level.
SLVT_LIMIT = 0.28
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main(path):
    counts = collections.Counter()
    flavours = collections.Counter()
    # A netlist instance line, or a DEF component line.
    pattern = re.compile(r"^\s*(?:- \S+ )?(\w+)_ASAP7_75t_(R|L|SL)\b(?:\s+\S+\s*\(| \+| ;)")
    with open(path) as text:
        for line in text:
            found = pattern.match(line)
            if found and not found.group(1).startswith(PHYSICAL):
                counts[found.group(1)] += 1
                flavours[found.group(2)] += 1
    total = sum(counts.values())
    flops = sum(count for cell, count in counts.items() if cell.startswith(("DFF", "SDF", "ASYNC")))
    share = flavours["SL"] / total if total else 0.0
    print(f"cells {total}")
    print(f"flops {flops}")
    print(f"inverters and buffers {sum(c for cell, c in counts.items() if cell.startswith(('INV', 'BUF')))}")
    for name, tag in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
        print(f"{name} {flavours[tag]} ({100 * flavours[tag] / total:.1f}%)")
    if share > SLVT_LIMIT:
        print(f"SLVT share {100 * share:.1f}% is over the {100 * SLVT_LIMIT:.0f}% target")
        return 1
    return 0



if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
