#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import tomllib
import types

MACRO_PREFIX = ("fakeram",)
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|load_slew|remap|wire|max_cap|max_length|clone|place)\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|port_buffer\d+|scan_(in|out)_\d+_buffer)$")
TOP_LOGIC_NAME = re.compile(r"^_\d+_$")
CLOCK_PINS = ("CLK", "clk")

# load rates and savings (mW) that run record r34 estimated on the layout of r32
R34_GATES = {
    "u_basis.u_tx_hold_gate": (0.0517, 0.2337),
    "u_basis.u_s0_gate": (0.2069, 0.0652),
    "u_basis.u_s1_gate": (0.2069, 0.2005),
    "u_basis.u_s2_gate": (0.2069, 0.0909),
    "u_basis.u_s3_gate": (0.2069, 0.2747),
    "u_basis.u_s4_gate": (0.2069, 0.1872),
    "u_basis.u_s5_gate": (0.2069, 0.2005),
    "u_basis.u_s6_gate": (0.2069, 0.1525),
    "u_tx_input.u_head_gate": (0.0519, 0.2216),
    "u_tx_input.u_spare_gate": (0.0000, 0.2340),
    "u_rx_input.u_head_gate": (0.0517, 0.2252),
    "u_rx_input.u_spare_gate": (0.0517, 0.2251),
    "u_align_buffer.u_rd_data_gate": (0.0517, 0.2217),
    "u_sequencer.u_shadow_gate": (0.0006, 0.0591),
    "u_sequencer.u_beat_gate": (0.0517, 0.2772),
    "u_output.u_sum_gate": (0.2069, 0.1572),
    "u_output.u_narrow_gate": (0.2069, 0.1237),
    "u_output.u_beat_data0_gate": (0.1034, 0.0518),
    "u_output.u_beat_data1_gate": (0.1034, 0.0519),
    "u_output.u_beat_data2_gate": (0.1034, 0.0512),
    "u_output.u_beat_data3_gate": (0.1034, 0.0512),
    "u_output.u_head_gate": (0.0522, 0.2250),
    "u_output.u_spare_gate": (0.0000, 0.2376),
    "u_coefficient_bank.u_coef_rd_gate": (0.0010, 0.0647),
    "u_registers.u_command_gate": (0.0474, 0.0797),
    "u_registers.u_response_gate": (0.0027, 0.0571),
    "u_response_fifo.gated.word[0].u_storage_gate": (0.0011, 0.0572),
    "u_response_fifo.gated.word[1].u_storage_gate": (0.0011, 0.0572),
}
R34_SRAMS = {
    "u_align_buffer.u_ram0.u_macro": (0.0518, 2.7115),
    "u_align_buffer.u_ram1.u_macro": (0.0518, 2.7115),
    "u_pilot_buffer.u_ram0.u_macro": (0.0892, 2.6056),
    "u_pilot_buffer.u_ram1.u_macro": (0.0000, 2.8577),
}
R34_SCAN_HOLD_KEPT = 524
R34_SCAN_SAVING_MW = 0.132

# Release 3.0 replaced the output head and spare of release 2.0 by the two entries of the FFT output buffer. The
# entry gates are compared with the two gates they replace as one group, and the registers of those are named here,
# because the counts name the registers of the current RTL only.
REPLACED_GATES = {
    ("u_output.u_entry0_gate", "u_output.u_entry1_gate"): {
        "u_output.u_head_gate": "fft_tdata fft_tuser fft_tlast",
        "u_output.u_spare_gate": "spare_tdata spare_tuser spare_tlast",
    },
}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            fail(f"{path}: header {reader.fieldnames}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[key]) * 1e3 for key in expected[2:]]
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed line")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows.append((row["instance"].replace("\\", ""), row["cell"], *values))
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit and not bit.startswith(("1'", "0'")):
                        pins[f"{pin}[{index}]"] = bit
            elif net.strip():
                pins[pin] = net.strip().lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def netlist_maps(instances):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN") or pin.startswith("rd_out"):
                drivers[net] = (name, cell, pin)
            else:
                loads[net].append((name, cell, pin))
    return drivers, loads


# the gate or port behind a clock net, through the buffers of the tree
def clock_source(net, drivers, pins):
    seen = 0
    while net in drivers:
        name, cell, _ = drivers[net]
        if cell.startswith("ICG"):
            return "gated", name
        if not (BUFFER_CELL.match(cell) or cell.startswith("INV")):
            fail(f"clock net {net} is driven by {name} ({cell}), which is no buffer or gate")
        net = pins[name].get("A")
        seen += 1
        if net is None or seen > 32:
            fail(f"clock path through {name} cannot be followed")
    return "free", net


# Hold cells are classed as the sign-off's hold cell tables class them (scripts/hold_buffers.tcl and
# scripts/hold_cell_summary.py): by the pins at the end of their string of buffers, logic before an output port
# before one kind of pin, and apart, "from a port", where the string in front of the cell starts at an input port.
def hold_class(name, drivers, loads, pins, input_bits, output_bits):
    kinds = set()
    pending = [pins[name]["Y"]]
    while pending:
        net = pending.pop()
        for load, cell, pin in loads.get(net, []):
            if BUFFER_CELL.match(cell) and pin == "A":
                pending.append(pins[load]["Y"])
            elif cell.startswith(MACRO_PREFIX):
                kinds.add("SRAM input pins")
            elif cell.startswith("SDF") and pin in ("SI", "SE"):
                kinds.add("scan-in pins" if pin == "SI" else "scan enable pins")
            elif FLOP_CELL.match(cell) or cell.startswith("ICG"):
                kinds.add("functional D pins")
            else:
                kinds.add("logic")
        if net in output_bits:
            kinds.add("output ports")
    if not kinds:
        fail(f"hold cell {name} drives nothing")
    from_port = starts_at_port(pins[name]["A"], drivers, pins, input_bits)
    if "logic" in kinds:
        return "input port logic" if from_port else "logic"
    if "output ports" in kinds:
        return "output ports"
    if len(kinds) > 1:
        return "mixed"
    return kinds.pop() + (" from a port" if from_port else "")


# whether a net is an input port or is driven from one through buffers alone
def starts_at_port(net, drivers, pins, input_bits):
    for _ in range(64):
        if net in input_bits:
            return True
        driver = drivers.get(net)
        if driver is None or not BUFFER_CELL.match(driver[1]):
            return False
        net = pins[driver[0]].get("A")
    fail(f"the buffers in front of net {net} cannot be followed")


# the nets of the ports of one direction, a bus bit by bit
def port_bits(header, direction):
    bits = set()
    for msb, lsb, name in re.findall(rf"^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header, re.M):
        if msb:
            bits.update(f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        else:
            bits.add(name)
    return bits


def unit_of(name, cell):
    if cell.startswith(MACRO_PREFIX):
        return re.sub(r"\.u_ram\d\.u_macro$", "", name)
    if FILL_CELL.match(cell):
        return "fill and tap cells"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if HOLD_NAME.match(name):
        return "hold cells"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if PORT_BUFFER_NAME.match(name):
        return "port buffers"
    if TOP_LOGIC_NAME.match(name):
        return "top-level logic"
    if name.startswith("eco_"):
        return "release 1.1 ECO cells"
    match = re.match(r"^column\[\d+\]\.(u_\w+)\.", name)
    if match:
        return f"column[*].{match.group(1)}"
    match = re.match(r"^(u_\w+)\.", name)
    if match:
        return match.group(1)
    return None


def table(title, header, rows, widths):
    print(f"\n{title}")
    line = "  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in enumerate(zip(header, widths)))
    print(line)
    print("  ".join("-" * width for width in widths))
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            text = f"{value:.3f}" if isinstance(value, float) else str(value)
            cells.append(f"{text:>{width}}" if index else f"{text:<{width}}")
        print("  ".join(cells))


def read_counts(path):
    rows, gates = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "LOADS" and len(fields) == 7:
                    rows.append({"clock": fields[1], "unit": fields[2], "registers": fields[3], "condition": fields[4],
                                 "loads": int(fields[5]), "edges": int(fields[6])})
                elif fields[0] == "GATE" and len(fields) == 8:
                    gates.append({"clock": fields[1], "unit": fields[2], "gate": fields[3], "registers": fields[4],
                                  "loads": int(fields[5]), "edges": int(fields[6]), "rate": float(fields[7])})
                elif fields[0] in ("LOADS", "GATE"):
                    raise ValueError
            except ValueError:
                fail(f"{path}: unparsed line {line.strip()}")
    if not rows:
        fail(f"{path} holds no LOADS lines")
    if not gates:
        fail(f"{path} holds no GATE lines")
    return rows, gates


def register_of(flop, unit):
    path = flop[len(unit) + 1:].split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", path)
    return (match.group(1), int(match.group(2))) if match else (path, None)


def matches(register, bit, token):
    range_match = re.match(r"^(.*)\[(\d+):(\d+)\]$", token)
    if range_match:
        high, low = int(range_match.group(2)), int(range_match.group(3))
        return register == range_match.group(1) and bit is not None and low <= bit <= high
    pattern = re.escape(token).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
    return re.fullmatch(pattern + r"([.\[].*)?", register) is not None


# Registers that release 2.0 renamed: each gated word of the response FIFO is a register of its own
# (gated.word[k].storage) where release 1.1 had the array storage[k]. Flops are compared by their release 1.1 names.
RENAMED = [(re.compile(r"\.gated\.word\[(\d+)\]\.storage\["), r".storage[\1][")]


def canonical(name):
    for pattern, replacement in RENAMED:
        name = pattern.sub(replacement, name)
    return name


def group_flops(s, unit, registers):
    tokens = registers.split()
    return sorted(name for name in s.flops
                  if name.startswith(unit + ".") and any(matches(*register_of(canonical(name), unit), token) for token in tokens))


def gate_instance(gate):
    return f"{gate['unit']}.{gate['gate']}.u_icg"


# the register gates of run record r34 as groups of the counts' gates, with the registers of gates they replace
def gate_groups(by_name):
    groups = []
    for name in R34_GATES:
        if name in by_name:
            groups.append(([name], [name], {}))
            continue
        current = next((gates for gates, replaced in REPLACED_GATES.items() if name in replaced), None)
        if current is None:
            fail(f"the counts hold no enable of {name}")
        absent = [gate for gate in current if gate not in by_name]
        if absent:
            fail(f"the counts hold no enable of {name} nor of {', '.join(absent)}, which replace it")
        if not any(group[1] == list(current) for group in groups):
            groups.append((list(REPLACED_GATES[current]), list(current), REPLACED_GATES[current]))
    return groups


# a group's flops on one side, by the current registers or else by those of the gates replaced, and the gates found
def side_group(side, label, current, replaced, by_name):
    unit = by_name[current[0]]["unit"]
    flops = {flop for name in current for flop in group_flops(side, unit, by_name[name]["registers"])}
    icgs = [gate_instance(by_name[name]) for name in current]
    if not flops and replaced:
        flops = {flop for registers in replaced.values() for flop in group_flops(side, unit, registers)}
        icgs = [f"{name}.u_icg" for name in replaced]
    if not flops:
        fail(f"no flop of the {label} matches the registers of {' and '.join(current)}")
    icgs = [icg for icg in icgs if icg in side.gate_total]
    behind = {flop for flop, value in side.flops.items() if value[2] in icgs}
    if icgs and behind != flops:
        fail(f"{' and '.join(icgs)} of the {label} clock {len(behind)} flops, of which {len(behind & flops)} are among the "
             f"{len(flops)} of their group")
    return sorted(flops), icgs


# field and bit of each flop without the register's own prefix, so that the entries meet the head and spare
def register_fields(flops, unit):
    fields = collections.Counter()
    for flop in flops:
        register, bit = register_of(canonical(flop), unit)
        fields[(register.split("_", 1)[-1], bit)] += 1
    return fields


def read_signoff(folder, netlist_path, chains_path, stated_mw, limits_path):
    report = json.load(open(f"{folder}/report.json"))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{folder}/report.json has no power_mw")
    rows = read_instances(f"{folder}/power/instances.tsv")

    netlist = read_netlist(netlist_path)
    pins = {name: connections for name, (_, connections) in netlist.items()}
    drivers, loads = netlist_maps(netlist)
    header = open(netlist_path).read(200000)
    input_bits, output_bits = port_bits(header, "input"), port_bits(header, "output")

    # kind and unit of every instance
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    flops = {}
    srams = {}
    hold = collections.defaultdict(lambda: [0, 0.0])
    leaf = collections.defaultdict(lambda: [0.0, 0])
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
    hclk_dynamic = collections.defaultdict(float)
    gate_power = {}
    gate_total = {}
    for name, cell, internal, switching, leakage, total in rows:
        unit = unit_of(name, cell)
        if unit is None:
            fail(f"instance {name} ({cell}) falls in no unit")
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total

        if not (cell.startswith(MACRO_PREFIX) or FILL_CELL.match(cell)):
            vt = VT_SUFFIX.search(cell)
            if vt is None:
                fail(f"cell {cell} of {name} names no threshold voltage")
            vt_entry = by_vt[VT_NAMES[vt.group(1)]]
            vt_entry[0] += 1
            vt_entry[1] += internal + switching
            vt_entry[2] += leakage

        if cell.startswith(MACRO_PREFIX):
            kind = "SRAMs, Liberty view"
            if name not in netlist:
                fail(f"SRAM {name} is not in {netlist_path}")
            clock_net = next((netlist[name][1][pin] for pin in CLOCK_PINS if pin in netlist[name][1]), None)
            if clock_net is None:
                fail(f"SRAM {name} has no clock pin")
            srams[name] = (cell, internal, total, clock_source(clock_net, drivers, pins)[1])
        elif FILL_CELL.match(cell):
            kind = "fill and tap cells"
        elif cell.startswith("ICG"):
            kind = "clock gates"
            gate_power[name] = internal
            gate_total[name] = total
        elif name.startswith("clkbuf_"):
            kind = "clock buffers"
            if name not in netlist:
                fail(f"clock buffer {name} is not in {netlist_path}")
            sinks = [load for load in loads.get(netlist[name][1]["Y"], [])
                     if load[2] in CLOCK_PINS and (FLOP_CELL.match(load[1]) or load[1].startswith(MACRO_PREFIX))]
            if sinks:
                source = clock_source(netlist[name][1]["A"], drivers, pins)
                key = source[1] if source[0] == "free" else "gated"
                leaf[key][0] += internal + switching
                leaf[key][1] += len(sinks)
        elif HOLD_NAME.match(name):
            if not BUFFER_CELL.match(cell):
                fail(f"hold cell {name} is a {cell}, not a buffer")
            if name not in netlist:
                fail(f"hold cell {name} is not in {netlist_path}")
            kind = "hold cells"
            cls = hold_class(name, drivers, loads, pins, input_bits, output_bits)
            hold[cls][0] += 1
            hold[cls][1] += total
        elif FLOP_CELL.match(cell):
            if name not in netlist:
                fail(f"flop {name} is not in {netlist_path}")
            clock_net = next((netlist[name][1][pin] for pin in CLOCK_PINS if pin in netlist[name][1]), None)
            if clock_net is None:
                fail(f"flop {name} has no clock pin")
            state, source = clock_source(clock_net, drivers, pins)
            flops[name] = (cell, state, source, internal, total, clock_net)
            if state == "free" and source == "hclk":
                hclk_dynamic[unit] += internal + switching
            kind = "flops behind an RTL clock gate" if state == "gated" else f"flops on {source}, no gate"
        else:
            kind = "combinational logic"
        by_kind[kind][0] += 1
        by_kind[kind][1] += internal + switching
        by_kind[kind][2] += leakage

    # stated SRAM power for IR, on top of the Liberty figure
    stated = 0.0
    for name, (cell, _, _, _) in srams.items():
        if cell not in stated_mw:
            fail(f"{limits_path} states no power for {cell}")
        stated += stated_mw[cell]
    total_mw = sum(entry[4] for entry in by_unit.values()) + stated
    if abs(total_mw - figures["power_mw"]) > 0.005:
        fail(f"{folder}: rows add up to {total_mw:.3f} mW, the report gives power_mw {figures['power_mw']:.3f} mW")

    # scan hops within one leaf net and across two
    same = other = 0
    chain_leaves = []
    previous = None
    for line in open(chains_path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("chain "):
            previous = None
            chain_leaves.append(set())
            continue
        flop = line.split()[0].replace("\\", "")
        if flop not in flops:
            fail(f"chain flop {flop} is not a flop of the power table of {folder}")
        net = flops[flop][5]
        chain_leaves[-1].add(net)
        if previous is not None:
            if net == previous:
                same += 1
            else:
                other += 1
        previous = net
    if same + other == 0:
        fail(f"{chains_path} lists no chain hops")

    return types.SimpleNamespace(name=report.get("name"), figures=figures, rows=rows, by_unit=by_unit, by_kind=by_kind,
                                 flops=flops, srams=srams, hold=hold, leaf=leaf, gate_power=gate_power,
                                 gate_total=gate_total, stated=stated, total_mw=total_mw, same=same, other=other,
                                 chain_leaves=chain_leaves, by_vt=by_vt, hclk_dynamic=hclk_dynamic)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder with power/instances.tsv and report.json")
    parser.add_argument("--netlist", required=True, help="final netlist that the sign-off read")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the same layout")
    parser.add_argument("--limits", default="signoff/pim_canceller.limits.toml", help="stated SRAM power, [power] macro_mw")
    parser.add_argument("--counts", help="load counts of the workload run (make -f tools/power.mk power-counts)")
    parser.add_argument("--hold-fast", help="hold cell table at FF by scripts/hold_buffers.tcl")
    parser.add_argument("--hold-slow", help="hold cell table at SS by scripts/hold_buffers.tcl")
    parser.add_argument("--worth-mw", type=float, default=0.01, help="least net saving for which a gate is proposed")
    parser.add_argument("--baseline", help="sign-off output folder of the baseline layout, compared with the one above")
    parser.add_argument("--baseline-netlist", help="final netlist of the baseline layout")
    parser.add_argument("--baseline-chains", help="scan_chains.txt of the baseline layout")
    args = parser.parse_args()

    given = [args.baseline, args.baseline_netlist, args.baseline_chains]
    if any(given) and not all(given):
        fail("--baseline needs --baseline-netlist and --baseline-chains, and they need it")
    if args.baseline and not args.counts:
        fail("--baseline needs --counts, which names the gates and their registers")

    stated_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    subject = read_signoff(args.signoff, args.netlist, args.chains, stated_mw, args.limits)
    breakdown(subject, stated_mw)

    counts = gates = None
    if args.counts:
        counts, gates = read_counts(args.counts)
        gating(args, counts, gates, subject)
    if args.hold_fast and args.hold_slow:
        margins(args, subject.rows)
    if args.baseline:
        baseline = read_signoff(args.baseline, args.baseline_netlist, args.baseline_chains, stated_mw, args.limits)
        compare(baseline, subject, gates)


def breakdown(s, stated_mw):
    figures = s.figures
    print(f"{s.name}: power_mw {figures['power_mw']:.3f} mW at TT on the workload, "
          f"{len(s.rows)} instances, {len(s.srams)} SRAMs")

    unit_rows = sorted(s.by_unit.items(), key=lambda item: -item[1][4])
    body = [(unit, count, internal, switching, leakage, total) for unit, (count, internal, switching, leakage, total) in unit_rows]
    body.append((f"stated SRAM power ({', '.join(f'{cell} {mw:g} mW' for cell, mw in sorted(stated_mw.items()))})",
                 "", 0.0, 0.0, 0.0, s.stated))
    body.append(("total", len(s.rows), sum(row[2] for row in body), sum(row[3] for row in body),
                 sum(row[4] for row in body), s.total_mw))
    table("Power by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total"], body, [44, 7, 9, 9, 9, 9])

    kind_rows = [(kind, count, dynamic, leakage, dynamic + leakage) for kind, (count, dynamic, leakage) in
                 sorted(s.by_kind.items(), key=lambda item: -(item[1][1] + item[1][2]))]
    kind_rows.append(("SRAMs, stated power for IR", len(s.srams), s.stated, 0.0, s.stated))
    kind_rows.append(("total", len(s.rows), sum(row[2] for row in kind_rows), sum(row[3] for row in kind_rows), s.total_mw))
    table("Power by kind (mW)", ["kind", "cells", "dynamic", "leakage", "total"], kind_rows, [44, 7, 9, 9, 9])

    vt_rows = [(vt, count, dynamic, leakage, dynamic + leakage) for vt, (count, dynamic, leakage) in sorted(s.by_vt.items())]
    vt_rows.append(("total", sum(row[1] for row in vt_rows), sum(row[2] for row in vt_rows), sum(row[3] for row in vt_rows),
                    sum(row[4] for row in vt_rows)))
    table("Standard cells by threshold voltage, without fill and tap cells (mW)",
          ["threshold voltage", "cells", "dynamic", "leakage", "total"], vt_rows, [44, 7, 9, 9, 9])

    sram_rows = [(name, cell, internal, total, stated_mw[cell]) for name, (cell, internal, total, _) in sorted(s.srams.items())]
    sram_rows.append(("total", "", sum(row[2] for row in sram_rows), sum(row[3] for row in sram_rows), s.stated))
    table("SRAMs (mW, estimates: the views are typical-only and abstract)",
          ["instance", "cell", "internal", "Liberty", "stated"], sram_rows, [32, 18, 9, 9, 9])

    hold_rows = [(cls, count, power) for cls, (count, power) in sorted(s.hold.items(), key=lambda item: -item[1][1])]
    hold_rows.append(("total", sum(row[1] for row in hold_rows), sum(row[2] for row in hold_rows)))
    table("Hold cells (named holdN by the repair) by the pins they protect, classed as in the sign-off's hold cell "
          "tables: those behind an input port apart (mW)", ["protects", "cells", "total"], hold_rows, [32, 7, 9])

    by_kind = s.by_kind
    print("\nCross-checks against the report (not part of the totals)")
    clock_mw = by_kind["clock buffers"][1] + by_kind["clock buffers"][2] + by_kind["clock gates"][1] + by_kind["clock gates"][2]
    print(f"  clock buffers and gates {clock_mw:.3f} mW, report clock_power_mw {figures.get('clock_power_mw', float('nan')):.3f}")
    flop_mw = sum(value[1] + value[2] for kind, value in by_kind.items() if kind.startswith("flops"))
    print(f"  flops {flop_mw:.3f} mW, report sequential_power_mw {figures.get('sequential_power_mw', float('nan')):.3f}")
    sram_mw = sum(total for _, _, total, _ in s.srams.values()) + s.stated
    print(f"  SRAMs with stated power {sram_mw:.3f} mW, report macro_power_mw {figures.get('macro_power_mw', float('nan')):.3f}")

    after = sum(len(leaves) - 1 for leaves in s.chain_leaves)
    scan_cells, scan_mw = s.hold.get("scan-in pins", [0, 0.0])
    per_hop = scan_cells / s.other if s.other else 0.0
    kept = min(scan_cells, round(per_hop * after))
    print(f"\nScan chains: {s.same + s.other} hops, {s.same} within one leaf net, {s.other} across two; "
          f"{len(s.chain_leaves)} chains touch {sum(len(leaves) for leaves in s.chain_leaves)} leaf nets")
    print(f"  restitched by leaf net: at least {after} hops across leaf nets; at {per_hop:.2f} hold cells on scan-in pins "
          f"(not from a port) per such hop, {kept} cells kept of {scan_cells}, saving {scan_mw * (1 - kept / scan_cells) if scan_cells else 0.0:.3f} mW")


def gating(args, counts, gates, s):
    flops, srams, leaf, gate_power = s.flops, s.srams, s.leaf, s.gate_power

    # gate power against its enable rate, fitted over the register gates of the layout
    points = []
    absent = []
    for gate in gates:
        name = gate_instance(gate)
        if name not in gate_power:
            absent.append(name)
        elif gate["registers"] != "u_macro":
            points.append((gate["loads"] / gate["edges"], gate_power[name]))
    if len(points) < 2:
        fail("the counts hold fewer than two clock gates of this layout to fit the gate power")
    mean_x = sum(x for x, _ in points) / len(points)
    mean_y = sum(y for _, y in points) / len(points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
    offset = mean_y - slope * mean_x
    print(f"\nClock gate internal power over {len(points)} register gates: {offset * 1e3:.2f} uW + {slope * 1e3:.2f} uW x enable rate")
    if absent:
        print(f"{len(absent)} of the {len(gates)} gates of the counts are not in this layout: "
              + ", ".join(absent[:6]) + (" ..." if len(absent) > 6 else ""))

    # clock pin power of a flop at full rate, the least of its kind among ungated flops
    clock_part = {}
    for cell, state, source, internal, _, _ in flops.values():
        if state == "free":
            key = (cell, source)
            clock_part[key] = min(clock_part.get(key, internal), internal)
    leaf_share = {key: power / sinks for key, (power, sinks) in leaf.items() if sinks}
    print("Clock pin power of an ungated flop (least internal power of its cell): "
          + ", ".join(f"{cell} on {source} {power * 1e3:.2f} uW" for (cell, source), power in sorted(clock_part.items())))
    print("Leaf buffer power per clock sink: " + ", ".join(f"{key} {power * 1e3:.2f} uW" for key, power in sorted(leaf_share.items())))

    free = collections.defaultdict(list)
    for name, (cell, state, source, internal, total, _) in flops.items():
        if state == "free":
            match = re.match(r"^(column\[\d+\]\.u_\w+|u_\w+)\.", name)
            if match:
                free[match.group(1)].append(name)

    rows = []
    claimed = set()
    for row in counts:
        if row["unit"] not in free:
            continue
        tokens = row["registers"].split()
        members = [name for name in free[row["unit"]]
                   if any(matches(*register_of(name, row["unit"]), token) for token in tokens)]
        if not members:
            fail(f"no ungated flop of {row['unit']} matches {row['registers']}")
        rate = row["loads"] / row["edges"]
        if row["condition"] == "every cycle":
            claimed.update(members)
            rows.append((row["unit"], row["registers"], len(members), row["condition"], rate, "", "", row["clock"]))
            continue
        clock = sum(clock_part[(flops[name][0], flops[name][2])] + leaf_share[flops[name][2]] for name in members)
        saving = (1.0 - rate) * clock - (offset + slope * rate)
        claimed.update(members)
        verdict = "gate" if saving >= args.worth_mw else "no"
        rows.append((row["unit"], row["registers"], len(members), row["condition"], rate, saving, verdict, row["clock"]))
    table("Ungated register groups on the workload (rate per edge of their clock, saving of one gate in mW)",
          ["unit", "registers", "flops", "load condition", "rate", "saving", "gate"],
          [(unit, registers[:48], count, condition[:56], rate, saving, verdict)
           for unit, registers, count, condition, rate, saving, verdict, _ in rows], [26, 48, 5, 56, 6, 7, 4])
    # a row with a wildcard is one gate in place of the rows it covers
    chosen = [row for row in rows if row[6] == "gate" and "*" not in row[1]]
    print(f"\nproposed: {len(chosen)} gates over {sum(row[2] for row in chosen)} flops, "
          f"saving {sum(row[5] for row in chosen):.3f} mW, of which {sum(row[5] for row in chosen if row[7] == 'hclk'):.3f} mW on hclk")
    for gate in gates:
        claimed.update(name for name in group_flops(s, gate["unit"], gate["registers"]) if flops[name][1] == "free")
    unclaimed = [name for names in free.values() for name in names if name not in claimed]
    print(f"\n{len(claimed)} ungated flops in the groups above or in those of the gates, {len(unclaimed)} outside them"
          + (": " + ", ".join(sorted(unclaimed)[:12]) + (" ..." if len(unclaimed) > 12 else "") if unclaimed else ""))

    sram_rows = []
    for name, (cell, internal, total, source) in sorted(srams.items()):
        unit = re.sub(r"\.u_macro$", "", name)
        enabled = next((row for row in counts if row["unit"] == unit and row["registers"] == "port enabled"), None)
        used = next((row for row in counts if row["unit"] == unit and row["registers"] == "read data used"), None)
        if enabled is None or used is None:
            fail(f"the counts hold no port rates of {unit}")
        rate = enabled["loads"] / enabled["edges"]
        saving = "gated" if source in gate_power else (1.0 - rate) * internal - (offset + slope * rate)
        sram_rows.append((name, rate, used["loads"] / used["edges"], internal, saving))
    sram_rows.append(("total", "", "", sum(row[3] for row in sram_rows),
                      sum(row[4] for row in sram_rows if isinstance(row[4], float))))
    table("SRAM clock gate while the port is idle (mW, estimates on the abstract views)",
          ["instance", "enabled", "data used", "internal", "saving"], sram_rows, [32, 8, 9, 9, 8])


def compare(base, subject, gates):
    print(f"\nAgainst the baseline {base.name}: power_mw {base.figures['power_mw']:.3f} mW, "
          f"here {subject.figures['power_mw']:.3f} mW, change {subject.figures['power_mw'] - base.figures['power_mw']:+.3f} mW")

    # kinds and units side by side
    kinds = sorted(set(base.by_kind) | set(subject.by_kind),
                   key=lambda kind: -sum(subject.by_kind[kind][1:]) - sum(base.by_kind[kind][1:]))
    rows = [(kind, base.by_kind[kind][0], subject.by_kind[kind][0], sum(base.by_kind[kind][1:]),
             sum(subject.by_kind[kind][1:]), sum(subject.by_kind[kind][1:]) - sum(base.by_kind[kind][1:])) for kind in kinds]
    rows.append(("SRAMs, stated power for IR", len(base.srams), len(subject.srams), base.stated, subject.stated,
                 subject.stated - base.stated))
    rows.append(("total", len(base.rows), len(subject.rows), base.total_mw, subject.total_mw, subject.total_mw - base.total_mw))
    table("Power by kind against the baseline (mW)", ["kind", "cells", "cells", "baseline", "here", "change"],
          rows, [44, 7, 7, 9, 9, 9])

    units = sorted(set(base.by_unit) | set(subject.by_unit), key=lambda unit: -subject.by_unit[unit][4] - base.by_unit[unit][4])
    rows = [(unit, base.by_unit[unit][0], subject.by_unit[unit][0], base.by_unit[unit][4], subject.by_unit[unit][4],
             subject.by_unit[unit][4] - base.by_unit[unit][4]) for unit in units]
    rows.append(("stated SRAM power", "", "", base.stated, subject.stated, subject.stated - base.stated))
    rows.append(("total", len(base.rows), len(subject.rows), base.total_mw, subject.total_mw, subject.total_mw - base.total_mw))
    table("Power by unit against the baseline (mW)", ["unit", "cells", "cells", "baseline", "here", "change"],
          rows, [44, 7, 7, 9, 9, 9])

    by_name = {f"{gate['unit']}.{gate['gate']}": gate for gate in gates}
    missing = [sram.replace(".u_macro", ".u_clock_gate") for sram in R34_SRAMS
               if sram.replace(".u_macro", ".u_clock_gate") not in by_name]
    if missing:
        fail(f"the counts hold no enable of {', '.join(missing)}")

    # register gates: the group's flops and gates before and after
    power, sinks = base.leaf.get("clk", [0.0, 0])
    leaf_per_sink = power / sinks if sinks else 0.0
    rows = []
    groups = gate_groups(by_name)
    for names, current, replaced in groups:
        before, base_gates = side_group(base, "baseline", current, replaced, by_name)
        after, gates_here = side_group(subject, "layout", current, replaced, by_name)
        unit = by_name[current[0]]["unit"]
        if replaced:
            before_bits, after_bits = register_fields(before, unit), register_fields(after, unit)
        else:
            before_bits = collections.Counter(canonical(flop).split("$")[0] for flop in before)
            after_bits = collections.Counter(canonical(flop).split("$")[0] for flop in after)
        if before_bits != after_bits:
            only_after = sorted(str(bit) for bit in (after_bits - before_bits).elements())
            only_before = sorted(str(bit) for bit in (before_bits - after_bits).elements())
            fail(f"the flops of {' and '.join(current)} differ from the baseline's: {len(only_after)} only here "
                 f"({', '.join(only_after[:4])}), {len(only_before)} only in the baseline ({', '.join(only_before[:4])})")
        before_mw = sum(base.flops[flop][4] for flop in before)
        after_mw = sum(subject.flops[flop][4] for flop in after)
        base_gate_mw = sum(base.gate_total[icg] for icg in base_gates) if base_gates else None
        gate_mw = sum(subject.gate_total[icg] for icg in gates_here) if gates_here else None
        saving = before_mw + (base_gate_mw or 0.0) - after_mw - (gate_mw or 0.0)
        r34_rate = sum(R34_GATES[name][0] for name in names)
        leaf_estimate = sum(1.0 - R34_GATES[name][0] for name in names) * len(before) / len(names) * leaf_per_sink
        label = " and ".join([current[0]] + [name.split(".")[-1] for name in current[1:]])
        rows.append((label, len(after), sum(by_name[name]["rate"] for name in current), r34_rate, before_mw,
                     "none" if base_gate_mw is None else base_gate_mw, after_mw, "none" if gate_mw is None else gate_mw,
                     saving, sum(R34_GATES[name][1] for name in names), leaf_estimate, len(gates_here), len(current)))
    found, count = sum(row[11] for row in rows), sum(row[12] for row in rows)
    rows = [row[:11] for row in rows]
    rows.append((f"total, {found} of {count} gates in this layout", sum(row[1] for row in rows), "", "",
                 sum(row[4] for row in rows), sum((row[5] for row in rows if row[5] != "none"), 0.0),
                 sum(row[6] for row in rows), sum((row[7] for row in rows if row[7] != "none"), 0.0),
                 sum(row[8] for row in rows), sum(row[9] for row in rows), sum(row[10] for row in rows)))
    table("Register clock gates of release 2.0 and their successors: the group's flops and gate in the baseline "
          "against its flops and gate here (mW)",
          ["gate", "flops", "enable", "r34 rate", "baseline", "its gate", "here", "gate", "saving", "estimate", "of it leaf"],
          rows, [46, 5, 6, 8, 8, 8, 8, 7, 7, 8, 10])
    print(f"  The saving covers the group's flops and its gate on either side. The estimate of run record r34 also holds "
          f"the leaf buffers of the tree ({leaf_per_sink * 1e3:.2f} uW a sink in the baseline), whose change is in the "
          f"clock buffers row above.")
    for names, current, replaced in groups:
        if replaced:
            print(f"  {' and '.join(current)} stand for {' and '.join(names)} of release 2.0, with their r34 estimates, "
                  f"and are compared with them as one group, field by field.")
    register_saving, register_estimate = rows[-1][8], rows[-1][9]

    # sram gates, estimates on the abstract views
    rows = []
    for macro, (r34_rate, r34_saving) in R34_SRAMS.items():
        gate = by_name[macro.replace(".u_macro", ".u_clock_gate")]
        icg = gate_instance(gate)
        sides = []
        for side, label in ((base, "baseline"), (subject, "layout")):
            if macro not in side.srams:
                fail(f"SRAM {macro} is missing from the {label}")
            gate_mw = side.gate_total.get(icg)
            if gate_mw is not None and side.srams[macro][3] != icg:
                fail(f"SRAM {macro} of the {label} is clocked from {side.srams[macro][3]}, not through {icg}")
            sides += [side.srams[macro][1], gate_mw]
        saving = sides[0] + (sides[1] or 0.0) - sides[2] - (sides[3] or 0.0)
        rows.append((macro, gate["rate"], r34_rate, *("none" if value is None else value for value in sides), saving, r34_saving))
    rows.append(("total", "", "", *(sum((row[index] for row in rows if row[index] != "none"), 0.0) for index in range(3, 9))))
    table("SRAM clock gates: internal power of the view and its gate in the baseline against the view and its gate here "
          "(mW, estimates on the abstract views)",
          ["instance", "enable", "r34 rate", "baseline", "its gate", "here", "gate", "saving", "estimate"], rows,
          [32, 6, 8, 8, 8, 8, 7, 7, 8])
    sram_saving, sram_estimate = rows[-1][7], rows[-1][8]

    # scan restitch: hold cells on scan inputs, without those behind a scan-in port, which no restitch moves
    base_cells, base_mw = base.hold.get("scan-in pins", [0, 0.0])
    cells, mw = subject.hold.get("scan-in pins", [0, 0.0])
    base_port, port = (side.hold.get("scan-in pins from a port", [0, 0.0])[0] for side in (base, subject))
    base_all = [sum(value[0] for value in base.hold.values()), sum(value[1] for value in base.hold.values())]
    all_hold = [sum(value[0] for value in subject.hold.values()), sum(value[1] for value in subject.hold.values())]
    rows = [("chain hops across two leaf nets", base.other, subject.other, subject.other - base.other,
             sum(len(leaves) - 1 for leaves in base.chain_leaves)),
            ("hold cells on scan-in pins", base_cells, cells, cells - base_cells, R34_SCAN_HOLD_KEPT),
            ("their power (mW)", base_mw, mw, mw - base_mw, base_mw * R34_SCAN_HOLD_KEPT / base_cells if base_cells else 0.0),
            ("hold cells from a scan-in port", base_port, port, port - base_port, ""),
            ("all hold cells", base_all[0], all_hold[0], all_hold[0] - base_all[0], ""),
            ("their power (mW)", base_all[1], all_hold[1], all_hold[1] - base_all[1], "")]
    table("Scan restitch: hold cells on scan inputs, those from a port apart", ["", "baseline", "here", "change", "r34 after"],
          rows, [34, 9, 9, 9, 9])

    print(f"\nSavings against the baseline, with the r34 estimates in brackets: register gates {register_saving:.3f} mW "
          f"({register_estimate:.3f}), SRAM gates {sram_saving:.3f} mW ({sram_estimate:.3f}, estimate), "
          f"scan restitch {base_mw - mw:.3f} mW ({R34_SCAN_SAVING_MW:.3f})")

    pace(base, subject)


# the change split into the pace of clk, leakage and the rest, where the two layouts run clk at other periods
def pace(base, subject):
    periods = [side.figures.get("period_clk_ns") for side in (base, subject)]
    runs = [side.figures.get("workload_ns") for side in (base, subject)]
    if None in periods or None in runs:
        print("\nA report gives no period_clk_ns or workload_ns, so the change is not split by the pace of clk")
        return
    if periods[0] == periods[1]:
        print(f"\nBoth layouts run clk at {periods[0]} ns, so the change is not split by the pace of clk")
        return
    rate, run = periods[0] / periods[1], runs[0] / runs[1]
    print(f"\nclk runs at {periods[1]} ns here against {periods[0]} ns, {rate:.4f} times the rate, and the workload run "
          f"takes {runs[1]:.1f} ns against {runs[0]:.1f} ns, so it runs {run:.4f} times as fast. At the same energy per "
          f"clk edge the dynamic power on clk grows by the rate, and at the same energy per run by the run's pace. "
          f"The flops on hclk and the stated SRAM power are held constant.")

    def split(name, before, after, base_clk_dynamic):
        change = after[0] - before[0]
        leakage = after[1] - before[1]
        by_rate, by_run = base_clk_dynamic * (rate - 1), base_clk_dynamic * (run - 1)
        return (name, before[0], after[0], change, leakage, by_rate, by_run, change - leakage - by_rate, change - leakage - by_run)

    header = ["baseline", "here", "change", "leakage", "at rate", "at pace", "rest", "rest"]
    rows = []
    for kind in sorted(set(base.by_kind) | set(subject.by_kind), key=lambda kind: -sum(subject.by_kind[kind][1:])):
        before, after = base.by_kind[kind], subject.by_kind[kind]
        clk_dynamic = 0.0 if kind.startswith("flops on hclk") else before[1]
        rows.append(split(kind, (sum(before[1:]), before[2]), (sum(after[1:]), after[2]), clk_dynamic))
    rows.append(split("SRAMs, stated power for IR", (base.stated, 0.0), (subject.stated, 0.0), 0.0))
    rows.append(("total", *(sum(row[index] for row in rows) for index in range(1, 9))))
    table("Change by kind against the pace of clk (mW; rest at the rate, then at the pace)", ["kind", *header], rows,
          [44, 9, 9, 8, 8, 8, 8, 8, 8])
    totals = rows[-1]

    rows = []
    for unit in sorted(set(base.by_unit) | set(subject.by_unit), key=lambda unit: -subject.by_unit[unit][4]):
        before, after = base.by_unit[unit], subject.by_unit[unit]
        rows.append(split(unit, (before[4], before[3]), (after[4], after[3]), before[1] + before[2] - base.hclk_dynamic[unit]))
    rows.append(split("stated SRAM power", (base.stated, 0.0), (subject.stated, 0.0), 0.0))
    rows.append(("total", *(sum(row[index] for row in rows) for index in range(1, 9))))
    table("Change by unit against the pace of clk (mW; rest at the rate, then at the pace)", ["unit", *header], rows,
          [44, 9, 9, 8, 8, 8, 8, 8, 8])
    largest = sorted(rows[:-1], key=lambda row: -row[7])[:4]

    vts = sorted(set(base.by_vt) | set(subject.by_vt))
    rows = [(vt, base.by_vt[vt][0], subject.by_vt[vt][0], base.by_vt[vt][2], subject.by_vt[vt][2],
             subject.by_vt[vt][2] - base.by_vt[vt][2]) for vt in vts]
    table("Leakage of the standard cells by threshold voltage (mW)", ["threshold voltage", "cells", "cells", "baseline", "here",
          "change"], rows, [44, 7, 7, 9, 9, 9])

    print(f"\nOf the change of {totals[3]:+.3f} mW, the rate of clk gives {totals[5]:+.3f} mW (the run's pace "
          f"{totals[6]:+.3f} mW), leakage {totals[4]:+.3f} mW and the layouts' own differences the rest, "
          f"{totals[7]:+.3f} mW at the rate or {totals[8]:+.3f} mW at the pace.")
    print("Largest rests by unit, at the rate and at the pace: "
          + ", ".join(f"{row[0]} {row[7]:+.3f} and {row[8]:+.3f} mW" for row in largest))


def margins(args, rows):
    power = {name: total for name, _, _, _, _, total in rows}
    tables = {}
    for corner, path in (("fast", args.hold_fast), ("slow", args.hold_slow)):
        cells, ends = [], {}
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            next(reader, None)
            for row in reader:
                if len(row) != 7:
                    fail(f"{path}: unparsed line {row}")
                if row[0] == "cell":
                    cells.append((row[1].replace("\\", ""), [item.split(":", 1)[1] for item in row[6].split(",") if item]))
                elif row[0] == "endpoint":
                    ends[row[1]] = row
        tables[corner] = (cells, ends)
    cells, fast = tables["fast"]
    slow = tables["slow"][1]
    without = []
    for name, pins in cells:
        if name not in power:
            fail(f"hold cell {name} of {args.hold_fast} is not in the power table")
        worst = None
        for pin in pins:
            if pin not in fast or pin not in slow:
                fail(f"endpoint {pin} is missing from a hold table")
            if fast[pin][3] == "untimed":
                continue
            slack = min(float(fast[pin][4]) - float(fast[pin][5]), float(slow[pin][4]) - float(slow[pin][5]))
            worst = slack if worst is None else min(worst, slack)
        without.append((name, worst))
    judged = [(name, slack) for name, slack in without if slack is not None]
    print(f"\nHold cells judged by the slack their endpoint would have without them: {len(judged)} of {len(without)}")
    for margin in (10, 8, 6, 4, 2, 0):
        spare = [name for name, slack in judged if slack >= margin]
        print(f"  margin {margin:2d} ps: {len(spare)} cells not needed, {sum(power[name] for name in spare):.3f} mW")


if __name__ == "__main__":
    main()
