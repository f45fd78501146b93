#!/usr/bin/env python3
import argparse
import json
import math
import os
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

# LAYERS
DIEAREA = (189, 4)
EDGE_SEAL = (39, 0)
ACTIV, GATPOLY = (1, 0), (5, 0)
ACTIV_FILL, GATPOLY_FILL = (1, 22), (5, 22)
METALS = {
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0),
}
FILLED_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
# Everything that the front-end fill keeps its distance from: diffusion, gate,
# contacts, implants and their blocks, wells, buried layer, thick oxide.
FRONT_END_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                    (44, 0), (46, 21), (1, 23), (5, 23)]

# FILL PATTERNS (um)
SEAL_CLEARANCE = 10.0          # inside the seal ring's inner edge
OUTLINE_CLEARANCE = 2.0        # front-end fill to any cell outline
MACRO_CLEARANCE = 5.0          # metal fill to SRAMs, pads and bond pads
FRONT_END_SPACE = 1.5          # covers AFil.c to AFil.i and GFil.d to GFil.f
FRONT_END_PITCH = (5.0, 5.2)   # Activ fill 1.4 apart, poly fill 0.8 apart
ACTIV_SQUARE = 3.6
POLY_BAR = 0.8
POLY_BARS = (0.4, 2.4)         # across the Activ square, as the kit's own fill does
POLY_END = 0.4                 # beyond the Activ square, above GFil.j
METAL_SPACE = 0.6              # fill to drawn metal, above MFil.c
# Metal1 leaves room for a bar between the rails of a row of fill cells, and
# Metal2 and Metal3 between the wires of pin access and routing in the middle
# of the core, whose 800 um window otherwise falls below 25%.
METAL_SPACE_LOWER = {"Metal1": 0.5, "Metal2": 0.45, "Metal3": 0.5}
METAL_GAP = 1.0                # between fill squares, above MFil.b
METAL_TARGET = 0.5             # global density aimed at, between Mn.j and Mn.k
METAL_CEILING = 0.56           # global density that the first pass must not pass
METAL_SHARE = (0.45, 0.7)      # first-pass density within the free area
METAL_SHARE_M1 = 0.6           # larger squares leave Metal1 fill fewer places in the rows
# Passes after the first, into what is left: a bar that fits between the rails
# of a row of fill cells, then small squares. These follow the local shape of
# what is left, not one grid, so two of them can come closer than MFil.b; the
# smaller of each such pair is removed afterwards.
METAL_LEFTOVERS = [(3.0, 2.0, 0.8), (2.0, 3.0, 0.8), (1.2, 1.2, 0.8), (1.0, 1.0, 0.6)]
FILL_SPACE = 0.42              # MFil.b

WINDOW, STEP, BIN = 800.0, 400.0, 40.0


def fail(message):
    print(f"FAIL seal_and_fill: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Adds the kit's seal ring and metal and front-end fill to a chip GDS.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output")
    parser.add_argument("--report", help="density table")
    parser.add_argument("--check-only", action="store_true", help="measure the densities of the input and add nothing")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", *parts)
    if not path.exists():
        fail(f"missing kit file {path}")
    return path


def density_limits():
    """The kit's density rules, from the same rule files that its deck reads."""
    default = kit_path("libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    tech = kit_path("libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
    rules = json.loads(default.read_text())["drc_rules"] | json.loads(tech.read_text()).get("drc_rules", {})
    limits = {"Activ": (rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"]),
              "GatPoly": (rules["GFil_g"], 1.0, None, None),
              "Metal1": (rules["M1_j"], rules["M1_k"], rules["MFil_h"], rules["MFil_k"])}
    for name in FILLED_METALS[1:]:
        limits[name] = (rules["Mn_j"], rules["Mn_k"], rules["MFil_h"], rules["MFil_k"])
    limits["TopMetal1"] = (rules["TM1_c"], rules["TM1_d"], None, None)
    limits["TopMetal2"] = (rules["TM2_c"], rules["TM2_d"], None, None)
    if rules["AFil_g_w"] != WINDOW or rules["MFil_h_w"] != WINDOW:
        fail("the kit's density window is no longer 800 um")
    return limits


def um(value):
    return round(value * 1000)


def flat(layout, cell, layer, within=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if within is None:
        region = db.Region(cell.begin_shapes_rec(index))
    else:
        region = db.Region(db.RecursiveShapeIterator(layout, cell, index, within, True))
    region.merged_semantics = True
    return region


# SEAL RING
def add_seal_ring(layout, top, die):
    script = kit_path("libs.tech/klayout/tech/scripts/sealring.py")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit_path("libs.tech/klayout")))
    with tempfile.TemporaryDirectory() as folder:
        ring_file = Path(folder, "sealring.gds")
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script), "-rd", f"width={die.width() / 1000:.3f}",
                   "-rd", f"height={die.height() / 1000:.3f}", "-rd", f"output={ring_file}"]
        result = subprocess.run(command, env=environment, cwd=folder, capture_output=True, text=True)
        if result.returncode != 0 or not ring_file.is_file():
            fail(f"the kit's seal ring script stopped: {(result.stdout + result.stderr)[-400:]}")
        ring = db.Layout()
        ring.read(str(ring_file))
    ring_top = ring.top_cells()[0]
    if ring_top.bbox() != db.Box(0, 0, die.width(), die.height()):
        fail(f"the seal ring covers {ring_top.dbbox()}, not the die")
    # The ring is flattened into the design's own top cell, where the decks expect it.
    move = db.ICplxTrans(die.left, die.bottom)
    for index in ring.layer_indexes():
        info = ring.get_info(index)
        shapes = db.Region(ring_top.begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes.transformed(move))


def seal_inside(layout, top):
    seal = flat(layout, top, EDGE_SEAL)
    holes = seal.merged().holes()
    if holes.count() != 1:
        fail(f"the seal ring has {holes.count()} openings where one is expected")
    return db.Region(holes.bbox()).sized(-um(SEAL_CLEARANCE))


def outlines(layout, top):
    """Cell outlines: every cell, and the SRAMs and pad ring alone."""
    every, large = db.Region(), db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or instance.cell.bbox().empty():
            continue
        box = instance.bbox()
        every.insert(box)
        if not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") or name.startswith(("sg13g2_Corner", "sg13g2_Filler")):
            large.insert(box)
    return every.merged(), large.merged()


# FILL CELLS
def front_end_cell(layout):
    cell = layout.create_cell("cagayan_fill_front_end")
    cell.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(0, um(POLY_END), um(ACTIV_SQUARE), um(POLY_END + ACTIV_SQUARE)))
    for left in POLY_BARS:
        cell.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(um(left), 0, um(left + POLY_BAR), um(ACTIV_SQUARE + 2 * POLY_END)))
    return cell, cell.bbox()


def metal_cell(layout, name, layer, width, height):
    cell = layout.create_cell(f"cagayan_fill_{name}_{width:.1f}x{height:.1f}".replace(".", "p"))
    box = db.Box(0, 0, um(width), um(height))
    cell.shapes(layout.layer(layer[0], 22)).insert(box)
    return cell, box


def fill(top, region, cell, box, pitch_x, pitch_y, origin, margin=0.0):
    """Places fill cells, and returns what is left at least margin away from them."""
    left = db.Region()
    top.fill_region(region, cell.cell_index(), box, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                    origin, left, db.Vector(um(margin), um(margin)), None)
    return left


def remove_close_fill(layout, top, layer):
    """Deletes the smaller fill cell of each pair that stands closer than FILL_SPACE."""
    index = layout.layer(*layer)
    removed = 0
    for _ in range(4):
        close = db.Region(top.begin_shapes_rec(index)).space_check(um(FILL_SPACE))
        if close.is_empty():
            return removed
        for pair in close.each():
            spot = pair.bbox().enlarged(1)
            found = [instance for instance in top.each_overlapping_inst(spot) if instance.cell.name.startswith("cagayan_fill_")]
            for instance in found:
                if instance.is_regular_array():
                    instance.explode()
            found = [instance for instance in top.each_overlapping_inst(spot)
                     if instance.cell.name.startswith("cagayan_fill_") and not instance.cell.bbox(index).empty()]
            if found:
                min(found, key=lambda instance: instance.cell.bbox().area()).delete()
                removed += 1
    fail(f"fill on layer {layer[0]}/{layer[1]} still breaks its spacing")


def placed_area(top, cell):
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return count * cell.bbox().area() / 1e6


def area(region):
    return region.area() / 1e6


def add_fill(layout, top, die):
    inside = seal_inside(layout, top)
    every, large = outlines(layout, top)
    die_area = die.width() * die.height() / 1e6
    corner = db.Point(die.left, die.bottom)

    # FRONT-END FILL
    start = time.time()
    allowed = inside - every.sized(um(OUTLINE_CLEARANCE))
    keep_out = db.Region()
    for layer in FRONT_END_LAYERS:
        keep_out += flat(layout, top, layer, allowed)
    allowed -= keep_out.sized(um(FRONT_END_SPACE))
    cell, box = front_end_cell(layout)
    fill(top, allowed, cell, box, *FRONT_END_PITCH, corner)
    print(f"fill: front end over {area(allowed):.0f} um2, {placed_area(top, cell):.0f} um2 of tiles, {time.time() - start:.0f} s", flush=True)

    # METAL FILL
    trans = flat(layout, top, TRANS).sized(um(1.0))
    blocked = flat(layout, top, NO_METAL_FILL)
    for name in FILLED_METALS:
        start = time.time()
        layer = METALS[name]
        space = um(METAL_SPACE_LOWER.get(name, METAL_SPACE))
        drawn = flat(layout, top, layer) + flat(layout, top, (layer[0], 2))
        slits = flat(layout, top, (layer[0], 24)) + flat(layout, top, (layer[0], 23))
        allowed = inside - large.sized(um(MACRO_CLEARANCE)) - drawn.sized(space) - trans - blocked - slits.sized(space)
        free = area(allowed)
        needed = METAL_TARGET * die_area - area(drawn.merged())
        if needed <= 0 or free <= 0:
            print(f"fill: {name} needs none", flush=True)
            continue
        # The square is sized for the target, but dense enough to lift the windows
        # where routing leaves little room, unless the layer would pass its ceiling.
        floor = min(METAL_SHARE[0], max((METAL_CEILING * die_area - area(drawn.merged())) / free, 0.15))
        share = min(max(needed / free, floor), METAL_SHARE_M1 if name == "Metal1" else METAL_SHARE[1])
        root = math.sqrt(share)
        side = min(max(round(METAL_GAP * root / (1 - root) * 10) / 10, 1.2), 4.8)
        cell, box = metal_cell(layout, name, layer, side, side)
        left = fill(top, allowed, cell, box, side + METAL_GAP, side + METAL_GAP, corner, METAL_GAP)
        added = placed_area(top, cell)
        for width, height, gap in METAL_LEFTOVERS:
            if added >= needed:
                break
            cell, box = metal_cell(layout, name, layer, width, height)
            left = fill(top, left, cell, box, width + gap, height + gap, None, gap)
            added += placed_area(top, cell)
        removed = remove_close_fill(layout, top, (layer[0], 22))
        print(f"fill: {name} squares of {side:.1f} um over {free:.0f} um2, {added:.0f} of {needed:.0f} um2 wanted, "
              f"{removed} too close removed, {time.time() - start:.0f} s", flush=True)


# DENSITY
class Bins(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def measure(layout, top, die, threads):
    """Global density of every layer, and the extreme 800 um window of those with window rules."""
    layers = {"Activ": [ACTIV, ACTIV_FILL, (1, 20)], "GatPoly": [GATPOLY, GATPOLY_FILL]}
    for name, layer in METALS.items():
        layers[name] = [layer, (layer[0], 22)]
    bins_x, bins_y = math.ceil(die.width() / um(BIN)), math.ceil(die.height() / um(BIN))
    results = {}
    for name, parts in layers.items():
        region = db.Region()
        for layer in parts:
            region += flat(layout, top, layer)
        if name not in ("Activ", "GatPoly"):
            region -= flat(layout, top, (parts[0][0], 24))
        processor = db.TilingProcessor()
        processor.dbu = layout.dbu
        processor.threads = threads
        processor.tile_size(BIN, BIN)
        processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
        processor.tile_border(0, 0)
        processor.tiles(bins_x, bins_y)
        processor.frame = die.to_dtype(layout.dbu)
        processor.input("shapes", region)
        receiver = Bins()
        processor.output("bins", receiver)
        processor.queue("_output(bins, (shapes & _tile).area)")
        processor.execute(f"density of {name}")
        grid = [[receiver.areas.get((ix, iy), 0) for iy in range(bins_y)] for ix in range(bins_x)]
        total = sum(map(sum, grid)) * layout.dbu ** 2
        span = round(WINDOW / BIN)
        starts_x = sorted({*range(0, max(bins_x - span, 0) + 1, round(STEP / BIN)), max(bins_x - span, 0)})
        starts_y = sorted({*range(0, max(bins_y - span, 0) + 1, round(STEP / BIN)), max(bins_y - span, 0)})
        windows = []
        for x in starts_x:
            for y in starts_y:
                window_area = sum(grid[ix][iy] for ix in range(x, min(x + span, bins_x)) for iy in range(y, min(y + span, bins_y)))
                width = min(WINDOW, die.width() * layout.dbu - x * BIN)
                height = min(WINDOW, die.height() * layout.dbu - y * BIN)
                windows.append((window_area * layout.dbu ** 2 / (width * height), x * BIN, y * BIN))
        results[name] = (total / (die.width() * die.height() * layout.dbu ** 2), min(windows), max(windows))
    return results


def judge(results, limits, report):
    lines = [f"{'layer':10s} {'global %':>9s} {'limits %':>13s} {'window min %':>13s} {'window max %':>13s} "
             f"{'window limits %':>16s}  result  {'emptiest window':>16s}"]
    failed = []
    for name, (low, high, window_low, window_high) in limits.items():
        overall, (least, left, bottom), (most, _, _) = results[name]
        bad = overall < low or overall > high
        if window_low is not None:
            bad = bad or least < window_low or most > window_high
            windows = f"{100 * window_low:.0f} to {100 * window_high:.0f}"
        else:
            windows = "none"
        lines.append(f"{name:10s} {100 * overall:9.2f} {100 * low:6.0f} to {100 * high:3.0f} {100 * least:13.2f} {100 * most:13.2f} "
                     f"{windows:>16s}  {'FAIL' if bad else 'pass'}    at {left:.0f}, {bottom:.0f} um")
        if bad:
            failed.append(name)
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(text + "\n")
    return failed


def main():
    arguments = parse_arguments()
    if not arguments.check_only and not arguments.output:
        fail("no --output given")
    start = time.time()
    limits = density_limits()
    if not Path(arguments.input).is_file():
        fail(f"missing input {arguments.input}")
    layout = db.Layout()
    layout.read(arguments.input)
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.input} has no cell {arguments.top}")
    top = layout.cell(arguments.top)
    die_index = layout.find_layer(*DIEAREA)
    die = top.bbox(die_index) if die_index is not None else db.Box()
    if die.empty():
        fail(f"{arguments.top} has no die area on layer {DIEAREA[0]}/{DIEAREA[1]}")

    if not arguments.check_only:
        add_seal_ring(layout, top, die)
        print(f"seal ring: {die.width() / 1000:.1f} x {die.height() / 1000:.1f} um, {time.time() - start:.0f} s", flush=True)
        add_fill(layout, top, die)

    results = measure(layout, top, die, arguments.threads)
    failed = judge(results, limits, arguments.report)
    if not arguments.check_only:
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.write_context_info = False
        options.gds2_write_timestamps = False
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        layout.write(arguments.output, options)
    print(f"seal_and_fill: {time.time() - start:.0f} s")
    if failed:
        fail(f"density outside the kit's limits on {', '.join(failed)}")
    print(f"PASS seal_and_fill: {arguments.output}")


if __name__ == "__main__":
    main()
