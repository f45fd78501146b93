#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

# LEF AND DEF READERS
def cannot_run(message):
    print(f"ERROR: {message}")
    sys.exit(2)


TURNED = {"E", "W", "FE", "FW"}
EDGES = ("west", "south", "east", "north")


class Library:
    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
                if size:
                    self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                name, body = match.groups()
                kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
                pins = {}
                for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                    pins[pin.group(1)] = direction.group(1).upper() if direction else "INOUT"
                self.macros[name] = {
                    "class": kind.group(1).split()[0] if kind else "CORE",
                    "width": float(size.group(1)) if size else 0.0,
                    "height": float(size.group(2)) if size else 0.0,
                    "pins": pins,
                }

    def get(self, master):
        if master not in self.macros:
            cannot_run(f"no LEF view of {master}")
        return self.macros[master]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.library = library
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        self.scale = float(units.group(1)) if units else 1000.0
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not die:
            cannot_run(f"{path} has no DIEAREA")
        self.die = tuple(int(value) / self.scale for value in die.groups())

        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
            width = int(count_x) * int(step_x) if int(count_x) > 1 else 0
            height = int(count_y) * int(step_y) if int(count_y) > 1 else 0
            self.rows.append((int(x) / self.scale, int(y) / self.scale, width / self.scale, height / self.scale, site))

        self.cells = {}
        for statement in self.section(text, "COMPONENTS"):
            head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if head:
                name, master = unescape(head.group(1)), head.group(2)
                self.cells[name] = {
                    "master": master,
                    "x": int(where.group(1)) / self.scale if where else None,
                    "y": int(where.group(2)) / self.scale if where else None,
                    "orient": where.group(3) if where else None,
                }

        self.ports = {}
        for statement in self.section(text, "PINS"):
            head = re.match(r"-\s+(\S+)", statement)
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            if head and (not use or use.group(1) == "SIGNAL"):
                self.ports[unescape(head.group(1))] = {
                    "net": unescape(net.group(1)) if net else None,
                    "direction": direction.group(1) if direction else None,
                }

        # Nets between a port and its pad may be special nets; their wires are the supplies' and are not read.
        self.nets = {}
        self.wire_layers = defaultdict(set)
        for section in ("SPECIALNETS", "NETS"):
            for statement in self.section(text, section):
                head = re.match(r"-\s+(\S+)", statement)
                if not head:
                    continue
                name = unescape(head.group(1))
                connections = statement[head.end():].split("+", 1)
                pins = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[0])]
                self.nets.setdefault(name, []).extend(pin for pin in pins if pin[0] != "*")
                if section == "NETS" and len(connections) > 1:
                    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", connections[1]):
                        self.wire_layers[layer].add(name)

        self.pin_net = defaultdict(dict)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst != "PIN":
                    self.pin_net[inst][pin] = net

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return [part.strip() for part in found.group(1).split(";")] if found else []

    def master(self, cell):
        return self.library.get(self.cells[cell]["master"])

    def box(self, cell):
        placed = self.cells[cell]
        view = self.master(cell)
        width, height = view["width"], view["height"]
        if placed["orient"] in TURNED:
            width, height = height, width
        return (placed["x"], placed["y"], placed["x"] + width, placed["y"] + height)

    def edge_of(self, cell):
        x0, y0, x1, y1 = self.box(cell)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        gaps = {
            "west": centre_x - self.die[0],
            "south": centre_y - self.die[1],
            "east": self.die[2] - centre_x,
            "north": self.die[3] - centre_y,
        }
        return min(gaps, key=gaps.get)

    def along(self, cell):
        # Position along the edge, south to north on the sides and west to east on top and bottom.
        x0, y0, x1, y1 = self.box(cell)
        return (y0 + y1) / 2 if self.edge_of(cell) in ("west", "east") else (x0 + x1) / 2

    def pads(self):
        found = {}
        for name in self.cells:
            view = self.master(name)
            if view["class"] == "PAD" and self.cells[name]["master"].startswith("sg13g2_IOPad"):
                found[name] = self.cells[name]["master"]
        return found

    def pad_ports(self):
        # Pad instance to the port on its pad pin.
        pads = self.pads()
        found = {}
        for port, info in self.ports.items():
            for inst, pin in self.nets.get(info["net"], []):
                if inst in pads:
                    found[inst] = port
        return found


def kit_views(settings):
    platform, sram_dir, sram = settings["kit(platform)"], settings["kit(sram_dir)"], settings["kit(sram)"]
    return [
        f"{platform}/lef/sg13g2_tech.lef",
        f"{platform}/lef/sg13g2_stdcell.lef",
        f"{platform}/lef/sg13g2_io.lef",
        f"{platform}/lef/{settings['floorplan(bondpad)']}.lef",
        f"{sram_dir}/lef/{sram}.lef",
    ]


def read_settings(path):
    # The flow's settings are Tcl, so tclsh reads them as the flow does.
    script = "source {%s}\n" % path + r"""
foreach name [lsort [info vars]] {
    if {$name eq "env" || ![array exists $name]} continue
    foreach key [lsort [array names $name]] { puts "${name}($key)\t[set ${name}($key)]" }
}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        cannot_run(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = " ".join(value.split())
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# Edges from the interface note, section "Pins".
PIN_EDGES = [
    ("clk_core", "south"),
    ("clk_link", "north"),
    ("port[0-3]_*", "west"),
    ("port[4-7]_*", "south"),
    ("out_*", "east"),
    ("spi_*", "north"),
    ("rst_*", "north"),
    ("test_mode", "north"),
    ("scan_en", "north"),
    ("bist_*", "north"),
]
CORE_SUPPLY_PADS = {"west": 2, "south": 2, "east": 2, "north": 6}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
PAD_COUNT = 88


def check_pins(layout, report):
    pads, ports = layout.pads(), layout.pad_ports()
    report.item("pad_count", len(pads) == PAD_COUNT, f"{len(pads)} pads (the interface has {PAD_COUNT})")

    wrong, unplaced = [], [name for name, info in layout.ports.items() if info["direction"] and not any(inst in pads for inst, _ in layout.nets.get(info["net"], []))]
    edge_of_port = {}
    for inst, port in ports.items():
        edge = layout.edge_of(inst)
        edge_of_port[port] = edge
        wanted = next((side for pattern, side in PIN_EDGES if fnmatch.fnmatchcase(port, pattern)), None)
        if wanted is None:
            wrong.append(f"{port} has no edge in the interface")
        elif wanted != edge:
            wrong.append(f"{port} on the {edge} edge, not {wanted}")
    wrong += [f"{port} has no pad" for port in unplaced if port in layout.ports]
    report.item("pin_sides", not wrong, "; ".join(wrong) if wrong else f"{len(ports)} signal pads on their edges")

    by_edge = defaultdict(list)
    for inst in pads:
        by_edge[layout.edge_of(inst)].append(inst)
    for edge in by_edge:
        by_edge[edge].sort(key=layout.along)

    order = []
    if ports.get(next(iter(by_edge["south"]), None)) != "clk_core":
        order.append("clk_core is not the first pad from the SW corner")
    if ports.get(next(iter(by_edge["north"]), None)) != "clk_link":
        order.append("clk_link is not at the west end of the north edge")
    group = [inst for inst in by_edge["east"] if fnmatch.fnmatchcase(ports.get(inst, ""), "out_[dcv]*")]
    names = [ports[inst] for inst in group]
    if "out_clk" not in names:
        order.append("out_clk is not in the east output group")
    elif abs(names.index("out_clk") - (len(names) - 1) / 2) > 1:
        order.append(f"out_clk is pad {names.index('out_clk') + 1} of {len(names)} in the output group, not in its middle")
    report.item("pin_order", not order, "; ".join(order) if order else "clk_core at the SW corner, clk_link at the west end of the north edge, out_clk in the middle of the output group")

    problems, counts = [], []
    for edge in EDGES:
        kinds = [SUPPLY_MASTERS[pads[inst]] for inst in by_edge[edge] if pads[inst] in SUPPLY_MASTERS]
        core = sum(kind in ("VDD", "VSS") for kind in kinds)
        counts.append(f"{edge} {kinds.count('VDD')}/{kinds.count('VSS')}")
        if "VDD" not in kinds or "VSS" not in kinds:
            problems.append(f"the {edge} edge lacks VDD or VSS")
        if core != CORE_SUPPLY_PADS[edge]:
            problems.append(f"{core} core supply pads on the {edge} edge, not {CORE_SUPPLY_PADS[edge]}")
    if group:
        low, high = layout.along(group[0]), layout.along(group[-1])
        for kind in ("IOVDD", "IOVSS"):
            placed = [inst for inst, master in pads.items() if SUPPLY_MASTERS.get(master) == kind]
            beside = [inst for inst in placed if layout.edge_of(inst) == "east" and low <= layout.along(inst) <= high]
            if len(placed) != 2 or len(beside) != len(placed):
                problems.append(f"{len(beside)} of {len(placed)} {kind} pads lie among the east output group (two wanted)")
    report.item("supply_pads", not problems, "; ".join(problems) if problems else "VDD/VSS per edge " + ", ".join(counts) + "; IOVDD and IOVSS among the outputs")


def check_utilization(layout, settings, report):
    site = settings["kit(site)"]
    rows = [row for row in layout.rows if row[4] == site]
    if not rows or site not in layout.library.sites:
        report.item("utilization", False, f"the DEF has no rows of {site}, so the core is unknown")
        return
    height = layout.library.sites[site][1]
    core = (
        min(row[0] for row in rows),
        min(row[1] for row in rows),
        max(row[0] + row[2] for row in rows),
        max(row[1] for row in rows) + height,
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for name in layout.cells:
        view = layout.master(name)
        if view["class"] == "CORE":
            cells += view["width"] * view["height"]
        elif view["class"] == "BLOCK":
            macros += view["width"] * view["height"]
    used = 100.0 * (cells + macros) / core_area
    target = 100.0 * float(settings["floorplan(utilization)"])

    # The pad ring's own core: the die less the seal offset, bond pad, pad depth and ring clearance on each side.
    library = layout.library
    depth = float(settings["floorplan(seal_offset)"]) + library.get(settings["floorplan(bondpad)"])["height"]
    depth += library.get(settings["floorplan(corner)"])["height"] + float(settings["floorplan(ring_clearance)"])
    inside = (layout.die[2] - layout.die[0] - 2 * depth) * (layout.die[3] - layout.die[1] - 2 * depth)
    ring_sets_core = core_area >= 0.85 * inside
    summary = (f"{used:.1f}% ({cells / 1e6:.3f} mm2 of cells and {macros / 1e6:.3f} mm2 of SRAM in a core of "
               f"{core_area / 1e6:.3f} mm2; target {target:.0f}%")
    if ring_sets_core:
        good = used <= target + 0.5
        summary += f", the pad ring sets the core at {inside / 1e6:.3f} mm2 inside the pads, so {used:.1f}% is the ring's figure)"
    else:
        good = target - 3.0 <= used <= target + 0.5
        summary += ", the core lies well inside the pad ring, so it must be sized to the target)"
    report.item("utilization", good, summary)


def check_macros(layout, settings, report):
    sram = settings["kit(sram)"]
    halo, channel = float(settings["macros(halo)"]), float(settings["macros(channel)"])
    srams = sorted(name for name, info in layout.cells.items() if info["master"] == sram)
    blocks = [name for name in layout.cells if layout.master(name)["class"] == "BLOCK"]
    cells = [name for name in layout.cells if layout.master(name)["class"] == "CORE" and layout.cells[name]["x"] is not None]

    turned = [f"{name} {layout.cells[name]['orient']}" for name in srams if layout.cells[name]["orient"] not in ("N", "FS")]
    report.item("macro_orientation", bool(srams) and not turned,
                "; ".join(turned) + " (only R0 or MX)" if turned else f"{len(srams)} SRAMs in R0 or MX")

    # Macros sit on the row grid, so a channel may be off by up to one row.
    problems, tolerance = [], layout.library.sites.get(settings["kit(site)"], (0.0, 1.0))[1]
    boxes = {name: layout.box(name) for name in blocks}
    for name in srams:
        x0, y0, x1, y1 = boxes[name]
        pins_low = layout.cells[name]["orient"] in ("N", "FN")  # pins on the bottom edge in R0
        partner = None
        for other in srams:
            if other == name:
                continue
            u0, v0, u1, v1 = boxes[other]
            overlap = min(x1, u1) - max(x0, u0)
            gap = y0 - v1 if pins_low else v0 - y1
            faces = layout.cells[other]["orient"] in (("FS", "S") if pins_low else ("N", "FN"))
            if faces and overlap > 0.5 * (x1 - x0) and abs(gap - channel) <= tolerance:
                partner = other
        if partner is None:
            problems.append(f"{name} has no SRAM facing its pin edge across {channel:g} um")

        # Halo strips on the three sides away from the channel.
        strips = [(x0 - halo, y0, x0, y1), (x1, y0, x1 + halo, y1)]
        strips.append((x0 - halo, y1, x1 + halo, y1 + halo) if pins_low else (x0 - halo, y0 - halo, x1 + halo, y0))
        intruders = []
        for other in cells + [block for block in blocks if block != name]:
            a0, b0, a1, b1 = boxes[other] if other in boxes else layout.box(other)
            if any(min(a1, s1) - max(a0, s0) > 1e-3 and min(b1, t1) - max(b0, t0) > 1e-3 for s0, t0, s1, t1 in strips):
                intruders.append(other)
        if intruders:
            problems.append(f"{len(intruders)} instances inside the {halo:g} um halo of {name} (first {intruders[0]})")
    report.item("keepouts", bool(srams) and not problems,
                "; ".join(problems) if problems else f"{len(srams)} SRAMs in facing pairs {channel:g} um apart (within one row), {halo:g} um halos clear")


def check_layers(layout, settings, report):
    allowed = [f"Metal{index}" for index in range(1, 6)]
    problems = []
    first, _, last = settings.get("kit(signal_layers)", "").partition("-")
    if first not in allowed or last not in allowed:
        problems.append(f"the flow routes signals on {settings.get('kit(signal_layers)')!r}")
    supplies = {"VDD", "VSS", "IOVDD", "IOVSS"}
    above = sorted({layer for layer, nets in layout.wire_layers.items() if layer not in allowed and nets - supplies})
    if above:
        problems.append(f"signal wires on {', '.join(above)}")
    report.item("routing_layers", not problems, "; ".join(problems) if problems else f"signals on {settings['kit(signal_layers)']}")


def check_scan(layout, settings, report):
    library = layout.library
    ports = layout.pad_ports()
    pad_of = {port: inst for inst, port in ports.items()}

    def outputs(inst):
        view = layout.master(inst)
        return [layout.pin_net[inst][pin] for pin, way in view["pins"].items() if way == "OUTPUT" and pin in layout.pin_net[inst]]

    def is_flop(inst):
        return "CLK" in layout.master(inst)["pins"] and "GATE" not in layout.master(inst)["pins"]

    def is_repeater(inst):
        view = layout.master(inst)
        ins = [pin for pin, way in view["pins"].items() if way == "INPUT"]
        outs = [pin for pin, way in view["pins"].items() if way == "OUTPUT"]
        return view["class"] == "CORE" and len(ins) == 1 and len(outs) == 1

    def next_scan_flops(net):
        # Scan data pins reached from this net through buffers, inverters and delay cells only.
        found, seen, queue = [], {net}, deque([net])
        while queue:
            for inst, pin in layout.nets.get(queue.popleft(), []):
                if inst == "PIN":
                    continue
                if pin == "SCD" and is_flop(inst):
                    found.append(inst)
                elif is_repeater(inst) and layout.master(inst)["pins"].get(pin) == "INPUT":
                    for out in outputs(inst):
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        return found

    def reaches(start, target_inst, depth=64):
        # Forward through logic, never through a register, to a pin of the target pad.
        seen, queue = set(start), deque((net, 0) for net in start)
        while queue:
            net, level = queue.popleft()
            for inst, pin in layout.nets.get(net, []):
                if inst == target_inst:
                    return True
                if inst == "PIN" or level >= depth or is_flop(inst) or layout.master(inst)["class"] != "CORE":
                    continue
                if layout.master(inst)["pins"].get(pin) != "INPUT":
                    continue
                for out in outputs(inst):
                    if out not in seen:
                        seen.add(out)
                        queue.append((out, level + 1))
        return False

    wanted = int(settings["scan(chains)"])
    lengths, problems = [], []
    for index in range(wanted):
        source, sink = f"port{index}_data[0]", f"out_data[{index}]"
        if source not in pad_of or sink not in pad_of:
            problems.append(f"chain {index}: no pad for {source} or {sink}")
            continue
        start = layout.pin_net[pad_of[source]].get("p2c")
        chain, current = [], next_scan_flops(start) if start else []
        while len(current) == 1 and current[0] not in chain:
            chain.append(current[0])
            current = [flop for net in outputs(current[0]) for flop in next_scan_flops(net)]
        if len(current) > 1:
            problems.append(f"chain {index} forks after {len(chain)} flops at {chain[-1] if chain else source}")
            continue
        if not chain:
            problems.append(f"chain {index}: {source} reaches no scan flop")
            continue
        if not reaches(outputs(chain[-1]), pad_of[sink]):
            problems.append(f"chain {index} ends at {chain[-1]}, which does not reach {sink}")
        lengths.append(len(chain))

    if len(lengths) == wanted and lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > 0.10:
            problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}% (10% at most)")
    figure = f"{wanted} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all" if lengths else "no chain traced"
    report.item("scan_chains", not problems, "; ".join(problems) if problems else figure)


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--override", action="append", default=[], help="KEY=VALUE over a setting, such as 'kit(signal_layers)=Metal1-Metal5'")
    args = parser.parse_args()

    for path in (args.def_file, args.settings):
        if not os.path.isfile(path):
            print(f"ERROR: {path} not found")
            return 2
    settings = read_settings(args.settings)
    for pair in args.override:
        key, _, value = pair.partition("=")
        settings[key] = value
    library = Library(kit_views(settings))
    layout = Layout(args.def_file, library)

    report = Report()
    check_pins(layout, report)
    check_utilization(layout, settings, report)
    check_macros(layout, settings, report)
    check_layers(layout, settings, report)
    check_scan(layout, settings, report)
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
