#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

CHAINS = 9
CLOCKS = ["clk"] * 8 + ["hclk"]
SHIFT_PERIOD_NS = 10.0
SNAPSHOTS = 24
VT_SUFFIXES = ["R", "L", "SL"]
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(text):
    print(f"scan_shift: {text}", file=sys.stderr)
    sys.exit(1)


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    masters = {}
    physical = set()
    for master, name, empty in INSTANCE.findall(Path(path).read_text()):
        if master in KEYWORDS:
            continue
        masters[plain_name(name)] = master
        if empty:
            physical.add(master)
    if not masters:
        fail(f"no instances found in {path}")
    return masters, physical


# chain file: a line "chain INDEX CLOCK LENGTH [scan_in[INDEX] scan_out[INDEX]]" for each chain, then its
# elements from scan_in to scan_out, one a line, either as "NAME" or as "INDEX POSITION NAME [GATE]"
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        where = f"{path}:{number}"
        if words[0] == "chain":
            if len(words) not in (4, 6) or not words[1].isdigit() or not words[3].isdigit():
                fail(f"{where}: expected 'chain INDEX CLOCK LENGTH', read '{text}'")
            current = int(words[1])
            if words[4:] and words[4:] != [f"scan_in[{current}]", f"scan_out[{current}]"]:
                fail(f"{where}: chain {current} names the ports {' '.join(words[4:])}")
            if current in chains:
                fail(f"{where}: chain {current} is listed twice")
            chains[current] = {"clock": words[2], "length": int(words[3]), "elements": []}
        elif current is None:
            fail(f"{where}: an element before the first chain line")
        elif len(words) == 1:
            chains[current]["elements"].append(plain_name(words[0]))
        elif len(words) in (3, 4) and words[0].isdigit() and words[1].isdigit():
            if int(words[0]) != current or int(words[1]) != len(chains[current]["elements"]):
                fail(f"{where}: element {words[0]} {words[1]} out of order in chain {current}")
            chains[current]["elements"].append(plain_name(words[2]))
        else:
            fail(f"{where}: unexpected line '{text}'")
    return chains


def check_chains(chains, masters):
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    listed = {}
    for index, chain in sorted(chains.items()):
        if chain["clock"] != CLOCKS[index]:
            fail(f"chain {index} is on {chain['clock']}, expected {CLOCKS[index]}")
        flops = []
        for name in chain["elements"]:
            if name not in masters:
                fail(f"chain {index}: {name} is not in the netlist")
            if name in listed:
                fail(f"{name} is listed in chains {listed[name]} and {index}")
            listed[name] = index
            if FLOP.match(masters[name]):
                flops.append(name)
            elif not LATCH.match(masters[name]):
                fail(f"chain {index}: {name} is a {masters[name]}, neither a scan flop nor a lockup latch")
        if not flops:
            fail(f"chain {index} holds no scan flop")
        if len(flops) != chain["length"]:
            fail(f"chain {index} lists {len(flops)} flops under a length of {chain['length']}")
        chain["flops"] = flops
    missing = [name for name, master in masters.items() if FLOP.match(master) and name not in listed]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")


# The kit ships behavioral models for RVT only, and every model file repeats the same primitives.
# Each model is therefore written once for each threshold voltage, and each primitive once.
def write_cell_models(platform, masters, physical, macro_models, path):
    blocks = {}
    primitives = {}
    for file_name in CELL_MODELS:
        source = Path(platform, "verilog", "stdcell", file_name)
        if not source.is_file():
            fail(f"cell models not found: {source}")
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", source.read_text(), re.S | re.M):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                blocks.setdefault(name, text)

    modelled = set()
    for model in macro_models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))

    cells = []
    unmodelled = []
    for master in sorted(set(masters.values()) - modelled):
        base = re.sub(r"_ASAP7_75t_(" + "|".join(VT_SUFFIXES) + r")$", "_ASAP7_75t_R", master)
        if base in blocks:
            cells.append(f"`celldefine\n{blocks[base].replace(base, master, 1)}\n`endcelldefine\n")
        elif master in physical:
            cells.append(f"module {master};\nendmodule\n")
        else:
            unmodelled.append(master)
    if unmodelled:
        fail(f"no model for {', '.join(unmodelled)}")
    header = ["// generated by scripts/scan_shift.py from the kit's cell models", "`timescale 1ns/10ps\n"]
    Path(path).write_text("\n".join(header + list(primitives.values()) + cells) + "\n")


def pattern_bits(seed, count):
    generator = random.Random(seed)
    return "".join(generator.choice("01") for _ in range(count))


def flop_reference(name):
    return f"dut.\\{name} .QN"


def write_bench(chains, path, seed):
    cycles = {}
    for clock in sorted(set(CLOCKS)):
        longest = max(len(chain["flops"]) for chain in chains.values() if chain["clock"] == clock)
        cycles[clock] = 2 * longest + SNAPSHOTS + 8
    half = SHIFT_PERIOD_NS / 2
    lines = [
        "// generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic clk = 1'b0;",
        "  logic hclk = 1'b0;",
        f"  logic [{CHAINS - 1}:0] scan_in = '0;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        "  int errors = 0;",
        "  int compared = 0;",
        "  int flops_checked = 0;",
        "  int clocks_done = 0;",
        "",
    ]
    for index, chain in sorted(chains.items()):
        bits = pattern_bits(seed * 100 + index, cycles[chain["clock"]])
        lines.append(f"  localparam int LENGTH_{index} = {len(chain['flops'])};")
        lines.append(f"  localparam logic [{len(bits) - 1}:0] PATTERN_{index} = {len(bits)}'b{bits[::-1]};")
    lines += [
        "",
        "  // hclk runs at the shift period too, a quarter period behind clk",
        f"  always #{half} clk = ~clk;",
        "  initial begin",
        f"    #{half / 2};",
        f"    forever #{half} hclk = ~hclk;",
        "  end",
        "",
        "  pim_canceller dut (",
        "    .clk(clk),",
        "    .rst_n(1'b1),",
        "    .hclk(hclk),",
        "    .hresetn(1'b1),",
        "    .tx_tdata(128'd0),",
        "    .tx_tuser(1'b0),",
        "    .tx_tvalid(1'b0),",
        "    .tx_tready(),",
        "    .rx_tdata(128'd0),",
        "    .rx_tuser(2'd0),",
        "    .rx_tlast(1'b0),",
        "    .rx_tvalid(1'b0),",
        "    .rx_tready(),",
        "    .fft_tdata(),",
        "    .fft_tuser(),",
        "    .fft_tlast(),",
        "    .fft_tvalid(),",
        "    .fft_tready(1'b0),",
        "    .ahb_hsel(1'b0),",
        "    .ahb_haddr(16'd0),",
        "    .ahb_htrans(2'd0),",
        "    .ahb_hwrite(1'b0),",
        "    .ahb_hsize(3'd0),",
        "    .ahb_hwdata(32'd0),",
        "    .ahb_hready(1'b1),",
        "    .ahb_hreadyout(),",
        "    .ahb_hresp(),",
        "    .ahb_hrdata(),",
        "    .irq(),",
        "    .scan_en(1'b1),",
        "    .scan_mode(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)",
        "  );",
        "",
        "  // bit n of a pattern enters its chain at shift edge n + 1",
        "  function automatic logic expected(int chain, int edge_count, int position);",
        "    int bit_index = edge_count - 1 - position;",
        "    logic value;",
        "    case (chain)",
    ]
    for index in sorted(chains):
        lines.append(f"      {index}: value = PATTERN_{index}[bit_index];")
    lines += [
        "      default: value = 1'bx;",
        "    endcase",
        "    // every SDFH stage inverts",
        "    return value ^ (position % 2 == 0);",
        "  endfunction",
        "",
        "  task automatic compare(int chain, string name, int edge_count, int position, logic found);",
        "    logic wanted = expected(chain, edge_count, position);",
        "    if (found !== wanted) begin",
        "      errors++;",
        "      if (errors <= 20)",
        "        $display(\"chain %0d: %s holds %b after shift %0d, expected %b\", chain, name, found, edge_count, wanted);",
        "    end",
        "  endtask",
        "",
    ]
    for clock in sorted(set(CLOCKS)):
        members = [index for index in sorted(chains) if chains[index]["clock"] == clock]
        lines.append(f"  task automatic snapshot_{clock}(int edge_count);")
        for index in members:
            for position, name in enumerate(chains[index]["flops"]):
                lines.append(f"    compare({index}, \"{name}\", edge_count, {position}, {flop_reference(name)});")
        lines.append(f"    flops_checked += {sum(len(chains[index]['flops']) for index in members)};")
        lines.append("  endtask")
        lines.append("")
        lines += [
            f"  initial begin : shift_{clock}",
            "    int edge_count;",
            f"    @(negedge {clock});",
            f"    for (edge_count = 1; edge_count <= {cycles[clock]}; edge_count++) begin",
        ]
        for index in members:
            lines.append(f"      scan_in[{index}] = PATTERN_{index}[edge_count - 1];")
        lines += [
            f"      @(posedge {clock});",
            f"      @(negedge {clock});",
            "      // lockup latches open on the falling edge, so outputs are read a little later",
            "      #1;",
        ]
        for index in members:
            lines += [
                f"      if (edge_count >= LENGTH_{index}) begin",
                "        compared++;",
                f"        compare({index}, \"scan_out[{index}]\", edge_count, LENGTH_{index} - 1, scan_out[{index}]);",
                "      end",
            ]
        lines += [
            f"      if (edge_count > {cycles[clock]} - {SNAPSHOTS})",
            f"        snapshot_{clock}(edge_count);",
            "    end",
            "    clocks_done++;",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        f"    wait (clocks_done == {len(set(CLOCKS))});",
    ]
    for index, chain in sorted(chains.items()):
        lines.append(f"    $display(\"chain {index} on {chain['clock']}: %0d flops\", LENGTH_{index});")
    lines += [
        "    $display(\"%0d scan_out bits and %0d flop states compared, %0d mismatches\", compared, flops_checked, errors);",
        "    if (errors != 0 || compared == 0 || flops_checked == 0) begin",
        "      $error(\"scan shift failed\");",
        "      $display(\"SCAN FAIL\");",
        "    end else begin",
        "      $display(\"SCAN PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #{int(max(cycles.values()) * SHIFT_PERIOD_NS * 2)};",
        "    $error(\"scan shift timed out\");",
        "    $display(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.macro_model:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    masters, physical = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    check_chains(chains, masters)
    cells = out / "cells.v"
    write_cell_models(args.platform, masters, physical, args.macro_model, cells)

    bench = out / "scan_shift_tb.sv"
    write_bench(chains, bench, args.seed)
    files = [str(Path(args.netlist).resolve()), str(cells)] + [str(Path(m).resolve()) for m in args.macro_model] + [str(bench)]
    (out / "files.f").write_text("\n".join(files) + "\n")
    lengths = ", ".join(str(len(chains[index]["flops"])) for index in sorted(chains))
    print(f"scan_shift: {sum(len(c['flops']) for c in chains.values())} flops in chains of {lengths}")


if __name__ == "__main__":
    main()
