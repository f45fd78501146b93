#!/usr/bin/env python3
"""Worst setup and hold slack of each class of path, from a sign-off run.

Reads timing/MODE/CORNER/sta.tsv under a sign-off level's output folder
(build/signoff/NAME), sorts every timed end into one class by its start and
end, and prints an RST table of the worst setup and hold ends of each class.
Every row kind must be known, every end must fall into a class, and the
classes' worst ends must equal the run's own worst figures, else it fails.
"""
import argparse
import glob
import os
import re
import sys

KNOWN_ROWS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "loaded",
    "macro_pin", "origin", "pad", "port", "register", "sdc", "sink", "slack",
    "width", "worst",
}

SYNC_STAGE = re.compile(r"_sync\.stage\[")
READ_REGISTER = re.compile(r"^(g_queue\[\d+\]\.u_queue\.(rd_data|rd_valid|read_pending)|u_output_fifo\.u_bank\d\.g_capture_b\.)")
BRIDGE_UNITS = {
    "u_floor_bridge", "u_r_bridge", "u_event_bridge", "u_idle_timeout_bridge", "u_reference",
    "u_core_reset", "u_link_reset", "u_group_enable_sync",
}

SETUP_CHECKS = {"setup", "recovery", "output setup"}
HOLD_CHECKS = {"hold", "removal", "output hold"}

CLASSES = [
    "Register read-back (SPI and register file)",
    "DDR lanes (out_data, out_valid)",
    "Other outputs (spi_miso, BIST flags)",
    "SRAM reads (SRAM outputs and queue read registers)",
    "SRAM inputs (address, data, enables)",
    "Merge tree, windows and coder",
    "BIST controller",
    "Output FIFO, packer and link side",
    "Port receivers and queue writes",
    "Crossings under their bound",
    "Input ports",
    "Reset recovery and removal",
    "Scan mode (shift and capture)",
    "Clock gate enables",
    "Synchronizers, bridges, reference tracker and resets",
]


class Failure(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(name):
    return name.split(".", 1)[0]


def read_tsv(path):
    slacks = []
    sinks = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in KNOWN_ROWS:
                raise Failure(f"{path}:{number}: unknown row kind '{kind}'")
            if kind == "sink":
                if len(fields) != 4:
                    raise Failure(f"{path}:{number}: sink row with {len(fields)} fields")
                sinks[fields[2]] = fields[1]
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise Failure(f"{path}:{number}: unread worst row")
                worst[fields[1]] = float(fields[2])
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Failure(f"{path}:{number}: unread slack row")
                check = fields[2]
                if check not in SETUP_CHECKS | HOLD_CHECKS:
                    raise Failure(f"{path}:{number}: unknown check '{check}'")
                slacks.append((fields[1], check, float(fields[4]), fields[5], fields[6]))
    if not slacks:
        raise Failure(f"{path}: no slack rows")
    if set(worst) != {"max", "min"}:
        raise Failure(f"{path}: no worst rows")
    return slacks, sinks, worst


def clock_of(pin, sinks):
    inst = instance_of(pin)
    if inst is None:
        return None
    for clock_pin in ("CLK", "CLK_N", "GATE", "GATE_N"):
        clock = sinks.get(f"{inst}/{clock_pin}")
        if clock:
            return clock
    return None


def is_macro(pin):
    inst = instance_of(pin)
    return inst is not None and inst.endswith(".u_memory")


def classify(mode, check, end, start, sinks):
    if mode == "scan":
        return CLASSES[12]
    if check in ("recovery", "removal"):
        return CLASSES[11]
    if check.startswith("output"):
        if re.match(r"out_(data|valid)\b", end):
            return CLASSES[1]
        return CLASSES[2]
    if "/" not in start:
        return CLASSES[10]
    if end.endswith("/GATE"):
        return CLASSES[13]
    if SYNC_STAGE.search(start) and SYNC_STAGE.search(end):
        return CLASSES[14]
    # An SRAM's clock pins are no sinks of the report, so paths at its pins
    # are classed by the pin and not tested for a crossing.
    if is_macro(start) or READ_REGISTER.search(start):
        return CLASSES[3]
    if is_macro(end):
        return CLASSES[4]
    start_clock = clock_of(start, sinks)
    end_clock = clock_of(end, sinks)
    if start_clock is None or end_clock is None:
        raise Failure(f"no clock found for {start} -> {end}")
    if start_clock != end_clock:
        return CLASSES[9]
    end_unit = unit_of(end)
    if end_unit in ("u_register_file", "u_spi_port"):
        return CLASSES[0]
    # The SRAM clock switch's control and the hit path's BIST hold belong
    # to the BIST controller.
    if end_unit in ("u_mbist", "u_clock_switch") or end.startswith("hit_path_hold"):
        return CLASSES[6]
    if end_unit == "u_sort_core":
        return CLASSES[5]
    if end_unit in ("u_output_fifo", "u_packer", "u_output_link"):
        return CLASSES[7]
    if end_unit.startswith("g_port") or end_unit.startswith("g_queue"):
        return CLASSES[8]
    if end_unit in BRIDGE_UNITS:
        return CLASSES[14]
    raise Failure(f"no class for {start} -> {end} ({check}, {mode})")


def build_table(folder, modes):
    table = {}
    seen = 0
    for mode in modes.split(","):
        paths = sorted(glob.glob(os.path.join(folder, "timing", mode, "*", "sta.tsv")))
        if not paths:
            raise Failure(f"no timing reports of mode {mode} under {folder}")
        for path in paths:
            corner = os.path.basename(os.path.dirname(path))
            slacks, sinks, worst = read_tsv(path)
            lowest = {"max": None, "min": None}
            for kind, check, slack, end, start in slacks:
                name = classify(mode, check, end, start, sinks)
                side = "setup" if kind == "max" else "hold"
                entry = table.setdefault(name, {})
                entry.setdefault("ends_" + side, []).append((slack, mode, corner, start, end))
                best = entry.get(side)
                if best is None or slack < best[0]:
                    entry[side] = (slack, mode, corner, start, end)
                entry.setdefault("count_" + side, set()).add(end)
                if lowest[kind] is None or slack < lowest[kind]:
                    lowest[kind] = slack
                seen += 1
            for kind in ("max", "min"):
                if lowest[kind] is None or abs(lowest[kind] - worst[kind]) > 5e-7:
                    raise Failure(f"{path}: worst {kind} {worst[kind]} is not the least end {lowest[kind]}")
    return table, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of one level, e.g. build/signoff/cagayan_eco")
    parser.add_argument("--modes", default="func,bist,scan")
    parser.add_argument("--min-setup", type=float, default=None,
                        help="fail where a class's worst setup end has less slack than this (ns)")
    parser.add_argument("--against", default=None,
                        help="another level's folder (e.g. the layout before an ECO); fail where a class "
                             "has lost more than --tolerance of setup or hold against it")
    parser.add_argument("--tolerance", type=float, default=0.002)
    parser.add_argument("--protect", default=None,
                        help="write every end within --window of its class's worst, setup at the slow corner and "
                             "hold at the fast one, as 'mode corner max|min start end' lines, for the ECO to keep")
    parser.add_argument("--window", type=float, default=0.1)
    parser.add_argument("--registers", default=None,
                        help="write, for every register or memory at a timed end, how far its worst setup and hold "
                             "ends as launch and as capture lie above their class's worst (ns), one "
                             "'instance launch_setup launch_hold capture_setup capture_hold' line each, '-' where none")
    args = parser.parse_args()

    try:
        table, seen = build_table(args.folder, args.modes)
        before = build_table(args.against, args.modes)[0] if args.against else None
    except Failure as error:
        print(f"FAIL margins: {error}")
        return 1
    except OSError as error:
        print(f"FAIL margins: {error}")
        return 1

    def cell(entry, side):
        if side not in entry:
            return "none", "", ""
        slack, mode, corner, start, end = entry[side]
        return f"{slack:+.3f}", f"{mode}, {corner.split('_')[0]}", f"``{start}`` to ``{end}``"

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Class")
    print("     - Ends")
    print("     - Setup (ns)")
    print("     - Mode, corner")
    print("     - Worst setup path")
    print("     - Hold (ns)")
    print("     - Mode, corner")
    print("     - Worst hold path")
    for name in CLASSES:
        if name not in table:
            continue
        entry = table[name]
        ends = len(entry.get("count_setup", set()) | entry.get("count_hold", set()))
        setup = cell(entry, "setup")
        hold = cell(entry, "hold")
        print(f"   * - {name}")
        print(f"     - {ends}")
        for value in setup + hold:
            print(f"     - {value}")
    print()

    if args.protect:
        lines = []
        for name in CLASSES:
            if name not in table:
                continue
            for side, kind, corner_word in (("setup", "max", "slow"), ("hold", "min", "fast")):
                if side not in table[name]:
                    continue
                limit = table[name][side][0] + args.window
                for slack, mode, corner, start, end in table[name]["ends_" + side]:
                    if slack <= limit and corner.startswith(corner_word):
                        lines.append(f"{mode} {corner_word} {kind} {start} {end}")
        with open(args.protect, "w") as handle:
            handle.write("\n".join(sorted(set(lines))) + "\n")
        print(f"PROTECT {len(set(lines))} ends within {args.window} ns of their class's worst in {args.protect}")

    if args.registers:
        margins = {}
        for name, entry in table.items():
            for side in ("setup", "hold"):
                if side not in entry:
                    continue
                worst = entry[side][0]
                for slack, mode, corner, start, end in entry["ends_" + side]:
                    for role, pin in (("launch", start), ("capture", end)):
                        inst = instance_of(pin)
                        if inst is None:
                            continue
                        key = (role, side)
                        found = margins.setdefault(inst, {})
                        if key not in found or slack - worst < found[key]:
                            found[key] = slack - worst
        columns = [("launch", "setup"), ("launch", "hold"), ("capture", "setup"), ("capture", "hold")]
        with open(args.registers, "w") as handle:
            for inst in sorted(margins):
                values = [f"{margins[inst][key]:.4f}" if key in margins[inst] else "-" for key in columns]
                handle.write(f"{inst} {' '.join(values)}\n")
        print(f"REGISTERS {len(margins)} instances with their margin above their class's worst in {args.registers}")

    failures = []
    if args.min_setup is not None:
        for name in CLASSES:
            if name in table and "setup" in table[name] and table[name]["setup"][0] < args.min_setup - 5e-7:
                failures.append(f"{name}: setup {table[name]['setup'][0]:+.4f} ns is below {args.min_setup:+.4f} ns")
    if before is not None:
        for name in CLASSES:
            if name not in table and name not in before:
                continue
            if (name in table) != (name in before):
                failures.append(f"{name}: in only one of the two levels")
                continue
            for side in ("setup", "hold"):
                now = table[name].get(side)
                was = before[name].get(side)
                if (now is None) != (was is None):
                    failures.append(f"{name}: {side} in only one of the two levels")
                    continue
                if now is None:
                    continue
                change = now[0] - was[0]
                print(f"COMPARE {name}: {side} {was[0]:+.4f} -> {now[0]:+.4f} ns ({change:+.4f})")
                if change < -args.tolerance - 5e-7:
                    failures.append(f"{name}: {side} lost {-change:.4f} ns against {args.against}")
    if failures:
        for failure in failures:
            print(f"FAIL margins: {failure}")
        return 1
    print(f"PASS margins: {seen} timed ends in {len(table)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
