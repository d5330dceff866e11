import argparse
import re
import sys
from pathlib import Path

import netlist

OUTPUTS = ["fab_in_ready", "fab_out_valid", "cfg_ack", "act_credit", "prod_valid", "acc_slot_req",
           "drain_valid", "drain_idle", "reg_ack"]


def files_command(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rtl = [Path(path) for path in arguments.rtl]
    missing = [str(path) for path in rtl + [Path(p) for p in arguments.macro_models] if not path.is_file()]
    if arguments.part_netlist:
        if not Path(arguments.part_netlist).is_file():
            missing.append(arguments.part_netlist)
        # the partition's RTL gives way to its netlist, and the kit's cells come in every Vt
        rtl = [path for path in rtl if path.name != "spmm_part.sv"]
        cells = netlist.cell_models(out / "cells")
    else:
        cells = [Path(arguments.clock_gate_model)]
    if missing:
        print(f"check-xreset: FAIL, missing {', '.join(missing)}")
        sys.exit(1)
    files = [str(path.resolve()) for path in rtl]
    files += [str(Path(path).resolve()) for path in arguments.macro_models]
    files += [str(Path(path).resolve()) for path in cells]
    if arguments.part_netlist:
        files.append(str(Path(arguments.part_netlist).resolve()))
    files.append(str(Path(arguments.bench).resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")


def judge_command(arguments):
    verdicts = []
    for run in arguments.run:
        name, log, status = run.split(",")
        path = Path(log)
        if not path.is_file():
            print(f"check-xreset: FAIL, the {name} run left no log at {log}")
            sys.exit(1)
        text = path.read_text(errors="replace")
        for line in re.findall(r"^XRESET \w+ is .*$", text, re.M)[:10]:
            print(f"  {name}: {line[7:]}")
        done = re.search(r"^XRESET DONE (\d+) samples, (\d+) unknown, fab_in_ready high (-?\d+) core cycles after "
                         r"release, drain_idle (\S+)$", text, re.M)
        if not done:
            print(f"check-xreset: FAIL, the {name} run did not finish (status {status}), see {log}")
            sys.exit(1)
        samples, unknown, ready = (int(done.group(i)) for i in (1, 2, 3))
        if unknown or ready < 0 or done.group(4) != "1111" or int(status) != 0 or samples == 0:
            print(f"check-xreset: FAIL, {name}: {unknown} of {samples} samples unknown, fab_in_ready high after "
                  f"{ready} cycles, drain_idle {done.group(4)}, status {status}, see {log}")
            sys.exit(1)
        verdicts.append(f"{samples} samples in the {name} run")
    print(f"check-xreset: PASS, none of the {len(OUTPUTS)} control outputs unknown from 4 cfg_clk cycles into "
          f"reset to 400 clk cycles after it, {' and '.join(verdicts)}, with {arguments.netlist} in the partitions "
          f"of the netlist run")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("files")
    listing.add_argument("--out", required=True)
    listing.add_argument("--rtl", nargs="+", required=True)
    listing.add_argument("--macro-models", nargs="+", required=True)
    listing.add_argument("--clock-gate-model", required=True)
    listing.add_argument("--part-netlist")
    listing.add_argument("--bench", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--run", action="append", required=True, help="NAME,LOG,STATUS")
    judging.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    if arguments.command == "files":
        files_command(arguments)
    else:
        judge_command(arguments)


if __name__ == "__main__":
    main()
