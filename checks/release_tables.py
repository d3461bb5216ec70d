import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL release tables: {message}")
    sys.exit(1)


def load(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no {key}")
    return report


def figure(report, name):
    if name not in report["figures"]:
        fail(f"{report['name']} has no figure {name}")
    return report["figures"][name]


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail(f"{report['name']} has no item {check}/{name}")


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def ps(value):
    return f"{1000 * value:+,.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off out folders")
    parser.add_argument("--sinks", nargs="+", default=[], help="registers whose clock arrival is listed")
    args = parser.parse_args()
    reports = [load(folder) for folder in args.folders]

    print("verdicts")
    print(table([["configuration", "verdict", "release"]] +
                [[report["name"], report["verdict"], str(report.get("release"))] for report in reports]))

    print("\nslack in ps, setup and hold, by mode and corner")
    rows = [["configuration", "mode", "SS", "TT", "FF"]]
    for report in reports:
        for mode in ("func", "shift"):
            cells = []
            for corner in ("SS", "TT", "FF"):
                setup = figure(report, f"setup_slack_{mode}_{corner}_ns")
                hold = figure(report, f"hold_slack_{mode}_{corner}_ns")
                cells.append(f"{ps(setup)} / {ps(hold)}")
            rows.append([report["name"], mode] + cells)
    print(table(rows))

    print("\npower at TT on the workload, drop of each rail, size")
    rows = [["configuration", "power mW", "leakage mW", "VDD drop", "VSS drop", "cells", "cell area um2",
             "die um2"]]
    for report in reports:
        drops = []
        for rail in ("VDD", "VSS"):
            match = re.match(r"([\d.]+) %", item_text(report, "ir", f"drop/{rail}"))
            if not match:
                fail(f"{report['name']}: unread drop of {rail}")
            drops.append(f"{float(match.group(1)):.3f}%")
        rows.append([report["name"], f"{figure(report, 'power_mw'):.2f}", f"{figure(report, 'leakage_power_mw'):.3f}",
                     *drops, f"{figure(report, 'placed_cells'):,}", f"{figure(report, 'cell_area_um2'):,.1f}",
                     f"{figure(report, 'die_area_um2'):,.0f}"])
    print(table(rows))

    print("\nmean clock arrival at the registers in ps, clock skew and port-register spread")
    rows = [["configuration", "clock", "SS", "TT", "FF", "skew ps", "port spread ps, SS"]]
    for report in reports:
        clocks = sorted({match.group(1) for key in report["figures"]
                         for match in [re.match(r"clock_arrival_(.+)_func_SS_ns$", key)] if match})
        if not clocks:
            fail(f"{report['name']} has no clock arrival")
        for clock in clocks:
            arrivals = [f"{1000 * figure(report, f'clock_arrival_{clock}_func_{corner}_ns'):.1f}"
                        for corner in ("SS", "TT", "FF")]
            spread = re.match(r"([\d.]+) ns", item_text(report, "clocks", f"port_skew/func/SS/{clock}"))
            if not spread:
                fail(f"{report['name']}: unread port skew of {clock}")
            rows.append([report["name"], clock, *arrivals, f"{1000 * figure(report, 'clock_skew_ns'):.1f}",
                         f"{1000 * float(spread.group(1)):.1f}"])
    print(table(rows))

    if args.sinks:
        print("\nclock arrival at chosen registers in ps, func mode")
        rows = [["configuration", "register", "SS", "TT", "FF"]]
        for report, folder in zip(reports, args.folders):
            arrivals = {}
            for corner in ("SS", "TT", "FF"):
                path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
                if not path.is_file():
                    fail(f"{path} is missing")
                for line in path.read_text().splitlines():
                    fields = line.split("\t")
                    if fields[0] == "sink" and len(fields) == 4:
                        arrivals[(fields[2].rsplit("/", 1)[0], corner)] = float(fields[3])
            for sink in args.sinks:
                if (sink, "SS") not in arrivals:
                    continue
                rows.append([report["name"], sink] + [f"{1000 * arrivals[(sink, corner)]:.1f}"
                                                      for corner in ("SS", "TT", "FF")])
        if len(rows) == 1:
            fail("none of the registers is a clock sink")
        print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
