#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off abstract and timing views against their sources
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

failures = 0


def stop(message):
    sys.exit("check_views.py: %s" % message)


def report(passed, name, detail):
    global failures
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures += 1


def read(path):
    if not path.is_file():
        stop("missing %s" % path)
    return path.read_text()


def sample(names, count=5):
    names = sorted(names)
    text = " ".join(names[:count])
    return text + (" .. (%d in all)" % len(names) if len(names) > count else "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$, ]+);\s*$")
USE = re.compile(r"[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_netlist(path, design):
    """Port bits with their direction, and the port bits that nothing reads or drives."""
    text = read(path)
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(design), text, re.M | re.S)
    if not header:
        stop("%s: no module %s" % (path, design))
    ports = {}
    lines = text[header.end():].splitlines()
    body_start = 0
    for number, line in enumerate(lines):
        if not line.strip():
            continue
        match = DECLARATION.match(line)
        if not match:
            if re.match(r"^\s*(input|output|inout)\b", line):
                stop("%s: unparsed port declaration: %s" % (path, line.strip()))
            body_start = number
            break
        direction, msb, lsb, names = match.groups()
        for name in [word.strip() for word in names.split(",")]:
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    declared = set(re.findall(r"[\w$]+", header.group(1)))
    bases = {name.split("[")[0] for name in ports}
    if declared != bases:
        stop("%s: header and declarations differ: %s" % (path, sample(declared ^ bases)))
    used = set(USE.findall("\n".join(lines[body_start:])))
    unused = {name for name in ports if name not in used and name.split("[")[0] not in used}
    return ports, unused


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(path, design, units):
    """Size, and the direction, use and shapes by layer of each pin, in DEF units."""
    text = re.sub(r"#.*", "", read(path))
    name = re.escape(design)
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (name, name), text, re.M | re.S)
    if not macro:
        stop("%s: no MACRO %s" % (path, design))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        stop("%s: no SIZE" % path)
    if re.search(r"^\s*ORIGIN\s+(?!0(\.0*)?\s+0(\.0*)?\s*;)", macro.group(1), re.M):
        stop("%s: an ORIGIN other than 0 0, which this check does not read" % path)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        name, body = pin.groups()
        if re.search(r"\b(POLYGON|VIA|MASK|SPACING|DESIGNRULEWIDTH)\b", body):
            stop("%s: pin %s has a shape that this check does not read" % (path, name))
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = {}
        layer = None
        for statement in re.findall(r"\b((?:LAYER|RECT)\s[^;]*);", body):
            words = statement.split()
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                shapes.setdefault(layer, set()).add(tuple(round(float(value) * units) for value in words[1:]))
            else:
                stop("%s: pin %s: unparsed %s" % (path, name, statement))
        pins[name] = {"direction": direction and direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}

DEF_RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DEF_PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def read_def(path):
    """Units, die and the shapes by layer of each pin, from the DEF's PINS section."""
    if not path.is_file():
        stop("missing %s" % path)
    units = die = None
    pins = {}
    statement = []
    in_pins = False
    with path.open() as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    stop("%s: the die is not a rectangle: %s" % (path, line))
                die = tuple(points)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement.append(line)
                if line.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if not text.startswith("- ") or re.search(r"\b(POLYGON|VIA|MASK|SPACING|DESIGNRULEWIDTH)\b", text):
                        stop("%s: unparsed pin: %s" % (path, text[:80]))
                    shapes = pins.setdefault(text.split()[1], {})
                    for port in re.split(r"\+ PORT\b", text):
                        rects = DEF_RECT.findall(port)
                        place = DEF_PLACE.search(port)
                        if rects and (not place or place.group(3) not in ORIENTATIONS):
                            stop("%s: pin %s is not placed in a known orientation" % (path, text.split()[1]))
                        for layer, *corners in rects:
                            x1, y1, x2, y2 = (int(value) for value in corners)
                            turn = ORIENTATIONS[place.group(3)]
                            xs, ys = zip(turn(x1, y1), turn(x2, y2))
                            x, y = int(place.group(1)), int(place.group(2))
                            shapes.setdefault(layer, set()).add((min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y))
    if units is None or die is None or not in_pins:
        stop("%s: no units, die area or PINS section" % path)
    return units, die, pins


def check_abstract(design, folder, def_path, ports):
    units, die, layout_pins = read_def(def_path)
    size, lef_pins = read_lef(folder / ("%s.lef" % design), design, units)
    width, height = die[2] - die[0], die[3] - die[1]
    report(size == (width, height), "lef %s size" % design, "SIZE %.3f x %.3f um, die %.3f x %.3f um"
           % (size[0] / units, size[1] / units, width / units, height / units))

    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    report(signal_pins == set(ports), "lef %s pins" % design,
           "%d netlist ports, %d LEF signal pins; missing from the LEF: %s; not in the netlist: %s"
           % (len(ports), len(signal_pins), sample(set(ports) - signal_pins) or "none",
              sample(signal_pins - set(ports)) or "none"))

    wrong = set()
    for name in set(ports) & signal_pins:
        lef_shapes = lef_pins[name]["shapes"]
        layout_shapes = {
            layer: {(x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for x1, y1, x2, y2 in rects}
            for layer, rects in layout_pins.get(name, {}).items()
        }
        inside = all(0 <= x1 and 0 <= y1 and x2 <= width and y2 <= height
                     for rects in lef_shapes.values() for x1, y1, x2, y2 in rects)
        if not layout_shapes or set(lef_shapes) != set(layout_shapes) or not inside:
            wrong.add(name)
            continue
        for layer, rects in layout_shapes.items():
            if not rects <= lef_shapes[layer]:
                wrong.add(name)
    report(not wrong, "lef %s shapes" % design,
           "pins whose layer or shape differs from the layout or leaves the die: %s" % (sample(wrong) or "none"))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*\"?(.*?)\"?\s*;$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")


def read_liberty(path, design):
    """Each pin of the design's cell with its direction, clock flag and arcs."""
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    stack = []
    cells = []
    pins = {}
    pin = timing = None
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not line:
            continue
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "cell":
                cells.append(name)
            elif kind == "pin" and "cell" in stack:
                pin = pins.setdefault(name, {"direction": None, "clock": False, "arcs": set()})
            elif kind == "timing" and pin is not None:
                timing = {"related_pin": None, "timing_type": "combinational"}
            continue
        if line == "}":
            if not stack:
                stop("%s:%d: unmatched }" % (path, number))
            kind = stack.pop()
            if kind == "timing" and timing is not None:
                if timing["related_pin"] is None:
                    timing = None
                    continue
                for related in timing["related_pin"].split():
                    pin["arcs"].add((related, timing["timing_type"]))
                timing = None
            elif kind == "pin":
                pin = None
            continue
        simple = SIMPLE.match(line)
        if simple:
            key, value = simple.groups()
            if timing is not None and key in ("related_pin", "timing_type"):
                timing[key] = value
            elif pin is not None and timing is None and key == "direction":
                pin["direction"] = value
            elif pin is not None and timing is None and key == "clock":
                pin["clock"] = value == "true"
            continue
        if COMPLEX.match(line):
            continue
        stop("%s:%d: unparsed line: %s" % (path, number, line[:80]))
    if stack:
        stop("%s: %d groups left open" % (path, len(stack)))
    if cells != [design]:
        stop("%s: cells %s, expected %s alone" % (path, cells, design))
    return pins


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text):
            character = text[index]
            if character in "[{":
                depth += 1
            elif character in "]}":
                depth -= 1
                if depth < 0:
                    stop("%s: unbalanced brackets" % where)
            elif character.isspace() and depth == 0:
                break
            index += 1
        if depth != 0:
            stop("%s: unbalanced brackets" % where)
        word = text[start:index]
        words.append(word[1:-1] if word.startswith("{") and word.endswith("}") else word)
    return words


QUERIES = ("get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells")


def objects(word, where):
    """Kind and names of an object list such as [get_ports {a b}]."""
    if not word.startswith("["):
        return "names", word.split()
    inner = tcl_words(word[1:-1], where)
    if inner[0] == "list":
        found = [objects(item, where) for item in inner[1:]]
        kinds = {kind for kind, _ in found}
        if len(kinds) != 1:
            stop("%s: mixed object list" % where)
        return kinds.pop(), [name for _, names in found for name in names]
    if inner[0] in QUERIES and len(inner) == 2:
        return inner[0][4:], inner[1].split()
    stop("%s: unparsed object list %s" % (where, word[:60]))


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


IGNORED = {
    "current_design", "set_units", "set_clock_uncertainty", "set_propagated_clock", "set_clock_groups",
    "set_clock_latency", "set_clock_transition", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
}


def read_sdc(path):
    """Clock sources, clocked port delays, crossings and ports under case analysis of one mode."""
    text = re.sub(r"\\\s*\n", " ", read(path))
    clock_ports = {}
    generated = {}
    delays = {}
    crossings = set()
    held = set()
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = "%s:%d" % (path, number)
        words = tcl_words(line, where)
        command = words[0]
        if command in IGNORED:
            continue
        if command == "create_clock":
            name = option(words, "-name")
            kind, sources = objects(words[-1], where) if words[-1].startswith("[") else ("none", [])
            if kind == "ports" and len(sources) == 1:
                clock_ports[name] = sources[0]
            elif kind != "none":
                stop("%s: clock %s is not on one port" % (where, name))
        elif command == "create_generated_clock":
            master = option(words, "-master_clock")
            if master is None:
                stop("%s: generated clock without -master_clock" % where)
            generated[option(words, "-name")] = objects(master, where)[1][0]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = option(words, "-clock")
            kind, targets = objects(words[-1], where)
            if kind != "ports":
                stop("%s: port delay on %s" % (where, kind))
            if clock is not None:
                for port in targets:
                    delays.setdefault(port, set()).add(objects(clock, where)[1][0])
        elif command == "set_max_delay":
            start, end = option(words, "-from"), option(words, "-to")
            if start and end and objects(start, where)[0] == "clocks" and objects(end, where)[0] == "clocks":
                crossings.update((launch, capture) for launch in objects(start, where)[1]
                                 for capture in objects(end, where)[1])
        elif command == "set_case_analysis":
            kind, targets = objects(words[-1], where)
            if kind == "ports":
                held.update(targets)
        else:
            stop("%s: unparsed line: %s" % (where, line[:80]))

    def source(clock, seen=()):
        if clock in clock_ports:
            return clock_ports[clock]
        if clock in generated and clock not in seen:
            return source(generated[clock], seen + (clock,))
        stop("%s: clock %s reaches no port" % (path, clock))

    # A port delay on one clock is met by an arc on another where the mode
    # bounds the paths between the two as a crossing.
    def partners(clock):
        return {capture for launch, capture in crossings if launch == clock} | \
               {launch for launch, capture in crossings if capture == clock}

    for port in delays:
        delays[port] = {clock: (source(clock), {source(other) for other in partners(clock)}) for clock in delays[port]}
    return set(clock_ports.values()), delays, held


CHECKS = {"input": ("setup_", "hold_"), "output": ("rising_edge", "falling_edge")}


def has_arcs(arcs, clocks, kinds):
    """An input needs a setup and a hold arc on one of the clock pins, an output a clock-to-output arc."""
    present = {prefix for related, kind in arcs if related in clocks for prefix in kinds if kind.startswith(prefix)}
    return bool(present) if "rising_edge" in kinds else len(present) == len(kinds)


def check_view(design, path, mode_sdc, ports, unused, cut=frozenset()):
    pins = read_liberty(path, design)
    clock_ports, delays, held = mode_sdc
    name = "view %s" % path.name

    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = {port for port in set(ports) & set(pins) if pins[port]["direction"] != ports[port]}
    report(not (missing or extra or turned), "%s pins" % name,
           "%d pins; missing: %s; not in the netlist: %s; direction differs: %s"
           % (len(pins), sample(missing) or "none", sample(extra) or "none", sample(turned) or "none"))

    clocks = {pin for pin, data in pins.items() if data["clock"]}
    report(clocks == clock_ports, "%s clocks" % name,
           "clock pins %s, clocks of the mode on %s" % (" ".join(sorted(clocks)), " ".join(sorted(clock_ports))))

    # Every clocked port delay needs an arc on the clock's pin, except on a
    # port that the mode holds constant, that case analysis cuts off inside
    # the block, or that no cell reads or drives.
    missing_arcs = set()
    checked = crossed = 0
    for port, clocks in delays.items():
        if port in held or port in cut or port in unused or port not in pins:
            continue
        kinds = CHECKS["output" if ports[port] == "output" else "input"]
        for clock, (own, across) in clocks.items():
            checked += 1
            if has_arcs(pins[port]["arcs"], {own}, kinds):
                continue
            if has_arcs(pins[port]["arcs"], across, kinds):
                crossed += 1
            else:
                missing_arcs.add("%s/%s" % (port, clock))
    report(not missing_arcs, "%s arcs" % name,
           "%d port and clock pairs of the mode's port delays, %d of them met across a crossing; without arcs: %s; "
           "left out: %d held constant, %d cut off inside, %d unconnected"
           % (checked, crossed, sample(missing_arcs) or "none", len(held & set(delays)),
              len(cut & set(delays) - held), len(unused & set(delays) - held)))

    # A port held constant by the mode has no arc in its view
    timed = {port for port in held & set(pins) if pins[port]["arcs"]}
    report(not timed, "%s held ports" % name,
           "%d ports held constant by the mode; with arcs in the view: %s" % (len(held), sample(timed) or "none"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off LEF against the layout, timing views against their modes")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--cut", nargs="*", default=[], metavar="MODE:PATTERN",
                        help="ports that case analysis cuts off inside the block in a mode, by glob pattern")
    args = parser.parse_args()
    cut_patterns = []
    for entry in args.cut:
        mode, _, pattern = entry.partition(":")
        if not mode or not pattern:
            stop("--cut %s is not MODE:PATTERN" % entry)
        cut_patterns.append((mode, pattern))

    folder = args.folder
    design = args.design
    for suffix in ("gds", "lef", "v", "pg.v", "spef"):
        if not (folder / ("%s.%s" % (design, suffix))).is_file():
            stop("missing %s" % (folder / ("%s.%s" % (design, suffix))))

    ports, unused = read_netlist(folder / ("%s.v" % design), design)
    check_abstract(design, folder, args.def_path, ports)

    for mode in args.modes:
        mode_sdc = read_sdc(folder / ("%s.%s.sdc" % (design, mode)))
        cut = frozenset(port for port in ports for cut_mode, pattern in cut_patterns
                        if cut_mode == mode and fnmatch.fnmatchcase(port, pattern))
        for corner in args.corners:
            check_view(design, folder / ("%s.%s.%s.lib" % (design, mode, corner)), mode_sdc, ports, unused, cut)

    print("check_views.py: %s %s, %d failed" % (design, "passed" if failures == 0 else "failed", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
