#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from lockstep_wrapper import (PREFIXES, REPORTED_DIFFERENCES, declare_counts, display_counts, edge_compare,
                              rename_sides, wrapper_head, write_lists)

HOST_PORTS = ("ahb_hreadyout", "ahb_hresp", "ahb_hrdata")
HOST_INPUTS = ("ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready")
STREAMS = (("rx_tvalid", "rx_tready"), ("tx_tvalid", "tx_tready"), ("fft_tvalid", "fft_tready"))
CLOCKS = ("clk", "hclk", "rst_n", "hresetn")

# registers of release 3.2 with the value that a read returns while the monitor has never measured
NEW_REGISTERS = {0x030: ("ERRPOW", 0), 0x034: ("ERRPOW_COUNT", 0)}
# read-write bits of release 3.2 in older registers: address, name, lowest bit, width
NEW_BITS = ((0x004, "CTRL", 6, 3), (0x018, "IRQ_EN", 10, 1))
ERRPOW_EN = (0, 6)
# clk edges after the write that clears errpow_en before the setting can no longer reach a symbol start
ERRPOW_SETTLE = 16

SUMMARY = re.compile(r"^LOCKSTEP clk_edges (\d+) hclk_edges (\d+) ports (\d+) bits (\d+) differences (\d+) "
                     r"unknown_bits (\d+) transfers (\d+)$")
NEW_RULE = re.compile(r"^LOCKSTEP_NEW_RULE accesses (\d+) handshake_edges (\d+) hrdata_edges (\d+) "
                      r"errpow_en_clk_edges (\d+)$")
NAMED = re.compile(r"^LOCKSTEP_NAMED (.+)$")
DIFFERENCE = re.compile(r"^ERROR: .*?lockstep: (.*)$")


def fail(message):
    sys.exit(f"eco-lockstep: {message}")


def new_register_case(indent):
    lines = [f"{indent}case (address)"]
    for address, (name, value) in sorted(NEW_REGISTERS.items()):
        lines.append(f'{indent}    16\'h{address:04x}: begin name = "{name}"; value = 32\'h{value:08x}; return 1\'b1; end')
    lines += [f"{indent}    default: return 1'b0;", f"{indent}endcase"]
    return lines


def new_bits_case(indent):
    lines = [f"{indent}case (address)"]
    for index, (address, name, low, width) in enumerate(NEW_BITS):
        mask = ((1 << width) - 1) << low
        field = f"{name}[{low + width - 1}:{low}]" if width > 1 else f"{name}[{low}]"
        lines.append(f'{indent}    16\'h{address:04x}: begin name = "{field}"; '
                     f"mask = 32'h{mask:08x}; low = {low}; slot = {index}; return 1'b1; end")
    lines += [f"{indent}    default: return 1'b0;", f"{indent}endcase"]
    return lines


def wrapper(top, parameters, ports):
    names = {name for _, _, _, name in ports}
    missing = [name for name in HOST_PORTS + HOST_INPUTS + CLOCKS + tuple(sum(STREAMS, ())) if name not in names]
    if missing:
        fail(f"the top has no port {', '.join(missing)}")

    lines, outputs = wrapper_head("scripts/eco_lockstep.py", top, parameters, ports)
    names_out = {name for _, name in outputs}
    lines += [
        "    localparam logic [1:0] WINDOW_IDLE = 2'd0;",
        "    localparam logic [1:0] WINDOW_WAIT = 2'd1;",
        "    localparam logic [1:0] WINDOW_ERROR = 2'd2;",
        "",
        "    logic [1:0] window = WINDOW_IDLE;",
        "",
        "    // the testbench sees release 3.1, except the handshake of a transfer to a new register, where it sees",
        "    // the patched side's wait states followed by the two cycles of the ERROR that release 3.1 gives",
    ]
    for _, name in outputs:
        if name not in ("ahb_hreadyout", "ahb_hresp"):
            lines.append(f"    assign {name} = reference_{name};")
    lines += [
        "    assign ahb_hreadyout = window == WINDOW_IDLE ? reference_ahb_hreadyout : window == WINDOW_ERROR;",
        "    assign ahb_hresp = window == WINDOW_IDLE ? reference_ahb_hresp",
        "                       : window == WINDOW_ERROR || current_ahb_hreadyout || current_ahb_hresp;",
        "",
        *declare_counts("accesses", "handshake_edges", "hrdata_edges", "errpow_en_edges"),
        "",
        "    // host transfer in its data phase",
        "    logic data_phase = 1'b0;",
        "    logic [15:0] data_address = '0;",
        "    logic data_write = 1'b0;",
        "    realtime data_start = 0.0;",
        "",
        "    // transfer to a new register",
        "    logic [1:0] reference_expect = 2'b10;",
        "    logic reference_error = 1'b0;",
        "    int window_waits = 0;",
        "    logic [1:0] current_response = 2'b00;",
        "    logic [31:0] current_data = '0;",
        "    logic [31:0] window_wdata = '0;",
        "",
        "    // what the patched side shows on ahb_hrdata after a read that the new rule covers",
        "    logic hrdata_by_rule = 1'b0;",
        "    logic [31:0] hrdata_value = '0;",
        "",
        "    // new bits as written, cleared by a clk reset",
        f"    logic [31:0] written [{len(NEW_BITS)}] = '{{default: '0}};",
        "    longint clk_resets = 0;",
        "    longint written_resets = 0;",
        "",
        "    longint rx_transfers = 0;",
        "    longint fft_transfers = 0;",
        "    int errpow_hold = 0;",
        "    logic errpow_reported = 1'b0;",
        "",
        "    function automatic void differ(input string message);",
        "        differences++;",
        f"        if (differences <= {REPORTED_DIFFERENCES})",
        '            $error("lockstep: %s", message);',
        "    endfunction",
        "",
        "    function automatic logic new_register(input logic [15:0] address, output string name,",
        "                                          output logic [31:0] value);",
        '        name = "";',
        "        value = '0;",
        *new_register_case(" " * 8),
        "    endfunction",
        "",
        "    function automatic logic new_bits(input logic [15:0] address, output string name, output logic [31:0] mask,",
        "                                      output int low, output int slot);",
        '        name = "";',
        "        mask = '0;",
        "        low = 0;",
        "        slot = 0;",
        *new_bits_case(" " * 8),
        "    endfunction",
        "",
        "    // ahb_hrdata of the patched side as the new rule gives it, with by_rule clear where it must equal release 3.1",
        "    function automatic logic [31:0] expected_hrdata(output logic by_rule);",
        "        string name;",
        "        logic [31:0] mask;",
        "        logic [31:0] value;",
        "        int low;",
        "        int slot;",
        "        by_rule = 1'b1;",
        "        if (window == WINDOW_WAIT && !data_write && $sampled(current_ahb_hreadyout) === 1'b1",
        "            && $sampled(current_ahb_hresp) === 1'b0 && new_register(data_address, name, value))",
        "            return value;",
        "        if (window == WINDOW_IDLE && data_phase && !data_write && $sampled(reference_ahb_hreadyout) === 1'b1",
        "            && $sampled(reference_ahb_hresp) === 1'b0) begin",
        "            if (new_bits(data_address, name, mask, low, slot) && written[slot] != 0)",
        "                return $sampled(reference_ahb_hrdata) & ~mask | written[slot];",
        "            by_rule = 1'b0;",
        "            return $sampled(reference_ahb_hrdata);",
        "        end",
        "        if (hrdata_by_rule)",
        "            return hrdata_value;",
        "        by_rule = 1'b0;",
        "        return $sampled(reference_ahb_hrdata);",
        "    endfunction",
        "",
        "    // values settled before the edge, as its flops take them",
        "    task automatic compare(input string edge_name, input logic host_edge);",
        "        logic [31:0] expected;",
        "        logic by_rule;",
        "        logic [1:0] reference_handshake;",
        "        logic [1:0] current_handshake;",
    ]
    for width, name in outputs:
        if name not in HOST_PORTS:
            lines += edge_compare(width, name, " " * 8)
    lines += [
        "",
        "        reference_handshake = {$sampled(reference_ahb_hreadyout), $sampled(reference_ahb_hresp)};",
        "        current_handshake = {$sampled(current_ahb_hreadyout), $sampled(current_ahb_hresp)};",
        "        if (window == WINDOW_IDLE) begin",
        *edge_compare(1, "ahb_hreadyout", " " * 12),
        *edge_compare(1, "ahb_hresp", " " * 12),
        "        end else begin",
        "            if (host_edge)",
        "                handshake_edges++;",
        "            if (reference_handshake !== reference_expect)",
        '                differ($sformatf("reference answers 0x%04h with hreadyout and hresp %b at %0.3f ns on %s, '
        'release 3.1 gives %b there", data_address, reference_handshake, $realtime, edge_name, reference_expect));',
        "            if (window == WINDOW_WAIT && current_handshake[0] !== 1'b0)",
        '                differ($sformatf("current answers 0x%04h with hresp %b at %0.3f ns on %s, the new rule gives OKAY",',
        "                                 data_address, current_handshake[0], $realtime, edge_name));",
        "            if (window == WINDOW_ERROR && current_handshake !== 2'b10)",
        '                differ($sformatf("current shows hreadyout and hresp %b after its transfer to 0x%04h at %0.3f ns on %s",',
        "                                 current_handshake, data_address, $realtime, edge_name));",
        "        end",
        "",
        "        expected = expected_hrdata(by_rule);",
        "        if (host_edge && by_rule)",
        "            hrdata_edges++;",
        "        if ($sampled(current_ahb_hrdata) !== expected)",
        "            differ($sformatf(\"ahb_hrdata differs at %0.3f ns on %s: %s 32'h%h, current 32'h%h\", $realtime, edge_name,",
        '                             by_rule ? "the new rule gives" : "reference", expected, $sampled(current_ahb_hrdata)));',
        "        else if (!by_rule && $isunknown(expected))",
        "            unknown_bits += $countbits(expected, 1'bx, 1'bz);",
        "    endtask",
        "",
        "    // the host bus as both sides take it, after the compare of the edge",
        "    task automatic follow_host();",
        "        logic transfer;",
        "        logic [15:0] address;",
        "        string name;",
        "        logic [31:0] mask;",
        "        logic [31:0] value;",
        "        logic [31:0] data;",
        "        int low;",
        "        int slot;",
        "        transfer = $sampled(ahb_hsel) === 1'b1 && $sampled(ahb_hready) === 1'b1 && $sampled(ahb_htrans[1]) === 1'b1;",
        "        address = $sampled(ahb_haddr);",
        "",
        "        if ($sampled(hresetn) !== 1'b1) begin",
        "            window <= WINDOW_IDLE;",
        "            data_phase <= 1'b0;",
        "            hrdata_by_rule <= 1'b0;",
        "            return;",
        "        end",
        "        if (written_resets != clk_resets) begin",
        "            written <= '{default: '0};",
        "            written_resets <= clk_resets;",
        "        end",
        "",
        "        // release 3.1 ends its ERROR at the second edge after the address phase",
        "        if (window != WINDOW_IDLE) begin",
        "            if (reference_expect == 2'b11 && $sampled({reference_ahb_hreadyout, reference_ahb_hresp}) === 2'b11)",
        "                reference_error = 1'b1;",
        "            reference_expect <= reference_expect == 2'b01 ? 2'b11 : 2'b10;",
        "        end",
        "",
        "        // end of a data phase",
        "        case (window)",
        "            WINDOW_WAIT: begin",
        "                if ($sampled(current_ahb_hreadyout) === 1'b1) begin",
        "                    window <= WINDOW_ERROR;",
        "                    current_response <= {1'b1, $sampled(current_ahb_hresp)};",
        "                    current_data <= $sampled(current_ahb_hrdata);",
        "                    if (!data_write && $sampled(current_ahb_hresp) === 1'b0 && new_register(data_address, name, value)) begin",
        "                        hrdata_by_rule <= 1'b1;",
        "                        hrdata_value <= value;",
        "                    end",
        "                end else",
        "                    window_waits <= window_waits + 1;",
        "            end",
        "            WINDOW_ERROR: begin",
        "                void'(new_register(data_address, name, value));",
        "                accesses++;",
        "                if (data_write)",
        '                    $display("LOCKSTEP_NAMED write of 32\'h%h to 0x%04h (%s) at %0.3f ns: release 3.1 %s, patched %s after %0d wait states",',
        '                             window_wdata, data_address, name, data_start, reference_error ? "ERROR" : "OKAY",',
        '                             current_response[0] ? "ERROR" : "OKAY", window_waits);',
        "                else",
        '                    $display("LOCKSTEP_NAMED read of 0x%04h (%s) at %0.3f ns: release 3.1 %s, patched %s after %0d wait states with 32\'h%h",',
        '                             data_address, name, data_start, reference_error ? "ERROR" : "OKAY",',
        '                             current_response[0] ? "ERROR" : "OKAY", window_waits, current_data);',
        "                window <= WINDOW_IDLE;",
        "                data_phase <= 1'b0;",
        "            end",
        "            default: begin",
        "                if (data_phase && $sampled(reference_ahb_hreadyout) === 1'b1) begin",
        "                    data_phase <= 1'b0;",
        "                    if ($sampled(reference_ahb_hresp) === 1'b0 && new_bits(data_address, name, mask, low, slot)) begin",
        "                        if (data_write) begin",
        "                            data = $sampled(ahb_hwdata) & mask;",
        "                            if (data != written[slot]) begin",
        "                                accesses++;",
        '                                $display("LOCKSTEP_NAMED write of 32\'h%h to 0x%04h at %0.3f ns: %s from %0d to %0d, '
        'compared at every edge",',
        "                                         $sampled(ahb_hwdata), data_address, data_start, name,",
        "                                         written[slot] >> low, data >> low);",
        "                            end",
        "                            written[slot] <= data;",
        "                        end else if (written[slot] != 0) begin",
        "                            accesses++;",
        '                            $display("LOCKSTEP_NAMED read of 0x%04h at %0.3f ns: release 3.1 32\'h%h, patched 32\'h%h, %s as written (%0d)",',
        "                                     data_address, data_start, $sampled(reference_ahb_hrdata), $sampled(current_ahb_hrdata),",
        "                                     name, written[slot] >> low);",
        "                            hrdata_by_rule <= 1'b1;",
        "                            hrdata_value <= $sampled(reference_ahb_hrdata) & ~mask | written[slot];",
        "                        end else",
        "                            hrdata_by_rule <= 1'b0;",
        "                    end else if ($sampled(reference_ahb_hresp) === 1'b0 && !data_write)",
        "                        hrdata_by_rule <= 1'b0;",
        "                end",
        "            end",
        "        endcase",
        "",
        "        // start of a data phase",
        "        if (transfer) begin",
        "            data_phase <= 1'b1;",
        "            data_address <= address;",
        "            data_write <= $sampled(ahb_hwrite);",
        "            data_start <= $realtime;",
        "            if ($sampled(ahb_hsize) === 3'd2 && new_register(address, name, value)) begin",
        "                window <= WINDOW_WAIT;",
        "                window_waits <= 0;",
        "                window_wdata <= '0;",
        "                reference_expect <= 2'b01;",
        "                reference_error = 1'b0;",
        "            end",
        "        end",
        "        if (window == WINDOW_WAIT && data_write && window_waits == 0 && data_phase)",
        "            window_wdata <= $sampled(ahb_hwdata);",
        "    endtask",
        "",
    ]

    stream_lines = []
    for stream in STREAMS:
        valid, ready = (f"reference_{name}" if name in names_out else name for name in stream)
        stream_lines += [f"        if ($sampled({valid}) === 1'b1 && $sampled({ready}) === 1'b1)", "            transfers++;"]
    lines += [
        "    // stream transfers, and the guard that no symbol starts while errpow_en may stand in the datapath",
        "    task automatic follow_streams();",
        "        logic rx_taken;",
        "        logic fft_taken;",
        *stream_lines,
        "        rx_taken = $sampled(reference_rx_tready) === 1'b1 && $sampled(rx_tvalid) === 1'b1;",
        "        fft_taken = $sampled(reference_fft_tvalid) === 1'b1 && $sampled(fft_tready) === 1'b1;",
        "        if ($sampled(rst_n) !== 1'b1) begin",
        "            rx_transfers <= 0;",
        "            fft_transfers <= 0;",
        "        end else begin",
        "            rx_transfers <= rx_transfers + rx_taken;",
        "            fft_transfers <= fft_transfers + fft_taken;",
        "        end",
        f"        if (written[{ERRPOW_EN[0]}][{ERRPOW_EN[1]}] === 1'b1)",
        f"            errpow_hold <= {ERRPOW_SETTLE};",
        "        else if (errpow_hold > 0)",
        "            errpow_hold <= errpow_hold - 1;",
        f"        if (written[{ERRPOW_EN[0]}][{ERRPOW_EN[1]}] === 1'b1 || errpow_hold > 0) begin",
        "            errpow_en_edges++;",
        "            if ((rx_taken || rx_transfers != fft_transfers) && !errpow_reported) begin",
        "                errpow_reported <= 1'b1;",
        '                differ($sformatf("a receive beat is in flight at %0.3f ns while errpow_en is written set, '
        'so the monitor can run", $realtime));',
        "            end",
        "        end",
        "    endtask",
        "",
        "    always @(negedge rst_n)",
        "        clk_resets++;",
        "",
        "    always @(posedge clk or negedge clk) begin",
        "        clk_edges++;",
        '        compare(clk ? "rising clk" : "falling clk", 1\'b0);',
        "        if (clk)",
        "            follow_streams();",
        "    end",
        "",
        "    always @(posedge hclk or negedge hclk) begin",
        "        hclk_edges++;",
        '        compare(hclk ? "rising hclk" : "falling hclk", 1\'b1);',
        "        if (hclk)",
        "            follow_host();",
        "    end",
        "",
        "    final begin",
        "        if (window != WINDOW_IDLE)",
        '            differ($sformatf("the transfer to 0x%04h at %0.3f ns has not ended", data_address, data_start));',
        *display_counts(outputs),
        '        $display("LOCKSTEP_NEW_RULE accesses %0d handshake_edges %0d hrdata_edges %0d errpow_en_clk_edges %0d",',
        "                 accesses, handshake_edges, hrdata_edges, errpow_en_edges);",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(arguments):
    root = Path(__file__).resolve().parent.parent
    out = arguments.out.resolve()
    current_design = arguments.current.resolve()
    for side in PREFIXES:
        (out / side).mkdir(parents=True, exist_ok=True)

    designs = {"reference": json.loads((root / "design.json").read_text()),
               "current": json.loads(current_design.read_text())}
    missing = [name for name in designs["current"]["files"] if not (root / name).is_file()]
    if missing:
        fail(f"{current_design} names {len(missing)} missing files, the first {root / missing[0]}")

    sources, headers = rename_sides({side: (root, design) for side, design in designs.items()}, out,
                                    "the release 3.1 top", "the patched top", failure=fail)

    reference = designs["reference"]
    wrapper_path = out / f"{reference['top']}_eco_lockstep.sv"
    wrapper_path.write_text(wrapper(reference["top"], *headers["reference"]))
    sources.append(wrapper_path)
    runs = write_lists(out, sources, reference)
    ports = headers["reference"][1]
    print(f"eco-lockstep: rtl against {current_design.relative_to(root) if current_design.is_relative_to(root) else current_design}, "
          f"{len(sources) - 1} source files, {len(ports)} ports, {len(runs)} runs, "
          f"{sum(1 for port in ports if port[0] == 'output')} outputs compared at every edge")


def summary(arguments):
    out = arguments.out.resolve()
    runs = [line.split()[0] for line in (out / "runs.txt").read_text().splitlines() if line.strip()]
    if not runs:
        fail(f"{out / 'runs.txt'} holds no run")
    failed = 0
    totals = {"clk": 0, "hclk": 0, "unknown": 0, "transfers": 0, "accesses": 0, "handshake": 0, "hrdata": 0,
              "errpow": 0}
    shape = "no ports"
    named = []
    for run in runs:
        log = out / "logs" / f"{run}.log"
        status_file = out / "logs" / f"{run}.status"
        if not log.is_file() or not status_file.is_file():
            print(f"FAIL {run}: no log or exit status (see {log})")
            failed += 1
            continue
        text = log.read_text(errors="replace").splitlines()
        status = status_file.read_text().strip()
        counts = [SUMMARY.match(line) for line in text if line.startswith("LOCKSTEP ")]
        rules = [NEW_RULE.match(line) for line in text if line.startswith("LOCKSTEP_NEW_RULE ")]
        accesses = [NAMED.match(line).group(1) for line in text if NAMED.match(line)]
        differences = [match.group(1) for match in map(DIFFERENCE.match, text) if match]
        errors = [line for line in text if line.startswith("ERROR") or "BENCH FAIL" in line]
        body = [line for line in text if line.strip() and not line.startswith("LOCKSTEP")]
        reason = ""
        if len(counts) != 1 or counts[0] is None or len(rules) != 1 or rules[0] is None:
            reason = "no compare summary"
        else:
            clk, hclk, ports, width, different, unknown, transfers = map(int, counts[0].groups())
            accessed, handshake, hrdata, errpow = map(int, rules[0].groups())
            if different != 0:
                reason = f"{different} differences, first {differences[0] if differences else 'not printed'}"
            elif status != "0":
                reason = f"exit code {status}, {errors[0] if errors else 'no message'}"
            elif errors:
                reason = errors[0]
            elif not body or body[-1] != "BENCH PASS":
                reason = "the testbench did not end with BENCH PASS"
            elif clk == 0 or hclk == 0:
                reason = "no clock edge compared"
            elif transfers == 0:
                reason = "no stream transfer compared"
            elif accessed != len(accesses):
                reason = f"{accessed} accesses by the new rule counted, {len(accesses)} named"
            totals["clk"] += clk
            totals["hclk"] += hclk
            totals["unknown"] += unknown
            totals["transfers"] += transfers
            totals["accesses"] += accessed
            totals["handshake"] += handshake
            totals["hrdata"] += hrdata
            totals["errpow"] += errpow
            shape = f"{ports} ports of {width} bits"
        named += [f"  {run}: {access}" for access in accesses]
        if reason:
            print(f"FAIL {run}: {reason} (see {log})")
            failed += 1
        else:
            print(f"pass {run}: {clk} clk and {hclk} hclk edges, {transfers} transfers, "
                  f"{unknown} bit-edges unknown on both sides, {accessed} accesses by the new rule")
    print(f"eco-lockstep against rtl: {len(runs) - failed} of {len(runs)} runs pass, "
          f"{totals['clk']} clk and {totals['hclk']} hclk edges compared on {shape}, "
          f"{totals['transfers']} transfers compared at every edge, {totals['unknown']} bit-edges unknown on both sides")
    print(f"new rule: {totals['accesses']} accesses, ahb_hreadyout and ahb_hresp on {totals['handshake']} hclk edges, "
          f"ahb_hrdata on {totals['hrdata']}, errpow_en written set for {totals['errpow']} clk edges")
    for line in named:
        print(line)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--current", required=True, type=Path, help="design.json of the patched RTL")
    prepare_parser.add_argument("--out", required=True, type=Path)
    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
