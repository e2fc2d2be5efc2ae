import json
import sys

design = json.load(open(sys.argv[1]))
source = sys.argv[2].rstrip("/")


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
json.dump(design, sys.stdout, indent=2)
print()
