import argparse
import csv
import json
import sys
from pathlib import Path

# the figures that sign-off's record check compares
FIGURES = ["bench_cycles", "bench_latency_cycles", "bench_symbols_per_lane_cycle", "bench_workload_from_ns",
           "bench_workload_to_ns", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
           "exceptions", "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
           "timed_endpoints", "wire_length_um"]


def fail(message):
    print(f"FAIL signoff rows: {message}")
    sys.exit(1)


def figures(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text()).get("figures", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="the run table's figures, rewritten in place")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="a configuration and the folder of its sign-off run")
    parser.add_argument("--tiles", nargs=3, action="append", default=[], metavar=("NAME", "FOLDER", "COUNT"),
                        help="a top whose run counted no tile power: add COUNT times the tile run's power_mw")
    parser.add_argument("--drop", nargs="*", default=[], help="configurations whose rows leave the table")
    parser.add_argument("--goal", nargs=2, action="append", default=[], metavar=("NAME", "FIGURE"),
                        help="a goal's figure that the configuration's record also compares")
    args = parser.parse_args()

    rows = list(csv.reader(open(args.csv)))
    if rows[:1] != [["name", "figure", "value"]]:
        fail(f"{args.csv} does not start with its header")
    names = {name for name, _ in args.run}
    kept = [row for row in rows[1:] if row[0] not in names and row[0] not in args.drop]
    tiles = {name: (folder, int(count)) for name, folder, count in args.tiles}
    goals = {}
    for name, figure in args.goal:
        goals.setdefault(name, []).append(figure)

    for name, folder in args.run:
        found = figures(folder)
        wanted = FIGURES + goals.get(name, [])
        missing = [figure for figure in wanted if figure not in found]
        if missing:
            fail(f"{folder} lacks {', '.join(missing)}")
        for figure in wanted:
            value = found[figure]
            if figure == "power_mw" and name in tiles:
                tile_folder, count = tiles[name]
                if found.get("macro_power_mw") is None:
                    fail(f"{folder} lacks macro_power_mw")
                value += count * figures(tile_folder)["power_mw"]
            kept.append([name, figure, f"{value:.6g}"])

    kept.sort(key=lambda row: (row[0], row[1]))
    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(kept)
    print(f"signoff rows: {len(kept)} rows, {', '.join(sorted(names))} from their runs")


if __name__ == "__main__":
    main()
