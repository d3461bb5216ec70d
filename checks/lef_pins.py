import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL pin changes: {message}")
    sys.exit(1)


def read_pins(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), flags=re.M)
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    return macro.group(1), (size.group(1), size.group(2)) if size else None, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="LEF of the earlier release")
    parser.add_argument("--after", required=True, help="LEF of this layout")
    args = parser.parse_args()

    name, size_before, before = read_pins(args.before)
    other, size_after, after = read_pins(args.after)
    if name != other:
        fail(f"{args.before} holds {name}, {args.after} holds {other}")
    if not before or not after:
        fail(f"no pins in {args.before if not before else args.after}")

    print(f"{name}: size {' by '.join(size_before)} before, {' by '.join(size_after)} after")
    changes = 0
    for pin in sorted(set(before) | set(after)):
        if pin not in after:
            print(f"removed {pin}")
        elif pin not in before:
            print(f"added {pin} ({after[pin][0].lower()})")
        elif before[pin] != after[pin]:
            use, shapes = after[pin]
            print(f"moved {pin} ({use.lower()}): {len(before[pin][1])} shapes before, {len(shapes)} after")
        else:
            continue
        changes += 1
    signals = [pin for pin in after if after[pin][0] not in ("POWER", "GROUND")]
    print(f"pin changes of {name}: {changes} of {len(set(before) | set(after))} pins, "
          f"{len(signals)} signal pins in the new LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
