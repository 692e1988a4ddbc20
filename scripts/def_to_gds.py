#!/usr/bin/env python3
# ============================================================================
# def_to_gds.py : full GDS of a placed or routed DEF
# ============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

VIA_PREFIX = "VIA_"
ROUTING_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL"}


class MergeError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Merge a DEF with the GDS layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", action="append", required=True,
                        help="GDS whose top cells replace the LEF abstracts")
    parser.add_argument("--tech", required=True, help="KLayout .lyt of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default=None,
                        help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def check_files(arguments):
    paths = [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise MergeError("missing input: " + ", ".join(missing))


def read_def(arguments):
    technology = db.Technology()
    technology.load(os.path.abspath(arguments.tech))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The kit's LEF list counts from the DEF's folder, and that folder may
    # hold a stale abstract of the same block. Only the LEFs given are read.
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False

    # Take the LEF geometry of every macro. The default resolves FOREIGN
    # macros into ghost cells, which the GDS writer leaves undefined.
    config.macro_resolution_mode = 1
    config.via_cellname_prefix = VIA_PREFIX
    options.lefdef_config = config

    # The reader warns that the DEF UNITS do not match its database unit.
    # That is expected, because the kit's 0.25 nm unit is kept for the GDS.
    layout = db.Layout()
    try:
        layout.read(arguments.def_file, options)
    except RuntimeError as error:
        raise MergeError(f"cannot read {arguments.def_file}: {error}")

    top = layout.cell(arguments.top)
    if top is None or not top.is_top():
        found = ", ".join(cell.name for cell in layout.top_cells())
        raise MergeError(f"{arguments.def_file} has no top cell {arguments.top} (found: {found})")
    return layout, top


def routed_vias(def_file):
    names = set()
    in_wiring = False

    # A via of the wiring is the name after a point, as in "( 100 200 ) VIA12"
    reference = re.compile(r"\)\s*(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)")
    with open(def_file) as stream:
        for line in stream:
            words = line.split(maxsplit=2)
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                in_wiring = True
            elif words[0] == "END" and words[1:2] in (["NETS"], ["SPECIALNETS"]):
                in_wiring = False
            elif in_wiring and ")" in line:
                names.update(name for name in reference.findall(line)
                             if name not in ROUTING_WORDS)
    return names


def read_libraries(gds_files, dbu):
    libraries = {}
    for path in gds_files:
        library = db.Layout()
        try:
            library.read(path)
        except RuntimeError as error:
            raise MergeError(f"cannot read {path}: {error}")
        if abs(library.dbu - dbu) > 1e-9:
            raise MergeError(f"{path} has a database unit of {library.dbu} um, the DEF {dbu} um")
        for cell in library.top_cells():
            if cell.name in libraries:
                raise MergeError(f"cell {cell.name} is in {libraries[cell.name][2]} and {path}")
            libraries[cell.name] = (library, cell, path)
    return libraries


# ----------------------------------------------------------------------------
# Cell replacement
# ----------------------------------------------------------------------------

class TreeCopy:
    # A subcell of a block that has the name of a cell already replaced (a
    # standard cell from the same kit GDS) is shared. Every other subcell is
    # copied under a unique name, because a via name of the block's DEF can
    # stand for another via in this DEF.

    def __init__(self, layout):
        self.layout = layout
        self.replaced = {}
        self.copies = {}

    def fill(self, cell, source, source_cell):
        cell.clear()
        for layer in source.layer_indexes():
            shapes = source_cell.shapes(layer)
            if not shapes.is_empty():
                cell.shapes(self.layout.layer(source.get_info(layer))).insert(shapes)

        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.child(source, instance.cell_index)
            if instance.prop_id:
                cell.insert(array, instance.prop_id)
            else:
                cell.insert(array)

    def child(self, source, index):
        name = source.cell_name(index)
        if name in self.replaced:
            return self.replaced[name]
        key = (id(source), index)
        if key not in self.copies:
            cell = self.layout.create_cell(self.layout.unique_cell_name(name))
            self.copies[key] = cell.cell_index()
            self.fill(cell, source, source.cell(index))
        return self.copies[key]

    def replace(self, cell, source, source_cell):
        self.fill(cell, source, source_cell)
        self.replaced[cell.name] = cell.cell_index()


def replace_cells(layout, top, libraries, allow_empty):
    used = [layout.cell(index) for index in top.each_child_cell()]
    macros = [cell for cell in used if not cell.name.startswith(VIA_PREFIX)]

    missing = sorted(cell.name for cell in macros if cell.name not in libraries
                     and not (allow_empty and allow_empty.fullmatch(cell.name)))
    if missing:
        raise MergeError(f"{len(missing)} cells have no GDS layout and are not allowed empty: " + ", ".join(missing))

    # Flat library cells go first, so that blocks share them
    with_layout = [cell for cell in macros if cell.name in libraries]
    with_layout.sort(key=lambda cell: libraries[cell.name][1].hierarchy_levels())
    copier = TreeCopy(layout)
    for cell in with_layout:
        library, source_cell, _ = libraries[cell.name]
        copier.replace(cell, library, source_cell)

    empty = sorted(cell.name for cell in macros if cell.name not in libraries)
    for name in empty:
        layout.cell(name).clear()
    return with_layout, empty


# ----------------------------------------------------------------------------
# Checks and summary
# ----------------------------------------------------------------------------

def check_vias(layout, top, def_file):
    lost = []
    for name in sorted(routed_vias(def_file)):
        cell = layout.cell(VIA_PREFIX + name)
        if cell is None or cell.bbox().empty():
            lost.append(name)
    if lost:
        raise MergeError(f"{len(lost)} vias of the wiring have no geometry "
                         "(is the technology LEF given?): " + ", ".join(lost[:10]))

    instances = sum(1 for instance in top.each_inst()
                    if layout.cell_name(instance.cell_index).startswith(VIA_PREFIX))
    kinds = sum(1 for index in top.each_child_cell()
                if layout.cell_name(index).startswith(VIA_PREFIX))
    return instances, kinds


def die_size(layout, top):
    box = top.bbox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name == "DIEAREA" and not top.shapes(layer).is_empty():
            box = db.Region(top.shapes(layer)).bbox()
    return box.width() * layout.dbu, box.height() * layout.dbu


def write_gds(layout, top, out):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.select_cell(top.cell_index())

    # The GDS appears under its name only when it is complete
    partial = out + ".partial"
    try:
        layout.write(partial, options)
        os.replace(partial, out)
    except (RuntimeError, OSError) as error:
        raise MergeError(f"cannot write {out}: {error}")
    finally:
        if os.path.exists(partial):
            os.remove(partial)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    start = time.time()
    allow_empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None

    try:
        check_files(arguments)
        layout, top = read_def(arguments)
        via_count, via_kinds = check_vias(layout, top, arguments.def_file)
        libraries = read_libraries(arguments.gds, layout.dbu)
        replaced, empty = replace_cells(layout, top, libraries, allow_empty)
        width, height = die_size(layout, top)
        write_gds(layout, top, arguments.out)
    except MergeError as error:
        print(f"def_to_gds: error: {error}", file=sys.stderr)
        print(f"def_to_gds: {arguments.out} not written", file=sys.stderr)
        return 1

    print(f"def_to_gds: top cell      {top.name}, die {width:.3f} x {height:.3f} um")
    print(f"def_to_gds: replaced      {len(replaced)} cells from {len(arguments.gds)} GDS files")
    print(f"def_to_gds: empty by rule {len(empty)} cells" + (f" ({', '.join(empty)})" if empty else ""))
    print(f"def_to_gds: vias          {via_count} placed, {via_kinds} kinds")
    print(f"def_to_gds: wrote         {arguments.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
