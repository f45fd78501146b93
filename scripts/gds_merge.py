#!/usr/bin/env python3
import argparse
import collections
import sys
import time
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"FAIL gds_merge: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the layouts of its cells, pads and memories.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file whose DEF reader options are used")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def def_masters(path):
    """Masters and instance counts of the COMPONENTS section, read from the text."""
    counts, inside = collections.Counter(), False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                counts[words[2]] += 1
    return counts


def def_design(path):
    with open(path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                return line.split()[1]
    fail(f"{path} names no design")


def reader_options(lyt, lefs):
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The map file is named relative to the technology file; the LEFs are
    # given in full, since a DEF read from another folder would lose its vias.
    config.map_file = str(Path(lyt).parent / Path(config.map_file).name)
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Every macro is left empty here and takes its shapes from the GDS files.
    config.macro_resolution_mode = 2
    return options


def main():
    arguments = parse_arguments()
    start = time.time()
    for path in [arguments.def_file, arguments.lyt, *arguments.lef, *arguments.gds]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # DEF
    design = def_design(arguments.def_file)
    masters = def_masters(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.def_file, reader_options(arguments.lyt, arguments.lef))
    if not layout.has_cell(design):
        fail(f"the DEF gave no cell {design}")
    top = layout.cell(design)
    print(f"def: {sum(masters.values())} instances of {len(masters)} masters, {time.time() - start:.0f} s")

    # CELL LAYOUTS
    for path in arguments.gds:
        layout.read(path)
    print(f"gds: {len(arguments.gds)} files read, {time.time() - start:.0f} s")

    # Only the design's own tree stays; the libraries bring every cell they hold.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # CHECKS
    problems = []
    placed = collections.Counter(instance.cell.name for instance in top.each_inst())
    for master, count in sorted(masters.items()):
        if not layout.has_cell(master):
            problems.append(f"{master}: no cell")
            continue
        cell = layout.cell(master)
        if cell.is_ghost_cell() or cell.bbox().empty():
            problems.append(f"{master}: no layout in any GDS file")
        if placed[master] != count:
            problems.append(f"{master}: {placed[master]} placed where the DEF has {count}")
    empty_vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_") and cell.bbox().empty()]
    if empty_vias:
        problems.append(f"{len(empty_vias)} vias have no shapes, such as {empty_vias[0]}")
    if problems:
        for problem in problems:
            print(f"FAIL gds_merge: {problem}")
        sys.exit(1)

    # OUTPUT
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    box = top.dbbox()
    print(f"gds: {design} {box.width():.2f} x {box.height():.2f} um, {sum(placed.values())} instances, "
          f"{len(list(layout.each_cell()))} cells, {time.time() - start:.0f} s")
    print(f"PASS gds_merge: {arguments.out}")


if __name__ == "__main__":
    main()
