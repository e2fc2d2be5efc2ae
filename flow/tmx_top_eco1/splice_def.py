"""The ECO's placed DEF with the changed nets' new wiring and every other net's frozen wiring."""

import argparse
import re

NET = re.compile(r"^    - (\S+) ", re.M)


def net_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    return start.end(), end


def net_entries(text, begin, end):
    body = text[begin:end]
    starts = [match.start() for match in NET.finditer(body)]
    entries = {}
    order = []
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else len(body)
        entry = body[start:stop]
        name = NET.match(entry).group(1)
        entries[name] = entry
        order.append(name)
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    placed_text = open(arguments.placed).read()
    frozen_text = open(arguments.frozen).read()
    routed_text = open(arguments.routed).read()
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    frozen, _ = net_entries(frozen_text, *net_section(frozen_text))
    routed, _ = net_entries(routed_text, *net_section(routed_text))
    begin, end = net_section(placed_text)
    placed, order = net_entries(placed_text, begin, end)
    missing = sorted(name for name in changed if name not in routed or "ROUTED" not in routed[name])
    if missing:
        raise SystemExit(f"splice: FAIL changed nets without wiring in the routed DEF: {missing[:5]}")

    kept = 0
    spliced = []
    for name in order:
        if name in changed:
            spliced.append(routed[name])
        elif name in frozen:
            spliced.append(frozen[name])
            kept += 1
        else:
            raise SystemExit(f"splice: FAIL net {name} is neither changed nor in the frozen DEF")
    with open(arguments.out, "w") as channel:
        channel.write(placed_text[:begin] + "".join(spliced) + placed_text[end:])
    new = sum(1 for name in order if name not in frozen)
    gone = sum(1 for name in frozen if name not in placed)
    print(f"splice: {len(changed)} changed nets from the route ({new} new), {kept} nets as frozen, {gone} frozen nets gone")


if __name__ == "__main__":
    main()
