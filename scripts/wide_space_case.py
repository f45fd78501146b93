#!/usr/bin/env python3
"""Draws the fault case of the wide-line spacing deck (signoff/decks/wide_space.drc).

Two 10 um TopMetal2 lines 4 um apart over 100 um, as the two loops of the
core ring once lay, must give one TM2.bR pair, and two more 5 um apart none.
Two 0.5 um Metal2 lines 0.22 um apart over 5 um must give one M2.e pair, and
two more 0.24 um apart none. Each pair is of two wide lines, which the kit's
own shielded check does not report.
"""
import argparse

import klayout.db as db
import klayout.rdb as rdb

TOPMETAL2, METAL2 = (134, 0), (10, 0)
EXPECTED = {"TM2.bR": 1, "M2.e": 1}


def draw(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_space_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # failing pair, then a pair at the rule
    box(TOPMETAL2, 0, 0, 100, 10)
    box(TOPMETAL2, 0, 14, 100, 24)
    box(TOPMETAL2, 0, 100, 100, 110)
    box(TOPMETAL2, 0, 115, 100, 125)
    box(METAL2, 200, 0, 205, 0.5)
    box(METAL2, 200, 0.72, 205, 1.22)
    box(METAL2, 200, 10, 205, 10.5)
    box(METAL2, 200, 10.74, 205, 11.24)
    layout.write(path)


def judge(report):
    found = {}
    database = rdb.ReportDatabase("case")
    database.load(report)
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        found[name] = found.get(name, 0) + 1
    if found != EXPECTED:
        print(f"FAIL wide-space case: found {found or 'no pair'}, expected {EXPECTED}")
        return 1
    print(f"wide-space case: caught, {', '.join(f'{count} {name}' for name, count in sorted(found.items()))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draw", help="GDS to write")
    parser.add_argument("--judge", help="the deck's report on that GDS")
    arguments = parser.parse_args()
    if arguments.draw:
        draw(arguments.draw)
    if arguments.judge:
        raise SystemExit(judge(arguments.judge))


if __name__ == "__main__":
    main()
