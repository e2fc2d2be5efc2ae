#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

OUTPUTS = ("layout/final.v", "layout/final.def", "parasitics/SS.spef", "parasitics/FF.spef")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def configured_def(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = config.get("vars", {})
    layout = config.get("files", {}).get("def")
    if layout is None:
        return config.get("name", path.stem), None
    layout = re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), layout)
    return config.get("name", path.stem), layout


# SIGN-OFF OUTPUT
# It stands for the layout only when its report names this level and recorded
# the layout's present content among its inputs. File dates say nothing here,
# because a copy or a checkout gives every file a new one.
def stale_reason(args):
    signoff = pathlib.Path(args.signoff)
    layout = pathlib.Path(args.layout) if args.layout else None
    if layout is None or not layout.is_file():
        return f"{args.level} has no layout DEF in its build"
    config = pathlib.Path(args.config)
    if config.is_file():
        name, configured = configured_def(config)
        if name != args.level:
            return f"{config} signs off {name}, not {args.level}"
        if configured is None or pathlib.Path(configured) != layout:
            return f"{config} names {configured} as its DEF, not {layout}"
    report_path = signoff / "report.json"
    if not report_path.is_file():
        return f"no {report_path}"
    try:
        report = json.loads(report_path.read_text())
        name, inputs = report["name"], report["inputs"]
    except (ValueError, KeyError) as error:
        return f"{report_path} can't be read ({error})"
    if name != args.level:
        return f"{report_path} is the report of {name}"
    judged = inputs.get(str(layout))
    if judged is None:
        defs = sorted(path for path in inputs if path.endswith(".def"))
        return f"{report_path} judged {', '.join(defs) or 'no DEF'}, not {layout}"
    if judged != sha256(layout):
        return f"{layout} has changed since {report_path} judged it"
    for output in OUTPUTS:
        path = signoff / output
        if not path.is_file() or path.stat().st_size == 0:
            return f"no {path}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Choose a level's netlist and parasitics for the own checks")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--layout", default="", help="the DEF that the level's build holds now")
    parser.add_argument("--source", choices=("auto", "signoff", "flow"), default="auto")
    parser.add_argument("--explain", action="store_true", help="say which source is taken and why")
    args = parser.parse_args()

    try:
        reason = None if args.source == "flow" else stale_reason(args)
    except (OSError, tomllib.TOMLDecodeError) as error:
        reason = f"the sign-off output can't be judged ({error})"

    if args.source == "flow":
        source, note = "flow", "the flow's own files, as CHECK_SOURCE=flow asks"
    elif reason is None:
        source = "signoff"
        note = f"sign-off output {args.signoff}, whose report judged {args.layout} as it is now"
    elif args.source == "signoff":
        source, note = "none", f"FAIL no current sign-off output: {reason}"
    else:
        source, note = "flow", f"the flow's own files, since the sign-off output is not current: {reason}"

    if not args.explain:
        print(source)
        return 0
    print(f"sources {args.level}: {note}")
    if args.source != "flow" and not pathlib.Path(args.config).is_file():
        print(f"sources {args.level}: no {args.config}, so the sign-off output is held to {args.layout or 'no DEF'}, "
              f"the layout in the level's build")
    return 1 if source == "none" else 0


if __name__ == "__main__":
    sys.exit(main())
