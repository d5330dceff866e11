#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

# DEF orientation of a placement, and KLayout's rotation and mirror for it
ORIENTATIONS = {
    "N": ("R0", "r0"),
    "FN": ("MY", "m90"),
    "FS": ("MX", "m0"),
    "S": ("R180", "r180"),
}


def prepare_part(args):
    """Copy of the partition's GDS that adds nothing to the kit's cells or the tile's vias.

    The merge adds every cell of a file to the cell of that name, so the kit's
    cells in the partition's GDS would carry their shapes twice, and its vias
    would be drawn into the tile's vias of the same name.
    """
    kit = set()
    for path in args.kit:
        layout = db.Layout()
        layout.read(path)
        kit.update(cell.name for cell in layout.each_cell())
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: {args.gds} has top cells {tops}, not {args.top}")
    cleared = 0
    renamed = 0
    for cell in layout.each_cell():
        if cell.name == args.top:
            continue
        if cell.name in kit:
            cell.clear_shapes()
            cell.clear_insts()
            cleared += 1
        elif cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"
            renamed += 1
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.top} with {cleared} kit cells emptied and {renamed} vias renamed")


def def_sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def check_merge(args):
    text = Path(args.def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    failures = []

    # placements of the partition
    lef = Path(args.lef).read_text()
    size = re.search(rf"^MACRO {args.part}\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S | re.M)
    width, height = (float(value) for value in size.groups())
    placed = re.findall(rf"^\s*- (\S+) {args.part} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                        def_sections(text, "COMPONENTS"), re.M)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    part = layout.cell(args.part)
    if top is None or part is None:
        sys.exit(f"gds: {args.gds} lacks {args.top} or {args.part}")
    if part.is_empty() or part.child_instances() == 0:
        failures.append(f"{args.part} is empty")
    scale = layout.dbu * units
    box = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    found = [inst for inst in top.each_inst() if inst.cell_index == part.cell_index()]
    if not len(found) == len(placed) == len(args.orientations):
        failures.append(f"{len(found)} placements of {args.part} in the GDS, {len(placed)} in the DEF, "
                        f"{len(args.orientations)} expected")
    for index, (name, x, y, orient) in enumerate(sorted(placed, key=lambda entry: entry[0])):
        label, rotation = ORIENTATIONS.get(orient, (orient, None))
        if index < len(args.orientations) and label != args.orientations[index]:
            failures.append(f"{name} is {label} in the DEF, where the floorplan places it {args.orientations[index]}")
        low_x, low_y = round(int(x) / scale), round(int(y) / scale)
        expected = db.Box(low_x, low_y, low_x + box.width(), low_y + box.height())
        matches = [inst for inst in found if str(inst.trans).split()[0] == rotation and box.transformed(inst.trans) == expected]
        state = "found" if len(matches) == 1 else "missing"
        print(f"gds: {name} {label} at {int(x) / units:.3f}, {int(y) / units:.3f} um: {state}")
        if state != "found":
            failures.append(f"{name} {label} not placed as in the DEF")

    # vias, which the merge drops with only a warning where it cannot find the LEF
    via_names = set(re.findall(r"^VIA (\S+)", Path(args.tech_lef).read_text(), re.M))
    via_names |= set(re.findall(r"^\s*- (\S+)", def_sections(text, "VIAS"), re.M))
    pattern = re.compile(r"(?<=\s)(" + "|".join(map(re.escape, sorted(via_names))) + r")(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?(?=\s)")
    expected_vias = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        for match in pattern.finditer(def_sections(text, section)):
            columns, rows = match.group(2), match.group(3)
            expected_vias[match.group(1)] += int(columns) * int(rows) if columns else 1
    drawn_vias = collections.Counter()
    for inst in top.each_inst():
        if inst.cell.name.startswith("VIA_"):
            drawn_vias[inst.cell.name[4:]] += inst.size()
    if not expected_vias:
        failures.append("no vias read from the DEF")
    for name in sorted(set(expected_vias) | set(drawn_vias)):
        if expected_vias[name] != drawn_vias[name]:
            failures.append(f"via {name}: {expected_vias[name]} in the DEF, {drawn_vias[name]} in the GDS")
    print(f"gds: {sum(drawn_vias.values())} vias of {len(drawn_vias)} kinds drawn, "
          f"{sum(expected_vias.values())} of {len(expected_vias)} in the DEF")

    if failures:
        for failure in failures[:20]:
            print(f"gds: FAIL, {failure}")
        sys.exit(1)
    print(f"gds: pass, {len(placed)} placements of {args.part} and every via of the DEF")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    part = commands.add_parser("part")
    part.add_argument("--gds", required=True)
    part.add_argument("--top", required=True)
    part.add_argument("--kit", nargs="+", required=True)
    part.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--gds", required=True)
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--part", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--orientations", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "part":
        prepare_part(args)
    else:
        check_merge(args)


if __name__ == "__main__":
    main()
