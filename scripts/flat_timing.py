import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
RESULT = re.compile(r"^flat-timing (\w+) (\w+) setup (\S+) hold (\S+) setup_total (\S+) hold_total (\S+)$", re.M)
ANNOTATION = re.compile(r"^flat-timing (\w+) (\w+) parasitics (\S+) unannotated (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.dir)

    def fail(reason):
        print(f"flat-timing: FAIL, {reason}")
        sys.exit(1)

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            log = folder / f"{mode}_{corner}.log"
            status = folder / f"{mode}_{corner}.status"
            if not log.is_file() or not status.is_file():
                fail(f"the {mode} run at {corner} left no log or status in {folder}")
            text = log.read_text(errors="replace")
            found = list(RESULT.finditer(text))
            annotation = list(ANNOTATION.finditer(text))
            code = int(status.read_text().strip() or "1")
            if code != 0 or len(found) != 1 or len(annotation) != 1:
                fail(f"the {mode} run at {corner} ended with status {code} and {len(found)} result lines, see {log}")
            match = found[0]
            if (match.group(1), match.group(2)) != (mode, corner) or annotation[0].group(2) != corner:
                fail(f"{log} holds the result of {match.group(1)} at {match.group(2)}")
            setup, hold = float(match.group(3)), float(match.group(4))
            rows.append((mode, corner, setup, hold, annotation[0].group(3), int(annotation[0].group(4))))

    lines = [f"{mode} {corner} setup {setup:.1f} ps hold {hold:.1f} ps"
             for mode, corner, setup, hold, _, _ in rows]
    for line in lines:
        print(f"  {line}")
    missing = [level for level in ("tile", "partition")
               if any(level not in parasitics.split("+") for *_, parasitics, _ in rows)]
    if missing:
        fail(f"parasitics missing for {' and '.join('the ' + level for level in missing)}, so no figure counts "
             f"({arguments.tile_netlist} with {arguments.part_netlist})")
    unannotated = max(row[5] for row in rows)
    if unannotated:
        fail(f"{unannotated} loaded nets without parasitics, see the logs in {folder}")
    negative = [line for line, row in zip(lines, rows) if row[2] < 0 or row[3] < 0]
    verdict = "FAIL" if negative else "PASS"
    print(f"flat-timing: {verdict}, {'; '.join(lines)}, on {arguments.tile_netlist} with {arguments.part_netlist} "
          f"and both levels' parasitics")
    sys.exit(1 if negative else 0)


if __name__ == "__main__":
    main()
