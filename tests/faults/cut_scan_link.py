#!/usr/bin/env python3
# deliberate test bug: leaves the scan input of one flop in the middle of chain 3 open in the
# final netlist, so that chain breaks there.
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout")
netlist = layout / "final.v"
chain = 3

# chain members
members = []
current = None
for line in (layout / "scan_chains.txt").read_text().splitlines():
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if words[0] == "chain":
        current = int(words[1])
    elif current == chain:
        members.append(words[-1] if len(words) == 1 else words[2])

# first scan flop past the middle
text = netlist.read_text()
for name in members[len(members) // 2:]:
    instance = re.compile(r"(\n\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s*\([^;]*?)\.SI\([^;]*?\)(\s*[,)])", re.S)
    text, count = instance.subn(r"\1.SI()\2", text, count=1)
    if count:
        netlist.write_text(text)
        print(f"cut_scan_link: SI of {name} in chain {chain} left open")
        sys.exit(0)
sys.exit(f"cut_scan_link: no scan flop of chain {chain} found in {netlist}")
