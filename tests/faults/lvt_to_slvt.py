#!/usr/bin/env python3
# deliberate test bug: swaps every LVT cell of the final netlist for its SLVT twin, which takes the
# SLVT share well past its limit.
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout") / "final.v"

text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)L(\s)", r"\1SL\2", netlist.read_text(), flags=re.M)
if not count:
    sys.exit(f"lvt_to_slvt: no LVT cells in {netlist}")
netlist.write_text(text)
print(f"lvt_to_slvt: {count} LVT cells swapped to SLVT")
