#!/usr/bin/env python3
# ============================================================================
# check_regions.py : every unit cell inside its region
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Fail if a cell of a held unit lies outside that unit's region.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' sizes")
parser.add_argument("--regions", required=True, help="lines of 'unit west south east north' in microns")
parser.add_argument("--units", required=True, help="lines of 'instance unit'")
parser.add_argument("--held", nargs="+", required=True, help="units whose every cell must lie inside their region")
parser.add_argument("--listed", nargs="*", default=[], help="units held at placement whose cells outside are listed only")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit("check_regions: " + message)


def read_text(path):
    if not Path(path).is_file():
        fail("missing " + path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Masters, regions, units and placed cells
# ----------------------------------------------------------------------------

# The SRAMs carry their port's unit too, but stand beside the regions.
sizes = {}
blocks = set()
for lef in arguments.lef:
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(lef), re.S | re.M):
        size = re.search(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s+CLASS\s+(\S+)", body, re.M)
        if not size or not kind:
            fail("master %s has no size or class" % name)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if kind.group(1) == "BLOCK":
            blocks.add(name)
if not sizes:
    fail("no master sizes in the LEF files given")

boxes = {}
for number, line in enumerate(read_text(arguments.regions).splitlines(), start=1):
    fields = line.split()
    if len(fields) != 5:
        fail("%s:%d: unparsed line: %s" % (arguments.regions, number, line))
    try:
        boxes.setdefault(fields[0], []).append(tuple(float(value) for value in fields[1:]))
    except ValueError:
        fail("%s:%d: unparsed line: %s" % (arguments.regions, number, line))

units = {}
for number, line in enumerate(read_text(arguments.units).splitlines(), start=1):
    fields = line.split()
    if len(fields) != 2:
        fail("%s:%d: unparsed line: %s" % (arguments.units, number, line))
    units[fields[0].replace("\\", "")] = fields[1]

text = read_text(arguments.def_file)
scale = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not scale or not section:
    fail("%s lacks its units or components" % arguments.def_file)
per_micron = float(scale.group(1))

placed = {}
for statement in section.group(2).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    found = re.match(r"-\s+(\S+)\s+(\S+)", statement)
    if not found:
        fail("unparsed component: " + statement[:200])
    location = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    placed[found.group(1).replace("\\", "")] = (found.group(2), location)
if len(placed) != int(section.group(1)):
    fail("%d components read, %d declared" % (len(placed), int(section.group(1))))

# ----------------------------------------------------------------------------
# Cells inside their regions
# ----------------------------------------------------------------------------

rows = []
outside_total = 0
for unit in arguments.held + arguments.listed:
    if unit not in boxes:
        fail("unit %s has no region in %s" % (unit, arguments.regions))
    members = sorted(name for name, found in units.items() if found == unit)
    if not members:
        fail("unit %s has no cells in %s" % (unit, arguments.units))
    inside = 0
    gone = 0
    outside = []
    for name in members:
        if name not in placed:
            # Repair may remove a buffer of the netlist, or merge it.
            gone += 1
            continue
        master, location = placed[name]
        if master not in sizes:
            fail("no size for master %s of %s" % (master, name))
        if master in blocks:
            gone += 1
            continue
        if not location:
            fail("cell %s of %s is not placed" % (name, unit))
        x = int(location.group(1)) / per_micron
        y = int(location.group(2)) / per_micron
        width, height = sizes[master]
        if location.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        slack = 0.5 / per_micron
        if any(x >= x0 - slack and y >= y0 - slack and x + width <= x1 + slack and y + height <= y1 + slack
               for x0, y0, x1, y1 in boxes[unit]):
            inside += 1
        else:
            outside.append("%s %s at (%.3f, %.3f)" % (name, master, x, y))
    rows.append((unit, len(members), inside, gone, outside))
    if unit in arguments.held:
        outside_total += len(outside)

with open(arguments.report, "w") as report:
    report.write("%-14s %8s %8s %8s %8s  %s\n" % ("unit", "cells", "inside", "other", "outside", "judged"))
    for unit, members, inside, gone, outside in rows:
        judged = "yes" if unit in arguments.held else "listed"
        report.write("%-14s %8d %8d %8d %8d  %s\n" % (unit, members, inside, gone, len(outside), judged))
    for unit, members, inside, gone, outside in rows:
        for line in outside[:50]:
            report.write("outside %s: %s\n" % (unit, line))
print(open(arguments.report).read(), end="")
if outside_total:
    fail("%d cells lie outside their regions" % outside_total)
print("REGIONS PASS: every placed cell of %s inside its region" % ", ".join(arguments.held))
