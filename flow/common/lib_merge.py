import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
          "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}


def fail(message):
    print(f"FAIL timing view merge: {message}")
    sys.exit(1)


def groups(text, name):
    spans = []
    for match in re.finditer(rf"^\s*{name}\s*\(([^)]*)\)\s*\{{", text, flags=re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    spans.append((match.start(), index + 1, match.group(1).strip().strip('"')))
                    break
        else:
            fail(f"group {name}({match.group(1)}) is not closed")
    return spans


def arcs_of(text, wanted):
    arcs = {}
    for pin_start, pin_end, pin in groups(text, "pin"):
        body = text[pin_start:pin_end]
        seen = {}
        for start, end, _ in groups(body, "timing"):
            group = body[start:end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"?([^";]*)"?', group)
            kind = kind.group(1) if kind else "combinational"
            if (kind in CHECKS) != wanted:
                continue
            key = (pin, related.group(1) if related else "", kind)
            seen[key] = seen.get(key, 0) + 1
            arcs[key + (seen[key],)] = (pin_start + start, pin_start + end, group)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", required=True, help="view written without derates")
    parser.add_argument("--checks", required=True, help="view of the same corner written with the derates")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    delays = Path(args.delays).read_text()
    checks = Path(args.checks).read_text()

    # both views must share their table templates, or a constraint table
    # would be read against another template's axes
    head_delays = delays[:delays.find("cell (")] if "cell (" in delays else delays[:delays.find("cell(")]
    head_checks = checks[:checks.find("cell (")] if "cell (" in checks else checks[:checks.find("cell(")]
    if head_delays != head_checks:
        fail(f"{args.delays} and {args.checks} differ ahead of the cell (templates or units)")

    plain = arcs_of(delays, True)
    derated = arcs_of(checks, True)
    if not plain:
        fail(f"no check arcs in {args.delays}")
    if set(plain) != set(derated):
        missing = sorted(set(plain) ^ set(derated))
        fail(f"{len(missing)} check arcs in one view only, such as {' '.join(map(str, missing[0]))}")

    merged = delays
    for key in sorted(plain, key=lambda item: plain[item][0], reverse=True):
        start, end, _ = plain[key]
        merged = merged[:start] + derated[key][2] + merged[end:]
    Path(args.out).write_text(merged)

    # the writer is seen to leave the derate out of its delay arcs when they
    # do not differ between the two views
    delay_plain = arcs_of(delays, False)
    delay_derated = arcs_of(checks, False)
    differ = sum(1 for key in delay_plain if delay_plain[key][2] != delay_derated.get(key, (0, 0, None))[2])
    print(f"timing view merge: {len(plain)} check arcs from {args.checks}, {len(delay_plain)} delay arcs "
          f"from {args.delays}, {differ} of them differ from the derated view's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
