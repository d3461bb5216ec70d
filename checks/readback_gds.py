#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


# the macro's name, size, origin and pin shapes as {pin: [(layer, box)]}
def read_lef(path):
    macro = {"pins": defaultdict(list), "origin": (0.0, 0.0)}
    pin = layer = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if "name" in macro:
                    sys.exit(f"{path} holds more than one macro")
                macro["name"] = words[1]
            elif words[0] == "FOREIGN":
                macro["foreign"] = words[1]
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                x0, y0, x1, y1 = (float(word) for word in words[-4:])
                macro["pins"][pin].append((layer, db.DBox(x0, y0, x1, y1)))
    return macro


# {layer name: (layer, datatype)} from the layer map of a KLayout technology file
def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the abstract of the same block")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--label", required=True, help="name of the view in the report")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    layers = read_layer_map(args.tech)
    layout = db.Layout()
    layout.read(args.gds)
    report = []

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    names = {macro["name"], macro.get("foreign", macro["name"])}
    if len(tops) == 1 and names == {tops[0]}:
        report.append(f"PASS {args.label} GDS top cell: {tops[0]}, as the LEF's macro")
    else:
        report.append(f"FAIL {args.label} GDS top cell: {', '.join(tops)}, the LEF has {', '.join(sorted(names))}")
        print("\n".join(report + [f"read-back {args.label} GDS: FAIL"]))
        sys.exit(1)
    top = layout.cell(tops[0])

    # size, with the LEF's origin at the GDS origin
    box = top.dbbox()
    width, height = macro["size"]
    x0, y0 = (-value for value in macro["origin"])
    expected = db.DBox(x0, y0, x0 + width, y0 + height)
    grid = layout.dbu
    if all(abs(a - b) <= grid for a, b in zip((box.left, box.bottom, box.right, box.top),
                                              (expected.left, expected.bottom, expected.right, expected.top))):
        report.append(f"PASS {args.label} GDS size: {box.width():g} x {box.height():g} um, as the LEF")
    else:
        report.append(f"FAIL {args.label} GDS size: {box} against the LEF's {expected}")

    # Pin labels, each inside one of its pin's LEF shapes on the same layer,
    # and every LEF pin shape covered by the GDS's shapes on its layer.
    labels = defaultdict(list)
    for name, (number, datatype) in layers.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = db.DPoint(shape.text.x * grid, shape.text.y * grid)
                labels[shape.text.string].append((name[:-len(".LABEL")], point))

    def drawn(layer, box):
        region = db.Region()
        for name in (layer, f"{layer}.PIN"):
            index = layout.find_layer(*layers[name]) if name in layers else None
            if index is not None:
                region.insert(top.begin_shapes_rec_touching(index, box))
        return region

    faults = []
    for pin, shapes in sorted(macro["pins"].items()):
        placed = [point for layer, point in labels.get(pin, [])
                  if any(layer == shape_layer and shape.contains(point) for shape_layer, shape in shapes)]
        if not placed:
            where = ", ".join(f"{layer} ({point.x:g}, {point.y:g})" for layer, point in labels.get(pin, [])) or "none"
            faults.append(f"{pin}: label {where} outside its LEF shapes")
        for layer, shape in shapes:
            missing = db.Region(shape.to_itype(grid)) - drawn(layer, shape)
            if not missing.is_empty():
                faults.append(f"{pin}: LEF shape {shape} on {layer} not drawn in the GDS")
                break
    for name in sorted(set(labels) - set(macro["pins"])):
        faults.append(f"{name}: labelled in the GDS, not a pin of the LEF")
    if faults:
        report.append(f"FAIL {args.label} GDS pins: {len(faults)} faults, such as {'; '.join(faults[:3])}")
    else:
        report.append(f"PASS {args.label} GDS pins: {len(macro['pins'])} pins labelled and drawn inside "
                      f"their LEF shapes")

    failed = sum(line.startswith("FAIL") for line in report)
    report.append(f"read-back {args.label} GDS: {'FAIL' if failed else 'PASS'}")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
