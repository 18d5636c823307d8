#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# PIM canceller specification, section Threshold voltage
SLVT_LIMIT_PCT = 32.0

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        sys.exit(f"vt_share: {path} does not exist")

    counts = Counter()
    others = Counter()
    for master, _ in INSTANCE.findall(path.read_text()):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            others[master] += 1

    # tap, filler and decap cells carry no logic, and the SRAMs are macros
    cells = sum(counts.values())
    if not cells:
        sys.exit(f"vt_share: no standard cells found in {path}")
    unknown = [master for master in others if not master.startswith("fakeram")]
    if unknown:
        sys.exit(f"vt_share: cells of no known flavor: {', '.join(sorted(unknown))}")

    print(f"vt_share: {cells} standard cells in {path.name}")
    for flavor in ("L", "R", "SL"):
        print(f"  {NAMES[flavor]:5} {counts[flavor]:7d} {100.0 * counts[flavor] / cells:6.1f}%")
    share = 100.0 * counts["SL"] / cells
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL  SLVT share {share:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
        sys.exit(1)
    print(f"vt_share: SLVT share {share:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%) met")


if __name__ == "__main__":
    main()
