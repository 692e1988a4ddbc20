#!/usr/bin/env python3
# ============================================================================
# cell_wrappers.py : LVT and SLVT cells as wrappers of RVT models
# ============================================================================

import re
import sys
from pathlib import Path

# The kit ships simulation models for its RVT cells only. An LVT or SLVT cell
# has the same function and pins, so each one that a netlist uses becomes a
# wrapper around its RVT model. With --copies it becomes a renamed copy of
# that model instead, specify block included, so that delays annotated to
# the cell reach its paths.
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
EMPTY_MODULE = re.compile(r"^module\s+(\w+)\s*;", re.MULTILINE)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def read_models(model_dir):
    models = {}
    texts = {}
    # The kit's dff.v repeats some flops for another simulator, so only the
    # files that the checks read are taken.
    paths = sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + [Path(model_dir) / "empty.v"]
    for path in paths:
        if not path.is_file():
            continue
        text = path.read_text()
        for name in EMPTY_MODULE.findall(text):
            models[name] = []
        for match in MODULE.finditer(text):
            name, ports, body = match.groups()
            texts[name] = match.group(0)
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            models[name] = [(port, directions.get(port)) for port in order]
    return models, texts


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


def copy(name, base_text):
    return re.sub(r"^module\s+\w+", "module " + name, base_text, count=1) + "\n"


def main():
    arguments = sys.argv[1:]
    copies = "--copies" in arguments
    arguments = [argument for argument in arguments if argument != "--copies"]
    if len(arguments) < 3:
        sys.exit("usage: cell_wrappers.py [--copies] MODEL_DIR OUTPUT NETLIST...")
    model_dir, output, netlists = arguments[0], arguments[1], arguments[2:]

    models, texts = read_models(model_dir)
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
        name = "%s_ASAP7_75t_%s" % (stem, flavour)
        if copies and ports:
            text.append(copy(name, texts[base]))
        else:
            text.append(wrapper(name, base, ports))
    if missing:
        sys.exit("cell_wrappers.py: no RVT model for %s" % " ".join(missing))

    Path(output).write_text("".join(text))
    print("cell_wrappers.py: %d %s in %s" % (len(text), "models" if copies else "wrappers", output))


if __name__ == "__main__":
    main()
