"""One SDC for every corner: port budgets counted from one common register per clock.

usage: reference.py OUT CORNER:SDC:ARRIVALS ...

Each SDC was written at one corner, with that corner's reference register for
each clock. The common register is the one whose late and early arrivals stand
off those references by nearly the same amount at every corner. The written
budgets are moved by the mean of those amounts, so that the ports keep the
timing of each corner's own reference to within half the spread.
"""
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) ")


def commands(path):
    """The file's lines joined into commands, comments dropped."""
    found, command = [], ""
    with open(path) as handle:
        for line in handle:
            command += line
            if line.rstrip().endswith("\\"):
                continue
            if command.strip() and not command.lstrip().startswith("#"):
                found.append(command)
            command = ""
    if command.strip():
        sys.exit(f"{path} ends inside a command")
    if not found:
        sys.exit(f"{path} holds no commands")
    return found


def references(path, lines):
    """{clock: pin} of the reference pins, one per clock."""
    found = {}
    for line in lines:
        pin = REFERENCE.search(line)
        if not pin:
            continue
        clock = CLOCK.search(line)
        if not clock:
            sys.exit(f"{path}: reference pin without a clock: {line.strip()}")
        if found.setdefault(clock.group(1), pin.group(1)) != pin.group(1):
            sys.exit(f"{path}: clock {clock.group(1)} has two reference pins")
    if not found:
        sys.exit(f"{path} names no reference pin")
    return found


def arrivals(path):
    """{clock: {pin: (late, early)}} in ns."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            found.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]))
    if not found:
        sys.exit(f"{path} holds no arrivals")
    return found


def choose(clock, corners):
    """(spread, pin, offsets) of the best common register for one clock.

    offsets[side] is the amount, late (0) or early (1), by which the common
    register's arrival stands off each corner's own reference, taken midway
    between the corners; spread is half the largest range of those amounts.
    """
    own = []
    for corner, (_, project, table) in corners.items():
        if clock not in table or project[clock] not in table[clock]:
            sys.exit(f"{corner}: no arrival for the reference {project[clock]} of {clock}")
        own.append(table[clock][project[clock]])
    pins = set.intersection(*(set(table.get(clock, {})) for _, _, table in corners.values()))
    ranked = []
    for pin in sorted(pins):
        spread, offsets = 0.0, []
        for side in (0, 1):
            amounts = [table[clock][pin][side] - reference[side]
                       for (_, _, table), reference in zip(corners.values(), own)]
            offsets.append((max(amounts) + min(amounts)) / 2)
            spread = max(spread, (max(amounts) - min(amounts)) / 2)
        ranked.append((spread, pin, offsets))
    if not ranked:
        sys.exit(f"no register of {clock} is found at every corner")
    return min(ranked)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out, specs = sys.argv[1], sys.argv[2:]
    corners = {}
    for spec in specs:
        corner, sdc, table = spec.split(":")
        lines = commands(sdc)
        corners[corner] = (lines, references(sdc, lines), arrivals(table))

    # Every corner's SDC must be the same but for its reference pins.
    texts = {corner: [REFERENCE.sub("-reference_pin REFERENCE", line) for line in lines]
             for corner, (lines, _, _) in corners.items()}
    first = next(iter(corners))
    for corner, text in texts.items():
        if text != texts[first]:
            sys.exit(f"the SDCs written at {first} and {corner} differ in more than their reference pins")
    clocks = corners[first][1].keys()
    for corner, (_, project, _) in corners.items():
        if project.keys() != clocks:
            sys.exit(f"{corner} has reference pins for {sorted(project)}, {first} for {sorted(clocks)}")

    chosen = {clock: choose(clock, corners) for clock in sorted(clocks)}
    header = ["# Port budgets count from one register per clock at every corner. That",
              "# register's clock arrives later than the register nearest the mean clock",
              "# arrival at each corner by the standoff given (late for -max, early for",
              "# -min, the mean over the corners), so input delays are that much shorter",
              "# and output delays that much longer than the budgets."]
    for clock, (spread, pin, offsets) in chosen.items():
        header.append(f"# {clock}: {pin}, standoff {offsets[0] * 1000:+.3f} ps (max)"
                      f" and {offsets[1] * 1000:+.3f} ps (min), within {spread * 1000:.3f} ps"
                      f" at {', '.join(corners)}")
        print(f"CONSTRAINTS {clock}: reference {pin}, offsets max {offsets[0] * 1000:+.3f} ps"
              f" min {offsets[1] * 1000:+.3f} ps, spread {spread * 1000:.3f} ps"
              f" over {', '.join(corners)}")
        for corner, (_, project, _) in corners.items():
            print(f"CONSTRAINTS {clock} {corner}: own reference {project[clock]}")

    # Rewrite from the first corner's commands
    written = []
    for line in corners[first][0]:
        pin = REFERENCE.search(line)
        if pin:
            clock = CLOCK.search(line).group(1)
            spread, common, offsets = chosen[clock]
            delay = DELAY.match(line)
            words = line.split()
            if not delay or ("-max" in words) == ("-min" in words):
                sys.exit(f"unparsed delay command: {line.strip()}")
            # An input's arrival counts forward from the reference and an
            # output's required time back from it.
            offset = offsets[0 if "-max" in words else 1]
            moved = float(delay.group(2)) + (offset if delay.group(1) == "set_output_delay" else -offset)
            line = DELAY.sub(lambda match: f"{match.group(1)} {moved:.6f} ", line, count=1)
            line = REFERENCE.sub(lambda match: "-reference_pin [get_pins {" + common + "}]", line)
        written.append(line)
    with open(out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write("".join(written))


main()
