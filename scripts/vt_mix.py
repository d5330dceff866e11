import argparse
import re
import sys
from pathlib import Path

import netlist

LIMIT = 0.32


def count_def(path, macros, modules):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise netlist.NetlistError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != declared:
        raise netlist.NetlistError(f"{path} declares {declared} components and lists {len(components)}")
    return tally([cell for _, cell in components], macros, modules, path)


def tally(cells, macros, modules, where):
    counts = {"R": 0, "L": 0, "SL": 0, "physical": 0, "macro": 0}
    children = {}
    for cell in cells:
        match = netlist.CELL.match(cell)
        if match and netlist.PHYSICAL_ONLY.match(cell):
            counts["physical"] += 1
        elif match:
            counts[match.group("vt")] += 1
        elif cell in macros:
            counts["macro"] += 1
        elif cell in modules:
            children[cell] = children.get(cell, 0) + 1
        else:
            raise netlist.NetlistError(f"{where}: cell {cell} is neither a kit cell, a kit macro nor a module")
    return counts, children


def share(counts):
    cells = counts["R"] + counts["L"] + counts["SL"]
    return cells, counts["SL"] / cells if cells else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    arguments = parser.parse_args()

    def fail(reason):
        print(f"check-vt {arguments.level}: FAIL, {reason}")
        sys.exit(1)

    for path in arguments.netlist:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    macros = netlist.kit_macros()
    if not macros:
        fail("no macro LEF found in the kit")
    main_file = arguments.netlist[0]
    try:
        if main_file.endswith(".def"):
            modules = netlist.read(arguments.netlist[1:])
            counts, children = count_def(main_file, macros, modules)
        else:
            modules = netlist.read(arguments.netlist)
            if arguments.level not in modules:
                fail(f"{arguments.level} is not defined in {main_file}")
            counts, children = tally([i.cell for i in modules[arguments.level].instances], macros, modules, main_file)

        # blocks counted as often as they are placed
        whole = dict(counts)
        pending = list(children.items())
        while pending:
            name, copies = pending.pop()
            child_counts, grandchildren = tally([i.cell for i in modules[name].instances], macros, modules, name)
            for key, value in child_counts.items():
                whole[key] += copies * value
            pending.extend((child, copies * number) for child, number in grandchildren.items())
    except (netlist.NetlistError, OSError) as error:
        fail(str(error))

    scopes = [("all cells", counts)]
    if children:
        scopes = [("the top's own cells", counts), ("the whole tile", whole)]
    verdicts = []
    passed = True
    for label, figures in scopes:
        cells, slvt = share(figures)
        if slvt is None:
            fail(f"no standard cells counted in {label} of {main_file}")
        passed = passed and slvt <= LIMIT
        verdicts.append(f"SLVT {figures['SL']} of {cells} ({100 * slvt:.1f}%) in {label}, "
                        f"LVT {figures['L']}, RVT {figures['R']}")
    source = " with ".join(arguments.netlist)
    print(f"check-vt {arguments.level}: {'PASS' if passed else 'FAIL'}, {'; '.join(verdicts)}, at most 32% "
          f"with taps, fill and decaps left out, on {source}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
