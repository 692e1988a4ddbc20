#!/usr/bin/env python3
# ============================================================================
# cell_wrappers.py : LVT and SLVT cells as wrappers of RVT models
# ============================================================================

import re
import sys
from pathlib import Path

# The kit ships simulation models for its RVT cells only. An LVT or SLVT cell
# has the same function and pins, so each one that a netlist uses becomes a
# wrapper around its RVT model.
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
EMPTY_MODULE = re.compile(r"^module\s+(\w+)\s*;", re.MULTILINE)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def read_models(model_dir):
    models = {}
    # The kit's dff.v repeats some flops for another simulator, so only the
    # files that the checks read are taken.
    paths = sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + [Path(model_dir) / "empty.v"]
    for path in paths:
        if not path.is_file():
            continue
        text = path.read_text()
        for name in EMPTY_MODULE.findall(text):
            models[name] = []
        for name, ports, body in MODULE.findall(text):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            models[name] = [(port, directions.get(port)) for port in order]
    return models


def wrapper(name, base, ports):
    # Tap, filler and decap cells have no pins and need no model inside
    if not ports:
        return "module %s;\nendmodule\n" % name
    lines = ["module %s (%s);" % (name, ", ".join(port for port, _ in ports))]
    for port, direction in ports:
        lines.append("  %s %s;" % (direction, port))
    connections = ", ".join(".%s(%s)" % (port, port) for port, _ in ports)
    lines.append("  %s u_cell (%s);" % (base, connections))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_wrappers.py MODEL_DIR OUTPUT NETLIST...")
    model_dir, output, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]

    models = read_models(model_dir)
    if not models:
        sys.exit("cell_wrappers.py: no cell models in %s" % model_dir)

    cells = set()
    for netlist in netlists:
        if not Path(netlist).is_file():
            sys.exit("cell_wrappers.py: missing %s" % netlist)
        for stem, flavour in CELL.findall(Path(netlist).read_text()):
            cells.add((stem, flavour))

    text = []
    missing = []
    for stem, flavour in sorted(cells):
        base = "%s_ASAP7_75t_R" % stem
        if base not in models:
            missing.append("%s_ASAP7_75t_%s" % (stem, flavour))
            continue
        ports = models[base]
        unknown = [port for port, direction in ports if direction is None]
        if unknown:
            sys.exit("cell_wrappers.py: %s has ports without a direction: %s" % (base, " ".join(unknown)))
        text.append(wrapper("%s_ASAP7_75t_%s" % (stem, flavour), base, ports))
    if missing:
        sys.exit("cell_wrappers.py: no RVT model for %s" % " ".join(missing))

    Path(output).write_text("".join(text))
    print("cell_wrappers.py: %d wrappers in %s" % (len(text), output))


if __name__ == "__main__":
    main()
