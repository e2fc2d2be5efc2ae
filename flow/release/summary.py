#!/usr/bin/env python3
import argparse
import json
import re
import sys

WINDOWS = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle), None
    except FileNotFoundError:
        return None, "no report"
    except ValueError as error:
        return None, f"report can't be read ({error})"


# DRC OVER FURTHER SEEDS
def drc(reports):
    failed = 0
    for path in reports:
        report, problem = load(path)
        check = (report or {}).get("checks", {}).get("drc")
        if report and not check:
            problem = "no drc check in the report"
        if problem:
            print(f"FAIL {path}: {problem}")
            failed += 1
            continue

        figures = {name: figure.get("value") for name, figure in check.get("figures", {}).items()}
        windows = [WINDOWS.search(note) for note in check.get("notes", [])]
        windows = next((match for match in windows if match), None)
        missing = [name for name in ("drc_violations", "drc_stock_markers") if figures.get(name) is None]
        if windows is None:
            missing.insert(0, "windows")
        if missing:
            print(f"FAIL {path}: no {', '.join(missing)} in the report")
            failed += 1
            continue

        status = check.get("status")
        print(f"{'pass' if status == 'pass' else 'FAIL'} {path}: drc {status}, windows {windows.group(1)} of "
              f"{windows.group(2)}, {figures['drc_violations']} markers, "
              f"{figures['drc_stock_markers']} stock markers not judged")
        for item in check.get("items", []):
            if item.get("status") != "pass":
                print(f"    {item.get('status')} {item.get('name')}: {item.get('text')}")
        if status != "pass":
            failed += 1
    print(f"{len(reports) - failed} passed, {failed} failed")
    return 1 if failed else 0


# RELEASE VERDICTS
def release(reports):
    failed = 0
    for path in reports:
        report, problem = load(path)
        if problem or "verdict" not in report:
            print(f"FAIL {path}: {problem or 'no verdict in the report'}")
            failed += 1
            continue
        verdict = report["verdict"]
        if report.get("release") is not True:
            print(f"FAIL {path}: not a release run")
            failed += 1
            continue
        print(f"{report.get('name', path)}: SIGNOFF {verdict} ({path})")
        for name, check in report.get("checks", {}).items():
            if check.get("status") in ("pass", "n/a"):
                continue
            print(f"    {check.get('status', '?').upper():5} {name}")
            for item in check.get("items", []):
                if item.get("status") not in ("pass", "n/a"):
                    print(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
        if verdict != "PASS":
            failed += 1
    print(f"{len(reports) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Figures and failing lines of sign-off reports")
    parser.add_argument("kind", choices=("drc", "release"))
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    return drc(args.reports) if args.kind == "drc" else release(args.reports)


if __name__ == "__main__":
    sys.exit(main())
