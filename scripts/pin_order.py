import argparse
import re
import sys


def read_lef(path, macro):
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not block:
        sys.exit(f"pin_order: no MACRO {macro} in {path}")
    body = block.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"pin_order: no SIZE for {macro} in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
        name, pin = match.groups()
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin)
        shape = re.search(r"LAYER (\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)
        if not direction or not shape:
            sys.exit(f"pin_order: pin {name} of {macro} has no direction or shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = map(float, shape.groups()[1:])
        pins.append((name, direction.group(1).lower(), layer, (x0 + x1) / 2, (y0 + y1) / 2))
    return width, height, pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"pin_order: {path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    pins = []
    for entry in section.group(1).split(";\n")[:-1]:
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry)
        direction = re.search(r"DIRECTION (\w+)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (name and direction and layer and place):
            sys.exit(f"pin_order: unreadable pin entry in {path}: {entry.strip()[:80]}")
        pins.append((name.group(1).replace("\\", ""), direction.group(1).lower(), layer.group(1),
                     int(place.group(1)) / scale, int(place.group(2)) / scale))
    return width, height, pins


def edge_of(width, height, x, y):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--macro")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.lef:
        width, height, pins = read_lef(args.lef, args.macro)
    elif args.def_file:
        width, height, pins = read_def(args.def_file)
    else:
        sys.exit("pin_order: give --lef with --macro, or --def")
    if not pins:
        sys.exit("pin_order: no signal pins found")

    # counter-clockwise from the south-west corner, as the pins are met along the outline
    edge_rank = {"south": 0, "east": 1, "north": 2, "west": 3}
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(width, height, x, y)
        along = {"south": x, "east": y, "north": width - x, "west": height - y}[edge]
        rows.append((edge_rank[edge], along, edge, name, direction, layer, x, y))
    rows.sort()
    with open(args.out, "w") as out:
        out.write(f"# pin order written by scripts/pin_order.py, outline {width:.3f} x {height:.3f} um\n")
        out.write("index,edge,pin,direction,layer,x_um,y_um\n")
        for index, (_, _, edge, name, direction, layer, x, y) in enumerate(rows):
            out.write(f"{index},{edge},{name},{direction},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin_order: {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    main()
