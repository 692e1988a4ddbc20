#!/usr/bin/env python3
# ============================================================================
# top_census.py : cells, repeaters, power and clock gating of the top
# ============================================================================

import argparse
import collections
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description="Census of a routed top: cells by unit, repeaters and hold cells "
                                             "by cause, power by group in each mode, and clock gating by unit.")
parser.add_argument("--build", required=True, help="build folder holding DESIGN/ and signoff/")
parser.add_argument("--design", default="raim_top")
parser.add_argument("--census", required=True, help="folder of the layout sessions' tables, one folder per stage")
parser.add_argument("--placed", default="9_place_detail")
parser.add_argument("--routed", default="final")
parser.add_argument("--configs", default="signoff", help="folder of the sign-off configurations")
parser.add_argument("--modes", nargs="+", default=["fast", "slow", "shift"])
parser.add_argument("--physical", nargs="+", required=True, help="master patterns of cells without function")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"census: error: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


build = Path(arguments.build)
level = build / arguments.design
census = Path(arguments.census)

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_cells(folder):
    cells = {}
    with open(need(folder / "cells.tsv")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "type", "sequential"]:
            fail(f"{folder / 'cells.tsv'}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{folder / 'cells.tsv'} line {number} not read: {line.strip()}")
            cells[fields[0]] = {"master": fields[1], "type": fields[2], "sequential": fields[3] == "1",
                                "x": float(fields[4]), "y": float(fields[5])}
    return cells


def read_units(path):
    units = {}
    for number, line in enumerate(open(need(path)), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path} line {number} not read: {line.strip()}")
        units[fields[0].replace("\\", "")] = fields[1]
    return units


def read_nets(folder):
    """{net: (drivers, loads)}, each pin an (instance, pin) pair, PIN for the block's own pins."""
    nets = {}
    current = None
    for number, line in enumerate(open(need(folder / "nets.tsv")), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "N" and len(fields) == 3:
            current = nets.setdefault(fields[1], ([], []))
        elif fields[0] in ("D", "L") and len(fields) == 3 and current is not None:
            current[0 if fields[0] == "D" else 1].append((fields[1], fields[2]))
        else:
            fail(f"{folder / 'nets.tsv'} line {number} not read: {line.strip()}")
    return nets


def read_macros(folder):
    macros = {}
    with open(need(folder / "macros.tsv")) as table:
        table.readline()
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{folder / 'macros.tsv'} line {number} not read: {line.strip()}")
            macros[fields[0]] = (fields[1], *map(float, fields[2:]))
    return macros


def def_components(path):
    names = set()
    declared = None
    with open(need(path)) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif declared is not None and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if declared is None or declared != len(names):
        fail(f"{path}: {len(names)} components read, the COMPONENTS section declares {declared}")
    return names


def synthesized_cells(path):
    """Instance names of the synthesized netlist, checked against the count that synthesis reports."""
    names = set()
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    for line in open(need(path)):
        match = pattern.match(line)
        if match and match[1] not in ("module", "input", "output", "inout", "wire"):
            names.add(match[2].lstrip("\\"))
    summary = need(path.parent / "synth_results.txt").read_text()
    counted = re.search(r"^cells (\d+)$", summary, re.M)
    if not counted:
        fail(f"{path.parent / 'synth_results.txt'}: no cell count")
    if int(counted[1]) != len(names):
        fail(f"{path}: {len(names)} instances read, synthesis reports {counted[1]}")
    return names


def stage_files():
    """Stage databases of the level in flow order, the routed one last."""
    stages = []
    for path in level.glob("*.def"):
        match = re.fullmatch(r"(\d+)_(\w+)\.def", path.name)
        if match:
            stages.append((int(match[1]), path.stem))
    stages.sort()
    return [stem for _, stem in stages] + [arguments.routed]


# ----------------------------------------------------------------------------
# Kinds of cells
# ----------------------------------------------------------------------------

# A cell that synthesis did not write was added by the flow. Its name says
# which step added it, and its master says whether it only repeats a
# signal. Hold cells are told apart from repeaters by name alone, because
# repair also uses the delay cells (HB*) as small buffers.
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
ADDED_KINDS = [
    ("hold",          r"^hold\d+$|^input_hold_pad_"),
    ("clock tree",    r"^(clkbuf|clkload|clkinv|cts)|_(pad|trunk|driver)(_|\d|$)|^top_mux_"),
    ("scan tree",     r"_tree_|_route_repeat_|^scan_(en|mode)_inverter"),
    ("port buffer",   r"^(input|output)\d+$|_port_buffer\d*$"),
    ("repeater",      r"^(load_slew|max_cap|max_length|wire|rebuffer|split|buffer|gain|fanout)\d+$"),
    ("restructured",  r"^remap\d+$"),
]
REPAIR_KINDS = {"load_slew": "electrical", "max_cap": "electrical", "max_length": "electrical", "wire": "electrical",
                "rebuffer": "setup", "split": "setup", "buffer": "setup", "gain": "setup", "fanout": "setup"}


def physical(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.physical)


def kind_of(name, cell, synthesized, first_stage):
    if physical(cell["master"]):
        return "physical"
    if cell["type"] == "BLOCK":
        return "macro"
    if name in synthesized:
        return "logic"
    if cell["master"].startswith("TIE"):
        return "logic"
    for kind, pattern in ADDED_KINDS:
        if re.search(pattern, name):
            break
    else:
        fail(f"flow cell {name} ({cell['master']}) has a name of no known step")
    # Long clock wires are repeated by the tree stages under repair's names.
    if kind == "repeater" and re.search(r"clock_(tree|trim)", first_stage.get(name, "")):
        kind = "clock tree"
    if kind == "restructured":
        return "logic"
    if not BUFFER_MASTER.match(cell["master"]):
        fail(f"flow cell {name} of kind {kind} has the master {cell['master']}, not a buffer, inverter or delay cell")
    return kind


def repair_cause(name):
    match = re.match(r"^([a-z_]+?)\d+$", name)
    return REPAIR_KINDS.get(match[1], "other") if match else "other"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

synthesized = synthesized_cells(level / "synth.v")
stages = stage_files()
if arguments.placed not in stages:
    fail(f"no {arguments.placed}.def in {level}")
components = {stage: def_components(level / f"{stage}.def") for stage in stages}
first_stage = {}
for stage in stages:
    for name in components[stage]:
        first_stage.setdefault(name, stage)

layouts = {}
for role, stage in (("placed", arguments.placed), ("routed", arguments.routed)):
    folder = census / stage
    cells = read_cells(folder)
    if set(cells) != components[stage]:
        fail(f"{folder / 'cells.tsv'} and {stage}.def list different instances")
    kinds = {name: kind_of(name, cell, synthesized, first_stage) for name, cell in cells.items()}
    layouts[role] = {"stage": stage, "cells": cells, "units": read_units(folder / "units.txt"),
                     "kinds": kinds, "macros": read_macros(folder)}
routed = layouts["routed"]
cells, kinds, units = routed["cells"], routed["kinds"], routed["units"]
nets = read_nets(census / arguments.routed)

# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------

def read_config(path):
    """A sign-off configuration with the files that it includes, the including file last."""
    config = tomllib.loads(need(path).read_text())
    merged = {}
    if "include" in config:
        merged = read_config(Path(arguments.configs).parent / config["include"])
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = merge(merged[key], value)
        else:
            merged[key] = value
    return merged


def merge(base, extra):
    out = dict(base)
    for key, value in extra.items():
        out[key] = merge(out[key], value) if isinstance(value, dict) and isinstance(out.get(key), dict) else value
    return out


def power_run(mode):
    name = arguments.design if mode == arguments.modes[0] else f"{arguments.design}.{mode}_power"
    folder = build / "signoff" / name
    result = json.loads(need(folder / "report.json").read_text())
    check = result.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"{folder}: the power check did not pass")
    texts = " ".join(item.get("text", "") for item in check.get("items", []))
    if f"mode {mode}," not in texts:
        fail(f"{folder}: the power run is not of mode {mode}")
    figures = {key: value["value"] for key, value in check["figures"].items()}
    corner = re.search(r"mode \S+, corner (\S+)", texts)
    groups = {}
    for line in need(folder / "power" / "clocks.log").read_text().splitlines():
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            groups[match[2]] = match[1]
    if not groups:
        fail(f"{folder / 'power' / 'clocks.log'}: no groups")
    rows = {}
    with open(need(folder / "power" / "instances.tsv")) as table_file:
        if table_file.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{folder / 'power' / 'instances.tsv'}: unexpected header")
        for number, line in enumerate(table_file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{folder / 'power' / 'instances.tsv'} line {number} not read: {line.strip()}")
            try:
                rows[fields[0]] = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{folder / 'power' / 'instances.tsv'} line {number} not read: {line.strip()}")
    if set(rows) != set(cells):
        fail(f"{folder}: the power run is of another layout ({len(set(rows) ^ set(cells))} instances differ)")
    config_name = f"{arguments.design}.toml" if mode == arguments.modes[0] else f"{arguments.design}.{mode}_power.toml"
    config = read_config(Path(arguments.configs) / config_name)
    added_mw = dict(config.get("power", {}).get("macro_mw", {}))
    own_runs = set()
    for note in check.get("notes", []):
        match = re.match(r"^each (\S+) counts with the ([\d.]+) mW of its own run$", note)
        if match:
            added_mw[match[1]] = float(match[2])
            own_runs.add(match[1])
    return {"folder": folder, "figures": figures, "groups": groups, "rows": rows, "added": added_mw,
            "own_runs": own_runs, "corner": corner[1] if corner else "?"}


def power_label(name, group):
    kind = kinds[name]
    if group == "clock":
        if kind == "clock tree":
            return "clock tree: buffers and pads"
        if cells[name]["master"].startswith("ICG"):
            return "clock tree: clock gates"
        return "clock tree: clock muxes, other"
    if group == "sequential":
        return "registers"
    if group == "macro":
        return "SRAMs" if cells[name]["master"].startswith("fake") else "partitions"
    return {"logic": "combinational: logic", "repeater": "combinational: repeaters",
            "hold": "combinational: hold cells", "port buffer": "combinational: port buffers",
            "scan tree": "combinational: scan trees"}.get(kind, "combinational: clock-tree cells")


POWER_ROWS = ["clock tree: buffers and pads", "clock tree: clock gates", "clock tree: clock muxes, other",
              "registers", "combinational: logic", "combinational: repeaters", "combinational: hold cells",
              "combinational: port buffers", "combinational: scan trees", "combinational: clock-tree cells", "SRAMs"]
power = {}
for mode in arguments.modes:
    run = power_run(mode)
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    sign_off = collections.Counter()
    added = collections.Counter()
    for name, values in run["rows"].items():
        if kinds[name] == "physical":
            if any(values):
                fail(f"{name} has power but no function")
            continue
        group = "macro" if kinds[name] == "macro" else run["groups"].get(name, "combinational")
        label = power_label(name, group)
        for index in range(4):
            sums[label][index] += values[index]
        sign_off[group] += values[3]
        extra = run["added"].get(cells[name]["master"], 0.0) if group == "macro" else 0.0
        sign_off[group] += extra
        added["SRAM allowance" if label == "SRAMs" else label] += extra
    # A figure of a partition's own run comes rounded to 1 uW, so each
    # instance counted at it widens the margin by half of that.
    noted = sum(1 for name in run["rows"] if kinds[name] == "macro" and cells[name]["master"] in run["own_runs"])
    margin = 1e-3 + 5e-4 * noted
    for group in ("clock", "sequential", "combinational", "macro"):
        figure = run["figures"].get(f"{group}_power_mw")
        if figure is None or abs(figure - sign_off[group]) > margin:
            fail(f"{mode}: the {group} group sums to {sign_off[group]:.4f} mW, sign-off reports {figure}")
    total = sum(sign_off.values())
    if abs(total - run["figures"]["power_mw"]) > margin:
        fail(f"{mode}: the groups sum to {total:.4f} mW, sign-off reports {run['figures']['power_mw']}")
    power[mode] = {"sums": sums, "added": added, "total": total, "run": run}
first_power = power[arguments.modes[0]]["run"]["rows"]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report = []
sections = []


def section(title):
    sections.append(title)
    number = len(sections)
    report.extend(["", "=" * 78, f"{number}. {title}", "=" * 78, ""])


def text(*lines):
    report.extend(lines)


def table(header, rows):
    if not rows:
        fail(f"section '{sections[-1]}' has an empty table")
    columns = list(zip(*([header] + [[str(value) for value in row] for row in rows])))
    widths = [max(len(value) for value in column) for column in columns]
    line = "  ".join("-" * width for width in widths)
    out = [line, "  ".join(f"{value:<{widths[0]}}" if index == 0 else f"{value:>{widths[index]}}"
                           for index, value in enumerate(header)), line]
    for row in rows:
        out.append("  ".join(f"{str(value):<{widths[0]}}" if index == 0 else f"{str(value):>{widths[index]}}"
                             for index, value in enumerate(row)))
    out.append(line)
    report.extend(out + [""])


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


UNIT_ORDER = ["port0", "port1", "port2", "port3", "distribution", "registers", "other"]

section("Build")
text(f"Build folder      {build}",
     f"Placed layout     {layouts['placed']['stage']}",
     f"Routed layout     {layouts['routed']['stage']}",
     f"Stages read       {' '.join(stages)}",
     f"Synthesized cells {len(synthesized)}")

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

section("Cells by unit")
text("Units follow the level's own rule (units.tcl), applied to each layout: registers and",
     "SRAMs by name, every other gate by the cells that read it. Cells that the rule leaves",
     "open are counted as other. Clock-tree cells, macros and cells without function are",
     "listed apart.", "")

COUNT_KINDS = ["logic", "repeater", "hold", "port buffer", "scan tree"]


def unit_rows(layout):
    counts = collections.defaultdict(collections.Counter)
    for name, kind in layout["kinds"].items():
        if kind in ("physical", "macro", "clock tree"):
            continue
        counts[layout["units"].get(name, "other")][kind] += 1
    rows = []
    for unit in UNIT_ORDER:
        row = counts.get(unit, collections.Counter())
        rows.append([unit, sum(row.values())] + [row[kind] for kind in COUNT_KINDS])
    if set(counts) - set(UNIT_ORDER):
        fail(f"units of no known name: {sorted(set(counts) - set(UNIT_ORDER))}")
    clock = sum(1 for kind in layout["kinds"].values() if kind == "clock tree")
    rows.append(["clock tree", clock, "", "", "", "", ""])
    rows.append(["total", sum(row[1] for row in rows), *[sum(row[2 + index] for row in rows[:-1])
                                                           for index in range(len(COUNT_KINDS))]])
    return rows


for role in ("placed", "routed"):
    layout = layouts[role]
    text(f"Cells of the {role} top ({layout['stage']}), by unit and kind:")
    table(["unit", "cells", "logic", "repeaters", "hold", "port buf", "scan tree"], unit_rows(layout))
    apart = collections.Counter()
    for name, kind in layout["kinds"].items():
        if kind == "physical":
            master = layout["cells"][name]["master"]
            apart["taps" if master.startswith("TAPCELL") else "decaps" if master.startswith("DECAP") else "fillers"] += 1
        elif kind == "macro":
            apart[layout["cells"][name]["master"]] += 1
    text(f"Listed apart in the {role} top:")
    table(["cell", "count"], sorted(apart.items()))

text("Cells of each port's unit placed over the columns of its partition (cell origin",
     "between the partition's west and east edges):")
rows = []
for unit in UNIT_ORDER[:4]:
    row = [unit]
    for role in ("placed", "routed"):
        layout = layouts[role]
        partition = f"u_port{unit[-1]}"
        if partition not in layout["macros"]:
            fail(f"no partition {partition} in the {role} layout")
        west, east = layout["macros"][partition][1], layout["macros"][partition][3]
        members = [name for name, found in layout["units"].items()
                   if found == unit and layout["kinds"].get(name) not in (None, "physical", "macro", "clock tree")]
        over = sum(1 for name in members if west <= layout["cells"][name]["x"] < east)
        row += [len(members), over, share(over, len(members))]
    rows.append(row)
table(["unit", "placed", "over own", "%", "routed", "over own", "%"], rows)

# The flow's own area report counts by name too, with two overlaps that the
# census settles: input hold pads match its clock-pad pattern, and the
# trunk repeaters of the tree stage its repeater pattern.
area = {}
for line in need(level / f"{arguments.routed}.area.txt").read_text().splitlines():
    match = re.match(r"^cells: (.+?)\s+(\d+)$", line)
    if match:
        area[match[1]] = int(match[2])
if not area:
    fail(f"{arguments.routed}.area.txt has no cell counts")
mine = collections.Counter(kinds.values())
taps = sum(1 for name, kind in kinds.items() if kind == "physical" and cells[name]["master"].startswith("TAPCELL"))
input_pads = sum(1 for name in kinds if name.startswith("input_hold_pad_"))
tree_wires = sum(1 for name, kind in kinds.items() if kind == "clock tree" and name.startswith("wire"))
text(f"The routed cells against the flow's own area report ({arguments.routed}.area.txt):")
table(["kind", "census", "area report"],
      [["logic", mine["logic"], area.get("logic", "-")],
       ["repeaters", mine["repeater"], area.get("repeaters", "-")],
       ["port buffers", mine["port buffer"], area.get("port buffers", "-")],
       ["hold cells", mine["hold"], area.get("hold cells", "-")],
       ["clock tree", mine["clock tree"], area.get("clock tree", "-")],
       ["scan trees and routes", mine["scan tree"], area.get("scan trees and routes", "-")],
       ["taps", taps, area.get("taps", "-")]])
text(f"The area report counts the {input_pads} input hold pads as clock tree and the {tree_wires} trunk",
     "repeaters of the tree stage as repeaters.")
if sum(area.values()) != sum(mine[kind] for kind in COUNT_KINDS + ["clock tree"]) + taps:
    fail("the census and the flow's area report count different totals of cells")

# ----------------------------------------------------------------------------
# Repeaters and hold cells by stage
# ----------------------------------------------------------------------------

section("Repeaters and hold cells by stage")
text("A repeater or hold cell is a cell that the synthesized netlist does not hold, with a",
     "buffer, inverter or delay master (BUF, INV, HB). The step that added it is read from",
     "its name: hold and input_hold_pad_ for hold cells; load_slew, max_cap, max_length and wire for",
     "electrical repair (slew, capacitance, wire length); rebuffer, split, gain and fanout for",
     "setup repair; input, output and _port_buffer for port buffers; _tree_ and",
     "_route_repeat_ for the scan trees; clkbuf, _pad, _driver, _trunk and the cells that",
     "the tree stages add for the clock tree. The stage is the first stage database that",
     "holds the cell. Restructured gates (remap) and tie cells are counted as logic.", "")

added = [name for name, kind in kinds.items() if kind in ("repeater", "hold", "port buffer", "scan tree", "clock tree")]
by_stage = collections.defaultdict(collections.Counter)
for name in added:
    kind = kinds[name]
    label = f"repeater, {repair_cause(name)}" if kind == "repeater" else kind
    by_stage[label][first_stage[name]] += 1
used_stages = [stage for stage in stages if any(stage in counts for counts in by_stage.values())]
labels = ["repeater, electrical", "repeater, setup", "hold", "port buffer", "scan tree", "clock tree"]
if set(by_stage) - set(labels):
    fail(f"repeater kinds of no known step: {sorted(set(by_stage) - set(labels))}")
text("Flow cells of the routed top, by the stage that added them:")
rows = [[label] + [by_stage[label][stage] for stage in used_stages] + [sum(by_stage[label].values())]
        for label in labels]
rows.append(["total"] + [sum(row[1 + index] for row in rows) for index in range(len(used_stages) + 1)])
table(["kind"] + [stage.split("_")[0] for stage in used_stages] + ["total"], rows)
text("Stages: " + ", ".join(used_stages) + ".")
repeaters = sum(by_stage["repeater, electrical"].values()) + sum(by_stage["repeater, setup"].values())
holds = sum(by_stage["hold"].values())
text("", f"Repeaters (electrical and setup repair)  {repeaters}",
     f"Hold cells                               {holds}",
     f"Port buffers                             {sum(by_stage['port buffer'].values())}",
     f"Scan-tree cells                          {sum(by_stage['scan tree'].values())}",
     f"Clock-tree cells                         {sum(by_stage['clock tree'].values())}")

placed_kinds = collections.Counter(layouts["placed"]["kinds"].values())
text("", f"At the placed stage the top holds {placed_kinds['repeater']} repeaters, {placed_kinds['port buffer']} port buffers",
     f"and {placed_kinds['scan tree']} scan-tree cells; "
     f"{len([name for name in synthesized if name not in cells])} synthesized cells are gone from the routed top.")

# ----------------------------------------------------------------------------
# Repeaters and hold cells by the units at their ends
# ----------------------------------------------------------------------------

section("Repeaters and hold cells by the units at their ends")
text("Each repeater or hold cell is followed back through the flow's buffers to the pin that",
     "drives its net and forward to the pins that its net reaches. An end is a unit (by the",
     "rule above), a block pin (by interface), an SRAM or a partition. Loads in more than",
     "one unit are named together. A net that reaches only scan inputs (SI) of registers",
     "is a scan chain.", "")

driver_of = {}
loads_of = collections.defaultdict(list)
input_net = {}
for net, (drivers, loads) in nets.items():
    for instance, pin in drivers:
        driver_of[net] = (instance, pin)
        if instance != "PIN":
            loads_of[(instance, "out")].append(net)
    if len(drivers) > 1:
        fail(f"net {net} has {len(drivers)} drivers")
    for instance, pin in loads:
        if instance != "PIN" and BUFFER_MASTER.match(cells[instance]["master"]):
            input_net[instance] = net
walked = {name for name in added if kinds[name] != "clock tree"}


def output_nets(instance):
    return loads_of.get((instance, "out"), [])


def end_label(instance, pin):
    if instance == "PIN":
        interface = re.match(r"^(host|mem\d|reg|scan|clk|rst)", pin)
        return f"pin {interface[1] if interface else 'other'}"
    kind = kinds[instance]
    if kind == "macro":
        master = cells[instance]["master"]
        if master.startswith("fake"):
            return f"sram {units.get(instance, 'other')}"
        return f"partition {instance}"
    if kind == "clock tree":
        return "clock tree"
    return units.get(instance, "other")


def source_of(name):
    seen = set()
    while name in walked and name not in seen:
        seen.add(name)
        net = input_net.get(name)
        if net is None or net not in driver_of:
            return ("undriven", ""), net
        instance, pin = driver_of[net]
        if instance == "PIN" or instance not in walked:
            return (instance, pin), net
        name = instance
    fail(f"loop of flow buffers at {name}")


def sinks_from(start_nets):
    found = []
    pending = list(start_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net][1]:
            if instance != "PIN" and instance in walked:
                pending.extend(output_nets(instance))
            else:
                found.append((instance, pin))
    return found


# A register's scan input is named only where the net reaches nothing else.
def ends_of(sinks):
    ends = sorted({end_label(*sink) for sink in sinks if sink[1] != "SI"})
    return tuple(ends or (["scan chain"] if sinks else ["none"]))


def shown(start, ends):
    return f"{start} -> " + ("+".join(ends) if len(ends) <= 3 else f"{len(ends)} ends")


pairs = collections.defaultdict(collections.Counter)
per_net = collections.defaultdict(collections.Counter)
net_ends = {}
net_names = {}
cell_ends = {}
for name in sorted(walked):
    (instance, pin), net = source_of(name)
    start = "undriven" if instance == "undriven" else end_label(instance, pin)
    kind = "hold" if kinds[name] == "hold" else "repeater" if kinds[name] == "repeater" else kinds[name]
    cell_ends[name] = (start, ends_of(sinks_from(output_nets(name))))
    pairs[cell_ends[name]][kind] += 1
    per_net[net][kind] += 1
    if net not in net_ends:
        sinks = sinks_from([net]) if net else []
        net_ends[net] = (start, ends_of(sinks))
        loads = [sink[0] for sink in sinks if sink[1] != "SI" and sink[0] in synthesized and not sink[0].startswith("_")]
        named = sorted(loads, key=lambda load: (not cells[load]["sequential"], load))
        net_names[net] = (pin if instance == "PIN" else f"{instance}/{pin}", named[0] if named else "-")


def category(start, ends):
    ports = re.compile(r"^port\d$")
    shared = {"distribution", "registers", "other"}
    if start.startswith("pin") or any(end.startswith("pin") for end in ends):
        return "block pins"
    if start.startswith("sram") or any(end.startswith("sram") for end in ends):
        return "SRAM pins"
    if start.startswith("partition") or any(end.startswith("partition") for end in ends):
        return "partition pins"
    if ends == ("scan chain",):
        return "scan chains"
    names = [start, *ends]
    if all(ports.match(name) for name in names):
        return "within one port" if len(set(names)) == 1 else "port to port"
    if any(ports.match(name) for name in names) and any(name in shared for name in names):
        return "port and shared units"
    return "shared units"


CATEGORIES = ["port and shared units", "within one port", "port to port", "shared units",
              "partition pins", "SRAM pins", "block pins", "scan chains"]
summary = collections.defaultdict(collections.Counter)
for (start, ends), counts in pairs.items():
    summary[category(start, ends)].update(counts)
summary_power = collections.Counter()
for name, (start, ends) in cell_ends.items():
    if kinds[name] in ("repeater", "hold"):
        summary_power[category(start, ends)] += first_power[name][3]
if set(summary) - set(CATEGORIES):
    fail(f"ends of no known category: {sorted(set(summary) - set(CATEGORIES))}")
KIND_COLUMNS = ["repeater", "hold", "port buffer", "scan tree"]
text("Repeaters and hold cells of the routed top by the kind of path that they sit on, with",
     f"the power of the repeaters and hold cells in mode {arguments.modes[0]}:")
rows = [[name] + [summary[name][kind] for kind in KIND_COLUMNS] + [f"{summary_power[name]:.3f}"] for name in CATEGORIES]
rows.append(["total"] + [sum(row[1 + index] for row in rows) for index in range(len(KIND_COLUMNS))]
            + [f"{sum(summary_power.values()):.3f}"])
table(["path", "repeaters", "hold", "port buf", "scan tree", "rep+hold mW"], rows)
text(f"The {sum(1 for kind in kinds.values() if kind == 'clock tree')} clock-tree cells sit on clock nets alone and are left out here.", "")

text("The pairs of ends with the most repeaters and hold cells (driver -> loads):")
ranked = sorted(pairs.items(), key=lambda item: -(item[1]["repeater"] + item[1]["hold"]))
rows = [[shown(start, ends), counts["repeater"], counts["hold"], counts["port buffer"], counts["scan tree"]]
        for (start, ends), counts in ranked[:40]]
table(["ends", "repeaters", "hold", "port buf", "scan tree"], rows)

text("Each port to and from the shared units, a cell whose loads lie in several ports counted",
     "with each:")
rows = []
for port in UNIT_ORDER[:4]:
    for shared in ("distribution", "registers", "other"):
        out = sum((counts for (start, ends), counts in pairs.items() if start == port and shared in ends),
                  collections.Counter())
        back = sum((counts for (start, ends), counts in pairs.items() if start == shared and port in ends),
                   collections.Counter())
        rows.append([f"{port} <-> {shared}", out["repeater"], out["hold"], back["repeater"], back["hold"]])
table(["units", "rep out", "hold out", "rep back", "hold back"], rows)

text("The nets with the most repeaters and hold cells, by driver and one named load (a register",
     "where there is one):")
ranked = sorted(per_net.items(), key=lambda item: -(item[1]["repeater"] + item[1]["hold"]))
rows = [[*net_names[net], shown(*net_ends[net]), counts["repeater"], counts["hold"]] for net, counts in ranked[:20]]
table(["driver", "a load", "ends", "repeaters", "hold"], rows)

text("The nets between a port and the shared units with the most repeaters and hold cells:")
crossing = [(net, counts) for net, counts in per_net.items()
            if category(*net_ends[net]) == "port and shared units"]
ranked = sorted(crossing, key=lambda item: -(item[1]["repeater"] + item[1]["hold"]))
rows = [[*net_names[net], shown(*net_ends[net]), counts["repeater"], counts["hold"]] for net, counts in ranked[:20]]
table(["driver", "a load", "ends", "repeaters", "hold"], rows)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

section("Power by group in each mode")
text("Power is the sign-off power runs' own: each instance's internal, switching and leakage",
     "power (power/instances.tsv), computed on the routed netlist with the extracted",
     "parasitics and the activity of the mode's workload in gate simulation. Groups",
     "are sign-off's (power/clocks.log): clock for an instance with a clock on an output,",
     "sequential for a register, macro for an SRAM or partition, combinational for the rest.",
     "Sign-off adds power.macro_mw to each macro of that master, and a partition counts with",
     "the figure of its own run. The clock tree's share excludes the registers' clock pins,",
     "whose internal power sign-off reports per instance with the register.", "")


for mode in arguments.modes:
    entry = power[mode]
    text(f"Power of the top in mode {mode} ({entry['run']['folder'].name}, corner {entry['run']['corner']}), in mW:")
    rows = []
    for label in POWER_ROWS:
        internal, switching, leakage, total = entry["sums"][label]
        rows.append([label, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}"])
    own = [sum(entry["sums"][label][index] for label in POWER_ROWS if label != "SRAMs") for index in range(4)]
    rows.append(["top's own cells"] + [f"{value:.3f}" for value in own])
    rows.append(["SRAM allowance (power.macro_mw)", "", "", "", f"{entry['added']['SRAM allowance']:.3f}"])
    partitions = entry["added"]["partitions"] + entry["sums"]["partitions"][3]
    entry["partitions"] = partitions
    count = sum(1 for name in cells if kinds[name] == "macro" and not cells[name]["master"].startswith("fake"))
    rows.append([f"partitions ({count}, own runs)", "", "", "", f"{partitions:.3f}"])
    rows.append(["block", "", "", "", f"{entry['total']:.3f}"])
    table(["group", "internal", "switching", "leakage", "total"], rows)

text("Block power by mode, in mW:")
rows = []
for mode in arguments.modes:
    entry = power[mode]
    clock = sum(entry["sums"][label][3] for label in POWER_ROWS if label.startswith("clock tree"))
    combinational = sum(entry["sums"][label][3] for label in POWER_ROWS if label.startswith("combinational"))
    leakage = sum(entry["sums"][label][2] for label in POWER_ROWS)
    rows.append([mode, f"{clock:.3f}", f"{entry['sums']['registers'][3]:.3f}", f"{combinational:.3f}",
                 f"{entry['sums']['SRAMs'][3] + entry['added']['SRAM allowance']:.3f}",
                 f"{entry['partitions']:.3f}", f"{leakage:.3f}", f"{entry['total']:.3f}"])
table(["mode", "clock", "registers", "comb", "SRAMs", "partitions", "leakage", "block"], rows)
allowance = ", ".join(f"{value:g} mW for each {master}" for master, value in sorted(power[arguments.modes[0]]["run"]["added"].items())
                      if master.startswith("fake"))
text("SRAMs include the power.macro_mw allowance, which sign-off adds to each SRAM's Liberty",
     f"power in every mode ({allowance}). Leakage is that of the top's own cells",
     "and SRAMs, and is included in the other columns.", "")

text("Each partition counts at one figure. Its own power run (the partition's sign-off run",
     "in the first mode, its power run in the others) splits it as below, in mW:")
partition_masters = {cells[name]["master"] for name in cells if kinds[name] == "macro"
                     and not cells[name]["master"].startswith("fake")}
if len(partition_masters) != 1:
    fail(f"partitions of {len(partition_masters)} masters: {sorted(partition_masters)}")
partition_master = partition_masters.pop()
rows = []
for mode in arguments.modes:
    name = partition_master if mode == arguments.modes[0] else f"{partition_master}.{mode}_power"
    result = json.loads(need(build / "signoff" / name / "report.json").read_text())
    figures = {key: value["value"] for key, value in result.get("checks", {}).get("power", {}).get("figures", {}).items()}
    if "power_mw" not in figures:
        fail(f"{build / 'signoff' / name}: no power figures")
    counted = power[mode]["run"]["added"].get(partition_master)
    if counted is None or abs(counted - figures["power_mw"]) > 0.01:
        fail(f"{mode}: the top counts each partition at {counted} mW, its own run gives {figures['power_mw']:.4f}")
    rows.append([mode, f"{figures['clock_power_mw']:.3f}", f"{figures['sequential_power_mw']:.3f}",
                 f"{figures['combinational_power_mw']:.3f}", f"{figures['leakage_power_mw']:.3f}",
                 f"{figures['power_mw']:.3f}", f"{counted:.3f}"])
table(["mode", "clock", "registers", "comb", "leakage", "own run", "counted"], rows)

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

section("Clock gating by unit")
text("A register is gated when the clock at its clock pin comes, through buffers and",
     "inverters only, from the output of a clock gate (ICG). Clock power of a register is its",
     "own power in the first mode plus an equal share of its leaf clock buffer's power. Its",
     "own power also holds its data and output switching, which for a register that rarely",
     "loads is small beside the clock.", "")

registers = [name for name, cell in cells.items()
             if cell["sequential"] and kinds[name] == "logic" and not cell["master"].startswith("ICG")]
clock_net = {}
for net, (drivers, loads) in nets.items():
    for instance, pin in loads:
        if instance in cells and pin == "CLK":
            clock_net[instance] = net


def gate_of(register):
    net = clock_net.get(register)
    if net is None:
        fail(f"register {register} has no clock net")
    for _ in range(200):
        instance, pin = driver_of.get(net, ("undriven", ""))
        if instance in ("PIN", "undriven"):
            return None
        master = cells[instance]["master"]
        if master.startswith("ICG"):
            return instance
        if not BUFFER_MASTER.match(master):
            return None
        net = input_net[instance]
    fail(f"clock path of {register} does not end")


gated = {name: gate_of(name) for name in registers}
clock_share = {}
for name in registers:
    instance, pin = driver_of[clock_net[name]]
    leaf = first_power[instance][3] / max(len(nets[clock_net[name]][1]), 1) if instance != "PIN" else 0.0
    clock_share[name] = first_power[name][3] + leaf

text("Registers of the top behind a clock gate, by unit:")
rows = []
for unit in UNIT_ORDER:
    members = [name for name in registers if units.get(name, "other") == unit]
    behind = sum(1 for name in members if gated[name])
    rows.append([unit, len(members), behind, share(behind, len(members)),
                 f"{sum(clock_share[name] for name in members if gated[name]):.3f}",
                 f"{sum(clock_share[name] for name in members if not gated[name]):.3f}"])
rows.append(["total", len(registers), sum(1 for name in registers if gated[name]),
             share(sum(1 for name in registers if gated[name]), len(registers)),
             f"{sum(clock_share[name] for name in registers if gated[name]):.3f}",
             f"{sum(clock_share[name] for name in registers if not gated[name]):.3f}"])
table(["unit", "registers", "gated", "%", "gated mW", "ungated mW"], rows)


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


groups = collections.defaultdict(list)
for name in registers:
    if not gated[name]:
        groups[register_group(name)].append(name)
text("The ungated register groups with the most clock power (every port's slice together):")
ranked = sorted(groups.items(), key=lambda item: -sum(clock_share[name] for name in item[1]))
rows = [[group, len(members), f"{sum(clock_share[name] for name in members):.3f}",
         f"{1e3 * sum(clock_share[name] for name in members) / len(members):.2f}"]
        for group, members in ranked[:20]]
table(["register group", "registers", "mW", "uW each"], rows)

gates = collections.Counter(gate for gate in gated.values() if gate)
text(f"{len(gates)} clock gates drive {sum(gates.values())} registers; the gated groups are these:")
gated_groups = collections.Counter(register_group(name) for name in registers if gated[name])
table(["register group", "registers"], [[group, count] for group, count in gated_groups.most_common(12)])

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

section("Checks")
recorded = read_units(level / "units.txt")
common = [name for name in recorded if name in units]
agree = sum(1 for name in common if recorded[name] == units[name])
text(f"Units of the routed top against the build's units.txt (global placement): {agree} of",
     f"{len(common)} cells in both agree ({share(agree, len(common))}%).",
     f"Power runs read: {', '.join(str(power[mode]['run']['folder']) for mode in arguments.modes)}.",
     "Each run's groups sum to its clock, sequential, combinational and macro figures and to",
     "its block power within 1 uW, and 0.5 uW more for each partition counted at its own",
     "run's figure, and each run lists the routed top's instances.")

expected = ["Build", "Cells by unit", "Repeaters and hold cells by stage",
            "Repeaters and hold cells by the units at their ends", "Power by group in each mode",
            "Clock gating by unit", "Checks"]
if sections != expected:
    fail(f"report sections {sections} differ from {expected}")
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(f"Census of {arguments.design}\n" + "\n".join(report) + "\n")
print(f"census: {arguments.out} written, {repeaters} repeaters and {holds} hold cells, "
      f"block {power[arguments.modes[0]]['total']:.2f} mW in {arguments.modes[0]}")
