#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

BOND_PAD = "bondpad_70x70"
BOND_SIZE = 70.0
BOND_LAYER = "TopMetal2"


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, view, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {view}: {message}")
        if not ok:
            self.failures += 1


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks that every hand-off view is written and can be read back.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", default="cagayan")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the views were made from")
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--wire-scale", nargs="+", default=[], help="corner and scale pairs of the SPEF files")
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--lef", help="abstract to check in place of the one in --views")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reader", help="command with {script} that runs a Tcl script in a fresh session")
    parser.add_argument("--only", nargs="+", choices=["gds", "netlist", "lef", "liberty", "spef", "sdf", "sdc"])
    return parser.parse_args()


def layout_facts(path):
    text = Path(path).read_text()
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not pins:
        print(f"FAIL views: {path} has no PINS section")
        sys.exit(1)
    ports = {}
    for name, use in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+USE\s+(\w+)", pins[1], re.M):
        ports[name.replace("\\", "")] = use
    bond_pads = len(re.findall(rf"^\s*-\s+\S+\s+{BOND_PAD}\s", text, re.M))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    scale = float(units[1]) if units else 1000.0
    size = ((int(die[3]) - int(die[1])) / scale, (int(die[4]) - int(die[2])) / scale) if die else None
    return ports, bond_pads, size


def file_of(report, view, path):
    if not path.is_file() or path.stat().st_size == 0:
        report.result(view, False, f"{path} is missing or empty")
        return None
    return path


# FILE CHECKS
def check_lef(report, path, top, ports, bond_pads, size, bond_size):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\b(.*?)^END\s+{re.escape(top)}\b", text, re.M | re.S)
    if not macro:
        report.result("lef", False, f"{path} has no macro {top}")
        return
    found_size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[1])
    pins = dict(re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", macro[1], re.M | re.S))
    pads = []
    for body in pins.values():
        for layer_body in re.findall(rf"LAYER\s+{BOND_LAYER}\s*;(.*?)(?:END|LAYER)", body, re.S):
            for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", layer_body):
                box = tuple(float(value) for value in (x0, y0, x1, y1))
                if abs(box[2] - box[0] - bond_size) < 1e-3 and abs(box[3] - box[1] - bond_size) < 1e-3:
                    pads.append(box)
    missing = sorted(set(ports) - set(pins))
    report.result("lef", not missing and len(pins) == len(ports),
                  f"{len(pins)} pins for {len(ports)} ports" + (f", missing {' '.join(missing[:5])}" if missing else ""))
    report.result("lef", len(pads) == bond_pads and len(set(pads)) == len(pads),
                  f"{len(set(pads))} bond-pad ports on {BOND_LAYER} for {bond_pads} bond pads"
                  + (f", {len(pads) - len(set(pads))} repeated" if len(set(pads)) != len(pads) else ""))
    ok = found_size is not None and size is not None and \
        abs(float(found_size[1]) - size[0]) < 1e-3 and abs(float(found_size[2]) - size[1]) < 1e-3
    report.result("lef", ok, f"size {found_size[1] if found_size else '?'} by {found_size[2] if found_size else '?'} um, die {size}")


def check_netlist(report, path, top, ports):
    text = path.read_text(errors="replace")
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not module:
        report.result("netlist", False, f"{path} has no module {top}")
        return
    names = {name.strip().lstrip("\\") for name in module[1].split(",")}
    signals = {name for name, use in ports.items() if use not in ("POWER", "GROUND")}
    base = {re.sub(r"\[\d+\]$", "", name) for name in signals}
    missing = sorted(base - names)
    report.result("netlist", not missing, f"module {top} with {len(names)} ports" + (f", missing {' '.join(missing)}" if missing else ""))


def check_spef(report, path, top, scale):
    with open(path) as handle:
        head = "".join(handle.readline() for _ in range(20))
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", head, re.M)
    nets = sum(1 for line in open(path) if line.startswith("*D_NET"))
    ok = bool(design and design[1] == top and unit and nets > 0 and (scale is None or abs(float(unit[1]) - scale) < 1e-6))
    report.result("spef", ok, f"{path.name}: design {design[1] if design else '?'}, C_UNIT {unit[1] if unit else '?'} "
                              f"{unit[2] if unit else ''}, {nets} nets" + (f", scale {scale:g} expected" if scale is not None else ""))


def check_sdf(report, path, top):
    with open(path) as handle:
        head = "".join(handle.readline() for _ in range(12))
    design = re.search(r'\(DESIGN\s+"([^"]+)"\)', head)
    cells = sum(1 for line in open(path) if line.strip().startswith("(CELLTYPE"))
    balance = 0
    with open(path) as handle:
        for line in handle:
            balance += line.count("(") - line.count(")")
    ok = bool(design and design[1] == top and cells > 1 and balance == 0)
    report.result("sdf", ok, f"{path.name}: design {design[1] if design else '?'}, {cells} cells, "
                             f"{'balanced' if balance == 0 else 'unbalanced'} parentheses")


def check_sdc(report, path):
    text = path.read_text()
    clocks = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text, re.M)
    propagated = len(re.findall(r"^set_propagated_clock", text, re.M))
    generated = len(re.findall(r"^create_generated_clock", text, re.M))
    ok = any(name == "clk_core" for name, _ in clocks) and propagated == len(clocks) + generated
    report.result("sdc", ok, f"{path.name}: clocks {', '.join(f'{name} {period} ns' for name, period in clocks)}, "
                             f"{propagated} propagated")


def check_gds(report, path, top):
    try:
        import klayout.db as db
    except ImportError:
        report.result("gds", False, "no klayout module to read the GDS")
        return
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        report.result("gds", False, f"{path} cannot be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    report.result("gds", tops == [top], f"{path.name}: top cells {', '.join(tops)}"
                  + (f", {box.width():.1f} by {box.height():.1f} um" if box else ""))


# FRESH SESSION
# The abstract and every timing model are read by a session that has seen
# nothing else of the design.
def check_in_session(report, arguments, views, libraries, lef, ports):
    script = views / "work" / "read_back.tcl"
    lines = [f"read_lef {{{arguments.tech_lef}}}"]
    if lef:
        lines += [f"read_lef {{{lef}}}",
                  f"set master [[ord::get_db] findMaster {arguments.top}]",
                  'if {$master == "NULL"} { puts "READ lef no macro" } else { puts "READ lef [llength [$master getMTerms]] pins" }']
    for corner, path in libraries:
        lines += [f"read_liberty {{{path}}}",
                  f"set cells [get_lib_cells -quiet {arguments.top}_{corner}/{arguments.top}]",
                  f'if {{[llength $cells] == 0}} {{ puts "READ liberty {corner} no cell" }} else {{ '
                  f'puts "READ liberty {corner} [llength [get_lib_pins -quiet {arguments.top}_{corner}/{arguments.top}/*]] pins" }}']
    script.parent.mkdir(parents=True, exist_ok=True)
    script.write_text("\n".join(lines) + "\n")
    command = arguments.reader.format(script=shlex.quote(str(script)))
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (views / "work" / "read_back.log").write_text(output)
    read = dict(re.findall(r"^READ (lef|liberty \w+) (.*)$", output, re.M))
    signals = len([name for name, use in ports.items() if use not in ("POWER", "GROUND")])
    if lef:
        pins = re.fullmatch(r"(\d+) pins", read.get("lef", ""))
        report.result("lef", bool(pins) and int(pins[1]) == len(ports),
                      f"read back with {read.get('lef', 'nothing')} (exit {result.returncode})")
    for corner, _ in libraries:
        pins = re.fullmatch(r"(\d+) pins", read.get(f"liberty {corner}", ""))
        report.result("liberty", bool(pins) and int(pins[1]) >= signals and result.returncode == 0,
                      f"{arguments.top}_{corner}.lib read back with {read.get(f'liberty {corner}', 'nothing')} "
                      f"for {signals} signal ports (exit {result.returncode})")


def main():
    arguments = parse_arguments()
    views = Path(arguments.views)
    only = set(arguments.only or ["gds", "netlist", "lef", "liberty", "spef", "sdf", "sdc"])
    for path in (arguments.def_path, arguments.tech_lef):
        if not Path(path).is_file():
            print(f"FAIL views: missing input {path}")
            sys.exit(1)
    if only & {"lef", "liberty"} and not arguments.reader:
        print("FAIL views: no command to read the views back")
        sys.exit(1)
    ports, bond_pads, size = layout_facts(arguments.def_path)
    scales = dict(zip(arguments.wire_scale[::2], (float(value) for value in arguments.wire_scale[1::2])))
    report = Report()
    top = arguments.top

    if "gds" in only and (path := file_of(report, "gds", views / f"{top}.gds")):
        check_gds(report, path, top)
    if "netlist" in only and (path := file_of(report, "netlist", views / f"{top}.v")):
        check_netlist(report, path, top, ports)
    lef = None
    if "lef" in only:
        lef = file_of(report, "lef", Path(arguments.lef) if arguments.lef else views / f"{top}.lef")
        if lef:
            check_lef(report, lef, top, ports, bond_pads, size, BOND_SIZE)
    libraries = []
    for corner in arguments.corners:
        if "liberty" in only and (path := file_of(report, "liberty", views / f"{top}_{corner}.lib")):
            libraries.append((corner, path))
        if "spef" in only and (path := file_of(report, "spef", views / f"{top}_{corner}.spef")):
            check_spef(report, path, top, scales.get(corner))
        if "sdf" in only and (path := file_of(report, "sdf", views / f"{top}_{corner}.sdf")):
            check_sdf(report, path, top)
    for mode in arguments.modes:
        if "sdc" in only and (path := file_of(report, "sdc", views / f"{top}_{mode}.sdc")):
            check_sdc(report, path)
    if lef or libraries:
        check_in_session(report, arguments, views, libraries, lef, ports)

    if report.failures:
        print(f"FAIL views: {report.failures} checks failed")
        sys.exit(1)
    print(f"PASS views: every view in {views} is written and reads back")


if __name__ == "__main__":
    main()
