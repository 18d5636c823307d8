#!/usr/bin/env python3
# deliberate test bug: takes the clock pin of one pilot SRAM off the output of its clock gate in the
# routed DEF and hangs it on a register leaf net of the tree, so that the SRAM runs ungated.
import re
import sys
from pathlib import Path

def_file = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout") / "final.def"
pin = " ( u_pilot_buffer.u_ram1.u_macro clk )"

text = def_file.read_text()
nets = text.find("\nNETS ")
if nets < 0:
    sys.exit(f"sram_clock_ungated: no NETS section in {def_file}")
found = text.find(pin, nets)
if found < 0 or text.find(pin, found + 1) >= 0:
    sys.exit(f"sram_clock_ungated: {pin.strip()} is not on exactly one net of {def_file}")
text = text[:found] + text[found + len(pin):]

# the first leaf net whose loads are all register clock pins
leaf = None
for match in re.finditer(r"^    - (clknet_leaf_\d+_clk) (\( clkbuf_leaf_\d+_clk Y \))(.*?);$", text[nets:], re.M | re.S):
    loads = re.findall(r"\( (\S+) (\S+) \)", match.group(3).split(" + ")[0])
    if loads and all(load_pin == "CLK" and "u_icg" not in name for name, load_pin in loads):
        leaf = match
        break
if not leaf:
    sys.exit(f"sram_clock_ungated: no register leaf net in {def_file}")

at = nets + leaf.end(2)
text = text[:at] + pin + text[at:]
def_file.write_text(text)
print(f"sram_clock_ungated: {pin.strip()} moved onto {leaf.group(1)}")
