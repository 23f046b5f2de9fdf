"""The ECO's worst endpoints beside the sign-off's slack for the same endpoints (a query)."""

import glob
import os
import sys

KINDS = {"setup": "max", "hold": "min"}
HEADER = ["mode", "corner", "kind", "endpoint", "slack_ns"]


def fail(message):
    sys.exit(f"eco_spread: {message}")


def read_eco(path):
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header {' '.join(HEADER)}")
    last = lines[-1].split("\t")
    if len(last) != 2 or last[0] != "end" or not last[1].isdigit():
        fail(f"{path}: the last line is not an end line, so the file is incomplete")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in KINDS:
            fail(f"{path}:{number}: unparsed line: {line}")
        mode, corner, kind, endpoint, slack = fields
        try:
            slack = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line}")
        rows.setdefault((mode, corner), {}).setdefault(kind, []).append((endpoint, slack))
    if int(last[1]) != len(lines) - 2:
        fail(f"{path}: the end line counts {last[1]} rows, and the file holds {len(lines) - 2}")
    for (mode, corner), kinds in rows.items():
        for kind in KINDS:
            if kind not in kinds:
                fail(f"{path}: no {kind} rows for {mode} {corner}")
    return rows


# Worst slack of each endpoint on each side, over every check role and path group
def read_signoff(path):
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{path}: the last line is not end, so the file is incomplete")
    slacks = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks or not fields[3].isdigit():
                fail(f"{path}:{number}: unparsed slack line: {line}")
            side, role, endpoint = fields[1], fields[2], fields[5]
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {line}")
            if endpoint not in slacks[side] or slack < slacks[side][endpoint][0]:
                slacks[side][endpoint] = (slack, role)
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                fail(f"{path}:{number}: unparsed worst line: {line}")
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: worst slack is not a number: {line}")
    for side in slacks:
        if side not in worst:
            fail(f"{path}: no worst {side} line")
        if not slacks[side]:
            fail(f"{path}: no {side} slack lines")
    return slacks, worst


# The sign-off names a corner in full (slow_1p08V_125C), the ECO by its first word (slow).
def signoff_table(folder, mode, corner):
    found = glob.glob(os.path.join(folder, "timing", mode, f"{corner}_*", "sta.tsv"))
    if len(found) != 1:
        fail(f"{len(found)} sign-off tables for {mode} {corner} under {folder}/timing, not one")
    return found[0], os.path.basename(os.path.dirname(found[0]))


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_spread.py ECO_TSV SIGNOFF_FOLDER")
    eco_path, folder = sys.argv[1:]
    for path in (eco_path, folder):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    eco = read_eco(eco_path)

    summary = []
    missing = []
    for (mode, corner), kinds in eco.items():
        path, full_corner = signoff_table(folder, mode, corner)
        slacks, worst = read_signoff(path)
        print(f"{mode} {full_corner} (ns, sign-off worst setup {worst['max']:.3f}, hold {worst['min']:.3f})")
        print(f"  {'kind':5} {'endpoint':58} {'ECO':>8} {'sign-off':>8} {'difference':>10}  sign-off check")
        for kind, side in KINDS.items():
            largest = None
            for endpoint, eco_slack in kinds[kind]:
                if endpoint not in slacks[side]:
                    missing.append(f"{mode} {full_corner} {kind} {endpoint}")
                    print(f"  {kind:5} {endpoint:58} {eco_slack:8.3f} {'missing':>8}")
                    continue
                signoff_slack, role = slacks[side][endpoint]
                difference = signoff_slack - eco_slack
                print(f"  {kind:5} {endpoint:58} {eco_slack:8.3f} {signoff_slack:8.3f} {difference:10.3f}  {role}")
                if largest is None or difference < largest[0]:
                    largest = (difference, endpoint, eco_slack, signoff_slack)
            if largest is not None:
                summary.append((mode, full_corner, kind) + largest)
        print()

    # Largest difference, the sign-off's slack most below the ECO's
    print("Largest difference, sign-off minus ECO (ns)")
    print(f"  {'mode':6} {'corner':16} {'kind':5} {'difference':>10} {'ECO':>8} {'sign-off':>8}  endpoint")
    for mode, corner, kind, difference, endpoint, eco_slack, signoff_slack in summary:
        print(f"  {mode:6} {corner:16} {kind:5} {difference:10.3f} {eco_slack:8.3f} {signoff_slack:8.3f}  {endpoint}")

    if missing:
        print(f"eco_spread: {len(missing)} endpoints have no slack in the sign-off's tables:")
        for name in missing:
            print(f"  {name}")
        sys.exit(1)
    print(f"eco_spread: done, {sum(len(rows) for kinds in eco.values() for rows in kinds.values())} endpoints")


main()
