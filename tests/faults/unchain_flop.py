#!/usr/bin/env python3
# deliberate test bug: the clip flag of the output unit is left out of the chain list, as if the stitch had
# not recorded its scan hop.
import sys
from pathlib import Path

chains = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout") / "scan_chains.txt"
name = "u_output.narrow_clipped$_SDFF_PP0_"

lines = chains.read_text().splitlines()
kept = []
chain_line = None
removed = False
for line in lines:
    if line.startswith("chain "):
        chain_line = len(kept)
    if line.split("#", 1)[0].split() == [name]:
        removed = True
        words = kept[chain_line].split()
        words[3] = str(int(words[3]) - 1)
        kept[chain_line] = " ".join(words)
        continue
    kept.append(line)
if not removed:
    sys.exit(f"unchain_flop: {name} is not in {chains}")
chains.write_text("\n".join(kept) + "\n")
