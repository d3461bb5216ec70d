#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SIDES = ("reference", "current")


class TraceError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(command, log, timeout):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout"


def bits(text, width):
    kind, digits = text[0], text[1:]
    if kind == "h":
        return format(int(digits, 16), f"0{width}b")[-width:]
    if kind == "b" and len(digits) == width and set(digits) <= set("01xzXZ"):
        return digits.lower()
    raise TraceError(f"unreadable value {text[:40]}")


def shown(value):
    if set(value) <= set("01"):
        return f"h{int(value, 2):0{(len(value) + 3) // 4}x}"
    return f"b{value}"


def read_trace(path):
    """Header (clocks, ports) and a generator of (kind, time, edges, changes), one item per time."""
    try:
        handle = open(path)
    except OSError:
        raise TraceError("no trace")
    clocks, ports = [], []
    line = handle.readline()
    while line.startswith(("clock ", "port ")):
        words = line.split()
        if words[0] == "clock":
            clocks.append(words[1])
        else:
            ports.append((words[1], int(words[2])))
        line = handle.readline()

    def record(line):
        if not line.endswith("\n"):
            raise TraceError("a trace stops in the middle of a line")
        head, separator, tail = line.rstrip("\n").partition(" |")
        words = head.split()
        if not separator or not words or (words[0] == "end" and len(words) != 2):
            raise TraceError(f"unparsed line {line[:60]!r}")
        changes = []
        for item in tail.split():
            index, _, value = item.partition(":")
            if not index.isdigit() or int(index) >= len(ports):
                raise TraceError(f"unparsed value {item[:40]!r}")
            changes.append((int(index), bits(value, ports[int(index)][1])))
        if words[0] == "end":
            return ["end", words[1], [], changes]
        return ["edge", words[0], words[1:], changes]

    def records(line):
        pending = None
        while line:
            item = record(line)
            # The simulator may wake the trace once for each clock at a shared
            # edge, so records of one time are merged.
            if pending and item[0] == "edge" and item[1] == pending[1]:
                pending[2] += item[2]
                pending[3] += item[3]
            else:
                if pending:
                    yield pending
                pending = item
            if item[0] == "end":
                yield item
                return
            line = handle.readline()
        if pending:
            yield pending
        yield ["cut", None, [], []]

    return clocks, ports, records(line)


def compare(paths):
    """Whether the traces are equal, and the text of the verdict."""
    try:
        traces = [read_trace(path) for path in paths]
    except TraceError as fault:
        return False, str(fault)
    (clocks, ports, reference), (other_clocks, other_ports, current) = traces
    if not ports or not clocks:
        return False, "empty trace (no ports or clocks in its header)"
    if (clocks, ports) != (other_clocks, other_ports):
        return False, "the traces list different clocks or ports"
    states = [["x" * width for _, width in ports] for _ in SIDES]
    edges = 0
    left = right = None
    try:
        for left, right in zip(reference, current):
            if left[0] != right[0] or left[0] == "cut":
                break
            if (left[1], sorted(left[2])) != (right[1], sorted(right[2])):
                return False, (f"edges differ after {edges} equal edges: reference {left[1]} {' '.join(left[2])}, "
                               f"current {right[1]} {' '.join(right[2])}")
            for state, item in zip(states, (left, right)):
                for index, value in item[3]:
                    state[index] = value
            where = f"{left[1]} ns ({' '.join(left[2])})" if left[0] == "edge" else f"the end of the run, {left[1]} ns"
            for index, (name, _) in enumerate(ports):
                expected, seen = states[0][index], states[1][index]
                if expected != seen:
                    differing = next(len(expected) - 1 - bit for bit in range(len(expected))
                                     if expected[bit] != seen[bit])
                    return False, (f"at {where}, port {name}: reference {shown(expected)}, current {shown(seen)} "
                                   f"(highest differing bit {differing}), after {edges} equal edges")
            edges += len(left[2])
    except TraceError as fault:
        return False, str(fault)
    if edges == 0:
        return False, "empty trace (no edges)"
    if left[0] == "end" and right[0] == "end":
        return True, f"{edges} edges, {len(ports)} ports"
    cut = [side for side, item in zip(SIDES, (left, right)) if item[0] == "cut"]
    if cut:
        return False, f"the {' and '.join(cut)} trace stops before the end of the run, after {edges} equal edges"
    return False, f"the traces differ in length after {edges} equal edges"


def main():
    parser = argparse.ArgumentParser(description="outputs of two RTL trees compared at every clock edge of every run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs=2, required=True, metavar=("REFERENCE", "CURRENT"),
                        help="file lists of the two simulations")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with FILE_LIST and BENCH_TOP where the file list and top go")
    parser.add_argument("--runs", nargs="*", default=[], help="run names to keep (default: every run)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one simulation")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = {run_name(plusargs): plusargs for plusargs in design["bench"]["plusargs"]}
    unknown = [name for name in args.runs if name not in runs]
    if unknown:
        print(f"cycle compare: no run named {', '.join(unknown)}", file=sys.stderr)
        return 1
    if args.runs:
        runs = {name: runs[name] for name in args.runs}
    if not runs:
        print("cycle compare: the bench has no runs", file=sys.stderr)
        return 1

    out = Path(args.out)
    jobs = []
    for name, plusargs in runs.items():
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        for side, files in zip(SIDES, args.files):
            trace = folder / f"{side}.trace"
            trace.unlink(missing_ok=True)
            simulator = args.simulate.replace("FILE_LIST", shlex.quote(files)).replace("BENCH_TOP", design["bench"]["top"])
            command = " ".join([simulator, plusargs,
                                f"+period_ns={period}", f"+cycle_trace={shlex.quote(str(trace))}"])
            jobs.append((name, side, command, folder / f"{side}.log"))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        status = list(pool.map(lambda job: simulate(job[2], job[3], args.timeout), jobs))
    exits = {(name, side): code for (name, side, _, _), code in zip(jobs, status)}

    lines, failed = [], 0
    for name in runs:
        problems = []
        for side in SIDES:
            code = exits[(name, side)]
            if code == "timeout":
                problems.append(f"the {side} simulation did not finish in {args.timeout} s")
            elif code != 0:
                problems.append(f"the {side} simulation exited with {code}")
        equal, text = compare([out / name / f"{side}.trace" for side in SIDES])
        if problems or not equal:
            failed += 1
            lines.append(f"{name}: FAIL {'; '.join(problems + ([] if equal else [text]))}")
        else:
            lines.append(f"{name}: PASS {text}")
    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append(f"cycle compare: {verdict}, {len(runs) - failed} of {len(runs)} runs equal at every edge")
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
