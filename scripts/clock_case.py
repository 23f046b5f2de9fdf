"""Design description of a clock case: a copy of design.json whose clocks and bench runs take other periods.

Usage: clock_case.py SOURCE TARGET CORE_NS nominal|own

With nominal, fmt runs at 25 ns and each run's ring at the nominal period nearest its own (100, 30
or 12 ns). With own, each run keeps the fmt and ring periods it gives itself.
"""
import json
import re
import sys

if len(sys.argv) != 5 or sys.argv[4] not in ("nominal", "own"):
    sys.exit(__doc__)
source, target, core_ns, periods = sys.argv[1:5]

design = json.load(open(source))
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = float(core_ns)


def set_plusarg(run, name, value):
    pattern = r"\+" + name + r"=\S+"
    if re.search(pattern, run):
        return re.sub(pattern, "+%s=%s" % (name, value), run)
    return run + " +%s=%s" % (name, value)


# The bench takes the first value of a plusarg, and sign-off adds the core period last.
runs = []
for run in design["bench"]["plusargs"]:
    run = set_plusarg(run, "period_ns", core_ns)
    if periods == "nominal":
        run = set_plusarg(run, "fmt_ns", "25")
        ring = re.search(r"\+ring_ns=(\S+)", run)
        if ring:
            nominal = min((100, 30, 12), key=lambda period: abs(period - float(ring.group(1))))
            run = set_plusarg(run, "ring_ns", nominal)
    runs.append(run)
design["bench"]["plusargs"] = runs

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
