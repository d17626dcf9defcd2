"""Power tables of a routed tgm from the per-instance power, the clock nets and the workload activity."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

UNITS = ["u_intake", "u_accum", "u_window", "u_solver", "u_merge", "u_mapport", "u_regs"]
PERIODS = {"clk_core": 8.62e-9, "clk_apb": 20e-9}
FRAMES = 3
VOLTS = 1.2
RECONCILE_PERCENT = 1.0
IDLE_CHANGE = 0.10
REPAIR = re.compile(r"^(place|fanout|wire|load_slew|rebuffer|split|input|output|max_length)\d")
HOLD = re.compile(r"^hold\d")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"POWER_ANALYSIS FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def read_pairs(path):
    if not path.is_file():
        fail(f"missing {path}")
    return dict(line.split() for line in path.read_text().splitlines() if line.strip())


def read_activity(path):
    """Toggle rate (per second) and duty of every pin, keyed by the name with dots for slashes."""
    if not path.is_file():
        fail(f"missing {path}")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no pin activity in {path}")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}/{pin}".replace("/", ".")
    if key not in activity:
        fail(f"no activity for {instance}/{pin}")
    return activity[key]


def read_netlist(path):
    """Cell instances of a flat Verilog netlist with their pin to net connections."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    cells = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in pattern.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in connection.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def unit_of(name):
    head = name.split("/", 1)[0]
    return head if head in UNITS else None


def attribute_units(cells, units):
    """Give every cell outside a unit the unit that most of its loads (or else its drivers) are in."""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net].append(name)
            else:
                loads[net].append(name)

    def search(start, forward):
        seen = {start}
        frontier = [start]
        for _ in range(12):
            found = collections.Counter()
            following = []
            for name in frontier:
                cell, pins = cells[name]
                for pin, net in pins.items():
                    is_output = pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))
                    if is_output != forward:
                        continue
                    for other in (loads if forward else drivers)[net]:
                        if other in seen:
                            continue
                        seen.add(other)
                        if units.get(other):
                            found[units[other]] += 1
                        else:
                            following.append(other)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
            if not frontier:
                return None
        return None

    attributed = {}
    for name in cells:
        if units.get(name):
            continue
        attributed[name] = search(name, True) or search(name, False)
    return attributed


def table(headers, rows, widths=None):
    """An reStructuredText list-table."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--root", required=True, type=Path)
    args = parser.parse_args(argv)
    out = args.out

    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    figures = json.loads(report_path.read_text())["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "bench_cycles"):
        if key not in figures:
            fail(f"the sign-off report has no {key}")
    workload_s = figures["workload_ns"] * 1e-9
    core_cycles = figures["bench_cycles"]

    instances = read_tsv(out / "instances.tsv")
    flop_clock = {row["instance"]: float(row["clock_internal_w"]) for row in read_tsv(out / "flop_clock.tsv")}
    clock_rows = read_tsv(out / "clock_nets.tsv")
    slack = {row["instance"]: row["setup_slack_ns"] for row in read_tsv(out / "slack_slow.tsv")}
    downsize = read_tsv(out / "downsize.tsv")
    downsize_summary = read_pairs(out / "downsize_summary.txt")
    downsize_power = read_pairs(out / "downsize_power.txt")
    unannotated = read_tsv(out / "unannotated.tsv")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    cells = read_netlist(args.results / "6_final.v")

    power = {}
    for row in instances:
        power[row["instance"]] = {
            "cell": row["cell"],
            "internal": float(row["internal_w"]),
            "switching": float(row["switching_w"]),
            "leakage": float(row["leakage_w"]),
            "clock": row["clock_network"] == "1",
        }
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power, first {missing[0]}")

    # Reconciliation with the sign-off total
    totals = {part: sum(entry[part] for entry in power.values()) for part in ("internal", "switching", "leakage")}
    total = sum(totals.values())
    signoff_total = figures["power_mw"] * 1e-3
    difference = 100.0 * (total - signoff_total) / signoff_total
    left_out = 0.0
    for row in unannotated:
        if row["direction"] == "output" and float(row["net_f"]) > 0:
            rate, _ = pin_activity(activity, *row["pin"].rsplit("/", 1))
            left_out += 0.5 * float(row["net_f"]) * VOLTS ** 2 * rate
    lines = []
    lines.append("Reconciliation\n")
    lines.append(table(
        ["figure", "this analysis, mW", "sign-off, mW"],
        [["internal", mw(totals["internal"]), f"{figures['internal_power_mw']:.3f}"],
         ["switching", mw(totals["switching"]), f"{figures['switching_power_mw']:.3f}"],
         ["leakage", mw(totals["leakage"]), f"{figures['leakage_power_mw']:.3f}"],
         ["total", mw(total), f"{figures['power_mw']:.3f}"],
         ["difference", f"{difference:+.3f}%", ""],
         ["switching of nets whose driver took no activity (estimate)", mw(left_out), ""]]))
    print(f"total {total * 1e3:.3f} mW against sign-off {figures['power_mw']:.3f} mW ({difference:+.3f}%)")
    if abs(difference) > RECONCILE_PERCENT:
        fail(f"the instance sum is {difference:+.2f}% from the sign-off total, more than {RECONCILE_PERCENT}%")

    # Clock network: parent of every clock pin, and the root of every sink
    parent = {}
    clock_net_caps = {}
    for row in clock_rows:
        sink_instance = row["sink"].rsplit("/", 1)[0]
        driver = row["driver"].rsplit("/", 1)[0] if row["driver_cell"] != "port" else row["driver"]
        parent.setdefault(sink_instance, {})[row["sink"].rsplit("/", 1)[1]] = (driver, row["driver_cell"])
        clock_net_caps[row["net"]] = (float(row["wire_f"]) * 1e12, float(row["pin_f"]) * 1e12, driver, row["driver_cell"])

    def trace(instance, pin):
        """Clock gate (or None), root port, and buffers passed from a clock pin up to the port."""
        gate = None
        level = 0
        driver, driver_cell = parent[instance][pin]
        while driver_cell != "port":
            if "slgcp" in driver_cell and gate is None:
                gate = driver
                driver, driver_cell = parent[driver]["CLK"]
                continue
            level += 1
            inputs = parent.get(driver, {})
            if not inputs:
                fail(f"clock driver {driver} has no traced input")
            driver, driver_cell = next(iter(inputs.values()))
        return gate, driver, level

    # Units, with the cells outside them given the unit that they serve
    units = {name: unit_of(name) for name in power}
    attributed = attribute_units(cells, units)

    def classify(name, entry):
        cell = entry["cell"]
        if cell.startswith("RM_IHPSG13"):
            return "SRAM macros"
        if "slgcp" in cell:
            return "clock gates"
        if entry["clock"]:
            return "clock buffers and clock nets"
        if SEQUENTIAL.match(cell):
            return "flip-flops"
        if "decap" in cell:
            return "decap cells"
        if "tie" in cell:
            return "tie cells"
        if "fill" in cell or "antenna" in cell:
            return "fill and antenna cells"
        base = name.rsplit("/", 1)[-1]
        if HOLD.match(base) or "dlygate" in cell:
            return "hold buffers"
        if REPAIR.match(base):
            return "repair buffers"
        return "combinational logic"

    classes = {name: classify(name, entry) for name, entry in power.items()}

    # Power by unit
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, entry in power.items():
        if classes[name] in ("clock buffers and clock nets", "clock gates"):
            key = "clock tree"
        elif units[name]:
            key = units[name]
        elif attributed.get(name):
            key = attributed[name]
        elif classes[name] in ("decap cells", "fill and antenna cells"):
            key = "decap, fill and antenna cells"
        else:
            key = "top level, not in a unit"
        slot = by_unit[key]
        slot[0] += entry["internal"]
        slot[1] += entry["switching"]
        slot[2] += entry["leakage"]
        slot[3] += 1
    order = UNITS + ["clock tree", "top level, not in a unit", "decap, fill and antenna cells"]
    rows = []
    for key in order:
        if key not in by_unit:
            continue
        internal, switching, leakage, count = by_unit[key]
        rows.append([key, count, mw(internal), mw(switching), f"{leakage * 1e6:.2f}", mw(internal + switching + leakage),
                     f"{100 * (internal + switching + leakage) / total:.1f}"])
    rows.append(["total", len(power), mw(totals["internal"]), mw(totals["switching"]), f"{totals['leakage'] * 1e6:.2f}",
                 mw(total), "100.0"])
    lines.append("Power by unit\n")
    lines.append(table(["unit", "cells", "internal, mW", "switching, mW", "leakage, uW", "total, mW", "share, %"], rows))
    outside = collections.Counter(classes[name] for name in attributed if attributed[name])
    lines.append("Cells outside a unit given to the unit that they drive: "
                 + ", ".join(f"{count} {kind}" for kind, count in outside.most_common()) + "\n")

    # Power by class
    flop_clock_total = sum(flop_clock.values())
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, entry in power.items():
        slot = by_class[classes[name]]
        slot[0] += entry["internal"]
        slot[1] += entry["switching"]
        slot[2] += entry["leakage"]
        slot[3] += 1
    rows = []
    for key in ["clock buffers and clock nets", "clock gates", "flip-flops", "combinational logic", "repair buffers",
                "hold buffers", "SRAM macros", "decap cells", "tie cells", "fill and antenna cells"]:
        internal, switching, leakage, count = by_class.get(key, [0.0, 0.0, 0.0, 0])
        rows.append([key, count, mw(internal), mw(switching), f"{leakage * 1e6:.2f}", mw(internal + switching + leakage),
                     f"{100 * (internal + switching + leakage) / total:.1f}"])
        if key == "flip-flops":
            rows.append(["  flip-flops, clock pin", "", mw(flop_clock_total), "", "", mw(flop_clock_total),
                         f"{100 * flop_clock_total / total:.1f}"])
            rows.append(["  flip-flops, data", "", mw(internal - flop_clock_total), mw(switching), f"{leakage * 1e6:.2f}",
                         mw(internal + switching + leakage - flop_clock_total),
                         f"{100 * (internal + switching + leakage - flop_clock_total) / total:.1f}"])
    lines.append("Power by class\n")
    lines.append(table(["class", "cells", "internal, mW", "switching, mW", "leakage, uW", "total, mW", "share, %"], rows))

    # SRAM macros: accesses from the enable duties, energy from the Liberty clock pin conditions
    # A macro enable is registered or decoded from registers, so its duty times
    # the cycle count is the number of enabled edges. Port B of the two-port
    # macro has the same clock pin figures as port A.
    need = access_need(args.root)
    rows_access = []
    rows_power = []
    macro_reads = {}
    map_reads = 0.0
    map_writes = 0.0
    for name, entry in sorted(power.items()):
        if not entry["cell"].startswith("RM_IHPSG13"):
            continue
        energies = clock_energies(entry["cell"])
        short = name.rsplit("/u_macro", 1)[0]
        if "2P" in entry["cell"]:
            reads = pin_activity(activity, name, "A_MEN")[1] * core_cycles
            writes = pin_activity(activity, name, "B_MEN")[1] * core_cycles
            bank = "b0" if "_b0_" in name else "b1"
            idle_energy = energies["!A_MEN & !A_WEN & A_REN"] * (core_cycles - reads) \
                + energies["!A_MEN & A_WEN & !A_REN"] * (core_cycles - writes)
            rows_access.append([short, f"{reads:.0f}", f"{need[bank + '_reads']:.0f}",
                                f"{writes:.0f}", f"{need[bank + '_writes']:.0f}"])
        else:
            accesses = pin_activity(activity, name, "A_MEN")[1] * core_cycles
            writes = pin_activity(activity, name, "A_WEN")[1] * core_cycles
            reads = accesses - writes
            map_reads += reads
            map_writes += writes
            idle_energy = energies["!A_MEN & !A_WEN & A_REN"] * (core_cycles - accesses)
            rows_access.append([short, f"{reads:.0f}", "", f"{writes:.0f}", ""])
        macro_reads[short] = reads
        read_power = reads * energies["A_MEN & !A_WEN & A_REN"] * 1e-12 / workload_s
        write_power = writes * energies["A_MEN & A_WEN & !A_REN"] * 1e-12 / workload_s
        idle_power = idle_energy * 1e-12 / workload_s
        macro_total = entry["internal"] + entry["switching"] + entry["leakage"]
        rows_power.append([short, mw(read_power), mw(write_power), mw(idle_power),
                           mw(macro_total - read_power - write_power - idle_power), mw(macro_total)])
    rows_access.append(["both map macros", f"{map_reads:.0f}", f"{need['map_reads']:.0f}",
                        f"{map_writes:.0f}", f"{need['map_writes']:.0f}"])
    lines.append(f"SRAM accesses over the workload ({FRAMES} frames, {core_cycles:.0f} core cycles)\n")
    lines.append(table(["macro", "reads", "reads needed", "writes", "writes needed"], rows_access))
    lines.append("SRAM power by operation\n")
    lines.append(table(["macro", "read, mW", "write, mW", "idle clock, mW", "other pins and leakage, mW", "total, mW"],
                       rows_power))
    lines.append("Needed over the workload, from the scenario: " + ", ".join(f"{key} {value:.0f}" for key, value in need.items()) + "\n")

    # Register groups and their clocks
    groups = {}
    for name, entry in power.items():
        if not SEQUENTIAL.match(entry["cell"]):
            continue
        gate, root, level = trace(name, "CLK")
        base = re.sub(r"\[\d+\]", "", name)
        enable_in_rtl = "$_DFFE" in base or "$_SDFFE" in base or "$_SDFFCE" in base or "$_DLATCH" in base
        base = base.split("$", 1)[0]
        group = groups.setdefault(base, {"count": 0, "gate": set(), "root": root, "clock_power": 0.0,
                                         "power": 0.0, "changes": [], "enable_in_rtl": enable_in_rtl,
                                         "members": []})
        group["count"] += 1
        group["gate"].add(gate)
        group["clock_power"] += flop_clock.get(name, 0.0)
        group["power"] += entry["internal"] + entry["switching"] + entry["leakage"]
        rate, _ = pin_activity(activity, name, "Q")
        group["changes"].append(rate * PERIODS[root])
        group["members"].append(name)
    gate_duty = {}
    for name, entry in power.items():
        if "slgcp" in entry["cell"]:
            _, root, _ = trace(name, "CLK")
            rate, _ = pin_activity(activity, name, "GCLK")
            gate_duty[name] = rate * PERIODS[root] / 2
    with open(out / "register_groups.tsv", "w") as handle:
        handle.write("group\tunit\tflip_flops\tclock\tgate\tgate_open_per_cycle\tmost_active_bit_changes_per_cycle\t"
                     "mean_bit_changes_per_cycle\tenable_in_netlist_name\tclock_pin_mw\ttotal_mw\n")
        for base, group in sorted(groups.items()):
            gate = ",".join(sorted(g for g in group["gate"] if g)) or "-"
            duty = ",".join(f"{gate_duty[g]:.3f}" for g in sorted(g for g in group["gate"] if g)) or "-"
            handle.write(f"{base}\t{unit_of(base) or 'top'}\t{group['count']}\t{group['root']}\t{gate}\t{duty}\t"
                         f"{max(group['changes']):.4f}\t{sum(group['changes']) / group['count']:.4f}\t"
                         f"{int(group['enable_in_rtl'])}\t{group['clock_power'] * 1e3:.4f}\t{group['power'] * 1e3:.4f}\n")

    # Clock gating by unit
    rows = []
    for unit in UNITS + ["top"]:
        selected = [g for base, g in groups.items() if (unit_of(base) or "top") == unit]
        if not selected:
            continue
        flops = sum(g["count"] for g in selected)
        gated = sum(g["count"] for g in selected if any(g["gate"]))
        free = [g for g in selected if not any(g["gate"])]
        idle = [g for g in free if max(g["changes"]) < IDLE_CHANGE]
        rows.append([unit, len(selected), flops, gated, flops - gated, sum(g["count"] for g in idle),
                     mw(sum(g["clock_power"] for g in selected)), mw(sum(g["clock_power"] for g in idle))])
    lines.append("Clock gating by unit\n")
    lines.append(table(["unit", "register groups", "flip-flops", "gated", "free-running",
                        "free-running and idle", "clock pin power, mW", "of it idle free-running, mW"], rows))

    rows = []
    for name in sorted(gate_duty):
        sinks = sum(g["count"] for g in groups.values() if name in g["gate"])
        rows.append([name.rsplit("/u_cell", 1)[0], sinks, f"{gate_duty[name]:.3f}"])
    lines.append("Clock gates and how often they open\n")
    lines.append(table(["gate", "flip-flops behind it", "open per cycle"], rows))

    idle_groups = sorted(((base, g) for base, g in groups.items() if not any(g["gate"]) and max(g["changes"]) < IDLE_CHANGE),
                         key=lambda item: -item[1]["clock_power"])
    clock_class = sum(v[0] + v[1] + v[2] for k, v in by_class.items() if k in ("clock buffers and clock nets", "clock gates"))
    clock_total = clock_class + flop_clock_total
    rows = []
    for base, g in idle_groups[:25]:
        rows.append([base, g["count"], "yes" if g["enable_in_rtl"] else "no", f"{max(g['changes']):.4f}",
                     mw(g["clock_power"]), f"{100 * g['clock_power'] / clock_total:.2f}"])
    lines.append(f"Free-running register groups whose most active bit changes on fewer than {IDLE_CHANGE:.0%} of cycles "
                 f"({len(idle_groups)} groups, {sum(g['count'] for _, g in idle_groups)} flip-flops), first 25 by clock pin power\n")
    lines.append(table(["group", "flip-flops", "enable in netlist name", "most active bit, changes per cycle",
                        "clock pin power, mW", "share of clock power, %"], rows))

    # Clock tree by master and level
    flop_idle = {}
    for base, g in groups.items():
        idle = not any(g["gate"]) and max(g["changes"]) < IDLE_CHANGE
        idle = idle or (any(g["gate"]) and all(gate_duty[x] < IDLE_CHANGE for x in g["gate"] if x))
        for member in g["members"]:
            flop_idle[member] = idle
    children = collections.defaultdict(list)
    for instance, pins in parent.items():
        for pin, (driver, driver_cell) in pins.items():
            children[driver].append(instance)
    downstream = {}

    def count_sinks(node, depth=0):
        if node in downstream:
            return downstream[node]
        if depth > 64:
            fail(f"clock tree loop at {node}")
        total_sinks, idle_sinks = 0, 0
        for child in children.get(node, []):
            if child in flop_idle:
                total_sinks += 1
                idle_sinks += flop_idle[child]
            elif child in power and (power[child]["clock"] or "slgcp" in power[child]["cell"]):
                t, i = count_sinks(child, depth + 1)
                total_sinks += t
                idle_sinks += i
        downstream[node] = (total_sinks, idle_sinks)
        return downstream[node]

    by_level = collections.defaultdict(lambda: [0, 0.0])
    tree_power = 0.0
    idle_share_power = 0.0
    for name, entry in power.items():
        if classes[name] not in ("clock buffers and clock nets", "clock gates"):
            continue
        pin = "CLK" if "slgcp" in entry["cell"] else next(iter(parent.get(name, {"A": None})))
        if name not in parent:
            fail(f"clock cell {name} has no traced input")
        gate, root, level = trace(name, pin)
        instance_power = entry["internal"] + entry["switching"] + entry["leakage"]
        slot = by_level[(root, level + 1, entry["cell"])]
        slot[0] += 1
        slot[1] += instance_power
        total_sinks, idle_sinks = count_sinks(name)
        tree_power += instance_power
        if total_sinks:
            idle_share_power += instance_power * idle_sinks / total_sinks
    rows = [[root, level, cell, count, mw(p)] for (root, level, cell), (count, p) in sorted(by_level.items())]
    lines.append("Clock tree by master and level (level 1 is driven by the port)\n")
    lines.append(table(["clock", "level", "master", "cells", "power, mW"], rows))
    wire = collections.defaultdict(float)
    pins_cap = collections.defaultdict(float)
    for net, (wire_pf, pin_pf, driver, driver_cell) in clock_net_caps.items():
        key = "gated" if "slgcp" in driver_cell else "tree"
        wire[key] += wire_pf
        pins_cap[key] += pin_pf
    lines.append(table(["clock nets", "nets", "wire, pF", "pins, pF"],
                       [[key, sum(1 for v in clock_net_caps.values() if ("slgcp" in v[3]) == (key == "gated")),
                         f"{wire[key]:.2f}", f"{pins_cap[key]:.2f}"] for key in ("tree", "gated")]))
    idle_flops = sum(flop_idle.values())
    lines.append(f"Clock tree power {tree_power * 1e3:.3f} mW (buffers, gates and the nets that they drive). Weighted by the "
                 f"share of idle flip-flops below each cell, {idle_share_power * 1e3:.3f} mW "
                 f"({100 * idle_share_power / tree_power:.1f}%) drives flip-flops that are gated shut or whose most active "
                 f"bit changes on fewer than {IDLE_CHANGE:.0%} of cycles ({idle_flops} of {len(flop_idle)} flip-flops).\n")

    # Sizing
    upsized = []
    repair = []
    for name, entry in power.items():
        value = slack.get(name, "")
        if value == "" or entry["clock"]:
            continue
        if float(value) <= 0.5:
            continue
        match = re.match(r"^(.*)_(\d+)$", entry["cell"])
        if classes[name] == "repair buffers":
            repair.append(name)
        elif match and int(match.group(2)) > 1 and classes[name] in ("combinational logic", "flip-flops", "hold buffers"):
            upsized.append(name)
    def group_power(names):
        return sum(power[n]["internal"] + power[n]["switching"] + power[n]["leakage"] for n in names)
    def group_own(names):
        return sum(power[n]["internal"] + power[n]["leakage"] for n in names)
    by_master = collections.Counter(power[n]["cell"] for n in upsized)
    rows = [[cell, count, mw(group_power([n for n in upsized if power[n]["cell"] == cell]))]
            for cell, count in by_master.most_common()]
    lines.append("Cells above the smallest drive with more than 0.5 ns of setup slack at the slow corner\n")
    lines.append(table(["master", "cells", "power, mW"], rows))
    repair_by_kind = collections.Counter(re.match(r"^[a-z_]+", n.rsplit("/", 1)[-1]).group(0) for n in repair)
    lines.append(table(["repair buffers with more than 0.5 ns", "cells", "power, mW", "internal and leakage, mW"],
                       [[kind, count, mw(group_power([n for n in repair if n.rsplit('/', 1)[-1].startswith(kind)])),
                         mw(group_own([n for n in repair if n.rsplit('/', 1)[-1].startswith(kind)]))]
                        for kind, count in repair_by_kind.most_common()]))
    saving = float(downsize_power["total_before_w"]) - float(downsize_power["total_after_w"])
    lines.append(table(["trial downsizing", "value"],
                       [["candidates", downsize_summary["candidates"]],
                        ["kept after slack and slew", downsize_summary["kept"]],
                        ["worst setup slack, slow, before and after, ns",
                         f"{downsize_summary['setup_slack_before']}, {downsize_summary['setup_slack_after']}"],
                        ["slew violations after", downsize_summary["slew_violations_after"]],
                        ["capacitance violations after", downsize_summary["capacitance_violations_after"]],
                        ["power before and after, mW",
                         f"{float(downsize_power['total_before_w']) * 1e3:.3f}, {float(downsize_power['total_after_w']) * 1e3:.3f}"],
                        ["saving, mW", mw(saving)]]))

    # Clock gating of the idle free-running groups (estimate)
    # A group is taken to load on twice the cycles on which its most active
    # bit changes, since a loaded bit changes about every other load. Behind a
    # gate its clock pins and its share of the leaf nets then run at that rate.
    gate_cost = [power[g]["internal"] + power[g]["switching"] + power[g]["leakage"]
                 for g in gate_duty if trace(g, "CLK")[1] == "clk_core"]
    gate_cost = sum(gate_cost) / len(gate_cost) if gate_cost else 0.0
    gating_saving = 0.0
    gating_rows = []
    for base, g in idle_groups:
        leaf = 0.0
        for member in g["members"]:
            driver, driver_cell = parent[member]["CLK"]
            if driver in power and children.get(driver):
                leaf += (power[driver]["internal"] + power[driver]["switching"]) / len(children[driver])
        load_rate = min(1.0, 2 * max(g["changes"]))
        saving_group = (g["clock_power"] + leaf) * (1 - load_rate) - gate_cost
        gating_saving += max(0.0, saving_group)
        gating_rows.append((base, g["count"], load_rate, g["clock_power"], leaf, saving_group))
    with open(out / "gating_estimate.tsv", "w") as handle:
        handle.write("group\tflip_flops\tload_rate_estimate\tclock_pin_mw\tleaf_net_share_mw\tsaving_mw\n")
        for base, count, load_rate, clock_power, leaf, saving_group in gating_rows:
            handle.write(f"{base}\t{count}\t{load_rate:.4f}\t{clock_power * 1e3:.4f}\t{leaf * 1e3:.4f}\t{saving_group * 1e3:.4f}\n")
    lines.append(f"Gating the {len(idle_groups)} idle free-running groups, one gate each at {gate_cost * 1e6:.1f} uW, "
                 f"would save about {gating_saving * 1e3:.2f} mW (estimate).\n")

    # Headline figures for the recoveries
    idle_clock = sum(g["clock_power"] for _, g in idle_groups)
    headline = {
        "total_mw": total * 1e3,
        "difference_percent": difference,
        "flop_clock_pin_mw": flop_clock_total * 1e3,
        "clock_tree_mw": tree_power * 1e3,
        "clock_tree_idle_share_mw": idle_share_power * 1e3,
        "idle_free_running_flops": sum(g["count"] for _, g in idle_groups),
        "idle_free_running_clock_pin_mw": idle_clock * 1e3,
        "downsize_saving_mw": saving * 1e3,
        "gating_saving_estimate_mw": gating_saving * 1e3,
        "repair_buffers_slack_own_mw": group_own(repair) * 1e3,
        "macro_reads": {k.rsplit("/u_macro", 1)[0]: v for k, v in macro_reads.items()},
    }
    (out / "headline.json").write_text(json.dumps(headline, indent=1) + "\n")
    (out / "tables.rst").write_text("\n".join(lines))
    print(json.dumps(headline, indent=1))
    print("POWER_ANALYSIS tables done")


def clock_energies(cell):
    """Energy in pJ of a rising clock edge under each condition of the macro's Liberty clock pin."""
    import os
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{cell}_typ_1p20V_25C.lib"
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    start = text.find("pin(A_CLK)")
    end = text.find("bus(", start)
    if start < 0 or end < 0:
        fail(f"no A_CLK pin in {path}")
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([0-9.]+)\)', text[start:end]):
        energies[" ".join(when.replace("&", " & ").split())] = float(value)
    for needed in ("A_MEN & !A_WEN & A_REN", "A_MEN & A_WEN & !A_REN", "!A_MEN & !A_WEN & A_REN"):
        if needed not in energies:
            fail(f"no A_CLK energy for {needed} in {path}")
    energies.setdefault("!A_MEN & A_WEN & !A_REN", 0.0)
    return energies


def access_need(root):
    """SRAM accesses over the workload scenario that the function needs."""
    sys.path.insert(0, str(root / "model"))
    import tgm_model
    path = root / "tests/cases/workload.vec"
    if not path.is_file():
        fail(f"missing {path}")
    frames = 0
    kept = collections.Counter()
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "P":
            continue
        cell = tgm_model.bin_point(int(fields[1]), int(fields[2]))
        if cell is not None:
            kept["b1" if cell & 1 else "b0"] += 1
        frames += fields[4] == "1"
    if frames != FRAMES:
        fail(f"{frames} frames in {path}, {FRAMES} expected")
    # Each bank takes half of the 4,928 sweep reads of a map, is cleared by
    # one write per cell in the sweep, and once after reset.
    need = {}
    for bank in ("b0", "b1"):
        need[f"{bank}_reads"] = kept[bank] + FRAMES * 32 * 154 // 2
        need[f"{bank}_writes"] = kept[bank] + FRAMES * 512 + 512
    # Each map writes 1,024 cells, the planner reads 1,024 cells of each map in
    # this workload, and only the maps after the first have a prior to read.
    need["map_writes"] = FRAMES * 1024
    need["map_reads"] = FRAMES * 1024 + (FRAMES - 1) * 1024
    return need


if __name__ == "__main__":
    main()
