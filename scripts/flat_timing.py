import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
LEVELS = ["spmm_tile", "u_part_0", "u_part_1", "u_part_2", "u_part_3"]
RESULT = re.compile(r"^flat-timing (\w+) (\w+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$", re.M)
LEVEL = re.compile(r"^flat-timing (\w+) (\w+) level (\S+) spef (\S+) unannotated (\d+) partial (\d+)$", re.M)
ERROR = re.compile(r"^(?:Error|\[ERROR [\w-]+\]).*$", re.M)
SIDES = ["setup", "hold"]
PORT_GROUPS = ["activation", "act_credit", "product", "prod_ready", "bundle", "acc_slot_req", "drain_start", "drain",
               "drain_ready", "register_in", "register_out", "rst_n", "scan_in", "scan_out"]
PORT_TITLE = "worst slack through the partitions' port groups, {mode} {corner}, ps"
PORT_HEADER = re.compile(r"^side +instance +group +dir +pins +slack +edge startpoint endpoint$")
PORT_END = re.compile(r"^end of table, (\d+) rows$")
PORT_ROW = re.compile(r"^(setup|hold) +(u_part_\d+) +(\w+) +(in|out) +(\d+) +(-?\d+\.\d|port|none) +(-?\d+\.\d|-) (\S+) (\S+)$")


def read_text(path):
    return path.read_text(errors="replace") if path.is_file() else ""


def read_ports(path, mode, corner):
    if not path.is_file():
        return None, f"has no port table {path.name}"
    lines = path.read_text(errors="replace").splitlines()
    if len(lines) < 2 or lines[0] != PORT_TITLE.format(mode=mode, corner=corner) or not PORT_HEADER.match(lines[1]):
        return None, f"has a port table {path.name} without its title and header"
    closing = PORT_END.match(lines[-1])
    if not closing:
        return None, f"has a port table {path.name} cut short or without its closing line"
    rows = {}
    for number, line in enumerate(lines[2:-1], 3):
        match = PORT_ROW.match(line)
        # an edge time stands on exactly the setup rows with a path
        if not match or (match.group(1) == "setup" and match.group(6) not in ("port", "none")) != (match.group(7) != "-"):
            return None, f"has an unparsed line {number} in {path.name}: {line[:60]!r}"
        key = match.group(1, 2, 3)
        if key in rows:
            return None, f"gives {' '.join(key)} twice in {path.name}"
        rows[key] = match
    if len(rows) != int(closing.group(1)):
        return None, f"has {len(rows)} rows in {path.name}, which closes on {closing.group(1)}"
    wanted = [(side, level, group) for side in SIDES for level in LEVELS[1:] for group in PORT_GROUPS]
    missing = [key for key in wanted if key not in rows]
    if missing:
        shown = ", ".join(" ".join(key) for key in missing[:3]) + (", ..." if len(missing) > 3 else "")
        return None, f"lacks {len(missing)} of the {len(wanted)} rows of {path.name} ({shown})"
    unknown = [key for key in rows if key not in wanted]
    if unknown:
        return None, f"has rows of no known group in {path.name} ({' '.join(unknown[0])})"
    return rows, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--layout", action="append", default=[],
                        help="NAME=DEF,SPEF: parasitics that must be no older than the routed layout")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)
    faults = []

    # every run, with its figures and its annotation by level
    runs = []
    stops = {}
    unusable = {}
    for mode in MODES:
        for corner in CORNERS:
            log = folder / f"{mode}_{corner}.log"
            status = folder / f"{mode}_{corner}.status"
            if not log.is_file() or not status.is_file():
                stops.setdefault(f"left no log or status in {folder}", []).append(f"{mode} {corner}")
                continue
            text = log.read_text(errors="replace")
            code = status.read_text().strip()
            results = [match for match in RESULT.finditer(text) if match.group(1, 2) == (mode, corner)]
            levels = {match.group(3): match for match in LEVEL.finditer(text) if match.group(1, 2) == (mode, corner)}
            if code != "0" or len(results) != 1 or len(RESULT.findall(text)) != 1:
                error = ERROR.search(text)
                reason = f"ended with status {code or 'none'} and {len(results)} result lines"
                stops.setdefault(reason + (f" ({error.group(0)})" if error else ""), []).append(f"{mode} {corner}")
                continue
            if sorted(levels) != sorted(LEVELS) or len(LEVEL.findall(text)) != len(LEVELS):
                stops.setdefault(f"gave annotation lines for {', '.join(sorted(levels)) or 'no level'}, "
                                 f"not for {', '.join(LEVELS)}", []).append(f"{mode} {corner}")
                continue
            untimed = [side for side in ("setup", "hold")
                       if "slack (" not in read_text(folder / f"{side}_{mode}_{corner}.rpt")]
            if untimed:
                stops.setdefault(f"reported no {' and no '.join(untimed)} path", []).append(f"{mode} {corner}")
                continue
            ports, reason = read_ports(folder / f"ports_{mode}_{corner}.rpt", mode, corner)
            if reason:
                unusable.setdefault(reason, []).append(f"{mode} {corner}")
            figures = [float(value) for value in results[0].group(3, 4, 5, 6)]
            runs.append((mode, corner, figures, levels, ports))
    for reason, names in stops.items():
        faults.append(f"{', '.join(names)} {reason}, see the logs in {folder}")
    for reason, names in unusable.items():
        faults.append(f"{', '.join(names)} {reason}")

    for mode, corner, (setup, setup_total, hold, hold_total), levels, ports in runs:
        unannotated = sum(int(levels[level].group(5)) for level in LEVELS)
        partial = sum(int(levels[level].group(6)) for level in LEVELS)
        unread = [level for level in LEVELS if levels[level].group(4) == "none"]
        print(f"  {mode:5} {corner}  setup WNS {setup:9.1f} TNS {setup_total:11.1f} ps  "
              f"hold WNS {hold:9.1f} TNS {hold_total:11.1f} ps  "
              f"unannotated {unannotated} partial {partial}"
              + (f" (no parasitics for {', '.join(unread)})" if unread else ""))
        if ports is None:
            continue
        least = []
        for side in SIDES:
            timed = [row for row in ports.values() if row.group(1) == side and row.group(6) not in ("port", "none")]
            worst = min(timed, key=lambda row: float(row.group(6)), default=None)
            least.append(f"{side} {float(worst.group(6)):.1f} ps ({worst.group(3)}, {worst.group(2)})" if worst
                         else f"{side} none")
        outside = sorted({f"{row.group(2)} {row.group(3)}" for row in ports.values() if row.group(6) == "port"})
        print(f"         port groups: least {', '.join(least)}"
              + (f"; only the tile's ports beyond {', '.join(outside)}" if outside else ""))

    # parasitics read for every level and covering every loaded net
    unread = {level for *_, levels, _ in runs for level in LEVELS if levels[level].group(4) == "none"}
    if "spmm_tile" in unread:
        faults.append("the tile's wires are unannotated, for want of its parasitics")
    if unread - {"spmm_tile"}:
        faults.append(f"the wires of {', '.join(sorted(unread - {'spmm_tile'}))} are unannotated, "
                      f"for want of the partition's parasitics")
    incomplete = [f"{mode} {corner}" for mode, corner, _, levels, _ in runs
                  if any(levels[level].group(4) != "none" and levels[level].group(5, 6) != ("0", "0")
                         for level in LEVELS)]
    if incomplete:
        faults.append(f"loaded nets without parasitics or with them in part in {', '.join(incomplete)}")

    # parasitics no older than the layout they were extracted from
    stale = {}
    for entry in arguments.layout:
        name, _, paths = entry.partition("=")
        layout, _, spef = (Path(path) for path in paths.partition(","))
        if layout.is_file() and spef.is_file() and spef.stat().st_mtime < layout.stat().st_mtime:
            stale.setdefault(name, f"the parasitics of {name} ({spef}) are older than its layout ({layout}), "
                                   f"so its sign-off run must be repeated")
    faults.extend(stale.values())

    # every port group timed between registers
    empty = sorted({f"{row.group(2)} {row.group(3)} ({mode} {corner} {row.group(1)})"
                    for mode, corner, *_, ports in runs if ports for row in ports.values() if row.group(6) == "none"})
    if empty:
        faults.append(f"no path between registers through {', '.join(empty)}")

    # slack
    negative = [f"{mode} {corner}" for mode, corner, figures, *_ in runs if figures[0] < 0 or figures[2] < 0]
    if negative:
        faults.append(f"negative slack in {', '.join(negative)}")

    source = f"on {arguments.tile_netlist} with {arguments.part_netlist}"
    if faults:
        print(f"flat-timing: FAIL, {'; '.join(faults)} ({source})")
        sys.exit(1)
    print(f"flat-timing: PASS, every mode and corner {source} with both levels' parasitics")


if __name__ == "__main__":
    main()
