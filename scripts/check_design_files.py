#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent


def fail(message):
    sys.exit(f"design files: {message}")


def grade_period_ps(config):
    match = re.search(r"^export PIM_CLK_PERIOD *= *(\S+)", (root / config).read_text(), re.M)
    if not match:
        fail(f"{config} sets no PIM_CLK_PERIOD")
    return float(match.group(1))


# a speed grade's design file equals the default's but for the clk period and the flow settings
base = json.loads((root / "design.json").read_text())
for name, config in [("design_fast.json", "flow/fast.mk")]:
    grade = json.loads((root / name).read_text())
    period_ns = grade_period_ps(config) / 1000
    clk = grade["clocks"][0]
    if clk["port"] != "clk":
        fail(f"{name}: the first clock is {clk['port']}, not clk")
    for key in ("period_ns", "target_ns"):
        if abs(clk[key] - period_ns) > 1e-9:
            fail(f"{name}: clk {key} is {clk[key]}, while {config} sets {period_ns}")
    if grade["flow"]["config"] != config:
        fail(f"{name}: flow settings {grade['flow']['config']}, expected {config}")
    expected = json.loads(json.dumps(base))
    expected["clocks"][0].update(period_ns=clk["period_ns"], target_ns=clk["target_ns"])
    expected["flow"]["config"] = config
    if grade != expected:
        keys = sorted(key for key in set(expected) | set(grade) if expected.get(key) != grade.get(key))
        fail(f"{name} differs from design.json in more than the clk period and flow settings: {', '.join(keys)}")
    print(f"design files: {name} equals design.json but for clk at {period_ns:g} ns and {config}")
