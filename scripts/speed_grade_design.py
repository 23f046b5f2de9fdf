"""Design description of the 120 MHz speed grade, generated from revision C's.

Usage: speed_grade_design.py SOURCE TARGET SOURCE_DIR TARGET_DIR CORE_NS

Paths under SOURCE_DIR move to TARGET_DIR, and clk_core takes CORE_NS. Each bench run keeps its own
drift: its core period is scaled from the 10 ns nominal to CORE_NS, and its fmt and ring periods
stay as they are. The workload runs at CORE_NS exactly, so that its activity gives the power at
the speed grade's clock.
"""
import json
import re
import sys

if len(sys.argv) != 6:
    sys.exit(__doc__)
source, target, source_dir, target_dir, core_ns = sys.argv[1:6]
core_ns = float(core_ns)
nominal_ns = 10.0

design = json.load(open(source))


def moved(path):
    if isinstance(path, str) and path.startswith(source_dir + "/"):
        return target_dir + path[len(source_dir):]
    return path


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = core_ns
        clock["target_ns"] = core_ns


def set_plusarg(run, name, value):
    pattern = r"\+" + name + r"=\S+"
    if re.search(pattern, run):
        return re.sub(pattern, "+%s=%s" % (name, value), run)
    return run + " +%s=%s" % (name, value)


# The bench takes the first value of a plusarg, and sign-off adds the core period last.
runs = []
for run in design["bench"]["plusargs"]:
    period = re.search(r"\+period_ns=(\S+)", run)
    if period:
        run = set_plusarg(run, "period_ns", "%.3f" % (float(period.group(1)) * core_ns / nominal_ns))
    elif "test=workload" in run:
        run = set_plusarg(run, "period_ns", "%g" % core_ns)
    else:
        sys.exit("speed_grade_design.py: run without a core period: %s" % run)
    runs.append(run)
design["bench"]["plusargs"] = runs

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
