#!/usr/bin/env python3
import argparse
import collections
import csv
import sys

# hold margin of the flow's repair, on top of the constraints' hold uncertainty
FLOW_MARGIN_PS = 10.0


def fail(text):
    print(f"hold_cell_summary: {text}", file=sys.stderr)
    sys.exit(1)


def read_records(path):
    cells, endpoints, hops = [], {}, {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) is None:
            fail(f"{path} is empty")
        for row in rows:
            if len(row) != 7:
                fail(f"{path}: unparsed line {row}")
            if row[0] == "cell":
                cells.append(row)
            elif row[0] == "endpoint":
                endpoints[row[1]] = row
            elif row[0] == "hops":
                hops[row[1]] = int(row[6])
            else:
                fail(f"{path}: unknown record {row[0]}")
    if not cells:
        fail(f"{path} lists no hold cells")
    return cells, endpoints, hops


def need(fast, slow):
    """Why the cells on a path were needed, judged by the slack the path would have without them."""
    if fast[3] == "untimed":
        return "behind logic"
    without_fast = float(fast[4]) - float(fast[5])
    without_slow = float(slow[4]) - float(slow[5])
    if without_fast < 0:
        return "FF misses"
    if without_slow < 0:
        return "SS misses"
    if min(without_fast, without_slow) < FLOW_MARGIN_PS:
        return "flow margin"
    return "no need in the final layout"


def protected_class(cell):
    ends = [item.split(":", 1) for item in cell[6].split(",") if item]
    kinds = {kind for kind, _ in ends}
    start = cell[4]
    if not kinds:
        fail(f"hold cell {cell[1]} drives nothing")
    if "logic" in kinds:
        return "input port logic" if start == "port" else "logic", ends
    if "port" in kinds:
        return "output port", ends
    if len(kinds) > 1:
        return "mixed", ends
    kind = {"scan_in": "scan-in pin", "sram": "SRAM input pin", "data": "functional D pin",
            "scan_enable": "scan enable pin"}[kinds.pop()]
    if start == "port":
        kind += " from a port"
    return kind, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fast", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--power", required=True)
    args = parser.parse_args()

    cells, fast, hops = read_records(args.fast)
    _, slow, _ = read_records(args.slow)
    if set(fast) != set(slow):
        fail("the two corners list different endpoints")

    power = {}
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    total_power = sum(power.values())

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_need = collections.Counter()
    leaves = collections.Counter()
    for cell in cells:
        kind, ends = protected_class(cell)
        name = cell[1].replace("\\", "")
        if name not in power:
            fail(f"hold cell {name} has no power figure")
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += float(cell[3])
        entry[2] += power[name]
        needs = sorted({need(fast[pin], slow[pin]) for _, pin in ends},
                       key=["FF misses", "SS misses", "flow margin", "no need in the final layout",
                            "behind logic"].index)
        by_need[(kind, needs[0])] += 1
        for _, pin in ends:
            if fast[pin][3] in ("same_leaf", "other_leaf"):
                leaves[(kind, fast[pin][3])] += 1

    count = sum(entry[0] for entry in by_class.values())
    area = sum(entry[1] for entry in by_class.values())
    watts = sum(entry[2] for entry in by_class.values())
    print(f"hold cells {count}, {area:.1f} um2, {watts * 1e6:.1f} uW of {total_power * 1e3:.2f} mW in the cell power table")
    print("class\tcells\tarea_um2\tpower_uw")
    for kind, (number, cell_area, cell_power) in sorted(by_class.items(), key=lambda item: -item[1][0]):
        print(f"{kind}\t{number}\t{cell_area:.1f}\t{cell_power * 1e6:.1f}")
    print("class\tneed\tcells")
    for (kind, reason), number in sorted(by_need.items()):
        print(f"{kind}\t{reason}\t{number}")
    print("class\tchain hop\tcells")
    for (kind, leaf), number in sorted(leaves.items()):
        print(f"{kind}\t{leaf}\t{number}")
    for kind, number in sorted(hops.items()):
        print(f"all chain hops\t{kind}\t{number}")


if __name__ == "__main__":
    main()
