"""Netlist with supplies read back against the supply pins of the routed block."""
import re
import sys
from collections import Counter

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s*({NAME})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*({NAME})?\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in re.split(r"(\\\S+\s|;)", text):
        if token == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(token)


def read_netlist(path):
    ports = {}
    instances = {}
    module = None
    for statement in statements(open(path).read()):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.findall(NAME, " ".join(words[1:]).split("]")[-1]):
                ports[plain(name)] = words[0]
            continue
        if words[0] in ("wire", "assign", "endmodule", "supply0", "supply1"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"POWER_NETLIST FAIL: cannot parse '{' '.join(words)[:80]}' in {path}")
        connections = {plain(pin): plain(net or "") for pin, net in CONNECTION.findall(match.group(3))}
        instances[plain(match.group(2))] = (plain(match.group(1)), connections)
    return module, ports, instances


def read_supplies(path):
    supplies = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 2 or len(fields) % 2:
            raise SystemExit(f"POWER_NETLIST FAIL: cannot parse '{line.strip()}' in {path}")
        # The database escapes hierarchy separators and brackets in names.
        name = re.sub(r"\\(.)", r"\1", fields[0].strip("{}"))
        supplies[name] = (fields[1], dict(zip(fields[2::2], fields[3::2])))
    return supplies


def expected_net(pin):
    return "VSS" if pin.startswith("VSS") else "VDD"


def main(netlist_path, supplies_path, macro_masters):
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 20:
            print(f"POWER_NETLIST: {message}")

    module, ports, instances = read_netlist(netlist_path)
    supplies = read_supplies(supplies_path)
    if module != "tgm":
        fail(f"the netlist's module is {module}, not tgm")
    for net in SUPPLY_NETS.values():
        if ports.get(net) != "inout":
            fail(f"supply port {net} is {ports.get(net, 'missing')}")

    for name in sorted(set(supplies) - set(instances)):
        fail(f"{name} ({supplies[name][0]}) of the layout is missing from the netlist")
    for name in sorted(set(instances) - set(supplies)):
        fail(f"{name} ({instances[name][0]}) is in the netlist but not in the layout")

    checked = Counter()
    for name, (master, pins) in sorted(supplies.items()):
        if name not in instances:
            continue
        netlist_master, connections = instances[name]
        if netlist_master != master:
            fail(f"{name} is {netlist_master} in the netlist and {master} in the layout")
        for pin, net in pins.items():
            want = expected_net(pin)
            if net != want:
                fail(f"{name} pin {pin} is on {net} in the layout, not {want}")
            got = connections.get(pin)
            if got != want:
                fail(f"{name} pin {pin} on {got or 'nothing'} in the netlist, not {want}")
            checked["macro" if master in macro_masters else "cell"] += 1
        if not pins:
            fail(f"{name} ({master}) has no supply pin")

    macros = sum(1 for master, _ in supplies.values() if master in macro_masters)
    print(f"POWER_NETLIST {len(instances)} instances in the netlist, {len(supplies)} in the layout, "
          f"{macros} macros, {checked['cell']} cell and {checked['macro']} macro supply pins compared")
    if macros == 0:
        fail("no macro found in the layout")
    if failures:
        print(f"POWER_NETLIST FAIL: {len(failures)} differences")
        return 1
    print("POWER_NETLIST PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("POWER_NETLIST FAIL: usage: check_power_netlist.py NETLIST SUPPLIES MACRO...")
    sys.exit(main(sys.argv[1], sys.argv[2], set(sys.argv[3:])))
