#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

from check_floorplan import Layout, Library, read_settings

# Bounce limit. A bounce of V on the I/O supply while the outputs switch moves
# each data edge at the board by about t_edge * V / VDDIO, because the edge
# ramps VDDIO in t_edge and the reference it crosses moves by V. out_clk has
# switched 2.35 to 5.2 ns earlier (the data delay lines), so the shift is not
# shared with the clock and comes straight off the eye. The eye keeps 0.1 to
# 0.2 ns on each side (implementation plan, "Output eye"), so the shift must
# stay within 0.1 ns, which gives V <= 0.1 ns * 3.3 V / 1 ns = 0.33 V.
#
# Bounce estimate. Each output drives C through a swing of VDDIO in t_edge, a
# current of C * VDDIO / t_edge reached within t_edge, so N outputs together
# change their supply current at N * C * VDDIO / t_edge^2. That current returns
# through the I/O supply pads of its kind in parallel, each through its bond
# wire and the pad ring's rail from the nearest output of the group.


def ring_line(layout):
    # The pads' centers lie on a rectangle inside the die, which the ring's rails follow.
    west, south, east, north = layout.die
    insets = []
    for inst in layout.cells:
        x0, y0, x1, y1 = layout.box(inst)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        insets.append(min(x - west, y - south, east - x, north - y))
    inset = sorted(insets)[len(insets) // 2]
    return west + inset, south + inset, east - inset, north - inset


def ring_position(layout, line, inst):
    x0, y0, x1, y1 = layout.box(inst)
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    west, south, east, north = line
    width, height = east - west, north - south
    edge = layout.edge_of(inst)
    if edge == "south":
        return x - west
    if edge == "east":
        return width + (y - south)
    if edge == "north":
        return width + height + (east - x)
    return 2 * width + height + (north - y)


def ring_distance(layout, line, first, second):
    perimeter = 2 * ((line[2] - line[0]) + (line[3] - line[1]))
    gap = abs(ring_position(layout, line, first) - ring_position(layout, line, second))
    return min(gap, perimeter - gap)


def main():
    parser = argparse.ArgumentParser(description="Simultaneous-switching estimate for the DDR output group.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl), for the kit's views")
    parser.add_argument("--outputs", nargs="+", default=["out_data*", "out_valid"], help="ports of the switching group")
    parser.add_argument("--load-pf", type=float, default=10.0, help="board load on each output")
    parser.add_argument("--swing-v", type=float, default=3.3, help="I/O supply, VDDIO")
    parser.add_argument("--edge-ns", type=float, default=1.0, help="output edge time at the load")
    parser.add_argument("--bond-nh", type=float, default=1.0, help="inductance of one bond wire")
    parser.add_argument("--rail-nh-per-mm", type=float, default=1.0, help="inductance of the pad ring's rail")
    parser.add_argument("--eye-margin-ns", type=float, default=0.1, help="eye margin left on the tighter side")
    args = parser.parse_args()

    for path in (args.def_file, args.settings):
        if not os.path.isfile(path):
            print(f"ERROR: {path} not found")
            return 2
    settings = read_settings(args.settings)
    library = Library([f"{settings['kit(platform)']}/lef/sg13g2_io.lef", f"{settings['kit(platform)']}/lef/{settings['floorplan(bondpad)']}.lef"])
    library.macros = {name: view for name, view in library.macros.items() if view["class"] == "PAD"}
    layout = Layout(args.def_file, library)
    layout.cells = {name: info for name, info in layout.cells.items() if info["master"] in library.macros and info["x"] is not None}

    ports = layout.pad_ports()
    line = ring_line(layout)
    group = sorted((inst for inst, port in ports.items() if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.outputs)),
                   key=lambda inst: ring_position(layout, line, inst))
    if not group:
        print(f"ERROR: no pad drives {' '.join(args.outputs)}")
        return 2
    edges = sorted({layout.edge_of(inst) for inst in group})
    count = len(group)
    slope = count * args.load_pf * 1e-12 * args.swing_v / (args.edge_ns * 1e-9) ** 2  # A/s
    bound = args.eye_margin_ns * args.swing_v / args.edge_ns

    print(f"inputs: {count} outputs on the {'/'.join(edges)} edge, {args.load_pf:g} pF each, {args.swing_v:g} V in {args.edge_ns:g} ns, "
          f"{args.bond_nh:g} nH a bond wire, {args.rail_nh_per_mm:g} nH/mm of pad ring rail")
    print(f"current slope: {slope * 1e-9 * 1e3:.0f} mA/ns for the group")
    print(f"bound: {args.eye_margin_ns:g} ns of eye margin * {args.swing_v:g} V / {args.edge_ns:g} ns = {bound:.3f} V")

    failed = False
    for kind, master in (("IOVSS", "sg13g2_IOPadIOVss"), ("IOVDD", "sg13g2_IOPadIOVdd")):
        supplies = sorted(inst for inst, info in layout.cells.items() if info["master"] == master)
        if not supplies:
            print(f"FAIL {kind}: no pad")
            failed = True
            continue
        admittance = 0.0
        for inst in supplies:
            distance = min(ring_distance(layout, line, inst, output) for output in group)
            inductance = args.bond_nh + args.rail_nh_per_mm * distance / 1000.0
            admittance += 1.0 / inductance
            print(f"  {kind} {inst}: {layout.edge_of(inst)} edge, {distance:.0f} um from the nearest output, {inductance:.2f} nH")
        on_edge = sum(layout.edge_of(inst) in edges for inst in supplies)
        parallel = 1.0 / admittance
        bounce = slope * parallel * 1e-9
        good = bounce <= bound
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} {kind}: {on_edge} of {len(supplies)} pads on the output edge, "
              f"{parallel:.2f} nH in parallel, bounce {bounce:.3f} V (at most {bound:.3f} V), "
              f"edge shift {args.edge_ns * bounce / args.swing_v * 1e3:.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
