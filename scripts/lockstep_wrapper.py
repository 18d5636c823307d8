#!/usr/bin/env python3
import argparse
import io
import json
import re
import subprocess
import sys
import tarfile
from pathlib import Path

PREFIXES = {"reference": "reference_", "current": "current_"}
REPORTED_DIFFERENCES = 10

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
DIRECTION = re.compile(r"^(input|output|inout)\b\s*(?:(?:wire|reg|logic)\b\s*)?(signed\b\s*)?"
                       r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
PARAMETER = re.compile(r"^parameter\b\s*(?:(?:integer|int)\b\s*)?([A-Za-z_]\w*)\s*=\s*(.+)$", re.S)


def fail(message):
    sys.exit(f"lockstep: {message}")


def git(root, *arguments, binary=False):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=not binary)
    return result.returncode, result.stdout, result.stderr


def extract_reference(root, commit, folder):
    status, _, _ = git(root, "cat-file", "-e", f"{commit}^{{commit}}")
    if status != 0:
        shallow = git(root, "rev-parse", "--is-shallow-repository")[1].strip() == "true"
        fail(f"commit {commit} is not in this checkout{' (a shallow clone)' if shallow else ''}, so the reference "
             f"RTL can't be read; fetch the full history (git fetch --unshallow) and run again")
    status, archive, error = git(root, "archive", "--format=tar", commit, "design.json", "rtl", binary=True)
    if status != 0:
        fail(f"git archive of {commit} failed: {error.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")


# modules are renamed wherever their name stands as a whole word, which the RTL uses for nothing else
def rename_modules(root, design, prefix, folder):
    texts = {name: (root / name).read_text() for name in design["files"]}
    modules = sorted({module for text in texts.values() for module in MODULE.findall(text)}, key=len, reverse=True)
    if design["top"] not in modules:
        fail(f"no module {design['top']} in the files of {root / 'design.json'}")
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    paths = []
    for name, text in texts.items():
        path = folder / Path(name).name
        path.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
        paths.append(path)
    return paths


def top_header(root, design):
    for name in design["files"]:
        text = COMMENT.sub("", (root / name).read_text())
        match = re.search(r"\bmodule\s+" + design["top"] + r"\b\s*(#\s*\((.*?)\))?\s*\((.*?)\)\s*;", text, re.S)
        if match:
            break
    else:
        fail(f"no header of {design['top']} in {root}")

    parameters = []
    for entry in filter(None, (part.strip() for part in (match.group(2) or "").split(","))):
        parameter = PARAMETER.match(entry)
        if not parameter:
            fail(f"unread parameter of {design['top']} in {root}: {entry}")
        parameters.append((parameter.group(1), parameter.group(2).strip()))

    ports = []
    direction = None
    for entry in (part.strip() for part in match.group(3).split(",")):
        declaration = DIRECTION.match(entry)
        if declaration:
            direction = declaration.group(1)
            signed = bool(declaration.group(2))
            width = abs(int(declaration.group(4)) - int(declaration.group(5))) + 1 if declaration.group(3) else 1
            name = declaration.group(6).strip()
        else:
            name = entry
        if not direction or not re.fullmatch(r"[A-Za-z_]\w*", name):
            fail(f"unread port of {design['top']} in {root}: {entry}")
        ports.append((direction, signed, width, name))
    return parameters, ports


def wrapper(top, parameters, ports):
    lines = ["// written by scripts/lockstep_wrapper.py", ""]
    if parameters:
        lines.append(f"module {top} #(")
        lines.append(",\n".join(f"    parameter {name} = {value}" for name, value in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    declarations = []
    for direction, signed, width, name in ports:
        kind = "wire signed" if signed else "wire"
        declarations.append(f"    {direction:6} {kind} {f'[{width - 1}:0]' if width > 1 else '':9} {name}")
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    outputs = [(width, name) for direction, _, width, name in ports if direction == "output"]
    bits = sum(width for width, _ in outputs)
    for side in PREFIXES:
        for width, name in outputs:
            lines.append(f"    wire {f'[{width - 1}:0]' if width > 1 else '':9} {side}_{name};")
        lines.append("")

    overrides = ", ".join(f".{name}({name})" for name, _ in parameters)
    for side, prefix in PREFIXES.items():
        lines.append(f"    {prefix}{top} {'#(' + overrides + ') ' if overrides else ''}{side} (")
        connections = []
        for direction, _, _, name in ports:
            connections.append(f"        .{name:14} ({side + '_' + name if direction == 'output' else name})")
        lines.append(",\n".join(connections))
        lines += ["    );", ""]

    for _, name in outputs:
        lines.append(f"    assign {name} = current_{name};")

    lines += [
        "",
        "    longint clk_edges = 0;",
        "    longint hclk_edges = 0;",
        "    longint differences = 0;",
        "    longint unknown_bits = 0;",
        "",
        "    // values settled before the edge, as its flops take them",
        "    task automatic compare(input string edge_name);",
    ]
    for width, name in outputs:
        reference = f"$sampled(reference_{name})"
        current = f"$sampled(current_{name})"
        lines += [
            f"        if ({reference} !== {current}) begin",
            "            differences++;",
            f"            if (differences <= {REPORTED_DIFFERENCES})",
            f'                $error("lockstep: {name} differs at %0.3f ns on %s: '
            f'reference %0d\'h%h, current %0d\'h%h",',
            f"                       $realtime, edge_name, {width}, {reference}, {width}, {current});",
            f"        end else if ($isunknown({reference})) begin",
            f"            unknown_bits += $countbits({reference}, 1'bx, 1'bz);",
            "        end",
        ]
    lines += [
        "    endtask",
        "",
        "    always @(posedge clk or negedge clk) begin",
        "        clk_edges++;",
        '        compare(clk ? "rising clk" : "falling clk");',
        "    end",
        "",
        "    always @(posedge hclk or negedge hclk) begin",
        "        hclk_edges++;",
        '        compare(hclk ? "rising hclk" : "falling hclk");',
        "    end",
        "",
        f'    final $display("LOCKSTEP clk_edges %0d hclk_edges %0d ports {len(outputs)} bits {bits} differences %0d '
        f'unknown_bits %0d",',
        "                   clk_edges, hclk_edges, differences, unknown_bits);",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="commit of the reference RTL")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    out = arguments.out.resolve()
    reference_root = out / "reference_checkout"
    for folder in (reference_root, out / "reference", out / "current"):
        folder.mkdir(parents=True, exist_ok=True)
    extract_reference(root, arguments.reference, reference_root)

    designs = {"reference": reference_root, "current": root}
    sources = []
    headers = {}
    for side, side_root in designs.items():
        design = json.loads((side_root / "design.json").read_text())
        sources += rename_modules(side_root, design, PREFIXES[side], out / side)
        headers[side] = top_header(side_root, design)

    # the wrapper takes the top's place, so both tops must show the testbench the same ports
    if headers["reference"][1] != headers["current"][1]:
        fail("the ports of the reference top and the current top differ")
    if [name for name, _ in headers["reference"][0]] != [name for name, _ in headers["current"][0]]:
        fail("the parameters of the reference top and the current top differ")

    current = json.loads((root / "design.json").read_text())
    wrapper_path = out / f"{current['top']}_lockstep.sv"
    wrapper_path.write_text(wrapper(current["top"], *headers["current"]))
    sources.append(wrapper_path)
    (out / "sources.f").write_text("".join(f"{path}\n" for path in sources))

    # each run as the sign-off bench gives it, with the first clock's period last
    period = current["clocks"][0]["period_ns"]
    runs = []
    for plusargs in current["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append(f"{name} {plusargs} +period_ns={period}\n")
    (out / "runs.txt").write_text("".join(runs))
    print(f"lockstep: reference {arguments.reference}, {len(sources) - 1} source files, "
          f"{len(headers['current'][1])} ports, {len(runs)} runs")


if __name__ == "__main__":
    main()
