"""Design description of the patched sources: every RTL and bench file of
design.json taken from the copy that eco/functional.mk patched."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("target")
# a speed grade names its own clock period and constraints
parser.add_argument("--period-ns", type=float)
parser.add_argument("--sdc", nargs="+")
# a derivative may give a bench run its own list of cases, as TEST CASES
parser.add_argument("--cases", nargs=2, action="append", default=[])
args = parser.parse_args()

design = json.load(open(args.source))
design["files"] = [f"{args.copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{args.copy}/{name}" for name in design["bench"]["files"]]
if args.period_ns is not None:
    for clock in design["clocks"]:
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns
for test, cases in args.cases:
    runs = design["bench"]["plusargs"]
    if f"+test={test}" not in runs:
        raise SystemExit(f"no bench run is exactly +test={test}")
    runs[runs.index(f"+test={test}")] = f"+test={test} +cases={cases}"
if args.sdc is not None:
    design["flow"]["sdc"] = args.sdc
with open(args.target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
