#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

VIEWS = {
    "pim_canceller.gds": "layout",
    "pim_canceller.lef": "abstract",
    "pim_canceller.v": "final netlist",
    "pim_canceller.spef": "parasitics",
    "pim_canceller_ss.lib": "timing model, func, SS",
    "pim_canceller_ff.lib": "timing model, func, FF",
    "pim_canceller_shift_ss.lib": "timing model, shift, SS",
    "pim_canceller_shift_ff.lib": "timing model, shift, FF",
    "pim_canceller.sdc": "constraints, func",
    "pim_canceller_shift.sdc": "constraints, shift",
    "pim_canceller_scan_chains.txt": "scan chain list",
}


def git(root, *arguments):
    return subprocess.run(["git", "-C", root, *arguments], check=True, capture_output=True, text=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def signoff_lines(root, report_path):
    if not os.path.exists(report_path):
        return ["sign-off   no report at " + os.path.relpath(report_path, root)]
    with open(report_path) as file:
        report = json.load(file)
    lines = ["sign-off   %s, report of %s (%s)" % (report["verdict"], utc(os.path.getmtime(report_path)),
                                                   os.path.relpath(report_path, root))]
    # the report hashes the sources it read, so a mismatch means the views may not be the signed-off design
    changed = []
    for name, digest in sorted(report["inputs"].items()):
        path = os.path.join(root, name)
        if not os.path.exists(path) or sha256(path) != digest:
            changed.append(name)
    if changed:
        lines.append("           %d of its %d inputs differ from this tree: %s"
                     % (len(changed), len(report["inputs"]), ", ".join(changed)))
    else:
        lines.append("           its %d inputs match this tree" % len(report["inputs"]))
    if not report.get("release"):
        lines.append("           run without the release bars, so these views are no release")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--layout", default="pim_canceller")
    arguments = parser.parse_args()
    root = git(os.path.dirname(os.path.abspath(__file__)), "rev-parse", "--show-toplevel")

    missing = [name for name in VIEWS if not os.path.exists(os.path.join(arguments.folder, name))]
    if missing:
        sys.exit("handoff_manifest: missing from %s: %s" % (arguments.folder, ", ".join(missing)))

    status = git(root, "status", "--porcelain")
    lines = [
        "pim_canceller hand-off",
        "",
        "commit     %s (%s)" % (git(root, "rev-parse", "HEAD"), git(root, "describe", "--always", "--tags", "--dirty")),
        "tree       " + ("clean" if not status else "%d uncommitted changes" % len(status.splitlines())),
        "layout     " + arguments.layout,
        "run        " + (arguments.run or "unrecorded"),
        *signoff_lines(root, arguments.report),
        "written    " + utc(datetime.datetime.now().timestamp()),
        "",
        "%-30s %-25s %11s  %s" % ("file", "view", "bytes", "sha256"),
    ]
    for name, view in VIEWS.items():
        path = os.path.join(arguments.folder, name)
        lines.append("%-30s %-25s %11d  %s" % (name, view, os.path.getsize(path), sha256(path)))

    with open(os.path.join(arguments.folder, "manifest.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
