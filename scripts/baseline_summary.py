#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Gather the baseline's class tables into one summary.")
parser.add_argument("--out", required=True)
parser.add_argument("--period", required=True)
parser.add_argument("--uncertainty", required=True)
parser.add_argument("--from", dest="source", required=True)
parser.add_argument("--runs", nargs="+", required=True)
args = parser.parse_args()
out = Path(args.out)
if not out.is_dir():
    sys.exit(f"baseline summary: FAIL no folder {out}")

CHECKS = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
LEVEL_NAMES = {"port": "tmx_port alone", "top": "top alone (tmx_port by its views)", "flat": "flat (tmx_port behind each copy)"}
COLUMNS = ["endpoints", "failing", "worst_ps", "launch_ps", "capture_ps", "cell_ps", "wire_ps",
           "cells", "buffers", "hold_cells", "hold_named", "budget_ps"]
HEADS = ["endpoints", "fail", "worst", "launch", "capture", "cell", "wire", "cells", "buf", "HB", "hold*", "budget"]

failures = []
tables = {}
reads = []
verdicts = []
for run in args.runs:
    level, mode = run.split("_")
    log = out / f"{run}.log"
    table = out / f"{run}.classes.tsv"
    if not log.is_file() or not table.is_file():
        failures.append(f"{run}: no log or class table")
        continue
    text = log.read_text(errors="replace")
    if not re.search(rf"^baseline {level} {mode}: done$", text, re.M):
        failures.append(f"{run}: the run did not finish")
    for line in text.splitlines():
        if re.match(rf"^baseline {level} {mode}: read liberty ", line):
            reads.append(f"{'top' if line.endswith('.lib') and '/tmx_port_' in line else level} liberty {line.split()[-1]}")
        elif re.match(rf"^(baseline {level} {mode}: read |flat {mode}: \S+ (netlist|parasitics|layout))", line):
            reads.append(line)
        if re.match(rf"^(flat {mode} (slow|fast) (setup|hold)|flat {mode}: (PASS|FAIL))", line):
            verdicts.append(line)
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for corner, check in CHECKS:
        chosen = [row for row in rows if row["corner"] == corner and row["check"] == check]
        if not chosen:
            failures.append(f"{run} {corner} {check}: no rows")
            continue
        for row in chosen:
            if row["endpoints"] != "0":
                for column in COLUMNS:
                    value = row[column]
                    if value != "-" and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                        failures.append(f"{run} {corner} {check} {row['class']}: unparsed {column} '{value}'")
                if not (out / row["report"]).is_file():
                    failures.append(f"{run} {corner} {check} {row['class']}: no path report {row['report']}")
        tables[(level, mode, corner, check)] = chosen

lines = [f"Baseline at {args.period} ps (setup uncertainty {args.uncertainty} ps), build {args.source}", ""]
lines.append("Files read:")
lines += [f"  {line}" for line in sorted(set(reads))]
lines += ["", "Flat verdicts of flat_timing.tcl:"] + [f"  {line}" for line in verdicts] + [""]
lines.append("Columns: endpoints in the class, failing endpoints, worst slack; for the worst path: launch and capture")
lines.append("clock arrival, data path cell and wire delay, cells, buffers (BUF*, HB*), hold cells (HB*xp67),")
lines.append("cells named hold* (hold repair), port budget. Times in ps. Each endpoint counts once, in the class")
lines.append("of its worst path.")
for level in ["port", "top", "flat"]:
    for mode in ["func", "shift"]:
        for corner, check in CHECKS:
            rows = tables.get((level, mode, corner, check))
            if rows is None:
                continue
            lines += ["", f"== {LEVEL_NAMES[level]}, {mode}, {'SS' if corner == 'slow' else 'FF'} {check}"]
            width = max(len(row["class"]) for row in rows)
            lines.append(f"{'class':<{width}} " + " ".join(f"{head:>8}" for head in HEADS) + "  worst path")
            for row in rows:
                cells = " ".join(f"{row[column]:>8}" for column in COLUMNS)
                path = f"{row['start']} -> {row['end']}" if row["endpoints"] != "0" else ""
                lines.append(f"{row['class']:<{width}} {cells}  {path}")

lines += ["", "Endpoints in no class (worst ten of each run and check; all in RUN.other.txt):"]
for run in args.runs:
    other = out / f"{run}.other.txt"
    if not other.is_file():
        failures.append(f"{run}: no list of unclassed endpoints")
        continue
    shown = 0
    for line in other.read_text().splitlines():
        if line.startswith("#"):
            lines.append(f"  {line}")
            shown = 0
        elif line.strip() and shown < 10:
            lines.append(f"    {line}")
            shown += 1

(out / "summary.txt").write_text("\n".join(lines) + "\n")
for failure in failures:
    print(f"baseline summary: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"baseline summary: {out / 'summary.txt'}, {len(tables)} tables")
