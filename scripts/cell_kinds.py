#!/usr/bin/env python3
"""Count a level's own placed cells by kind, from its DEF.

Kinds, by instance and cell name:
  crossbar flops  flip-flops of u_crossbar
  other flops     every other flip-flop and latch
  logic           the rest of the synthesized netlist
  repair          buffers and rebuilt gates that the flow adds: placement,
                  timing and hold repair (rebuffer*, load_slew*, max_length*,
                  hold*, remap*, wire*, split*, clone*), port buffers and the
                  buffers behind skid heads and on long nets (port_buffer*,
                  head_buffer*, long_split*, slew_split*)
  clock           clock tree buffers (clk*) and clock gates (ICG cells)
  physical        taps, end caps and fillers, counted apart

Hardened blocks and memories are listed by count and left out of the rest.
"""
import argparse
import re
import sys

REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|hold|remap|wire|split|clone|slew_split|long_split|head_buffer|port_buffer)\d")
CLOCK_NAME = re.compile(r"^clk")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
KINDS = ["crossbar flops", "other flops", "logic", "repair", "clock"]


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    yield match.group(1).replace("\\", ""), match.group(2)
    raise SystemExit(f"cell_kinds: {path} has no complete COMPONENTS section")


def kind_of(name, master, blocks):
    if master in blocks:
        return "block"
    if PHYSICAL.match(master):
        return "physical"
    if master.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock"
    if REPAIR.match(name):
        return "repair"
    if FLOP.match(master):
        return "crossbar flops" if name.startswith("u_crossbar.") else "other flops"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block or memory")
    args = parser.parse_args()
    counts = {}
    blocks = {}
    for name, master in components(args.def_file):
        kind = kind_of(name, master, set(args.block))
        if kind == "block":
            blocks[master] = blocks.get(master, 0) + 1
        counts[kind] = counts.get(kind, 0) + 1
    own = sum(counts.get(kind, 0) for kind in KINDS)
    if own == 0:
        sys.exit(f"cell_kinds: no own cell in {args.def_file}")
    print(f"{'kind':<16}{'cells':>9}{'share':>8}")
    for kind in KINDS:
        print(f"{kind:<16}{counts.get(kind, 0):>9,}{100.0 * counts.get(kind, 0) / own:>7.1f}%")
    print(f"{'own cells':<16}{own:>9,}")
    print(f"{'physical':<16}{counts.get('physical', 0):>9,}")
    for master, number in sorted(blocks.items()):
        print(f"{master:<16}{number:>9,}")


if __name__ == "__main__":
    main()
