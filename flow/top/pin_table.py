import argparse
import re
import sys

# Writes the signal pins of a final DEF as a table that the top's floorplan
# places again: name, layer and rectangle in DEF units.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, flags=re.S | re.M)
if not section:
    sys.exit(f"FAIL pin table: no PINS section in {args.def_file}")
rows = []
for pin in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", section.group(2), flags=re.S | re.M):
    name, body = pin.group(1), pin.group(2)
    if "+ SPECIAL" in body:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"FAIL pin table: pin {name} is not one shape placed north")
    layer, x1, y1, x2, y2 = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    rows.append(f"{name} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}")
if not rows:
    sys.exit(f"FAIL pin table: no signal pins in {args.def_file}")
with open(args.output, "w") as out:
    out.write(f"# written by flow/top/pin_table.py from {args.source}\n")
    out.write("\n".join(rows) + "\n")
print(f"pin table: {len(rows)} signal pins from {args.source}")
