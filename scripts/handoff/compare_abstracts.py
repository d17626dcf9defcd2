#!/usr/bin/env python3
"""Outline and pins of two abstracts of tgm, which the chip must be able to swap."""
import re
import sys


def fail(message):
    print(f"ABSTRACT_MATCH FAIL: {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.split("\n"):
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(round(float(value), 3) for value in line.split()[1:5])))
        if not shapes:
            fail(f"pin {name} of {path} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        fail(f"no PIN in {path}")
    return macro.group(1), size.groups(), origin.groups() if origin else ("0", "0"), pins


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_abstracts.py REFERENCE.lef OTHER.lef")
    reference, other = (read_abstract(path) for path in sys.argv[1:])
    differences = []
    for label, index in (("name", 0), ("outline", 1), ("origin", 2)):
        if reference[index] != other[index]:
            differences.append(f"{label} {reference[index]} against {other[index]}")
    for name in sorted(set(reference[3]) | set(other[3])):
        if name not in other[3]:
            differences.append(f"{name}: missing")
        elif name not in reference[3]:
            differences.append(f"{name}: added")
        elif reference[3][name] != other[3][name]:
            differences.append(f"{name}: direction, use or shapes differ")
    for line in differences[:20]:
        print(f"ABSTRACT_MATCH: {line}")
    if differences:
        fail(f"{len(differences)} differences between {sys.argv[1]} and {sys.argv[2]}")
    shapes = sum(len(pin[2]) for pin in reference[3].values())
    print(f"ABSTRACT_MATCH PASS: outline {reference[1][0]} x {reference[1][1]} um, "
          f"{len(reference[3])} pins and {shapes} pin shapes the same")


if __name__ == "__main__":
    main()
