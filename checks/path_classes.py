#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

CLASSES = ["clk", "input", "output", "pass-through", "axi port", "s_axi_aclk", "crossing"]
CORE_CLOCK = "clk"
AXI_CLOCK = "s_axi_aclk"
SHOWN = 3


class ReportError(Exception):
    pass


# sign-off configuration paths

def config_paths(config):
    variables = dict(config.get("vars", {}))
    paths = []
    include = config.get("include", [])
    paths += [include] if isinstance(include, str) else include
    if "design" in config:
        paths.append(config["design"])
    paths += config.get("files", {}).values()
    for mode in config.get("mode", []):
        paths += mode.get("sdc", [])
    for macro in config.get("macro", []):
        for key in ("lef", "gds"):
            if key in macro:
                paths.append(macro[key])
        paths += macro.get("lib", {}).values()
        paths += macro.get("model", [])
    for name, value in variables.items():
        paths = [path.replace("$" + name, value) for path in paths]
    return paths


def check_files(root, tomls):
    failed = 0
    for name in tomls:
        path = root / name
        if not path.is_file():
            print(f"FAIL files: {path} is missing")
            failed += 1
            continue
        try:
            config = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            print(f"FAIL files: {path} can't be read: {error}")
            failed += 1
            continue
        paths = config_paths(config)
        missing = [entry for entry in paths if not (root / entry).exists()]
        outside = [entry for entry in paths if not (root / entry).resolve().is_relative_to(root.resolve())]
        if missing or outside:
            for entry in missing:
                print(f"FAIL files: {name} names {entry}, which is not under {root}")
            for entry in outside:
                print(f"FAIL files: {name} names {entry}, which leads out of {root}")
            failed += 1
        else:
            print(f"PASS files: {name}, {len(paths)} paths resolve under {root}")
    return failed


# classes

# each end is (kind, name, clock), the kind port or register
def classify(start, end):
    ports = [item for item in (start, end) if item[0] == "port"]
    if ports:
        kind, name, clock = ports[0]
        if name.startswith(("tx_in", "tx_out")):
            return "pass-through"
        if clock == AXI_CLOCK:
            return "axi port"
        return "input" if start[0] == "port" else "output"
    if start[2] == end[2] == CORE_CLOCK:
        return "clk"
    if start[2] == end[2] == AXI_CLOCK:
        return "s_axi_aclk"
    if {start[2], end[2]} == {CORE_CLOCK, AXI_CLOCK}:
        return "crossing"
    raise ReportError(f"no class for a path from {start[1]} ({start[2]}) to {end[1]} ({end[2]})")


# the top's finer classes, by port group, pass-through stage and tile

TOP_CLASSES = [
    "clk register to register",
    "deskew alignment",
    "into the tiles",
    "out of the tiles",
    "symbol inputs",
    "core reset",
    "symbol outputs",
    "pass-through, west pin to stage 1",
    "pass-through, stage 1 to stage 2",
    "pass-through, stage 2 to east pin",
    "register port inputs",
    "register port outputs",
    "s_axi_aclk register to register",
    "between the clocks",
    "scan ports",
]
FIFO = re.compile(r"u_deskew\.gen_fifo\[(\d+)\]")


def top_class(start, end, register_clock):
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port and start.startswith("scan_") or end_port and end.startswith("scan_"):
        return "scan ports"
    if start_port and start == "rst_n":
        return "core reset"
    if start_port and start.startswith("sym_in_"):
        return "symbol inputs"
    if end_port and end.startswith("sym_out_"):
        return "symbol outputs"
    if start_port and start.startswith("tx_in_"):
        return "pass-through, west pin to stage 1"
    if end_port and end.startswith("tx_out_"):
        return "pass-through, stage 2 to east pin"
    if "stage1_q" in start and "stage2_q" in end:
        return "pass-through, stage 1 to stage 2"
    if start_port and start.startswith("s_axi_"):
        return "register port inputs"
    if end_port and end.startswith("s_axi_"):
        return "register port outputs"
    # tiles and SRAMs have no sinks in the table and run on clk
    start_clock = register_clock.get(start.rsplit("/", 1)[0], CORE_CLOCK)
    end_clock = register_clock.get(end.rsplit("/", 1)[0], CORE_CLOCK)
    if start_clock != end_clock:
        return "between the clocks"
    if start_clock == AXI_CLOCK:
        return "s_axi_aclk register to register"
    if end.startswith("gen_tile["):
        return "into the tiles"
    if start.startswith("gen_tile["):
        return "out of the tiles"
    start_fifo = FIFO.match(start)
    end_fifo = FIFO.match(end)
    if start_fifo and end_fifo and start_fifo.group(1) != end_fifo.group(1):
        return "deskew alignment"
    return "clk register to register"


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: slack {text} is not finite")
    return value


# sign-off's timing tables: one row per endpoint with its worst path, the
# clock of every register, and the constraints as read, in ns

def parse_table(path, side="max"):
    clocks = {}
    register_clock = {}
    port_clock = {}
    macro_instances = set()
    rows = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        kind = fields[0]
        if kind == "clock" and len(fields) >= 3:
            clocks[fields[1]] = number(fields[2], where) * 1000
        elif kind == "sink" and len(fields) >= 3:
            register_clock[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif kind == "macro_pin" and len(fields) >= 2:
            macro_instances.add(fields[1].rsplit("/", 1)[0])
        elif kind == "sdc" and len(fields) >= 3 and fields[1] in ("set_input_delay", "set_output_delay"):
            clock = [field[len("clocks:"):] for field in fields if field.startswith("clocks:")]
            for field in fields:
                if field.startswith("ports:"):
                    for port in field[len("ports:"):].split():
                        if clock:
                            port_clock[port] = clock[0]
        elif kind == "worst" and len(fields) >= 3 and fields[1] == "min":
            clocks["hold"] = number(fields[2], where) * 1000
        elif kind == "slack" and len(fields) >= 2 and fields[1] == side:
            if len(fields) != 7:
                raise ReportError(f"{where}: a slack row has {len(fields)} fields, not 7")
            rows.append((number(fields[4], where) * 1000, fields[5], fields[6], fields[2]))
    if not rows:
        raise ReportError(f"{path}: no {'setup' if side == 'max' else 'hold'} slack rows")
    if CORE_CLOCK not in clocks:
        raise ReportError(f"{path}: no clock {CORE_CLOCK}")
    return clocks, register_clock, port_clock, macro_instances, rows


def read_table(path):
    clocks, register_clock, port_clock, macro_instances, rows = parse_table(path)

    def point(pin):
        if pin in port_clock:
            return ("port", pin, port_clock[pin])
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if instance in register_clock:
            return ("register", pin, register_clock[instance])
        # every macro of the design (tiles and SRAMs) is clocked by clk
        if instance in macro_instances:
            return ("register", pin, CORE_CLOCK)
        return None

    paths = []
    for slack, end, start, check in rows:
        start_point = point(start)
        end_point = point(end)
        if start_point is None:
            raise ReportError(f"{path}: the clock of {start} is not in the table")
        # A clock gate's enables are no register sinks, so they take the
        # clock that the path starts from, the one the gate passes on.
        if end_point is None and "/" in end:
            end_point = ("register", end, start_point[2])
        if end_point is None:
            raise ReportError(f"{path}: the clock of {end} is not in the table")
        paths.append((slack, start, end, classify(start_point, end_point), check))
    return clocks, paths


def worst_item(report, check, mode, corner, path):
    name = f"{check}/{mode}/{corner}"
    for item in report["checks"].get("slack", {}).get("items", []):
        if item.get("name") == name:
            match = re.match(r"(-?[0-9.eE+-]+) ns", item.get("text", ""))
            if not match:
                raise ReportError(f"{path}: item {name} gives no slack: {item.get('text')}")
            return number(match.group(1), f"{path} {name}") * 1000
    return None


def read_signoff(name, folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise ReportError(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        items = report["checks"]["slack"]["items"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise ReportError(f"{report_path} can't be read: {error}")
    corners = {"SS": 0, "TT": 1, "FF": 2}
    sessions = sorted({tuple(item["name"].split("/")[1:]) for item in items if item["name"].startswith("setup/")},
                      key=lambda session: (session[0], corners.get(session[1], 3), session[1]))
    if not sessions:
        raise ReportError(f"{report_path}: sign-off timed no session")
    results = []
    for mode, corner in sessions:
        session = folder / "timing" / mode / corner
        table = session / "sta.tsv"
        if not table.is_file():
            raise ReportError(f"{name} {mode} {corner}: {table} is missing")
        clocks, paths = read_table(table)

        # the table must agree with sign-off's own verdict and its path report
        for check, kinds in (("setup", ("setup",)), ("output_setup", ("output setup",))):
            reported = worst_item(report, check, mode, corner, report_path)
            found = [path[0] for path in paths if path[4] in kinds]
            if reported is not None and (not found or abs(min(found) - reported) > 0.5):
                raise ReportError(f"{name} {mode} {corner}: {check} {reported:.1f} ps in report.json, "
                                  f"but {min(found) if found else 'none'} in {table}")
        setup_report = session / "setup.rpt"
        if not setup_report.is_file():
            raise ReportError(f"{setup_report} is missing")
        listed = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", setup_report.read_text(), re.M)
        if not listed:
            raise ReportError(f"{setup_report}: no slack line")
        worst = min(number(value, str(setup_report)) for value in listed) * 1000
        if abs(worst - min(slack for slack, *_ in paths)) > 0.5:
            raise ReportError(f"{setup_report}: worst path {worst:.1f} ps differs from {table}")
        items = [(item["name"].split("/")[0], item.get("status", ""), item.get("text", ""))
                 for item in report["checks"]["slack"]["items"] if item["name"].endswith(f"/{mode}/{corner}")]
        results.append((f"{name} {mode} {corner}", clocks, [path[:4] for path in paths], "endpoint", items))
    return results


# flat timing: the summary line and the timer's path report, in ps

FLAT_POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)\s*(?:\((.*)\))?$")


def flat_point(name, description):
    match = re.search(r"clocked by (\S+?)\)?$", description or "")
    if not match:
        raise ReportError(f"flat timing: {name} has no clock in its description '{description}'")
    kind = "port" if "port" in description else "register"
    return (kind, name, match.group(1))


def read_flat(prefix):
    prefix = Path(prefix)
    summary = prefix.with_suffix(".txt")
    report = prefix.with_suffix(".setup")
    for path in (summary, report):
        if not path.is_file():
            raise ReportError(f"flat timing: {path} is missing")
    line = re.search(r"^slack (\S+) at ([A-Z]+): setup (-?\d+\.\d) ps, hold (-?\d+\.\d) ps$",
                     summary.read_text(), re.M)
    if not line:
        raise ReportError(f"flat timing: {summary} has no slack line")
    mode, corner, setup = line.group(1), line.group(2), float(line.group(3))
    text = report.read_text()
    lines = text.splitlines()
    paths = []
    current = {}
    for index, row in enumerate(lines):
        match = FLAT_POINT.match(row.strip())
        if match:
            description = match.group(3)
            if description is None and index + 1 < len(lines):
                description = lines[index + 1].strip().strip("()")
            current[match.group(1)] = (match.group(2), description)
            continue
        match = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", row)
        if match:
            if "Startpoint" not in current or "Endpoint" not in current:
                raise ReportError(f"flat timing: {report}:{index + 1} has a slack without its start and end")
            start = flat_point(*current["Startpoint"])
            end = flat_point(*current["Endpoint"])
            paths.append((number(match.group(1), f"{report}:{index + 1}"), start[1], end[1], classify(start, end)))
            current = {}
    if not paths:
        raise ReportError(f"flat timing: {report} holds no path")
    if abs(min(path[0] for path in paths) - setup) > 0.05:
        raise ReportError(f"flat timing: worst path {min(path[0] for path in paths)} ps in {report}, "
                          f"{setup} ps in {summary}")
    return [(f"flat {mode} {corner}", {"hold": float(line.group(4))}, paths, "path", [])]


# the listing

def write_watched(session, paths, watched):
    for label, pattern in watched:
        members = sorted((path for path in paths if re.search(pattern, path[2])), key=lambda path: path[0])
        if members:
            slack, start, end, name = members[0][:4]
            print(f"watch {session} {label}: {slack:.1f} ps ({name}), {start} to {end}")


def write_session(session, clocks, paths, unit, items):
    periods = ", ".join(f"{clock} {period:.0f} ps" for clock, period in sorted(clocks.items()) if clock != "hold")
    worst = min(slack for slack, *_ in paths)
    hold = f", worst hold {clocks['hold']:.1f} ps" if "hold" in clocks else ""
    print(f"session {session}: {len(paths)} {unit}s, worst setup {worst:.1f} ps{hold}"
          + (f" ({periods})" if periods else ""))
    for check, status, text in items:
        print(f"item {session} {check}: {status}, {text}")
    for name in CLASSES:
        members = sorted((path for path in paths if path[3] == name), key=lambda path: path[0])
        if not members:
            print(f"note {session} {name}: no path in this session's reports")
            continue
        negative = [slack for slack, *_ in members if slack < 0]
        print(f"class {session} {name}: worst {members[0][0]:.1f} ps, {len(negative)} of {len(members)} {unit}s "
              f"negative, total {sum(negative):.1f} ps")
        for rank, (slack, start, end, _) in enumerate(members[:SHOWN], 1):
            print(f"path {session} {name} {rank}: {slack:.1f} ps, {start} to {end}")
        if len(members) < SHOWN:
            print(f"note {session} {name}: only {len(members)} {unit}{'s' if len(members) > 1 else ''} "
                  f"in this session's reports")


def report(arguments):
    watched = []
    for entry in arguments.watch:
        if "=" not in entry:
            raise ReportError(f"--watch {entry}: LABEL=ENDPOINT_PATTERN expected")
        watched.append(tuple(entry.split("=", 1)))
    sessions = []
    for entry in arguments.signoff:
        if "=" not in entry:
            raise ReportError(f"--signoff {entry}: NAME=FOLDER expected")
        name, folder = entry.split("=", 1)
        sessions += read_signoff(name, folder)
    for prefix in arguments.flat:
        sessions += read_flat(prefix)
    for expected in arguments.require:
        if not any(session[0] == expected for session in sessions):
            raise ReportError(f"session {expected} is missing")
    for session in sessions:
        if CORE_CLOCK in session[1] and abs(session[1][CORE_CLOCK] - arguments.period) > 0.5 \
                and session[0].split()[1].startswith("func"):
            raise ReportError(f"{session[0]}: {CORE_CLOCK} is {session[1][CORE_CLOCK]:.0f} ps, "
                              f"not {arguments.period:.0f}")
        write_session(*session)
        write_watched(session[0], session[2], watched)
    print(f"PASS path classes: sessions read: {len(sessions)}")


# the top's worst path of each class, setup at SS and hold at FF

def top_worst(arguments):
    folder = Path(arguments.signoff)
    rows = []
    for corner, side, label in (("SS", "max", "setup SS"), ("FF", "min", "hold FF")):
        table = folder / "timing" / arguments.mode / corner / "sta.tsv"
        if not table.is_file():
            raise ReportError(f"{table} is missing")
        _, register_clock, _, _, paths = parse_table(table, side)
        worst = {}
        for slack, end, start, _ in paths:
            name = top_class(start, end, register_clock)
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
        for name in TOP_CLASSES:
            if name in worst:
                slack, start, end = worst[name]
                rows.append(f"{label}\t{name}\t{slack:.1f}\t{start}\t{end}")
            else:
                rows.append(f"{label}\t{name}\tnone\t\t")
    with open(arguments.out, "w") as handle:
        handle.write(f"# {os.path.abspath(folder)}, mode {arguments.mode}, slack in ps\n")
        handle.write("check\tclass\tslack\tstart\tend\n")
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("--root", type=Path, required=True)
    files.add_argument("tomls", nargs="+")
    listing = commands.add_parser("report")
    listing.add_argument("--period", type=float, required=True)
    listing.add_argument("--signoff", action="append", default=[])
    listing.add_argument("--flat", action="append", default=[])
    listing.add_argument("--require", action="append", default=[])
    listing.add_argument("--watch", action="append", default=[])
    top = commands.add_parser("top")
    top.add_argument("--signoff", required=True)
    top.add_argument("--mode", default="func")
    top.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "files":
        return 1 if check_files(arguments.root, arguments.tomls) else 0
    try:
        if arguments.command == "top":
            top_worst(arguments)
        else:
            report(arguments)
    except ReportError as error:
        print(f"FAIL path classes: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
