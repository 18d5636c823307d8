#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

# endpoint groups of the ECO record, by endpoint pin and, where given, startpoint pin
# The sign-off's table holds the worst path into each endpoint pin.
GROUPS = [
    ("error flops", ["u_output.err_[iq][[]*]$*/D"], None),
    ("new flops", [
        "u_registers.cfg_clip_hold$*/*", "u_registers.irq_en[[]9]$*/*", "u_registers.status[[]9]$*/*",
        "u_sequencer.shadow_clip_hold$*/*", "u_sequencer.beat_clip_hold$*/*", "u_output.beat_clip_hold$*/*",
        "u_output.narrow_clipped$*/*"], None),
    ("status bit of the event", ["u_registers.status[[]9]$*/D"], None),
    ("register reads and irq", ["u_registers.response_value[[]5]$*/D", "u_registers.response_value[[]9]$*/D",
                                "u_registers.irq$*/D"], None),
    ("block", ["*"], None),
]
CHECKS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]


def read_slacks(signoff_dir, mode, corner, delay):
    path = Path(signoff_dir) / "timing" / mode / corner / "sta.tsv"
    if not path.exists():
        sys.exit(f"eco_slack: {path} does not exist")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == delay:
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        sys.exit(f"eco_slack: no {delay} slack rows in {path}")
    return rows


def worst(rows, ends, starts):
    chosen = [row for row in rows
              if any(fnmatch.fnmatchcase(row[1], pattern) for pattern in ends)
              and (starts is None or any(fnmatch.fnmatchcase(row[2], pattern) for pattern in starts))]
    return (min(chosen), len(chosen)) if chosen else (None, 0)


def main():
    parser = argparse.ArgumentParser(description="worst slack of the ECO's touched paths, before and after")
    parser.add_argument("--before", required=True, help="sign-off folder of the start database")
    parser.add_argument("--after", required=True, help="sign-off folder of the ECO database")
    args = parser.parse_args()

    print("\t".join(["group", "mode", "corner", "check", "before_ps", "after_ps", "after_endpoints", "after_worst_end", "after_worst_start"]))
    for mode, corner, delay in CHECKS:
        before_rows = read_slacks(args.before, mode, corner, delay)
        after_rows = read_slacks(args.after, mode, corner, delay)
        for label, ends, starts in GROUPS:
            before, _ = worst(before_rows, ends, starts)
            after, count = worst(after_rows, ends, starts)
            if label not in ("new flops", "status bit of the event") and before is None:
                sys.exit(f"eco_slack: no {label} path in the start database at {mode} {corner} {delay}")
            if after is None:
                sys.exit(f"eco_slack: no {label} path in the ECO database at {mode} {corner} {delay}")
            check = "setup" if delay == "max" else "hold"
            print("\t".join([label, mode, corner, check, "-" if before is None else f"{before[0]:.1f}", f"{after[0]:.1f}",
                             str(count), after[1], after[2]]))


if __name__ == "__main__":
    main()
