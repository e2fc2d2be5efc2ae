#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path

import klayout.db as db

CORNERS = ("slow", "typical", "fast")
KIT_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
VIEW_EXTRACTIONS = {corner: code for code, corner in KIT_CORNERS.items()}
VERDICTS = ("PASS", "OPEN")
LIBERTY_READ = re.compile(r"^read (\S+\.lib(?:\.gz)?)\b", re.M)
LIBERTY_CORNER = re.compile(r"_(SS|TT|FF)_|_(slow|typical|fast)\.lib")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, level, what):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"{level} {what}: {path} is missing")
    if path.stat().st_size == 0:
        raise HandoffError(f"{level} {what}: {path} is empty")
    return path


# SIGN-OFF CONFIGURATION
# Paths may hold entries of [vars] and the environment's kit folders, as sign-off reads them.
def expand(value, variables):
    if isinstance(value, str):
        return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)
    if isinstance(value, list):
        return [expand(item, variables) for item in value]
    if isinstance(value, dict):
        return {key: expand(item, variables) for key, item in value.items()}
    return value


def read_config(path, level):
    need(path, level, "sign-off configuration")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = {name: os.environ[name] for name in ("PDK_ROOT", "FLOW_HOME") if name in os.environ}
    variables.update(config.get("vars", {}))
    return expand(config, variables)


# SIGN-OFF REPORT
def read_report(signoff, level):
    path = need(Path(signoff) / "report.json", level, "sign-off report")
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        inputs = report["inputs"]
        checks = report["checks"]
    except (ValueError, KeyError) as error:
        raise HandoffError(f"{level} sign-off report: {path} can't be read ({error})")
    if report.get("name") != level:
        raise HandoffError(f"{level} sign-off report: {path} is the report of {report.get('name')}")
    if not isinstance(report.get("top"), str):
        raise HandoffError(f"{level} sign-off report: {path} names no top module")
    if verdict not in VERDICTS:
        raise HandoffError(f"{level} sign-off report: {path} says {verdict}, not {' or '.join(VERDICTS)}")
    if report.get("not_run"):
        raise HandoffError(f"{level} sign-off report: {path} left out {', '.join(report['not_run'])}")
    return path, verdict, inputs, checks, report["top"]


# The handed-off layout, views and constraints must be the files that sign-off judged.
def judged(path, inputs, level, what):
    key = str(path)
    if key not in inputs:
        raise HandoffError(f"{level} {what}: {path} is not among the sign-off's inputs")
    if sha256(path) != inputs[key]:
        raise HandoffError(f"{level} {what}: {path} has changed since sign-off judged it")


def extraction_corners(checks, report, level):
    items = checks.get("parasitics", {}).get("items", [])
    names = [item["name"] for item in items if "name" in item]
    if not names:
        raise HandoffError(f"{level} SPEF: {report} lists no extraction corner under parasitics")
    return names


# CONTENT
def check_text(path, pattern, level, what, limit=None):
    with open(path, errors="replace") as handle:
        text = handle.read(limit) if limit else handle.read()
    if not re.search(pattern, text, re.M):
        raise HandoffError(f"{level} {what}: {path} has no '{pattern}'")


def check_liberty(path, level, corner):
    text = Path(path).read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.$]+)\"?\s*\)", text, re.M)
    if not library or library.group(1) != f"{level}_{corner}":
        found = library.group(1) if library else "no library group"
        raise HandoffError(f"{level} Liberty {corner}: {path} has {found}, not library ({level}_{corner})")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w.$]+)\"?\s*\)", text, re.M)
    if cells != [level]:
        raise HandoffError(f"{level} Liberty {corner}: {path} has cells {cells or 'none'}, not cell ({level})")


# Each view's session must have read one corner's libraries only, the partition's among them.
def check_view_session(log, level, corner, blocks):
    text = need(log, level, f"Liberty {corner} log").read_text(errors="replace")
    read = LIBERTY_READ.findall(text)
    if not read:
        raise HandoffError(f"{level} Liberty {corner}: {log} names no library read")
    for block in blocks:
        if block not in read:
            raise HandoffError(f"{level} Liberty {corner}: {log} did not read {block}, which sign-off timed it with")
    for library in read:
        match = LIBERTY_CORNER.search(Path(library).name)
        if not match:
            continue
        seen = KIT_CORNERS.get(match.group(1)) or match.group(2)
        if seen != corner:
            raise HandoffError(f"{level} Liberty {corner}: {log} also read {library}, a {seen} library")
    return read


# Views written for the handoff must have read the parasitics handed off, one extraction a corner.
def check_view_parasitics(log, level, corner, signoff):
    first = need(log, level, f"Liberty {corner} log").read_text(errors="replace").partition("\n")[0]
    found = re.match(rf"^views {corner}: parasitics (\S+)$", first)
    expected = (Path(signoff) / "parasitics" / f"{VIEW_EXTRACTIONS[corner]}.spef").resolve()
    if not found or Path(found.group(1)).resolve() != expected:
        raise HandoffError(f"{level} Liberty {corner}: {log} names {found.group(1) if found else 'no'} parasitics, "
                           f"not {expected}")


def check_view_sdc(sdc, func_sdc, level):
    text = need(sdc, level, "views SDC").read_text()
    if "set_driving_cell" in text:
        raise HandoffError(f"{level} views SDC: {sdc} sets a driving cell")
    expected = [line for line in Path(func_sdc).read_text().splitlines(keepends=True) if "set_driving_cell" not in line]
    if text != "".join(expected):
        raise HandoffError(f"{level} views SDC: {sdc} is not {func_sdc} without its driving cells")


# MERGED GDS
# The partition's cell in the top must hold the same shapes and instances as the partition's own GDS.
def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return counts


def check_merged_gds(top_gds, block_gds, level, block):
    top_layout = db.Layout()
    top_layout.read(str(top_gds))
    block_layout = db.Layout()
    block_layout.read(str(block_gds))

    top = top_layout.cell(level)
    if top is None or top.cell_index() not in [cell.cell_index() for cell in top_layout.top_cells()]:
        raise HandoffError(f"{level} GDS: {top_gds} has no top cell {level}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == block)
    cell = top_layout.cell(block)
    if cell is None or placed == 0:
        raise HandoffError(f"{level} GDS: {top_gds} places no {block} cell")
    if cell.is_ghost_cell() or (cell.child_instances() == 0 and not own_shapes(top_layout, cell)):
        raise HandoffError(f"{level} GDS: {top_gds} has a {block} cell without geometry")

    reference = block_layout.cell(block)
    if reference is None:
        raise HandoffError(f"{level} GDS: {block_gds} has no {block} cell")
    shapes = own_shapes(top_layout, cell)
    if shapes != own_shapes(block_layout, reference) or cell.child_instances() != reference.child_instances() \
            or cell.dbbox() != reference.dbbox():
        raise HandoffError(f"{level} GDS: {block} in {top_gds} differs from {block_gds}")
    return placed, sum(shapes.values()), cell.child_instances()


# OFFSET TABLE
# It must have judged the level from the very netlists and parasitics handed off, and measured
# every figure. The paths are compared resolved, because the build folder may be a link. The table
# names the top that it judges by its level and each block behind it by its module, which a speed
# grade's partition shares with the released one.
def check_offset_table(path, name, signoffs, modules):
    text = need(path, name, "offset table").read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.startswith("offset-table: ")]
    if f"offset-table: judges {name}," not in text:
        raise HandoffError(f"{name} offset table: {path} does not judge {name}")
    failed = [line for line in text.splitlines() if "FAIL" in line]
    if failed:
        raise HandoffError(f"{name} offset table: {path} says {failed[0]}")
    if f"offset-table: every figure of {name} measured" not in lines:
        raise HandoffError(f"{name} offset table: {path} did not measure every figure")
    read = {}
    for line in lines:
        found = re.match(r"^offset-table: (\S+) (netlist|parasitics SS|parasitics FF) (\S+)$", line)
        if found:
            read[(found.group(1), found.group(2))] = Path(found.group(3)).resolve()
    for level, signoff in signoffs.items():
        label = level if level == name else modules[level]
        for what, file in (("netlist", "layout/final.v"), ("parasitics SS", "parasitics/SS.spef"),
                           ("parasitics FF", "parasitics/FF.spef")):
            expected = (Path(signoff) / file).resolve()
            if read.get((label, what)) != expected:
                raise HandoffError(f"{name} offset table: {path} read {read.get((label, what), 'no')} {label} "
                                   f"{what}, not {expected}")
    return [line.removeprefix("offset-table: ") for line in lines if line.startswith("offset-table: hold buffers")]


# ONE LEVEL
def plan_level(name, config_path, signoff, views, configs, inputs_only, layouts):
    config = read_config(config_path, name)
    report, verdict, inputs, checks, module = read_report(signoff, name)
    files = []
    notes = [f"{name} sign-off {verdict}: {report}"]
    if module != name:
        notes.append(f"{name} is a build of the module {module}, and its files are named after the module")

    gds = need(config["files"]["gds"], name, "GDS")
    judged(gds, inputs, name, "GDS")

    # Views written from a layout of their own must be written from the layout that sign-off judged.
    if name in layouts:
        layout = need(layouts[name], name, "layout of the views")
        configured = need(config["files"].get("def") or f"{config_path} files.def", name, "DEF")
        judged(configured, inputs, name, "DEF")
        if sha256(layout) != sha256(configured):
            raise HandoffError(f"{name} views: written from {layout}, which is not {configured}, the DEF that "
                               f"sign-off judged")
        notes.append(f"{name} views: written from {layout}, the DEF that sign-off judged as {configured}")

    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if "func" not in modes:
        raise HandoffError(f"{name} SDC: {config_path} has no func mode")
    func_sdc = modes["func"][0]

    # Views of a hardened block are those that the level above it was signed off with.
    above = [(parent, macro) for parent, (parent_config, _, _) in configs.items() if parent != name
             for macro in parent_config.get("macro", []) if macro.get("name") == module]
    if above:
        parent, macro = above[0]
        parent_inputs = configs[parent][1]
        lef = need(macro.get("lef") or f"[[macro]] {name} lef", name, "LEF")
        judged(lef, parent_inputs, name, "LEF")
        macro_gds = need(macro.get("gds") or f"[[macro]] {name} gds", name, "GDS")
        judged(macro_gds, parent_inputs, name, "GDS")
        if sha256(macro_gds) != sha256(gds):
            raise HandoffError(f"{name} GDS: {macro_gds}, which {parent} was signed off with, is not {gds}")
        gds = macro_gds
        libraries = macro.get("lib", {})
        for corner in CORNERS:
            library = need(libraries.get(corner) or f"[[macro]] {name} lib.{corner}", name, f"Liberty {corner}")
            judged(library, parent_inputs, name, f"Liberty {corner}")
        view_dir = Path(libraries["slow"]).parent
        notes.append(f"{name} views: those that {parent} was signed off with, from {view_dir}")
    elif inputs_only:
        lef, libraries, view_dir = None, {}, None
    elif views.get(name):
        view_dir = Path(views[name])
        lef = need(view_dir / f"{module}.lef", name, "LEF")
        libraries = {corner: str(view_dir / f"{module}_{corner}.lib") for corner in CORNERS}
        for corner in CORNERS:
            check_view_parasitics(view_dir / f"{corner}.log", name, corner, signoff)
        notes.append(f"{name} views: written one corner a session into {view_dir}, each from the sign-off's "
                     f"parasitics of its corner")
    else:
        raise HandoffError(f"{name} views: no level above names {name}, and no --views folder is given")

    if view_dir is not None:
        check_view_sdc(view_dir / "func_views.sdc", func_sdc, name)
        check_text(lef, rf"^MACRO {re.escape(module)}\s*$", name, "LEF")
        for corner in CORNERS:
            library = need(libraries[corner], name, f"Liberty {corner}")
            check_liberty(library, module, corner)
            blocks = [macro["lib"][corner] for macro in config.get("macro", []) if "lib" in macro]
            check_view_session(view_dir / f"{corner}.log", name, corner, blocks)

    files.append(("gds", "-", gds, f"{module}.gds"))
    if lef is not None:
        files.append(("lef", "-", lef, f"{module}.lef"))
        files += [("liberty", corner, Path(libraries[corner]), f"{module}_{corner}.lib") for corner in CORNERS]

    # A hardened block's rx registers shift behind its scan_clk pin, which its functional views don't time.
    if above and view_dir is not None:
        for corner in ("slow", "fast"):
            latency = need(view_dir / f"{module}_shift_{corner}.latency", name, f"shift-mode latency {corner}")
            check_text(latency, r"^rx_registers \{\d+ ", name, f"shift-mode latency {corner}")
            files.append(("shift latency", corner, latency, latency.name))

    # Netlists and parasitics of sign-off's own export
    netlist = need(Path(signoff) / "layout" / "final.v", name, "netlist")
    check_text(netlist, rf"^module {re.escape(module)} \(", name, "netlist")
    files.append(("netlist", "-", netlist, f"{module}.v"))
    power_netlist = Path(signoff) / "layout" / "final.pg.v"
    if power_netlist.exists():
        need(power_netlist, name, "power-pin netlist")
        check_text(power_netlist, rf"^module {re.escape(module)} \(", name, "power-pin netlist")
        files.append(("netlist", "power", power_netlist, f"{module}.pg.v"))
    else:
        notes.append(f"{name} netlist: sign-off wrote no power-pin netlist")

    for corner in extraction_corners(checks, report, name):
        spef = need(Path(signoff) / "parasitics" / f"{corner}.spef", name, f"SPEF {corner}")
        check_text(spef, rf'^\*DESIGN "{re.escape(module)}"', name, f"SPEF {corner}", limit=4096)
        files.append(("spef", corner, spef, f"{module}_{corner}.spef"))

    for mode, sdcs in modes.items():
        for sdc in sdcs:
            sdc = need(sdc, name, f"SDC {mode}")
            judged(sdc, inputs, name, f"SDC {mode}")
            files.append(("sdc", mode, sdc, sdc.name))
    if "shift" in modes:
        notes.append(f"{name} liberty shift: none, the views are functional only; shift mode is timed flat, "
                     f"from the top's shift SDC with each level's netlist and SPEF")

    files.append(("report", "-", report, f"{module}.signoff.json"))
    return files, notes, module


def main():
    parser = argparse.ArgumentParser(description="Collect both levels' layouts, views and sign-off outputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "CONFIG", "SIGNOFF"))
    parser.add_argument("--views", nargs=2, action="append", default=[], metavar=("NAME", "FOLDER"),
                        help="Liberty and LEF of a level that no level above names as a macro")
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="the DEF that a level's --views were written from")
    parser.add_argument("--describe", nargs=2, action="append", default=[], metavar=("NAME", "TEXT"),
                        help="what a level is, for the manifest")
    parser.add_argument("--offset-table", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="the output of make offset-table for a level")
    parser.add_argument("--inputs-only", action="store_true", help="check the inputs and copy nothing")
    args = parser.parse_args()
    out = Path(args.out)
    views = dict(args.views)
    layouts = dict(args.layout)
    signoffs = {name: signoff for name, _, signoff in args.level}

    try:
        configs = {}
        for name, config_path, signoff in args.level:
            config = read_config(config_path, name)
            _, _, inputs, _, module = read_report(signoff, name)
            configs[name] = (config, inputs, module)

        plans = [(name, *plan_level(name, config_path, signoff, views, configs, args.inputs_only, layouts))
                 for name, config_path, signoff in args.level]

        # The top's GDS must hold each hardened block that it places.
        merges = []
        for name, files, _, module in plans:
            gds = next(source for view, _, source, _ in files if view == "gds")
            macros = [macro["name"] for macro in configs[name][0].get("macro", [])]
            for block, block_files, _, block_module in plans:
                if block != name and block_module in macros:
                    block_gds = next(source for view, _, source, _ in block_files if view == "gds")
                    placed, shapes, instances = check_merged_gds(gds, block_gds, module, block_module)
                    merges.append(f"{name} gds: {block_module} placed {placed} times, {shapes} shapes and "
                                  f"{instances} instances of its own, as in {block_gds}")
        if args.inputs_only:
            print(f"handoff: inputs of {', '.join(name for name, _, _, _ in plans)} are present and signed off")
            return 0

        for name, path in args.offset_table:
            if name not in signoffs:
                raise HandoffError(f"{name} offset table: no --level {name}")
            hold_lines = check_offset_table(path, name, signoffs,
                                            {level: module for level, (_, _, module) in configs.items()})
            plan = next(plan for plan in plans if plan[0] == name)
            plan[1].append(("offset table", "-", Path(path), "offset_table.txt"))
            plan[2].append(f"{name} offset table: measured on the sign-off netlists and parasitics handed off here")
            plan[2].extend(f"{name} {line}" for line in hold_lines)

        # COPIES
        rows = []
        for name, files, _, _ in plans:
            (out / name).mkdir(parents=True, exist_ok=True)
            for view, corner, source, target_name in files:
                target = out / name / target_name
                shutil.copyfile(source, target)
                digest = sha256(target)
                if digest != sha256(source):
                    raise HandoffError(f"{name} {view}: the copy {target} differs from {source}")
                rows.append((name, view, corner, str(target.relative_to(out)), target.stat().st_size, digest))
    except HandoffError as error:
        print(f"handoff: FAIL {error}")
        return 1

    # MANIFEST
    manifest = out / "manifest.txt"
    lines = [f"# {name}: {text}" for name, text in args.describe]
    lines += [f"# {'level':<12} {'view':<12} {'corner':<8} {'path':<40} {'bytes':>10}  sha256"]
    header = len(lines)
    lines += [f"{name:<14} {view:<12} {corner:<8} {path:<40} {size:>10}  {digest}"
              for name, view, corner, path, size, digest in rows]
    lines += [f"# {note}" for _, _, notes, _ in plans for note in notes] + [f"# {merge}" for merge in merges]
    manifest.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:header - 1] + lines[header + len(rows):]))
    print(f"handoff: {len(rows)} files, {sum(row[4] for row in rows)} bytes, {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
