#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placed cells coloured by unit
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed DEF with each unit's cells in a colour of its own.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--units", required=True, help="lines of 'instance unit'")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' sizes")
parser.add_argument("--regions", help="lines of 'unit west south east north' in microns, drawn as outlines")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Unit, colour and drawing order: macros first, the units on top
UNITS = [
    ("macro",        0x404040),
    ("other",        0xb0b0b0),
    ("port0",        0xd62728),
    ("port1",        0x2ca02c),
    ("port2",        0x1f77b4),
    ("port3",        0xff7f0e),
    ("distribution", 0x9467bd),
    ("registers",    0x8c564b),
]


def fail(message):
    sys.exit("unit_picture: " + message)


def read_text(path):
    if not Path(path).is_file():
        fail("missing " + path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Masters, units and placed cells
# ----------------------------------------------------------------------------

sizes = {}
for lef in arguments.lef:
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(lef), re.S | re.M):
        sizes[name] = (float(width), float(height))
if not sizes:
    fail("no master sizes in the LEF files given")

units = {}
for number, line in enumerate(read_text(arguments.units).splitlines(), start=1):
    fields = line.split()
    if len(fields) != 2:
        fail("%s:%d: unparsed line: %s" % (arguments.units, number, line))
    units[fields[0].replace("\\", "")] = fields[1]

text = read_text(arguments.def_file)
scale = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not scale or not die or not section:
    fail("%s lacks its units, die area or components" % arguments.def_file)
per_micron = float(scale.group(1))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
outline = layout.layer(100, 0)
x0, y0, x1, y1 = (int(value) for value in die.groups())
top.shapes(outline).insert(db.Box(x0, y0, x1, y1))

counts = {unit: 0 for unit, _ in UNITS}
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in section.group(1).split(";"):
    match = component.search(entry)
    if not match:
        continue
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        fail("no size for master %s" % master)
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if width * height > 100.0:
        unit = "macro"
    else:
        unit = units.get(name, "other")
    counts[unit] = counts.get(unit, 0) + 1
    left, bottom = int(x), int(y)
    top.shapes(layers[unit]).insert(db.Box(left, bottom, left + int(width * per_micron), bottom + int(height * per_micron)))

# Region outlines in the colour of their unit
frames = {}
if arguments.regions:
    for number, line in enumerate(read_text(arguments.regions).splitlines(), start=1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            fail("%s:%d: unparsed line: %s" % (arguments.regions, number, line))
        west, south, east, north = (int(round(float(value) * per_micron)) for value in fields[1:])
        frame = frames.setdefault(fields[0], layout.layer(200 + len(frames), 0))
        width = int(0.6 * per_micron)
        region = db.Region(db.Box(west, south, east, north)) - db.Region(db.Box(west + width, south + width, east - width, north - width))
        top.shapes(frame).insert(region)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for unit, colour in UNITS + [("outline", 0x000000)]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer = 100 if unit == "outline" else [name for name, _ in UNITS].index(unit) + 1
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if unit == "outline" else 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
colours = dict(UNITS)
for index, unit in enumerate(frames):
    properties = lay.LayerPropertiesNode()
    properties.source_layer = 200 + index
    properties.source_datatype = 0
    properties.fill_color = colours[unit]
    properties.frame_color = colours[unit]
    properties.dither_pattern = 0
    properties.name = unit + " region"
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = top.dbbox()
view.zoom_box(box)
height = max(1, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.out, arguments.width, height)
print("unit_picture: wrote %s, %s" % (arguments.out, ", ".join("%s %d" % (unit, counts[unit]) for unit, _ in UNITS)))
