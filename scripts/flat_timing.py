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


def read_text(path):
    return path.read_text(errors="replace") if path.is_file() else ""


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
            figures = [float(value) for value in results[0].group(3, 4, 5, 6)]
            runs.append((mode, corner, figures, levels))
    for reason, names in stops.items():
        faults.append(f"{', '.join(names)} {reason}, see the logs in {folder}")

    for mode, corner, (setup, setup_total, hold, hold_total), levels in runs:
        unannotated = sum(int(levels[level].group(5)) for level in LEVELS)
        partial = sum(int(levels[level].group(6)) for level in LEVELS)
        unread = [level for level in LEVELS if levels[level].group(4) == "none"]
        print(f"  {mode:5} {corner}  setup WNS {setup:9.1f} TNS {setup_total:11.1f} ps  "
              f"hold WNS {hold:9.1f} TNS {hold_total:11.1f} ps  "
              f"unannotated {unannotated} partial {partial}"
              + (f" (no parasitics for {', '.join(unread)})" if unread else ""))

    # parasitics read for every level and covering every loaded net
    unread = {level for *_, levels in runs for level in LEVELS if levels[level].group(4) == "none"}
    if "spmm_tile" in unread:
        faults.append("the tile's wires are unannotated, for want of its parasitics")
    if unread - {"spmm_tile"}:
        faults.append(f"the wires of {', '.join(sorted(unread - {'spmm_tile'}))} are unannotated, "
                      f"for want of the partition's parasitics")
    incomplete = [f"{mode} {corner}" for mode, corner, _, levels in runs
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

    # slack
    negative = [f"{mode} {corner}" for mode, corner, figures, _ in runs if figures[0] < 0 or figures[2] < 0]
    if negative:
        faults.append(f"negative slack in {', '.join(negative)}")

    source = f"on {arguments.tile_netlist} with {arguments.part_netlist}"
    if faults:
        print(f"flat-timing: FAIL, {'; '.join(faults)} ({source})")
        sys.exit(1)
    print(f"flat-timing: PASS, every mode and corner {source} with both levels' parasitics")


if __name__ == "__main__":
    main()
