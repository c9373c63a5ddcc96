#!/usr/bin/env python3
"""Bad hand-off views for make handoff-check-bad, made from a good revision's folder."""

import os
import sys

import klayout.db as db


def copy_folder(good, bad):
    os.makedirs(bad)
    for name in os.listdir(good):
        if name == "readback.txt":
            continue
        os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))


def main():
    good, bad = sys.argv[1:3]

    # Abstract cut off halfway, as by an interrupted write
    folder = os.path.join(bad, "truncated_lef")
    copy_folder(good, folder)
    os.remove(os.path.join(folder, "mau.lef"))
    with open(os.path.join(good, "mau.lef")) as lef:
        lines = lef.readlines()
    with open(os.path.join(folder, "mau.lef"), "w") as lef:
        lef.writelines(lines[: len(lines) // 2])

    # Abstract whose clock pin is an ordinary signal, as write_abstract_lef leaves it
    folder = os.path.join(bad, "clock_as_signal")
    copy_folder(good, folder)
    os.remove(os.path.join(folder, "mau.lef"))
    with open(os.path.join(good, "mau.lef")) as lef:
        lines = lef.readlines()
    pin = None
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin == "clk" and words[:2] == ["USE", "CLOCK"]:
            lines[number] = line.replace("USE CLOCK", "USE SIGNAL")
            changed += 1
    if changed != 1:
        sys.exit(f"break_views.py: found {changed} USE CLOCK lines in the pin clk of mau.lef, not one")
    with open(os.path.join(folder, "mau.lef"), "w") as lef:
        lef.writelines(lines)

    # GDS whose top cell was dropped, which leaves only the kit's cells
    folder = os.path.join(bad, "no_top_cell")
    copy_folder(good, folder)
    os.remove(os.path.join(folder, "mau.gds"))
    layout = db.Layout()
    layout.read(os.path.join(good, "mau.gds"))
    layout.delete_cell(layout.cell("mau").cell_index())
    layout.write(os.path.join(folder, "mau.gds"))


if __name__ == "__main__":
    main()
