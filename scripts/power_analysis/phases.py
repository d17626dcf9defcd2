#!/usr/bin/env python3
"""Netlist, cell models and pin map for the simulation of the power by phase of the frame."""
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+\s|[^\s,{}]+")
WORD = 64


def fail(message):
    print(f"POWER_PHASES FAIL: {message}")
    sys.exit(1)


def liberty_cells(path):
    text = Path(path).read_text()
    starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        cells[match.group(1)] = text[match.start():end]
    return cells


def expression(function):
    text = function.strip().strip('"')
    text = re.sub(r"(\w+)'", r"!\1", text)
    if "'" in text:
        fail(f"liberty function {function} is not handled")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    return text


def combinational_model(name, body):
    pins = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S)
    inputs = []
    outputs = []
    for pin, text in pins:
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', text)
        if direction is None or direction.group(1) == "internal":
            continue
        if direction.group(1) == "input":
            inputs.append(pin)
        else:
            function = re.search(r'function\s*:\s*("[^"]*"|[^;]*);', text)
            if function is None:
                fail(f"{name} output {pin} has no function")
            outputs.append((pin, expression(function.group(1))))
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin, _ in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  assign {pin} = {text};" for pin, text in outputs]
    lines.append("endmodule")
    return "\n".join(lines)


def scan_flop_model(name):
    # sg13g2_sdfrbp (the spare flip-flops) has Q_N beside Q
    inverted = [] if name.startswith("sg13g2_sdfrbpq") else ["  assign Q_N = ~Q;"]
    outputs = "output reg Q" + ("" if not inverted else ", output wire Q_N")
    return "\n".join([
        f"module {name} (input wire CLK, input wire D, input wire SCD, input wire SCE, input wire RESET_B, {outputs});",
        "  always @(posedge CLK or negedge RESET_B)",
        "    if (!RESET_B)",
        "      Q <= 1'b0;",
        "    else",
        "      Q <= SCE ? SCD : D;",
        *inverted,
        "endmodule",
    ])


def clock_gate_model(name):
    return "\n".join([
        f"module {name} (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);",
        "  reg enable;",
        "  always_latch",
        "    if (!CLK)",
        "      enable = GATE | SCE;",
        "  assign GCLK = CLK & enable;",
        "endmodule",
    ])


def prepare(args):
    netlist = Path(args.netlist).read_text()
    end = netlist.rfind("endmodule")
    if end < 0:
        fail(f"no module in {args.netlist}")
    instances = CELL.findall(netlist)
    if not instances:
        fail(f"no cells in {args.netlist}")

    # Cell models
    library = liberty_cells(args.liberty)
    models = []
    for name in sorted({cell for cell, _, _ in instances if cell.startswith("sg13g2_")}):
        if name not in library:
            fail(f"{name} is not in {args.liberty}")
        if name.startswith("sg13g2_sdfrbp"):
            models.append(scan_flop_model(name))
        elif name.startswith("sg13g2_slgcp"):
            models.append(clock_gate_model(name))
        elif re.search(r"\b(ff|latch|statetable)\s*\(", library[name]):
            fail(f"{name} is sequential and has no model here")
        else:
            models.append(combinational_model(name, library[name]))
    Path(args.models).write_text("`timescale 1ns/1ps\n" + "\n\n".join(models) + "\n")

    # Nets on cell pins, one index each
    nets = {}
    pins = []
    for cell, instance, connections in instances:
        instance = instance.strip().lstrip("\\")
        for pin, connection in PIN.findall(connections):
            if not connection.strip():
                continue

            # A bus pin takes a concatenation, most significant bit first
            bits = [connection]
            names = [pin]
            if connection.startswith("{"):
                bits = NET.findall(connection[1:-1])
                names = [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]
            for name, net in zip(names, bits):
                if "'" in net:
                    continue
                index = nets.setdefault(net if net.startswith("\\") else net.strip(), len(nets))
                pins.append((instance, name, index))
    with open(args.pins, "w") as table:
        table.write(f"{len(nets)}\n")
        for instance, pin, index in pins:
            table.write(f"{instance}\t{pin}\t{index}\n")

    # Probe words sampled into the activity counter
    names = sorted(nets, key=nets.get)
    probe = ['  import "DPI-C" function void phases_sample(input int index, input longint unsigned value);']
    for word in range(0, len(names), WORD):
        bits = names[word:word + WORD]
        bits += ["1'b0"] * (WORD - len(bits))
        probe.append(f"  always_comb phases_sample({word // WORD}, {{{', '.join(reversed(bits))}}});")
    Path(args.probed).write_text("`timescale 1ns/1ps\n" + netlist[:end] + "\n".join(probe) + "\n" + netlist[end:])
    print(f"{len(instances)} cells, {len(models)} cell models, {len(nets)} nets, {len(pins)} pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--probed", required=True)
    parser.add_argument("--pins", required=True)
    prepare(parser.parse_args())


if __name__ == "__main__":
    main()
