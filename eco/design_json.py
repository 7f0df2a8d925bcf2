"""Design description of the patched sources: every RTL and bench file of
design.json taken from the copy that eco/functional.mk patched."""
import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
