#!/usr/bin/env python3
"""Clock gates of a simulated tgm netlist: flip-flops behind each and the duty of its enable."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from phases import CELL, PIN  # noqa: E402

PHASES = ("idle", "intake", "sweep", "merge")
PERIOD_S = 8.62e-9


def fail(message):
    print(f"GATE_TABLE FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells and the nets on their pins
    cells = {}
    for master, name, body in CELL.findall(Path(args.netlist).read_text()):
        name = name.strip().lstrip("\\")
        cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    gates = sorted(name for name, (master, _) in cells.items() if master.startswith("sg13g2_slgcp"))
    if not gates:
        fail(f"no clock gate in {args.netlist}")

    # Flip-flops traced up through the tree's buffers to their gate
    behind = {gate: 0 for gate in gates}
    for name, (master, pins) in cells.items():
        if not re.match(r"sg13g2_s?df", master) or "CLK" not in pins:
            continue
        net = pins["CLK"]
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_master, driver_pins = cells[driver]
            if driver_master.startswith("sg13g2_slgcp"):
                behind[driver] += 1
                break
            if not re.match(r"sg13g2_(buf|inv)_", driver_master):
                break
            net = driver_pins["A"]

    # Enable duty and gated pulses over the whole run
    index = {}
    with open(args.pins) as table:
        next(table)
        for line in table:
            instance, pin, net = line.rstrip("\n").split("\t")
            index[(instance, pin)] = int(net)
    duration = 0.0
    toggles = {}
    high = {}
    for phase in PHASES:
        path = Path(args.activity) / f"{phase}.activity"
        lines = path.read_text().split("\n")
        duration += float(lines[0])
        for gate in gates:
            for pin in ("GATE", "GCLK"):
                if (gate, pin) not in index:
                    fail(f"{gate}/{pin} has no simulated net")
                count, time = lines[1 + index[(gate, pin)]].split()
                toggles[(gate, pin)] = toggles.get((gate, pin), 0) + int(count)
                high[(gate, pin)] = high.get((gate, pin), 0.0) + float(time)
    cycles = duration / PERIOD_S
    with open(args.out, "w") as out:
        out.write("gate\tflip_flops\tenable_duty\tpulses_per_cycle\n")
        for gate in gates:
            out.write(f"{gate}\t{behind[gate]}\t{high[(gate, 'GATE')] / duration:.4f}\t"
                      f"{toggles[(gate, 'GCLK')] / 2 / cycles:.4f}\n")
    print(f"GATE_TABLE {len(gates)} gates, {sum(behind.values())} flip-flops behind them, {cycles:.0f} cycles")


if __name__ == "__main__":
    main()
