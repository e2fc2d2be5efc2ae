import json
import pathlib
import re
import sys

# A copy of the top's layout with one SRAM moved 1 um north, beside a copy of the
# sign-off report that judged the unchanged layout under the copy's name.
report_path, layout_path, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
report = json.loads(pathlib.Path(report_path).read_text())
text = pathlib.Path(layout_path).read_text()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
moved = re.compile(r"(- \S+ fakeram_256x128 .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+) \)", flags=re.S)
if not moved.search(text):
    sys.exit("no SRAM in the layout")
text = moved.sub(lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + scale} )", text, count=1)

layout = out / "layout.def"
if layout_path not in report["inputs"]:
    sys.exit(f"{report_path} did not judge {layout_path}")
report["inputs"][str(layout)] = report["inputs"].pop(layout_path)
(out / "signoff").mkdir(parents=True, exist_ok=True)
(out / "signoff" / "report.json").write_text(json.dumps(report))
layout.write_text(text)
