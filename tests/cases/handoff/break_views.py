#!/usr/bin/env python3
"""Bad hand-off views for make handoff-check-bad, made from a good revision's folder."""

import os
import re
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

    # Slow shift Liberty view whose cell was written under another name
    folder = os.path.join(bad, "renamed_shift_cell")
    copy_folder(good, folder)
    name = "mau_shift_SS.lib"
    os.remove(os.path.join(folder, name))
    with open(os.path.join(good, name)) as liberty:
        text = liberty.read()
    text, changed = re.subn(r'^(\s*cell\s*\(\s*)"?mau"?(\s*\)\s*\{)', r'\1"mau_shift"\2', text, flags=re.MULTILINE)
    if changed != 1:
        sys.exit(f"break_views.py: found {changed} cells mau in {name}, not one")
    with open(os.path.join(folder, name), "w") as liberty:
        liberty.write(text)

    # Slow shift Liberty view whose vector inputs lost their checks, as the gated
    # registers' checks were lost in a view written with the kit's clock gate files
    folder = os.path.join(bad, "lost_arcs")
    copy_folder(good, folder)
    name = "mau_shift_SS.lib"
    os.remove(os.path.join(folder, name))
    with open(os.path.join(good, name)) as liberty:
        lines = liberty.readlines()
    kept = []
    in_pin = False
    skip_depth = 0
    removed = 0
    for line in lines:
        if skip_depth:
            skip_depth += line.count("{") - line.count("}")
            continue
        if re.match(r'^\s*pin\s*\(\s*"?phv_in_data\[', line):
            in_pin = True
        elif re.match(r"^\s*pin\s*\(", line):
            in_pin = False
        if in_pin and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            skip_depth = line.count("{") - line.count("}")
            removed += 1
            continue
        kept.append(line)
    if removed != 2 * 512:
        sys.exit(f"break_views.py: found {removed} timing groups in the pins phv_in_data of {name}, not 1024")
    with open(os.path.join(folder, name), "w") as liberty:
        liberty.writelines(kept)

    # Written SDC whose output budget of scan_out[15] is 10 ps larger than the project's
    folder = os.path.join(bad, "changed_budget")
    copy_folder(good, folder)
    name = "mau_func_SS.sdc"
    os.remove(os.path.join(folder, name))
    with open(os.path.join(good, name)) as sdc:
        lines = sdc.readlines()
    pattern = re.compile(r"^(set_output_delay -clock \S+ -max )(-?[0-9.]+)( \[get_ports \{scan_out\[15\]\}\]\s*)$")
    changed = 0
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            delay = float(match.group(2)) + 10.0
            lines[number] = f"{match.group(1)}{delay:.3f}{match.group(3)}"
            changed += 1
    if changed != 1:
        sys.exit(f"break_views.py: found {changed} -max output delays of scan_out[15] alone in {name}, not one")
    with open(os.path.join(folder, name), "w") as sdc:
        sdc.writelines(lines)


if __name__ == "__main__":
    main()
