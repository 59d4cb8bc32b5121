"""B1 design file"""

import json
import sys

# point the patched tree's design file at its own copy of the RTL and bench
tree, out = sys.argv[1], sys.argv[2]
with open(f"{tree}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{tree}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{tree}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{tree}/{design['model']}"
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"b1: wrote {out} from {tree}/design.json")
