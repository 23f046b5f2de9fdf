"""Table of the hold delay that each class of endpoint needs, from hold_needs.tcl's files."""
import collections
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def endpoint_class(endpoint, start):
    instance = endpoint.split("/")[0]
    pin = endpoint.split("/")[-1]
    if "/" not in endpoint:
        if endpoint.startswith("pt_out"):
            return "east pass-through outputs"
        if endpoint.startswith("m_axis"):
            return "stream outputs"
        return None
    if instance.endswith(".u_macro"):
        kind = pin.split("[")[0][2:]
        return {"DIN": "SRAM data pins", "ADDR": "SRAM address pins"}.get(kind, "SRAM enable pins")
    if pin == "SCD":
        return "scan data pins"
    if start.startswith("pt_in"):
        return "west pass-through inputs"
    if start.startswith("chan_"):
        return "channelizer inputs"
    if start.startswith("m_axis_tready"):
        return "m_axis_tready"
    if instance.startswith("u_passthrough.stage2") and start.startswith("u_passthrough.stage1"):
        return "pass-through hop 1 to 2"
    if instance.startswith("u_passthrough.stage3") and start.startswith("u_passthrough.stage2"):
        return "pass-through hop 2 to 3"
    return None


def main(folder):
    needs = collections.defaultdict(lambda: collections.defaultdict(list))
    cells = collections.defaultdict(dict)
    for corner in CORNERS:
        with open(f"{folder}/hold_needs_{corner}.txt") as lines:
            for line in lines:
                endpoint, start, slack, delay, count = line.split()
                kind = endpoint_class(endpoint, start)
                if kind is None:
                    continue
                needs[kind][corner].append(float(delay) - float(slack))
                cells[kind][endpoint] = max(cells[kind].get(endpoint, 0), int(count))
    if not needs:
        sys.exit(f"hold_needs: no endpoint of a known class in {folder}")
    print("Hold delay needed by class: largest / mean over the endpoints in ns, 'none' where none needs delay")
    print(f"{'class':28} {'ends':>5} {'cells':>6}  " + "  ".join(f"{corner:>17}" for corner in CORNERS))
    for kind in sorted(needs):
        figures = []
        for corner in CORNERS:
            values = needs[kind][corner]
            if not values or max(values) <= 0:
                figures.append(f"{'none':>17}")
            else:
                figures.append(f"{max(values):8.3f} /{sum(values) / len(values):7.3f}")
        print(f"{kind:28} {len(cells[kind]):5d} {sum(cells[kind].values()):6d}  " + "  ".join(figures))


if __name__ == "__main__":
    main(sys.argv[1])
