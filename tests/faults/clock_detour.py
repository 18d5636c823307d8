#!/usr/bin/env python3
# deliberate test bug: lifts one M6 segment of a leaf clock net to M7 in the routed DEF and sends it
# twice to the far side of the die and back, which delays every register beyond it.
import re
import sys
from pathlib import Path

def_file = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout") / "final.def"
margin = 5000
shortest = 2000

text = def_file.read_text()
die = re.search(r"^DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"clock_detour: no DIEAREA in {def_file}")
height = int(die.group(1))

# first M6 segment of some length in a leaf clock net that has no M7 of its own, so that the
# detour can't touch the rest of the net
net = re.compile(r"^    - (clknet_leaf_\d+_clk) .*?;$", re.M | re.S)
segment = re.compile(r"^(\s*)NEW M6 \( (\d+) (\d+) \) \( (\d+) \* \)$", re.M)
chosen = None
for match in net.finditer(text, text.index("\nNETS ")):
    if re.search(r"\bM7\b|VIA67|VIA78", match.group(0)):
        continue
    for found in segment.finditer(match.group(0)):
        if abs(int(found.group(4)) - int(found.group(2))) >= shortest:
            chosen = match, found
            break
    if chosen:
        break
if not chosen:
    sys.exit(f"clock_detour: no leaf clock net with a free M6 segment in {def_file}")

match, found = chosen
indent, x0, y, x1 = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))
turn = height - margin if y < height // 2 else margin
first, second = x0 + (x1 - x0) // 3, x0 + 2 * (x1 - x0) // 3
detour = (f"{indent}NEW M7 ( {x0} {y} ) ( * {turn} ) ( {first} * ) ( * {y} ) ( {second} * ) ( * {turn} ) ( {x1} * ) ( * {y} )\n"
          f"{indent}NEW M6 ( {x0} {y} ) VIA67\n"
          f"{indent}NEW M6 ( {x1} {y} ) VIA67")
text = text[:match.start() + found.start()] + detour + text[match.start() + found.end():]
def_file.write_text(text)
print(f"clock_detour: {match.group(1)} M6 from x = {x0} to {x1} at y = {y} rerouted on M7 by y = {turn}")
