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
PAYLOAD = ("tdata", "tuser", "tlast")
RULES = {"edge": "at every edge", "valid": "while valid", "transfers": "by transfers"}
COUNTS = ("clk_edges", "hclk_edges", "differences", "unknown_bits", "transfers")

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


# each side's modules renamed with its prefix into out/SIDE, for sides as {side: (root, design)}; returns the sources
# and the headers of both tops, which must show the testbench the same ports and parameters, since the wrapper takes
# the top's place (else failure names what differs, with the tops named as given)
def rename_sides(sides, out, reference_top, current_top, failure=fail):
    sources = []
    headers = {}
    for side, (root, design) in sides.items():
        sources += rename_modules(root, design, PREFIXES[side], out / side)
        headers[side] = top_header(root, design)
    if headers["reference"][1] != headers["current"][1]:
        failure(f"the ports of {reference_top} and {current_top} differ")
    if [name for name, _ in headers["reference"][0]] != [name for name, _ in headers["current"][0]]:
        failure(f"the parameters of {reference_top} and {current_top} differ")
    return sources, headers


# a stream is a valid and a ready of opposite directions under one prefix, with the payload beside the valid
def streams(ports):
    directions = {name: direction for direction, _, _, name in ports}
    widths = {name: width for _, _, width, name in ports}
    found = []
    for name, direction in directions.items():
        prefix = name[:-len("tvalid")]
        ready = prefix + "tready"
        if not name.endswith("_tvalid") or directions.get(ready, direction) == direction:
            continue
        payload = [prefix + field for field in PAYLOAD if directions.get(prefix + field) == direction]
        found.append({"name": prefix.rstrip("_"), "output": direction == "output", "valid": name, "ready": ready,
                      "payload": [(widths[port], port) for port in payload]})
    return found


# how each output is compared: at every edge, while its valid is high, or by its stream's transfers
def rules(ports):
    rule = {name: "edge" for direction, _, _, name in ports if direction == "output"}
    for stream in streams(ports):
        if stream["output"]:
            rule[stream["valid"]] = "transfers"
            for _, name in stream["payload"]:
                rule[name] = "valid"
        else:
            rule[stream["ready"]] = "transfers"
    return rule


def stream_item(stream, side):
    if stream["output"]:
        return "{" + ", ".join(f"$sampled({side}_{name})" for _, name in stream["payload"]) + "}"
    return "{" + ", ".join(f"$sampled({name})" for _, name in stream["payload"]) + "}"


def transfer_taken(stream, side):
    if stream["output"]:
        return f"$sampled({side}_{stream['valid']}) === 1'b1 && $sampled({stream['ready']}) === 1'b1"
    return f"$sampled({stream['valid']}) === 1'b1 && $sampled({side}_{stream['ready']}) === 1'b1"


def edge_compare(width, name, indent):
    reference = f"$sampled(reference_{name})"
    current = f"$sampled(current_{name})"
    return [
        f"{indent}if ({reference} !== {current})",
        f'{indent}    differ($sformatf("{name} differs at %0.3f ns on %s: reference %0d\'h%h, current %0d\'h%h",',
        f"{indent}                     $realtime, edge_name, {width}, {reference}, {width}, {current}));",
        f"{indent}else if ($isunknown({reference}))",
        f"{indent}    unknown_bits += $countbits({reference}, 1'bx, 1'bz);",
    ]


# the wrapper's header, which takes the top's place, with the outputs of each side and both sides' instances;
# returns the lines and the outputs as (width, name)
def wrapper_head(script, top, parameters, ports):
    lines = [f"// written by {script}", ""]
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
    return lines, outputs


# the counts that the LOCKSTEP line at the end of each run gives, declared, with any further counts after them
def declare_counts(*more):
    return [f"    longint {name} = 0;" for name in COUNTS + more]


# the LOCKSTEP line of the counts, with the number and bits of the compared outputs
def display_counts(outputs):
    bits = sum(width for width, _ in outputs)
    return [
        f'        $display("LOCKSTEP clk_edges %0d hclk_edges %0d ports {len(outputs)} bits {bits} differences %0d '
        f'unknown_bits %0d transfers %0d",',
        f"                 {', '.join(COUNTS)});",
    ]


# sources.f with the sources in order, and runs.txt with each run as the sign-off bench of the design gives it,
# with the first clock's period last; returns the runs
def write_lists(out, sources, design):
    (out / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append(f"{name} {plusargs} +period_ns={period}\n")
    (out / "runs.txt").write_text("".join(runs))
    return runs


def wrapper(top, parameters, ports):
    lines, outputs = wrapper_head("scripts/lockstep_wrapper.py", top, parameters, ports)
    for _, name in outputs:
        lines.append(f"    assign {name} = current_{name};")

    rule = rules(ports)
    found = streams(ports)
    lines += ["", *declare_counts(), ""]
    for stream in found:
        width = sum(width for width, _ in stream["payload"])
        for side in PREFIXES:
            lines.append(f"    longint {side}_{stream['name']}_transfers = 0;")
            lines.append(f"    logic [{width - 1}:0] {side}_{stream['name']}_waiting[$];")
        lines.append("")
    lines += [
        "    task automatic differ(input string message);",
        "        differences++;",
        f"        if (differences <= {REPORTED_DIFFERENCES})",
        '            $error("lockstep: %s", message);',
        "    endtask",
        "",
        "    // values settled before the edge, as its flops take them",
        "    task automatic compare(input string edge_name);",
    ]
    for width, name in outputs:
        if rule[name] == "edge":
            lines += edge_compare(width, name, " " * 8)
        elif rule[name] == "transfers":
            lines += [
                f"        if ($isunknown($sampled(current_{name})) && !$isunknown($sampled(reference_{name})))",
                f'            differ($sformatf("{name} is unknown at %0.3f ns on %s, reference %b",',
                f"                             $realtime, edge_name, $sampled(reference_{name})));",
            ]
    for stream in found:
        if not stream["output"]:
            continue
        valid = stream["valid"]
        lines += [
            "",
            f"        // payload of {stream['name']} while both sides show the same beat",
            f"        if ($sampled(reference_{valid}) === 1'b1 && $sampled(current_{valid}) === 1'b1",
            f"            && reference_{stream['name']}_transfers == current_{stream['name']}_transfers) begin",
        ]
        for width, name in stream["payload"]:
            lines += edge_compare(width, name, " " * 12)
        lines.append("        end")
    lines += ["    endtask", ""]

    # transfers of each stream in order, each side's kept until the other side's counterpart arrives
    lines.append("    task automatic take_transfers();")
    for stream in found:
        name = stream["name"]
        width = sum(width for width, _ in stream["payload"])
        lines += [f"        logic [{width - 1}:0] {name}_reference;", f"        logic [{width - 1}:0] {name}_current;"]
    for stream in found:
        name = stream["name"]
        lines.append("")
        for side in PREFIXES:
            lines += [
                f"        if ({transfer_taken(stream, side)}) begin",
                f"            {side}_{name}_waiting.push_back({stream_item(stream, side)});",
                f"            {side}_{name}_transfers++;",
                "        end",
            ]
        lines += [
            f"        while (reference_{name}_waiting.size() != 0 && current_{name}_waiting.size() != 0) begin",
            f"            {name}_reference = reference_{name}_waiting.pop_front();",
            f"            {name}_current = current_{name}_waiting.pop_front();",
            "            transfers++;",
        ]
        if stream["output"]:
            low = sum(width for width, _ in stream["payload"])
            keyword = "if"
            for width, port in stream["payload"]:
                high, low = low - 1, low - width
                field = f"[{high}:{low}]" if width > 1 else f"[{low}]"
                lines += [
                    f"            {keyword} ({name}_reference{field} !== {name}_current{field})",
                    f'                differ($sformatf("{port} differs in transfer %0d at %0.3f ns: '
                    f'reference {width}\'h%h, current {width}\'h%h",',
                    f"                                 current_{name}_transfers - current_{name}_waiting.size(), "
                    f"$realtime,",
                    f"                                 {name}_reference{field}, {name}_current{field}));",
                ]
                keyword = "else if"
        else:
            width = sum(width for width, _ in stream["payload"])
            lines += [
                f"            if ({name}_reference !== {name}_current)",
                f'                differ($sformatf("{stream["ready"]} differs in accepted transfer %0d at %0.3f ns: '
                f'reference took {width}\'h%h, current took {width}\'h%h",',
                f"                                 current_{name}_transfers - current_{name}_waiting.size(), "
                f"$realtime,",
                f"                                 {name}_reference, {name}_current));",
            ]
        lines.append("        end")
    lines += [
        "    endtask",
        "",
        "    always @(posedge clk or negedge clk) begin",
        "        clk_edges++;",
        '        compare(clk ? "rising clk" : "falling clk");',
        "        if (clk)",
        "            take_transfers();",
        "    end",
        "",
        "    always @(posedge hclk or negedge hclk) begin",
        "        hclk_edges++;",
        '        compare(hclk ? "rising hclk" : "falling hclk");',
        "    end",
        "",
        "    final begin",
    ]
    for stream in found:
        name = stream["name"]
        port = stream["valid"] if stream["output"] else stream["ready"]
        lines += [
            f"        if (reference_{name}_transfers != current_{name}_transfers)",
            f'            differ($sformatf("{port} differs in its count of transfers: reference %0d, current %0d",',
            f"                             reference_{name}_transfers, current_{name}_transfers));",
        ]
    lines += [
        *display_counts(outputs),
        "    end",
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

    sides = {side: (side_root, json.loads((side_root / "design.json").read_text()))
             for side, side_root in (("reference", reference_root), ("current", root))}
    sources, headers = rename_sides(sides, out, "the reference top", "the current top")

    current = json.loads((root / "design.json").read_text())
    wrapper_path = out / f"{current['top']}_lockstep.sv"
    wrapper_path.write_text(wrapper(current["top"], *headers["current"]))
    sources.append(wrapper_path)
    runs = write_lists(out, sources, current)
    rule = rules(headers["current"][1])
    (out / "rules.txt").write_text("".join(f"{name} {rule[name]}\n" for name in rule))
    print(f"lockstep: reference {arguments.reference}, {len(sources) - 1} source files, "
          f"{len(headers['current'][1])} ports, {len(runs)} runs, "
          + ", ".join(f"{sum(1 for kind in rule.values() if kind == name)} outputs compared {words}"
                      for name, words in RULES.items()))


if __name__ == "__main__":
    main()
