#!/usr/bin/env python3
# deliberate test bug: moves one accumulator flop of bit 7 in MAC column 0 ten rows south in the
# routed DEF, out of its slice band.
import re
import sys
from pathlib import Path

def_file = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout") / "final.def"
name = r"column\[0\].u_mac_column.acc_i\[7\]$_SDFFE_PP0P_"
rows = 10
row_height = 270

text = def_file.read_text()
component = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)$", re.M)
match = component.search(text)
if not match:
    sys.exit(f"move_slice_flop: {name} not found in {def_file}")

y = int(match.group(3)) - rows * row_height
text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}" + text[match.end():]
def_file.write_text(text)
print(f"move_slice_flop: {name} moved from y = {match.group(3)} to {y}")
