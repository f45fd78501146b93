#!/usr/bin/env python3
import argparse
import difflib
import re
import subprocess
import sys
from pathlib import Path

EDGES = ["west", "south", "east", "north"]
PAD_PIN = "pad"
BOND_PREFIX = "IO_BOND_"

SUPPLIES = {
    "VDD": ("power", "VDD (1.2 V)", "core supply"),
    "VSS": ("ground", "VSS", "core ground"),
    "IOVDD": ("power", "IOVDD (3.3 V)", "pad ring supply, returns the output current"),
    "IOVSS": ("ground", "IOVSS", "pad ring ground, returns the output current"),
}
SIGNAL_SUPPLY = "IOVDD (3.3 V)"

# PORT FUNCTIONS
FUNCTIONS = {
    "clk_core": "core clock, 137 MHz (150 MHz grade: 150 MHz)",
    "clk_link": "link clock, 50 MHz, forwarded as out_clk",
    "out_clk": "forwarded link clock, the board's capture clock",
    "out_valid": "half-word carries a link word",
    "out_ready": "board accepts words",
    "spi_sclk": "SPI clock, 10 MHz at most",
    "spi_cs_n": "SPI select, active low",
    "spi_mosi": "SPI data in",
    "spi_miso": "SPI data out",
    "rst_core_n": "core reset, active low",
    "rst_link_n": "link reset, active low",
    "test_mode": "scan mode, low in use",
    "scan_en": "scan shift enable, low in use",
    "bist_en": "memory BIST request",
    "bist_done": "BIST finished",
    "bist_fail": "BIST found a fault",
}
SCAN_CHAINS = 8


def function_of(port):
    if port in FUNCTIONS:
        return FUNCTIONS[port]
    data = re.fullmatch(r"port(\d)_data\[(\d)\]", port)
    if data:
        group, bit = int(data[1]), int(data[2])
        text = f"group {group} hit nibble, bit {bit}"
        return text + f"; scan input {group}" if bit == 0 and group < SCAN_CHAINS else text
    strobe = re.fullmatch(r"port(\d)_strobe", port)
    if strobe:
        return f"group {strobe[1]} first nibble of a hit"
    out = re.fullmatch(r"out_data\[(\d+)\]", port)
    if out:
        bit = int(out[1])
        text = f"link half-word, bit {bit}"
        return text + f"; scan output {bit}" if bit < SCAN_CHAINS else text
    return None


def fail(message):
    print(f"FAIL pinout: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Writes the chip's pinout from its layout and pad plan, or compares it with a written one.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose pad ring is read")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the bond pad's name")
    parser.add_argument("--pads", required=True, help="the pad plan")
    parser.add_argument("--lef", required=True, help="LEF of the bond pad")
    parser.add_argument("--out", help="pinout to write")
    parser.add_argument("--expected", help="pinout to compare with; any difference fails")
    arguments = parser.parse_args()
    if bool(arguments.out) == bool(arguments.expected):
        parser.error("give exactly one of --out and --expected")
    return arguments


# INPUTS
def read_tcl_arrays(paths):
    # The plan is Tcl, so tclsh reads it as the flow does; its procs are only defined.
    script = "".join("source {%s}\n" % path for path in paths) + r"""
foreach name {floorplan pads} {
    foreach key [lsort [array names $name]] { puts "${name}($key)\t[join [set ${name}($key)] { }]" }
}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {' '.join(paths)}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        values[key] = value.split()
    return values


def bond_pad_size(path, name):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\b(.*?)^END\s+{re.escape(name)}\b", text, re.M | re.S)
    size = macro and re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[1])
    if not size:
        fail(f"{path} gives no size of {name}")
    return float(size[1]), float(size[2])


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not found:
        fail(f"the layout has no {name} section")
    return found[1]


def read_layout(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    scale = float(units[1]) if units else 1000.0
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    die = tuple(int(value) / scale for value in die.groups())

    cells = {}
    for head, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section(text, "COMPONENTS"), re.M):
        cells[head.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)

    directions = {}
    for name, direction in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", section(text, "PINS"), re.M):
        directions[name.replace("\\", "")] = direction.lower()

    pad_ports = {}
    for part in ("SPECIALNETS", "NETS"):
        for statement in re.finditer(r"^\s*-\s+\S+\s+((?:\(\s*\S+\s+\S+\s*\)\s*)+)", section(text, part), re.M):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement[1])
            ports = [pin for inst, pin in pins if inst == "PIN"]
            for inst, pin in pins:
                if inst != "PIN" and pin == PAD_PIN and ports:
                    pad_ports[inst.replace("\\", "")] = ports[0].replace("\\", "")
    return die, cells, directions, pad_ports


# PINOUT
def pinout_rows(def_path, plan, bond_size):
    die, cells, directions, pad_ports = read_layout(def_path)
    supplies = dict(zip(plan["pads(supplies)"][::2], plan["pads(supplies)"][1::2]))
    supply_of_master = {master: net for net, master in supplies.items()}
    rows = {edge: [] for edge in EDGES}
    for inst, (master, x, y) in cells.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = cells.get(BOND_PREFIX + inst)
        if not bond:
            fail(f"pad {inst} has no bond pad {BOND_PREFIX + inst}")
        centre_x, centre_y = bond[1] + bond_size[0] / 2, bond[2] + bond_size[1] / 2
        gaps = {"west": centre_x - die[0], "south": centre_y - die[1], "east": die[2] - centre_x, "north": die[3] - centre_y}
        edge = min(gaps, key=gaps.get)
        along = centre_y if edge in ("west", "east") else centre_x
        if master in supply_of_master:
            net = supply_of_master[master]
            direction, supply, function = SUPPLIES[net]
            token, name = net, net
        else:
            port = pad_ports.get(inst)
            if not port:
                fail(f"signal pad {inst} ({master}) reaches no port")
            if port not in directions:
                fail(f"port {port} has no direction in the layout")
            function = function_of(port)
            if not function:
                fail(f"port {port} has no function in the table")
            token, name, direction, supply = port, port, directions[port], SIGNAL_SUPPLY
        rows[edge].append((along, token, name, centre_x, centre_y, master, direction, supply, function))

    # The ring must follow the plan edge by edge, in order.
    for edge in EDGES:
        rows[edge].sort()
        found = [row[1] for row in rows[edge]]
        planned = plan.get(f"pads({edge})", [])
        if found != planned:
            where = next((index for index, (a, b) in enumerate(zip(found, planned)) if a != b), min(len(found), len(planned)))
            fail(f"the {edge} edge differs from the pad plan at pad {where + 1}: "
                 f"layout {found[where:where + 3]}, plan {planned[where:where + 3]}")
    return die, rows


def render(die, rows):
    count = sum(len(edge_rows) for edge_rows in rows.values())
    lines = [
        "Cagayan pinout",
        "==============",
        "",
        "Generated by ``scripts/pinout.py`` from the pad ring of the layout and the",
        "pad plan of the flow. CI regenerates it from the placed chip and fails on any",
        "difference, so it is never edited by hand.",
        "",
        f"The die is {die[2] - die[0]:g} um by {die[3] - die[1]:g} um with {count} pads. Coordinates are",
        "the centres of the bond pads in um from the die's south-west corner. Pads",
        "are counted from south to north on the west and east edges and from west to",
        "east on the south and north edges. Every signal pad is a 3.3 V pad of the",
        "IHP SG13G2 I/O library and drives or receives the core at 1.2 V.",
        "",
    ]
    for edge in EDGES:
        counts = {}
        for row in rows[edge]:
            kind = "signal" if row[6] in ("input", "output") else row[1]
            counts[kind] = counts.get(kind, 0) + 1
        parts = ", ".join(f"{value} {key}" for key, value in counts.items())
        lines.append(f"- {edge.capitalize()}: {len(rows[edge])} pads ({parts})")
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pad",
        "     - Edge",
        "     - Order",
        "     - X (um)",
        "     - Y (um)",
        "     - Cell",
        "     - Direction",
        "     - Supply",
        "     - Function",
    ]
    for edge in EDGES:
        for order, (_, _, name, x, y, master, direction, supply, function) in enumerate(rows[edge], start=1):
            lines += [
                f"   * - ``{name}``",
                f"     - {edge}",
                f"     - {order}",
                f"     - {x:.1f}",
                f"     - {y:.1f}",
                f"     - ``{master}``",
                f"     - {direction}",
                f"     - {supply}",
                f"     - {function}",
            ]
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    for path in (arguments.def_path, arguments.settings, arguments.pads, arguments.lef):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    plan = read_tcl_arrays([arguments.settings, arguments.pads])
    if "floorplan(bondpad)" not in plan:
        fail(f"{arguments.settings} names no bond pad")
    bond_size = bond_pad_size(arguments.lef, plan["floorplan(bondpad)"][0])
    die, rows = pinout_rows(arguments.def_path, plan, bond_size)
    text = render(die, rows)
    count = sum(len(edge_rows) for edge_rows in rows.values())

    if arguments.out:
        Path(arguments.out).write_text(text)
        print(f"pinout: {count} pads written to {arguments.out}")
        return
    if not Path(arguments.expected).is_file():
        fail(f"missing pinout {arguments.expected}")
    expected = Path(arguments.expected).read_text()
    if expected == text:
        print(f"PASS pinout: {arguments.expected} matches the {count} pads of {arguments.def_path}")
        return
    difference = list(difflib.unified_diff(expected.splitlines(), text.splitlines(),
                                           arguments.expected, arguments.def_path, lineterm="", n=1))
    print("\n".join(difference[:60]))
    written, found = table_rows(expected), table_rows(text)
    changed = sorted(name for name in set(written) | set(found) if written.get(name) != found.get(name))
    fail(f"{arguments.expected} differs from the layout"
         + (f" in {len(changed)} pads: {', '.join(changed)}" if changed else " outside the pad table"))


def table_rows(text):
    """{pad: fields} of a pinout's table; supply pads, which share a name, are keyed by their place."""
    rows = {}
    for block in re.split(r"^   \* - ", text, flags=re.M)[2:]:
        fields = [block.splitlines()[0]] + re.findall(r"^     - (.*)$", block, re.M)
        name = fields[0].strip("`")
        key = name if len(fields) < 5 or name not in SUPPLIES else f"{name} at {fields[3]} {fields[4]}"
        rows[key] = fields
    return rows

if __name__ == "__main__":
    main()
