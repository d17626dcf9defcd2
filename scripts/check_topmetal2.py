"""Checks that the tgm GDS has nothing on TopMetal2, and measures the kit's TM2.bR spacing."""
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they
# run side by side for more than 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def verdict(message):
    print(f"TOPMETAL2 {message}")
    sys.exit(0 if message.startswith("PASS") else 1)


def kit_layers(properties_file, names):
    """(layer, datatype) of every purpose of the named layers in the kit's layer properties."""
    found = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        layer = name.split(".")[0]
        if layer in names and "/" in source:
            number, datatype = source.split("@")[0].split("/")
            found.setdefault(layer, set()).add((int(number), int(datatype)))
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py GDS", file=sys.stderr)
        sys.exit(2)
    gds_file = sys.argv[1]
    if not os.path.isfile(gds_file):
        verdict(f"FAIL: missing {gds_file}")
    properties_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(properties_file):
        verdict(f"FAIL: missing {properties_file}")
    layers = kit_layers(properties_file, {"TopMetal2", "TopVia2"})
    if (134, 0) not in layers.get("TopMetal2", set()) or "TopVia2" not in layers:
        verdict(f"FAIL: {properties_file} does not give TopMetal2 as 134/0 and TopVia2")

    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        verdict(f"FAIL: {gds_file} has {len(tops)} top cells")
    top = tops[0]
    print(f"topmetal2: {gds_file}, top cell {top.name}, {layout.cells()} cells")

    # Shapes of any purpose
    findings = []
    for name in ("TopMetal2", "TopVia2"):
        for number, datatype in sorted(layers[name]):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            count = sum(1 for _ in top.begin_shapes_rec(index))
            if count:
                findings.append(f"{count} shapes on {name} {number}/{datatype}")
    for finding in findings:
        print(f"topmetal2: {finding}")

    # TM2.bR
    # Wide parts are what survives shrinking and regrowing by half the width,
    # and a pair counts where its facing edges project onto each other for
    # more than the run length. Shielding is off because each wide part lies
    # on the line it came from, whose own edge would otherwise hide the pair.
    index = layout.find_layer(134, 0)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(
        wide,
        int(round(SPACE_UM / layout.dbu)),
        metrics=db.Metrics.Euclidian,
        min_projection=int(round(RUN_UM / layout.dbu)) + 1,
        shielded=False,
    )
    print(f"topmetal2: TM2.bR {pairs.count()} edge pairs, {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM} um")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        print(f"topmetal2: TM2.bR at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
              f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um, space {pair.distance() * layout.dbu:.2f} um")
    if pairs.count():
        findings.append(f"TM2.bR violated by {pairs.count()} edge pairs")

    if findings:
        verdict("FAIL: " + ", ".join(findings))
    verdict("PASS: nothing on TopMetal2 or TopVia2, so TM2.bR holds with no line to measure")


if __name__ == "__main__":
    main()
