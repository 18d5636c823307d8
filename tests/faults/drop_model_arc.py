#!/usr/bin/env python3
# deliberate test bug: the setup arc of fft_tready is taken out of the built SS functional model
import sys

MODEL = (sys.argv[1] if len(sys.argv) > 1 else "build/pim_canceller/layout") + "/pim_canceller_ss.lib"

with open(MODEL) as file:
    lines = file.read().split("\n")

pin = lines.index('    pin("fft_tready") {')
depth = 0
start = None
for number in range(pin, len(lines)):
    line = lines[number]
    if line.strip() == "timing() {" and depth == 1:
        start = number
    depth += line.count("{") - line.count("}")
    if start is not None and depth == 1:
        if any("timing_type : setup_rising;" in text for text in lines[start:number + 1]):
            del lines[start:number + 1]
            break
        start = None
    if depth == 0:
        sys.exit("drop_model_arc: fft_tready has no setup arc in " + MODEL)

with open(MODEL, "w") as file:
    file.write("\n".join(lines))
print("drop_model_arc: removed lines %d to %d of %s" % (start + 1, number + 1, MODEL))
