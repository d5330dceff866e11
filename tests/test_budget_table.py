import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "budget_table.py"
PLACEMENTS = ["u_part_0", "u_part_1", "u_part_2", "u_part_3"]
PERIOD = 909.0


def groups():
    text = (ROOT / "scripts" / "flat_timing.tcl").read_text()
    block = re.search(r"^set port_groups \{\n(.*?)^\}", text, re.M | re.S).group(1)
    return [line.split()[:2] + [re.search(r"\{(.*)\}", line).group(1).split()] for line in block.splitlines()]


def write_case(folder, slack=500.0, edge=100.0, link_time=50.0, broken=False):
    """Reports of a flat timing in which every group meets its share, unless changed."""
    inputs, outputs = [], []
    rows = {"setup": [], "hold": []}
    for group, direction, ports in groups():
        names = [port.replace("[*]", "[0]") for port in ports]
        (inputs if direction == "in" else outputs).extend(names)
        for instance in PLACEMENTS:
            changed = group == "acc_slot_req" and instance == "u_part_2"
            rows["setup"].append(f"setup {instance} {group} {direction} 1 {slack if changed else 500.0} "
                                 f"{edge if changed else 100.0} a b")
            rows["hold"].append(f"hold  {instance} {group} {direction} 1 20.0 - a b")
    budgets = "\n".join([
        f"set part_budget_period {PERIOD}",
        "set part_budget_uncertainty 30.0",
        "set part_budget_clock_mean 150.0",
        "set part_budget_inputs {" + " ".join(f"{{{name}}} 499.95" for name in inputs) + "}",
        "set part_budget_outputs {" + " ".join(f"{{{name}}} 499.95" for name in outputs) + "}",
    ]) + "\n"
    (folder / "budgets.tcl").write_text(budgets)
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        lines = ["worst slack", "side instance group dir pins slack edge startpoint endpoint"] + rows[side]
        if broken and corner == "SS":
            lines.append("setup u_part_0 product")
        lines.append(f"end of table, {len(rows[side])} rows")
        (folder / f"ports_func_{corner}.rpt").write_text("\n".join(lines) + "\n")
    links = ["scan links", "side from to chain slack out_edge in_edge"]
    for source, target in zip(PLACEMENTS, PLACEMENTS[1:]):
        links.append(f"link  {source} {target} 0 300.0 200.0 {200.0 + link_time}")
    links.append(f"end of table, {len(links) - 2} rows")
    (folder / "links_func_SS.rpt").write_text("\n".join(links) + "\n")


def run(folder):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--dir", str(folder), "--budgets", str(folder / "budgets.tcl"),
         "--script", str(ROOT / "scripts" / "flat_timing.tcl")],
        capture_output=True, text=True)


class BudgetTable(unittest.TestCase):
    def test_inside_every_share(self):
        with tempfile.TemporaryDirectory() as name:
            write_case(Path(name))
            result = run(Path(name))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("PASS", result.stdout)

    def test_top_overrun(self):
        # the partition keeps 171.7 ps of its share and the path 102.2 ps of
        # slack, so the top takes 69.5 ps over its own
        with tempfile.TemporaryDirectory() as name:
            write_case(Path(name), slack=102.2, edge=PERIOD - 499.95 - 30.0 - 171.7)
            result = run(Path(name))
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("acc_slot_req: the top overruns its share by 69.5 ps", result.stdout)

    def test_partition_overrun(self):
        with tempfile.TemporaryDirectory() as name:
            write_case(Path(name), edge=PERIOD - 499.95 - 30.0 + 5.0)
            result = run(Path(name))
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("acc_slot_req: the partition overruns its share by 5.0 ps", result.stdout)

    def test_link_overrun(self):
        with tempfile.TemporaryDirectory() as name:
            write_case(Path(name), link_time=195.8)
            result = run(Path(name))
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("scan link u_part_1 to u_part_2, chain 0: the top overruns", result.stdout)

    def test_unparsed_line(self):
        with tempfile.TemporaryDirectory() as name:
            write_case(Path(name), broken=True)
            result = run(Path(name))
            self.assertEqual(result.returncode, 2, result.stdout + result.stderr)

    def test_missing_report(self):
        with tempfile.TemporaryDirectory() as name:
            write_case(Path(name))
            (Path(name) / "links_func_SS.rpt").unlink()
            self.assertNotEqual(run(Path(name)).returncode, 0)


if __name__ == "__main__":
    unittest.main()
