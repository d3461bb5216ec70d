import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)


def read_netlists(paths):
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append(handle.read())
    return "\n".join(texts)


def modules(text):
    return set(MODULE.findall(text))


def cells_used(text):
    return {name for name in INSTANCE.findall(text) if name not in KEYWORDS} - modules(text)


def module_ports(text, top):
    """Ports of module top as (direction, name, width), in the order declared."""
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"no module {top} in the netlists")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports
