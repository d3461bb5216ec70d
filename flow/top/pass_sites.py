import argparse
import csv
import hashlib
import json
import os
import re
import sys

REGISTER = re.compile(r"^u_pass_through\.stage([12])_q\[(\d+)\]")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Failure(Exception):
    pass


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# {register: (x_um, y_um, orientation)} of both stages
def read_sites(path):
    units = None
    sites = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match and units:
                name = match.group(1).replace("\\", "")
                if REGISTER.match(name):
                    sites[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    if not sites:
        raise Failure(f"{path} holds no pass-through register")
    return sites


# the clk period in ps and {(endpoint, startpoint): slack in ps} of one side
# of sign-off's functional timing at a corner
def read_slacks(folder, corner, side):
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    period = None
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[:3] == ["sdc", "create_clock", "-name"] and words[3] == "clk":
                period = round(float(words[5]) * 1000)
            if words[0] != "slack" or words[1] != side:
                continue
            if len(words) != 7:
                raise Failure(f"unparsed line {number} of {path}")
            try:
                value = float(words[4]) * 1000
            except ValueError:
                raise Failure(f"unparsed slack on line {number} of {path}")
            slacks[(words[5], words[6])] = value
    if period is None or not slacks:
        raise Failure(f"{path} has no clk period or no {side} slacks")
    return period, slacks


# digests of the files that a sign-off run read
def read_inputs(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    with open(path) as handle:
        return set(json.load(handle).get("inputs", {}).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top layout that sign-off timed")
    parser.add_argument("--signoff", action="append", required=True,
                        help="sign-off's out folder of the top at one grade; give one for each grade")
    parser.add_argument("-o", dest="out", required=True)
    args = parser.parse_args()

    sites = read_sites(args.def_file)
    layout = digest(args.def_file)
    stage1 = {name for name in sites if REGISTER.match(name).group(1) == "1"}
    stage2 = set(sites) - stage1

    grades = []
    for folder in args.signoff:
        if layout not in read_inputs(folder):
            raise Failure(f"{folder}/report.json is of another layout than {args.def_file}")
        period, setup = read_slacks(folder, "SS", "max")
        fast_period, hold = read_slacks(folder, "FF", "min")
        if fast_period != period:
            raise Failure(f"{folder} times clk at {period} ps at SS and {fast_period} ps at FF")
        grades.append((period, folder, setup, hold))
    periods = [grade[0] for grade in grades]
    if len(set(periods)) != len(periods):
        raise Failure(f"two sign-off folders time clk at the same period ({', '.join(map(str, periods))} ps)")

    # Segment 1 runs from tx_in to stage 1, segment 2 between the stages and
    # segment 3 from stage 2 to tx_out. The bus bit of a stage 1 register is
    # the port that starts its path, and a stage 2 register takes the bit of
    # the stage 1 register that feeds it.
    rows = {name: {"instance": name, "stage": REGISTER.match(name).group(1), "x_um": f"{site[0]:.3f}",
                   "y_um": f"{site[1]:.3f}", "orientation": site[2]} for name, site in sites.items()}
    columns = ["instance", "bus_bit", "stage", "x_um", "y_um", "orientation"]
    worst = {}
    for period, folder, setup, hold in grades:
        for check, corner, slacks in (("setup", "ss", setup), ("hold", "ff", hold)):
            into, out_of = {}, {}
            for (end, start), value in slacks.items():
                register, _, pin = end.rpartition("/")
                source = start.rpartition("/")[0] or start
                if pin == "D" and register in sites:
                    into[register] = (source, value)
                elif source in stage2 and "/" not in end:
                    out_of[source] = (end, value)
            for name in sorted(sites):
                if name not in into or (name in stage2 and name not in out_of):
                    raise Failure(f"{name} has no timed segment into or out of it in {folder} at {corner.upper()}")
                if name in stage1 and name in into:
                    rows[name]["bus_bit"] = into[name][0]
            for name in sorted(stage2):
                feeder = into[name][0]
                if feeder not in stage1:
                    raise Failure(f"{name} is fed from {feeder}, not from stage 1, in {folder}")
                rows[name]["bus_bit"] = rows[feeder]["bus_bit"]
            for name in sites:
                segment = int(rows[name]["stage"])
                rows[name][f"{check}_in_{corner}_{period}_ps"] = f"{into[name][1]:.1f}"
                worst[(period, segment, check)] = min(worst.get((period, segment, check), float("inf")), into[name][1])
                if name in stage2:
                    rows[name][f"{check}_out_{corner}_{period}_ps"] = f"{out_of[name][1]:.1f}"
                    worst[(period, 3, check)] = min(worst.get((period, 3, check), float("inf")), out_of[name][1])
                else:
                    rows[name][f"{check}_out_{corner}_{period}_ps"] = "-"
        columns += [f"{check}_{side}_{corner}_{period}_ps" for side in ("in", "out")
                    for check, corner in (("setup", "ss"), ("hold", "ff"))]

    def order(row):
        match = re.search(r"\[(\d+)\]$", row["bus_bit"])
        return int(row["stage"]), row["bus_bit"].split("[")[0], int(match.group(1)) if match else -1

    summary = [f"segment {segment} at {period} ps: worst setup {worst[(period, segment, 'setup')]:.1f} ps at SS, "
               f"worst hold {worst[(period, segment, 'hold')]:.1f} ps at FF"
               for period, *_ in grades for segment in (1, 2, 3)]
    with open(args.out, "w") as handle:
        handle.write(f"# {len(rows)} pass-through registers of {args.def_file} as routed, with the slack of the "
                     f"segment into each and out of stage 2, from sign-off's timing in "
                     f"{' and '.join(f'{folder} ({period} ps)' for period, folder, *_ in grades)}\n")
        handle.writelines(f"# {line}\n" for line in summary)
        writer = csv.DictWriter(handle, columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(sorted(rows.values(), key=order))
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL pass-through sites: {error}")
        sys.exit(1)
