import os
import re
import shutil
import subprocess
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 9
PAIRS = 16
BANKS = 8


# LATENCY_RTL names another RTL folder, such as the ECO's patched copy
def design_files():
    folder = ROOT / os.environ.get("LATENCY_RTL", "rtl")
    if not (folder / "spmm_pkg.sv").is_file():
        raise FileNotFoundError(f"no RTL in {folder}")
    rtl = sorted(p for p in folder.glob("*.sv") if p.name != "spmm_pkg.sv")
    models = sorted((ROOT / "sim" / "macros").glob("*.v"))
    return [folder / "spmm_pkg.sv", *rtl, *models]


def run_bench(bench):
    build = Path(os.environ.get("LATENCY_BUILD", ROOT / "build" / "latency"))
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    icg = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "latency_tb", "--Mdir", str(build),
        *map(str, design_files()), str(icg), str(bench),
    ]
    subprocess.run(command, check=True, capture_output=True, text=True)
    result = subprocess.run([str(build / "Vlatency_tb")], check=True, capture_output=True, text=True, cwd=ROOT)
    return result.stdout


def parse(output):
    pattern = re.compile(r"^LATENCY source (\d) destination (\d) bank (\d) cycles (-?\d+)$")
    latencies = {}
    errors = []
    done = False
    for line in output.splitlines():
        match = pattern.match(line)
        if match:
            source, destination, bank, cycles = map(int, match.groups())
            latencies[(source, destination, bank)] = cycles
        elif line.startswith("LATENCY_ERROR"):
            errors.append(line)
        elif line.startswith("LATENCY_DONE"):
            done = True
    return latencies, errors, done


def judge(latencies, errors, done):
    problems = list(errors)
    if not done:
        problems.append("the bench did not finish")
    expected = {(s, d, b) for s in range(4) for d in range(4) for b in range(BANKS)}
    missing = expected - set(latencies)
    if missing:
        problems.append(f"{len(missing)} pair and bank latencies missing")
    values = set(latencies.values())
    if len(values) > 1:
        problems.append(f"latencies differ: {sorted(values)}")
    if values and max(values) > LIMIT:
        problems.append(f"latency {max(values)} exceeds {LIMIT} cycles")
    return problems


class LatencyTest(unittest.TestCase):
    def test_judge_rejects_unequal(self):
        latencies = {(s, d, b): 7 for s in range(4) for d in range(4) for b in range(BANKS)}
        latencies[(3, 0, 5)] = 8
        self.assertTrue(judge(latencies, [], True))

    def test_judge_rejects_missing_and_long(self):
        latencies = {(s, d, b): 10 for s in range(4) for d in range(4) for b in range(BANKS)}
        del latencies[(0, 0, 0)]
        problems = judge(latencies, [], True)
        self.assertEqual(len(problems), 2)

    def test_all_pairs_equal(self):
        output = run_bench(ROOT / "tests" / "latency" / "latency_tb.sv")
        latencies, errors, done = parse(output)
        problems = judge(latencies, errors, done)
        self.assertEqual(problems, [], "\n".join(problems))
        self.assertEqual(len(latencies), PAIRS * BANKS)
        print(f"latency {set(latencies.values()).pop()} cycles for all {PAIRS} pairs and {BANKS} banks")


if __name__ == "__main__":
    unittest.main()
