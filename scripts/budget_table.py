#!/usr/bin/env python3
"""Port budgets of the partition against the flat timing of the tile.

Reads the flat timing's port and scan link reports of func at SS and FF and
the partition's budgets, writes the table of doc/budgets.rst (section Flat
timing) and fails when either side of any group or link overruns its share.
"""

import argparse
import re
import sys
from pathlib import Path

PLACEMENTS = ["u_part_0", "u_part_1", "u_part_2", "u_part_3"]


def fail(message):
    print(f"budget table: {message}", file=sys.stderr)
    sys.exit(2)


def tcl_dict(text, name):
    match = re.search(r"^set %s \{(.*)\}$" % re.escape(name), text, re.M)
    if not match:
        fail(f"no {name} in the budgets")
    words = re.findall(r"\{([^}]*)\}|(\S+)", match.group(1))
    words = [braced or plain for braced, plain in words]
    if len(words) % 2:
        fail(f"{name} has an odd number of words")
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def tcl_value(text, name):
    match = re.search(r"^set %s (\S+)$" % re.escape(name), text, re.M)
    if not match:
        fail(f"no {name} in the budgets")
    return float(match.group(1))


def port_groups(script):
    """The port groups of the flat timing script, in its order."""
    text = Path(script).read_text()
    block = re.search(r"^set port_groups \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        fail(f"no port groups in {script}")
    groups = []
    for line in block.group(1).splitlines():
        match = re.match(r"^\s*(\w+)\s+(in|out)\s+\{(.*)\}\s*$", line)
        if not match:
            fail(f"unparsed port group line: {line!r}")
        groups.append((match.group(1), match.group(2), match.group(3).split()))
    return groups


def group_share(ports, budgets, group):
    """The top's share of the group's ports, which must all have the same."""
    shares = set()
    for pattern in ports:
        regex = re.compile("^" + re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]") + "$")
        found = [share for port, share in budgets.items() if regex.match(port)]
        if not found:
            fail(f"group {group}: no budget for {pattern}")
        shares.update(found)
    if len(shares) != 1:
        fail(f"group {group}: its ports have the shares {sorted(shares)}")
    return shares.pop()


def read_rows(path, side):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[-1].startswith("end of table"):
        fail(f"{path} has no end of table")
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) < 7:
            fail(f"unparsed line of {path}: {line!r}")
        if fields[0] != side:
            continue
        _, instance, group, direction, _, slack, edge = fields[:7]
        rows[(group, instance)] = (
            direction,
            None if slack in ("port", "none") else float(slack),
            None if edge == "-" else float(edge),
        )
        if slack == "none":
            fail(f"{path}: group {group} of {instance} has no path")
    return rows


def read_links(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[-1].startswith("end of table"):
        fail(f"{path} has no end of table")
    links = []
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) != 7 or fields[0] != "link":
            fail(f"unparsed line of {path}: {line!r}")
        links.append((fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5]), float(fields[6])))
    return links


def figure(value):
    return "\\-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the flat timing's report folder")
    parser.add_argument("--budgets", required=True, help="the partition's spmm_part_budgets.tcl")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    text = Path(args.budgets).read_text()
    period = tcl_value(text, "part_budget_period")
    uncertainty = tcl_value(text, "part_budget_uncertainty")
    inputs = tcl_dict(text, "part_budget_inputs")
    outputs = tcl_dict(text, "part_budget_outputs")
    setup = read_rows(Path(args.dir) / "ports_func_SS.rpt", "setup")
    hold = read_rows(Path(args.dir) / "ports_func_FF.rpt", "hold")
    links = read_links(Path(args.dir) / "links_func_SS.rpt")

    table = []
    misses = []
    for group, direction, ports in port_groups(args.script):
        top_share = group_share(ports, inputs if direction == "in" else outputs, group)
        setups, holds, top_margins, part_margins = [], [], [], []
        for instance in PLACEMENTS:
            if (group, instance) not in setup or (group, instance) not in hold:
                fail(f"group {group} of {instance} is missing from the reports")
            _, slack, edge = setup[(group, instance)]
            setups.append(slack)
            holds.append(hold[(group, instance)][1])
            if slack is None or edge is None:
                continue
            if direction == "in":
                top = top_share - edge
                part = slack - top
            else:
                part = period - top_share - uncertainty - edge
                top = slack - part
            top_margins.append(top)
            part_margins.append(part)
        top_least = min(top_margins) if top_margins else None
        part_least = min(part_margins) if part_margins else None
        for side, least in (("top", top_least), ("partition", part_least)):
            if least is not None and least < 0:
                misses.append(f"{group}: the {side} overruns its share by {-least:.1f} ps")
        table.append([group] + [figure(value) for value in setups + holds] + [figure(top_least), figure(part_least)])

    link_rows = []
    for source, target, chain, slack, out_edge, in_edge in links:
        share = inputs[f"scan_in[{chain}]"] - (period - outputs[f"scan_out[{chain}]"] - uncertainty)
        margin = share - (in_edge - out_edge)
        link_rows.append((source, target, chain, slack, share, in_edge - out_edge, margin))
        if margin < 0:
            misses.append(f"scan link {source} to {target}, chain {chain}: the top overruns its {share:.1f} ps by {-margin:.1f} ps")

    widths = [13] + [5] * 8 + [6, 6]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(
        ["Group", "Setup (ps)", "", "", "", "Hold (ps)", "", "", "", "Least margin", ""], widths)).rstrip())
    lines.append(" ".join("-" * width for width in [13, 23, 23, 13]))
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(
        ["\\", "0", "1", "2", "3", "0", "1", "2", "3", "Top", "Part"], widths)).rstrip())
    lines.append(rule)
    for row in table:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append("=========== ===== ====== ====== ===== ======")
    lines.append("Scan link   Chain Slack  Share  Time  Margin")
    lines.append("=========== ===== ====== ====== ===== ======")
    worst = {}
    for source, target, chain, slack, share, time, margin in sorted(link_rows):
        lines.append(f"{source[-1]} to {target[-1]}      {chain:<5} {slack:<6.1f} {share:<6.1f} {time:<5.1f} {margin:.1f}")
        worst[(source, target)] = min(margin, worst.get((source, target), margin))
    lines.append("=========== ===== ====== ====== ===== ======")
    output = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(output)
    print(output, end="")
    for (source, target), margin in worst.items():
        print(f"budget table: scan link {source} to {target}, least margin {margin:.1f} ps")
    for miss in misses:
        print(f"budget table: {miss}")
    if misses:
        print(f"budget table: FAIL, {len(misses)} overruns")
        return 1
    print("budget table: PASS, every group and link inside its share on both sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
