#!/usr/bin/env python3
# deliberate test bug: mirrors the second pilot SRAM about its vertical axis in the routed DEF,
# so that its pins face east, away from the datapath.
import re
import sys
from pathlib import Path

def_file = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout") / "final.def"
name = "u_pilot_buffer.u_ram1.u_macro"

text = def_file.read_text()
text, count = re.subn(r"^(\s*- " + re.escape(name) + r" \S+ \+ FIXED \( \d+ \d+ \)) N ;$", r"\1 FN ;", text, flags=re.M)
if count != 1:
    sys.exit(f"flip_pilot_sram: {name} not found placed N in {def_file}")
def_file.write_text(text)
print(f"flip_pilot_sram: {name} turned from N to FN")
