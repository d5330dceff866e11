import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = [LIBRARY / name for name in (
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]

RELEASED = """
module spmm_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, q1, q2;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .QN(q1));
  INVx1_ASAP7_75t_R g2 (.A(q1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .QN(q2));
  INVx1_ASAP7_75t_R g3 (.A(q2), .Y(y));
endmodule
"""

# r1 now takes an OR, r3 is new, and r2 and the output are unchanged
PATCHED = """
module spmm_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire m1, m2, m3, q1, q2, q3;
  OR2x2_ASAP7_75t_R h1 (.A(b), .B(a), .Y(m1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(m1), .QN(q1));
  INVx1_ASAP7_75t_R h2 (.A(q1), .Y(m2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(m2), .QN(q2));
  INVx1_ASAP7_75t_R h3 (.A(q2), .Y(y));
  NAND2x1_ASAP7_75t_R h4 (.A(q1), .B(a), .Y(m3));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(m3), .QN(q3));
endmodule
"""


def run_patch(old_text, new_text):
    folder = Path(tempfile.mkdtemp())
    (folder / "old.v").write_text(old_text)
    (folder / "new.v").write_text(new_text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "eco_patch.py"), "--old", str(folder / "old.v"),
         "--new", str(folder / "new.v"), "--liberty", *map(str, LIBERTY),
         "--tcl", str(folder / "patch.tcl"), "--report", str(folder / "patch.rpt")],
        capture_output=True, text=True, cwd=ROOT)
    report = (folder / "patch.rpt").read_text() if (folder / "patch.rpt").exists() else ""
    patch = (folder / "patch.tcl").read_text() if (folder / "patch.tcl").exists() else ""
    return result, report, patch


class EcoPatchTest(unittest.TestCase):
    def test_changed_and_new_registers(self):
        result, report, patch = run_patch(RELEASED, PATCHED)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("changed ends 1\n  r1 D\n", report)
        self.assertIn("new registers 1\n  r3\n", report)
        self.assertIn("cells of their fan-in cones 2\n", report)
        self.assertIn("cells of the released cones that only the changed ends read 1\n", report)
        self.assertIn("{iterm r1 D {net eco_net_", patch)
        self.assertNotIn("r2 D", patch)

    def test_same_function_is_no_change(self):
        result, report, _ = run_patch(RELEASED, RELEASED.replace("(.A(a), .B(b), .Y(n1))", "(.A(b), .B(a), .Y(n1))"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("changed ends 0\n", report)
        self.assertIn("new registers 0\n", report)

    def test_lost_register_fails(self):
        result, _, _ = run_patch(RELEASED, RELEASED.replace(
            "DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .QN(q2));", "BUFx2_ASAP7_75t_R r2 (.A(n2), .Y(q2));"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)

    def test_combinational_loop_fails(self):
        result, _, _ = run_patch(RELEASED, RELEASED.replace("INVx1_ASAP7_75t_R g2 (.A(q1), .Y(n2));",
                                                             "AND2x2_ASAP7_75t_R g2 (.A(q1), .B(n2), .Y(n2));"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()
