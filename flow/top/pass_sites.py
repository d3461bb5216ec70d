import argparse
import csv
import hashlib
import json
import os
import re
import sys

COLUMNS = ["instance", "bus_bit", "stage", "x_um", "y_um", "orientation",
           "setup_in_ss_ps", "hold_in_ff_ps", "setup_out_ss_ps", "hold_out_ff_ps"]


def read(path):
    with open(path) as handle:
        return {row["register"]: row for row in csv.DictReader(handle, delimiter="\t")}


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# {endpoint: slack in ps} of sign-off's functional timing at a corner
def signoff_slacks(folder, corner, side):
    slacks = {}
    with open(os.path.join(folder, "timing", "func", corner, "sta.tsv")) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == side:
                slacks[words[5]] = f"{float(words[4]) * 1000:.1f}"
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="segments timed at the slow corner")
    parser.add_argument("--hold", required=True, help="segments timed at the fast corner")
    parser.add_argument("--signoff", help="sign-off's report folder of the top")
    parser.add_argument("--def", dest="def_file", help="the layout that sign-off must have timed")
    parser.add_argument("--sdc", help="the constraints that sign-off must have read")
    parser.add_argument("-o", dest="out", required=True)
    args = parser.parse_args()

    slow, fast = read(args.setup), read(args.hold)
    if set(slow) != set(fast):
        sys.exit("the two corners list different registers")

    # Sign-off's figures are taken when its last report is of this layout and
    # these constraints, and the flow's own timing otherwise.
    source = "the views' own timing of the final layout"
    report = os.path.join(args.signoff or "", "report.json")
    if args.signoff and os.path.exists(report):
        with open(report) as handle:
            recorded = set(json.load(handle).get("inputs", {}).values())
        if {digest(args.def_file), digest(args.sdc)} <= recorded:
            setup = signoff_slacks(args.signoff, "SS", "max")
            hold = signoff_slacks(args.signoff, "FF", "min")
            for rows, slacks, check in ((slow, setup, "setup"), (fast, hold, "hold")):
                for row in rows.values():
                    row[f"in_{check}_ps"] = slacks.get(row["register"] + "/D", "-")
                    row[f"out_{check}_ps"] = slacks.get(row["to"], "-")
            source = f"sign-off's timing in {args.signoff}"
        else:
            source += f", since {report} is of another layout or other constraints"

    rows = []
    for name, row in slow.items():
        port = row["from"] if "/" not in row["from"] else row["to"]
        rows.append({"instance": name, "bus_bit": port, "stage": row["stage"], "x_um": row["x_um"],
                     "y_um": row["y_um"], "orientation": row["orientation"],
                     "setup_in_ss_ps": row["in_setup_ps"], "hold_in_ff_ps": fast[name]["in_hold_ps"],
                     "setup_out_ss_ps": row["out_setup_ps"], "hold_out_ff_ps": fast[name]["out_hold_ps"]})

    def order(row):
        match = re.search(r"\[(\d+)\]$", row["bus_bit"])
        return int(row["stage"]), row["bus_bit"].split("[")[0], int(match.group(1)) if match else -1
    rows.sort(key=order)

    # Segment 1 runs from tx_in to stage 1, segment 2 between the stages and
    # segment 3 from stage 2 to tx_out.
    worst = {}
    for row in rows:
        for segment, direction in ((int(row["stage"]), "in"), (int(row["stage"]) + 1, "out")):
            for check, corner in (("setup", "ss"), ("hold", "ff")):
                value = row[f"{check}_{direction}_{corner}_ps"]
                if value == "-":
                    sys.exit(f"{row['instance']} has no timed segment {segment} in {source}")
                worst[(segment, check)] = min(worst.get((segment, check), float("inf")), float(value))

    summary = [f"segment {segment}: worst setup {worst[(segment, 'setup')]:.1f} ps at SS, "
               f"worst hold {worst[(segment, 'hold')]:.1f} ps at FF" for segment in (1, 2, 3)]
    with open(args.out, "w") as handle:
        handle.write(f"# {len(rows)} pass-through registers as routed, with the slack of the segment into and out "
                     f"of each, from {source}\n")
        handle.writelines(f"# {line}\n" for line in summary)
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"pass-through sites from {source}")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
