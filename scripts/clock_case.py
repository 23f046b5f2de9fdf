"""Design description of a clock case: a copy of design.json whose clocks and bench runs take other periods.

Usage: clock_case.py SOURCE TARGET CORE_NS [FMT_NS RING_NS]
"""
import json
import sys

if len(sys.argv) not in (4, 6):
    sys.exit(__doc__)
source, target, core_ns = sys.argv[1:4]
fmt_ns, ring_ns = sys.argv[4:6] if len(sys.argv) == 6 else (None, None)

design = json.load(open(source))
periods = {"clk_core": core_ns, "clk_fmt": fmt_ns, "clk_ring": ring_ns}
for clock in design["clocks"]:
    if periods.get(clock["port"]) is not None:
        clock["period_ns"] = float(periods[clock["port"]])

# The bench takes the first value of a plusarg. The core period goes ahead of each run's own
# plusargs, so that every run takes it. The fmt and ring periods go after them, so that a run with
# a ring or fmt clock of its own keeps it.
runs = []
for run in design["bench"]["plusargs"]:
    words = ["+period_ns=" + core_ns, run]
    if fmt_ns is not None:
        words += ["+fmt_ns=" + fmt_ns, "+ring_ns=" + ring_ns]
    runs.append(" ".join(words))
design["bench"]["plusargs"] = runs

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
