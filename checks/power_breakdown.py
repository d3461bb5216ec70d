import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SUM_TOLERANCE = 0.001
MACRO_TOLERANCE = 0.005
WINDOW_TOLERANCE_NS = 0.5

# Liberty's internal power tables may hold negative entries, which leave a
# few femtowatts below zero on a cell that barely toggles. Those are kept and
# counted; anything further below zero is a fault of the report.
NEGATIVE_INTERNAL_W = -1e-12

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
CELL_KINDS = (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw"))
POWER_KINDS = (("switching", "switching_power_mw", 1), ("internal", "internal_power_mw", 0),
               ("leakage", "leakage_power_mw", 2))
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")

# units by instance name, first match wins
TILE_UNITS = [
    ("input registers", None, r"(own_valid|own_sof|own_pilot|own|lo|hi|pilot_ref|cfg_\w+|coef_in_\w+|coef_snap)_q\b"),
    ("multiply array", None, r"lanes\[\d+\]\.u_lane\.(product|term|own_5)_q\b"),
    ("sum and round", None, r"lanes\[\d+\]\.u_lane\.(sum|own_6|difference|rounded|own_7|corrected|own_8)_q\b"),
    ("output registers", None, r"out_(valid|sof|pilot|data)_q\b"),
    ("LMS", None, r"u_lms\."),
    ("coefficient registers", None, r"(coef|snapshot|read_data|read_valid|coef_out_valid|coef_out_data)_q\b"),
    ("other", "flags", r"flags_q\b"),
    ("other", "reset stage", r"rst_q\b"),
]
TILE_ROWS = ["input registers", "multiply array", "sum and round", "output registers", "LMS",
             "coefficient registers", "clock tree", "other"]

TOP_UNITS = [
    ("deskew", None, r"(u_deskew|gen_column\[\d+\]\.u_input_reg)\."),
    ("feeders", None, r"gen_column\[\d+\]\.u_feeder\."),
    ("pass-through", None, r"u_pass_through\."),
    ("register port", None, r"u_control\.u_(axi_port|register_core)\."),
    ("pilot sequencer", None, r"u_control\.u_pilot_sequencer\."),
    ("coefficient store", None, r"u_control\.u_(coef_store|coef_chain)\."),
    ("other", "reset stage", r"u_reset\."),
]
TOP_ROWS = ["deskew", "feeders", "pass-through", "register port", "pilot sequencer", "coefficient store",
            "clock tree", "hold and repeater buffers", "other"]

# hold buffers from timing repair, the pass-through's own repeaters and the
# long-wire repeaters of design repair
TOP_BUFFERS = [
    ("hold buffers", r"hold\d+$"),
    ("pass-through repeaters", r"pass_repeater_"),
    ("long-wire repeaters", r"max_length\d+$"),
]
TILE_HOLD = re.compile(r"hold\d+$")


class Stop(Exception):
    pass


failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL power breakdown: {message}", flush=True)


def stop(message):
    fail(message)
    raise Stop()


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def close(value, reference, tolerance):
    return abs(value - reference) <= tolerance * max(abs(reference), 1e-9)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        stop(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        stop(f"{path} is not JSON: {error}")
    figures = report.get("figures") or {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            stop(f"{path} has no figure {name}")
        if value < 0:
            stop(f"{path}: {name} is negative ({value})")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    window = None
    for note in notes:
        match = re.search(r"counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    return {"path": str(path), "figures": figures, "window": window, "notes": notes}


def read_table(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        stop(f"{path} is missing")
    rows = {}
    negative = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            stop(f"{path}:1: the header is not {' '.join(TABLE_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                stop(f"{path}:{number}: a row has {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                stop(f"{path}:{number}: unparsed value in {line.strip()}")
            if min(values[1:]) < 0 or values[0] < NEGATIVE_INTERNAL_W:
                stop(f"{path}:{number}: negative power for {fields[0]}")
            if values[0] < 0:
                negative.append(values[0])
            if not close(values[3], sum(values[:3]), 1e-6) and values[3] > 1e-15:
                stop(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                stop(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        stop(f"{path} has no rows")
    if negative:
        print(f"note: {path} gives {plural(len(negative), 'cell')} a slightly negative internal power, "
              f"{sum(negative) * 1e15:.1f} fW in all")
    return rows


def read_macro_estimates(config):
    path = Path(config)
    root = path.resolve().parent.parent
    estimates = {}
    pending = [path]
    seen = set()
    while pending:
        current = pending.pop()
        if current.resolve() in seen:
            continue
        seen.add(current.resolve())
        if not current.is_file():
            stop(f"configuration {current} is missing")
        try:
            data = tomllib.loads(current.read_text())
        except tomllib.TOMLDecodeError as error:
            stop(f"{current} is not TOML: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(root / include)
        for macro, value in data.get("power", {}).get("macro_mw", {}).items():
            estimates[macro] = float(value)
    return estimates


def read_physical(path):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.split()[:1] == ["COMPONENTS"]
                continue
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                return names
            if words and words[0] == "-":
                names.add(words[1].replace("\\", ""))
    stop(f"{path} has no COMPONENTS section")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'")


class Netlist:
    def __init__(self, path, macro_ports):
        self.path = path
        if not Path(path).is_file():
            stop(f"{path} is missing")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.port_bases = {}
        self.names = []
        self.cells = []
        self.connections = []
        self.aliases = {}
        self.macro_ports = macro_ports
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            stop(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def number(self):
        token = self.next()
        if not token.isdigit():
            stop(f"{self.path}: expected a number near token {self.position}, found '{token}'")
        return int(token)

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            stop(f"{self.path}: expected '{wanted}' near token {self.position}, found '{token}'")

    def parse(self):
        self.expect("module")
        self.module = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    stop(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for bit, source in zip(left, right):
                    if bit and source:
                        self.aliases[bit] = source
            else:
                self.instance(token)
        if "module" in self.tokens[self.position:]:
            stop(f"{self.path} holds more than one module")

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = plain(self.next())
            if width:
                self.vectors[name] = width
            if kind != "wire":
                self.port_bases[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                stop(f"{self.path}: unparsed declaration of {name}")

    def bits(self, name, first=None, last=None):
        if first is None:
            if name not in self.vectors:
                return [name]
            first, last = self.vectors[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    stop(f"{self.path}: unparsed concatenation near token {self.position}")
        constant = CONSTANT.match(token)
        if constant:
            return [None] * int(constant.group(1))
        name = plain(token)
        if self.peek() != "[":
            return self.bits(name)
        self.next()
        first = self.number()
        last = first
        if self.peek() == ":":
            self.next()
            last = self.number()
        self.expect("]")
        return self.bits(name, first, last)

    def instance(self, cell):
        name = plain(self.next())
        self.expect("(")
        pins = []
        if self.peek() == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = self.next()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                pins.append((pin, bits))
                token = self.next()
                if token == ")":
                    break
                if token != ",":
                    stop(f"{self.path}: unparsed connection of {name} pin {pin}")
        self.expect(";")
        self.names.append(name)
        self.cells.append(cell)
        self.connections.append(pins)

    def direction(self, cell, pin):
        if STANDARD_CELL.search(cell):
            return "output" if pin in STANDARD_OUTPUTS else "input"
        if cell in self.macro_ports:
            if pin not in self.macro_ports[cell]:
                stop(f"{self.path}: {cell} has no port {pin}")
            return self.macro_ports[cell][pin]
        if pin.endswith("_out"):
            return "output"
        if pin.endswith("_in") or pin.lower().endswith("clk"):
            return "input"
        stop(f"{self.path}: direction of pin {pin} of macro {cell} is unknown")

    def resolve(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    # drivers and loads of every net bit, clock pins apart
    def connect(self):
        count = len(self.names)
        self.driver = {}
        self.loads = {}
        self.inputs = [[] for _ in range(count)]
        self.outputs = [[] for _ in range(count)]
        self.clock_inputs = [[] for _ in range(count)]
        for index in range(count):
            cell = self.cells[index]
            standard = STANDARD_CELL.search(cell)
            for pin, bits in self.connections[index]:
                direction = self.direction(cell, pin)
                clock = pin == "CLK" if standard else pin.lower().endswith("clk")
                for bit in bits:
                    if bit is None:
                        continue
                    bit = self.resolve(bit)
                    if direction == "output":
                        if bit in self.driver:
                            stop(f"{self.path}: net {bit} has two drivers")
                        self.driver[bit] = index
                        self.outputs[index].append(bit)
                    else:
                        self.loads.setdefault(bit, []).append(index)
                        (self.clock_inputs if clock else self.inputs)[index].append(bit)


# units reached from each combinational cell before the next register,
# macro or port, as a mask
def cone(netlist, start_cells, unit_mask, is_node, forward):
    memo = {}
    for start in start_cells:
        if start in memo:
            continue

        def neighbours(index):
            if forward:
                return iter([load for bit in netlist.outputs[index] for load in netlist.loads.get(bit, [])])
            return iter([netlist.driver[bit] for bit in netlist.inputs[index] if bit in netlist.driver])

        stack = [(start, neighbours(start))]
        mask = {start: 0}
        active = {start}
        while stack:
            index, remaining = stack[-1]
            for other in remaining:
                if not is_node[other]:
                    mask[index] |= unit_mask[other]
                elif other in memo:
                    mask[index] |= memo[other]
                elif other in active:
                    stop(f"{netlist.path}: combinational loop through {netlist.names[other]}")
                else:
                    stack.append((other, neighbours(other)))
                    mask[other] = 0
                    active.add(other)
                    break
            else:
                memo[index] = mask[index]
                active.discard(index)
                stack.pop()
                if stack:
                    mask[stack[-1][0]] |= memo[index]
    return memo


class Level:
    def __init__(self, role, netlist_path, def_path, macro_ports=None):
        self.role = role
        self.netlist = Netlist(netlist_path, macro_ports or {})
        self.netlist.connect()
        self.physical = read_physical(def_path)
        self.rows = TILE_ROWS if role == "tile" else TOP_ROWS
        self.units = [(row, detail, re.compile(pattern)) for row, detail, pattern in
                      (TILE_UNITS if role == "tile" else TOP_UNITS)]
        self.attribute()

    def unit_by_name(self, name):
        for row, detail, pattern in self.units:
            if pattern.match(name):
                return row, detail
        return None

    # {instance: [(row, detail, share)]}, macros left out
    def attribute(self):
        netlist = self.netlist
        count = len(netlist.names)
        self.index = {name: index for index, name in enumerate(netlist.names)}
        macro = [not STANDARD_CELL.search(cell) for cell in netlist.cells]
        sequential = [bool(SEQUENTIAL.match(cell)) for cell in netlist.cells]

        # clock tree, back from every clock pin through buffers and gates
        clock_tree = {index for index in range(count) if CLOCK_GATE.match(netlist.cells[index])}
        pending = [bit for index in range(count) for bit in netlist.clock_inputs[index]]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or bit not in netlist.driver:
                continue
            seen.add(bit)
            driver = netlist.driver[bit]
            if BUFFER.match(netlist.cells[driver]):
                clock_tree.add(driver)
                pending.extend(netlist.inputs[driver])
            elif CLOCK_GATE.match(netlist.cells[driver]):
                pending.extend(netlist.clock_inputs[driver])

        row_bit = {row: 1 << position for position, row in enumerate(self.rows)}
        named = [self.unit_by_name(name) for name in netlist.names]
        unit_mask = [0] * count
        for index in range(count):
            if named[index]:
                unit_mask[index] = row_bit[named[index][0]]
            elif sequential[index] and not macro[index]:
                unit_mask[index] = row_bit["other"]
        is_node = [not (macro[index] or sequential[index] or index in clock_tree) for index in range(count)]

        # A combinational cell is charged to the registers that its output
        # reaches before the next register, because it toggles to make their
        # next state and a change to those registers is what would save its
        # power. A cell that serves several units is shared equally between
        # them. Cells that reach only macros or ports, such as the feeders'
        # wires to the tiles and the output buffers, go by their fan-in.
        nodes = [index for index in range(count) if is_node[index]]
        forward = cone(netlist, nodes, unit_mask, is_node, True)
        backward = cone(netlist, [index for index in nodes if not forward[index]], unit_mask, is_node, False)

        self.shares = {}
        self.macros = set()
        buffers = [(detail, re.compile(pattern)) for detail, pattern in TOP_BUFFERS] if self.role == "top" else []
        for index, name in enumerate(netlist.names):
            cell = netlist.cells[index]
            if macro[index]:
                self.macros.add(name)
                continue
            if index in clock_tree:
                self.shares[name] = [("clock tree", None, 1.0)]
                continue
            family = next((detail for detail, pattern in buffers if pattern.match(name)), None)
            if family:
                self.shares[name] = [("hold and repeater buffers", family, 1.0)]
            elif name.startswith("spare_") or TIE.match(cell):
                self.shares[name] = [("other", "spares and ties", 1.0)]
            elif self.role == "tile" and TILE_HOLD.match(name):
                self.shares[name] = [("other", "hold buffers", 1.0)]
            elif named[index]:
                self.shares[name] = [(named[index][0], named[index][1], 1.0)]
            elif sequential[index]:
                self.shares[name] = [("other", "registers of no unit", 1.0)]
            else:
                mask = forward[index] or backward.get(index, 0)
                served = [row for row in self.rows if mask & row_bit[row]]
                if not served:
                    self.shares[name] = [("other", "cells between ports and macros", 1.0)]
                else:
                    detail = "logic in their cones" if served == ["other"] else None
                    self.shares[name] = [(row, detail, 1.0 / len(served)) for row in served]
        self.shared_cells = {name for name, share in self.shares.items() if len(share) > 1}

    def breakdown(self, table, source):
        mw = {row: 0.0 for row in self.rows}
        cells = {row: 0.0 for row in self.rows}
        details = {}
        macros = {}
        shared = 0.0
        absent = []
        for name, (cell, values) in table.items():
            total = values[3] * 1000.0
            if name in self.index and self.netlist.cells[self.index[name]] != cell:
                fail(f"{source}: {name} is a {cell}, the netlist has a {self.netlist.cells[self.index[name]]}")
            if name in self.macros:
                macros[name] = (cell, values)
                continue
            if name in self.shares:
                shares = self.shares[name]
            elif name in self.physical:
                shares = [("other", "physical cells", 1.0)]
            else:
                absent.append(name)
                continue
            for row, detail, share in shares:
                mw[row] += total * share
                cells[row] += share if name in self.shares else 0.0
                if detail:
                    details.setdefault(row, {}).setdefault(detail, 0.0)
                    details[row][detail] += total * share
            if len(shares) > 1:
                shared += total
        if absent:
            fail(f"{source}: {plural(len(absent), 'instance')} in neither {self.netlist.path} nor its DEF, "
                 f"such as {absent[0]}")
        missing = [name for name in list(self.shares) + list(self.macros) if name not in table]
        if missing:
            fail(f"{source}: {plural(len(missing), 'netlist instance')} without a row, such as {missing[0]}")
        return {"mw": mw, "cells": cells, "details": details, "macros": macros, "shared_mw": shared}


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def change(value, before):
    if before is None:
        return ["", ""]
    percent = f"{100.0 * (value - before) / before:+.1f}" if before else "n/a"
    return [f"{before:.3f}", percent]


def grade(label, tile_level, top_level, tile_folder, top_folder, config, baseline):
    tile_report = read_report(tile_folder)
    top_report = read_report(top_folder)
    tile_figures = tile_report["figures"]
    top_figures = top_report["figures"]
    tile_table = read_table(tile_folder)
    top_table = read_table(top_folder)
    estimates = read_macro_estimates(config)
    before = (baseline or {}).get(label)
    if baseline is not None and before is None:
        stop(f"the baseline has no grade {label}")

    def old(*keys):
        value = before
        for key in keys:
            if value is None or key not in value:
                if before is not None:
                    fail(f"the baseline of {label} has no {'/'.join(keys)}")
                return None
            value = value[key]
        return value

    print(f"grade {label}: tile {tile_folder}, top {top_folder}")
    windows = []
    for name, report in (("tile", tile_report), ("top", top_report)):
        window = report["window"]
        span = report["figures"]["workload_ns"]
        text = f"{window[0]:g} to {window[1]:g} ns" if window else "the whole run"
        windows.append(f"{name} {text} ({span:g} ns)")
    print("activity window: " + ", ".join(windows))
    if abs(tile_figures["workload_ns"] - top_figures["workload_ns"]) > WINDOW_TOLERANCE_NS:
        fail(f"{label}: the tile's window is {tile_figures['workload_ns']:g} ns and the top's "
             f"{top_figures['workload_ns']:g} ns")

    tile = tile_level.breakdown(tile_table, f"{tile_folder}/power/instances.tsv")
    top = top_level.breakdown(top_table, f"{top_folder}/power/instances.tsv")
    if tile["macros"]:
        fail(f"{label}: the tile's table holds macros, such as {next(iter(tile['macros']))}")

    # levels
    tile_module = tile_level.netlist.module
    tiles = [name for name, (cell, _) in top["macros"].items() if cell == tile_module]
    srams = {name: entry for name, entry in top["macros"].items() if entry[0] != tile_module}
    if not tiles:
        stop(f"{label}: the top's table has no {tile_module}")
    tile_rows_mw = sum(top["macros"][name][1][3] for name in tiles) * 1000.0
    if tile_rows_mw > 0:
        fail(f"{label}: the top's table gives the tiles {tile_rows_mw:.3f} mW of their own")
    sram_liberty = sum(values[3] for _, values in srams.values()) * 1000.0
    sram_estimate = sum(estimates.get(cell, 0.0) for cell, _ in srams.values())
    tile_mw = tile_figures["power_mw"]
    top_own = top_figures["power_mw"] - top_figures["macro_power_mw"]
    logic = len(tiles) * tile_mw + top_own
    macro_expected = len(tiles) * tile_mw + sram_liberty + sram_estimate
    macro_error = (top_figures["macro_power_mw"] - macro_expected) / max(macro_expected, 1e-9)
    print()
    rows = [["level", "mW", "baseline", "change %"],
            ["logic", f"{logic:.3f}", *change(logic, old("logic_mw"))],
            [f"  {plural(len(tiles), 'tile')}", f"{len(tiles) * tile_mw:.3f}",
             *change(len(tiles) * tile_mw, old("tiles_mw"))],
            ["  top's own cells", f"{top_own:.3f}", *change(top_own, old("top_own_mw"))],
            [plural(len(srams), "SRAM"), f"{sram_liberty + sram_estimate:.3f}",
             *change(sram_liberty + sram_estimate, old("sram_mw"))],
            ["  Liberty power", f"{sram_liberty:.3f}", *change(sram_liberty, old("sram_liberty_mw"))],
            ["  fixed estimate", f"{sram_estimate:.3f}", *change(sram_estimate, old("sram_estimate_mw"))],
            ["block", f"{top_figures['power_mw']:.3f}", *change(top_figures["power_mw"], old("block_mw"))]]
    print(table(rows if baseline is not None else [row[:2] for row in rows]))
    print(f"macro power {top_figures['macro_power_mw']:.3f} mW against tiles and SRAMs {macro_expected:.3f} mW "
          f"({100 * macro_error:+.2f} %)")
    if abs(macro_error) > MACRO_TOLERANCE:
        cause = next((f" (its note: {note})" for note in top_report["notes"]
                      if tile_module in note and "Liberty" in note), "")
        fail(f"{label}: macro_power_mw {top_figures['macro_power_mw']:.3f} differs from "
             f"{plural(len(tiles), 'tile')} and the SRAMs ({macro_expected:.3f}) by {100 * macro_error:+.2f} %{cause}")
    if baseline is not None and old("logic_mw"):
        print(f"logic against the baseline: {100 * (logic / old('logic_mw') - 1):+.1f} %")

    # kinds by level
    tile_kinds = {}
    for group in (CELL_KINDS, POWER_KINDS):
        total = sum(tile_figures[entry[1]] for entry in group)
        if not close(total, tile_mw, SUM_TOLERANCE):
            fail(f"{label}: the tile's {', '.join(entry[0] for entry in group)} add to {total:.3f} mW, "
                 f"not its power {tile_mw:.3f} mW")
        tile_kinds.update({entry[0]: tile_figures[entry[1]] for entry in group})
    # The top's report does not say which kinds hold the macros, so each
    # group is matched against the own cells with and without the SRAMs.
    top_kinds = {}
    top_notes = []
    sram_parts = [sum(values[part] for _, values in srams.values()) * 1000.0 for part in range(3)]
    for group in (CELL_KINDS, POWER_KINDS):
        names = ", ".join(entry[0] for entry in group)
        total = sum(top_figures[entry[1]] for entry in group)
        if close(total, top_own, SUM_TOLERANCE):
            top_kinds.update({entry[0]: top_figures[entry[1]] for entry in group})
            top_notes.append(f"{names} add to {total:.3f} mW, the top's own cells alone")
        elif group is POWER_KINDS and close(total, top_own + sram_liberty, SUM_TOLERANCE):
            top_kinds.update({entry[0]: top_figures[entry[1]] - sram_parts[entry[2]] for entry in group})
            top_notes.append(f"{names} add to {total:.3f} mW, the own cells and the SRAMs' Liberty power, "
                             f"which is taken off by kind")
        else:
            fail(f"{label}: the top's {names} add to {total:.3f} mW, neither its own cells ({top_own:.3f}) "
                 f"nor those and the SRAMs' Liberty power ({top_own + sram_liberty:.3f})")
    print()
    rows = [["kind", "tile mW", "top mW", "tile baseline", "change %", "top baseline", "change %"]]
    for kind in [entry[0] for entry in CELL_KINDS + POWER_KINDS]:
        if kind in tile_kinds and kind in top_kinds:
            rows.append([kind, f"{tile_kinds[kind]:.3f}", f"{top_kinds[kind]:.3f}",
                         *change(tile_kinds[kind], old("kinds", "tile", kind)),
                         *change(top_kinds[kind], old("kinds", "top", kind))])
    if baseline is None:
        rows = [row[:3] for row in rows]
    print(table(rows))
    for note in top_notes:
        print(f"top: {note}")

    # units
    units = {}
    for name, level, result, total in (("tile", tile_level, tile, tile_mw), ("top", top_level, top, top_own)):
        print()
        rows = [[f"{name} unit", "cells", "mW", "%", "baseline", "change %"]]
        for row in level.rows:
            rows.append([row, f"{result['cells'][row]:.0f}", f"{result['mw'][row]:.3f}",
                         f"{100 * result['mw'][row] / total:.1f}", *change(result["mw"][row], old("units", name, row))])
            for detail, value in sorted(result["details"].get(row, {}).items(), key=lambda item: -item[1]):
                rows.append([f"  {detail}", "", f"{value:.3f}", f"{100 * value / total:.1f}", "", ""])
        rows_sum = sum(result["mw"].values())
        rows.append(["total", f"{sum(result['cells'].values()):.0f}", f"{rows_sum:.3f}",
                     f"{100 * rows_sum / total:.1f}", *change(rows_sum, old("units", name, "total"))])
        if baseline is None:
            rows = [row[:4] for row in rows]
        print(table(rows))
        print(f"{name}: {plural(len(level.shared_cells), 'cell')} shared between units, "
              f"{result['shared_mw']:.3f} mW")
        if not close(rows_sum, total, SUM_TOLERANCE):
            fail(f"{label}: the {name}'s rows add to {rows_sum:.3f} mW, its power is {total:.3f} mW")
        units[name] = dict(result["mw"], total=rows_sum)
    print()
    return {"logic_mw": logic, "tiles_mw": len(tiles) * tile_mw, "top_own_mw": top_own, "tile_mw": tile_mw,
            "sram_mw": sram_liberty + sram_estimate, "sram_liberty_mw": sram_liberty,
            "sram_estimate_mw": sram_estimate, "block_mw": top_figures["power_mw"],
            "window_ns": top_figures["workload_ns"], "kinds": {"tile": tile_kinds, "top": top_kinds},
            "units": units}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("LABEL", "TILE_RUN", "TOP_RUN", "TOP_CONFIG"))
    parser.add_argument("--json", help="figures written for a later --baseline")
    parser.add_argument("--baseline")
    args = parser.parse_args()

    results = {}
    try:
        baseline = None
        if args.baseline:
            if not Path(args.baseline).is_file():
                stop(f"{args.baseline} is missing")
            try:
                baseline = json.loads(Path(args.baseline).read_text()).get("grades")
            except (json.JSONDecodeError, AttributeError):
                baseline = None
            if not isinstance(baseline, dict):
                stop(f"{args.baseline} has no grades")
        tile_level = Level("tile", args.tile_netlist, args.tile_def)
        tile_ports = {tile_level.netlist.module: dict(tile_level.netlist.port_bases)}
        top_level = Level("top", args.top_netlist, args.top_def, tile_ports)
    except Stop:
        return 1
    for label, tile_folder, top_folder, config in args.grade:
        try:
            results[label] = grade(label, tile_level, top_level, tile_folder, top_folder, config, baseline)
        except Stop:
            pass
    if args.json and not failures:
        Path(args.json).write_text(json.dumps({"grades": results}, indent=1) + "\n")
    if failures:
        print(f"FAIL power breakdown: {plural(len(failures), 'failure')}")
        return 1
    print(f"PASS power breakdown: {', '.join(results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
