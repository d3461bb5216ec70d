import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def read_abstract(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    if not size:
        fail(f"no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, flags=re.M)

    # pins in the order the file gives them, each with its layers and shapes
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), flags=re.M)
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path}: pin {pin.group(1)} has a shape before any layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            fail(f"{path}: pin {pin.group(1)} has no shape")
        pins.append((pin.group(1), direction.group(1) if direction else "", tuple(sorted(shapes))))
    if not pins:
        fail(f"no pins in {path}")

    # layers that the abstract blocks
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.S | re.M)
    blocked = set()
    if obstruction:
        blocked = set(re.findall(r"^\s*LAYER\s+(\S+)", obstruction.group(1), flags=re.M))
    return {
        "name": macro.group(1),
        "size": size.groups(),
        "origin": origin.groups() if origin else ("0", "0"),
        "pins": pins,
        "blocked": blocked,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="LEF of the earlier release")
    parser.add_argument("--after", required=True, help="LEF of this layout")
    args = parser.parse_args()

    before = read_abstract(args.before)
    after = read_abstract(args.after)
    faults = []
    for key in ("name", "size", "origin"):
        if before[key] != after[key]:
            faults.append(f"{key} {' '.join(before[key]) if key != 'name' else before[key]} before, "
                          f"{' '.join(after[key]) if key != 'name' else after[key]} after")
    if before["blocked"] != after["blocked"]:
        faults.append(f"blocked layers {sorted(before['blocked'])} before, {sorted(after['blocked'])} after")

    names_before = [pin[0] for pin in before["pins"]]
    names_after = [pin[0] for pin in after["pins"]]
    for name in sorted(set(names_before) - set(names_after)):
        faults.append(f"pin {name} removed")
    for name in sorted(set(names_after) - set(names_before)):
        faults.append(f"pin {name} added")
    common_before = [name for name in names_before if name in names_after]
    common_after = [name for name in names_after if name in names_before]
    if common_before != common_after:
        first = next(index for index, pair in enumerate(zip(common_before, common_after)) if pair[0] != pair[1])
        faults.append(f"pin order differs from position {first}: {common_before[first]} before, "
                      f"{common_after[first]} after")
    shapes_before = {pin[0]: pin[1:] for pin in before["pins"]}
    for name, direction, shapes in after["pins"]:
        if name in shapes_before and shapes_before[name] != (direction, shapes):
            faults.append(f"pin {name} changed direction, layer or shape")

    layers = sorted({shape[0] for pin in after["pins"] for shape in pin[2]})
    print(f"{after['name']}: size {' by '.join(after['size'])}, {len(after['pins'])} pins on "
          f"{', '.join(layers)}, {len(after['blocked'])} blocked layers")
    for fault in faults[:20]:
        print(f"FAIL abstract: {fault}")
    if len(faults) > 20:
        print(f"FAIL abstract: {len(faults) - 20} more differences")
    if faults:
        sys.exit(1)
    print(f"PASS abstract: {args.after} has the outline, pins, pin order and layers of {args.before}")


if __name__ == "__main__":
    main()
