"""The netlist checks of scripts/check_cells.py on good and bad netlists."""

import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_cells.py"
CASES = Path(__file__).resolve().parent / "cases"


def run(netlist, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), *options],
                            capture_output=True, text=True, timeout=120)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M))
    return result.returncode, result.stdout + result.stderr, figures


class CheckCells(unittest.TestCase):

    def test_good_netlist_passes(self):
        code, output, figures = run(CASES / "cells_good" / "netlist.v")
        self.assertEqual(code, 0, output)
        self.assertIn("check_cells: PASS", output)
        self.assertEqual(figures["unapproved_instances"], "0")
        # Three SLVT fillers and a tap are left out: 3 of 11, not 6 of 14
        self.assertEqual(figures["slvt_pct"], "27.27")
        self.assertEqual(figures["hold_buffer_area_pct"], "4.27")

    def test_cell_below_unit_drive_fails(self):
        code, output, figures = run(CASES / "cells_xp" / "netlist.v")
        self.assertEqual(code, 1, output)
        self.assertIn("INVxp33_ASAP7_75t_SL, which is not approved", output)
        self.assertEqual(figures["unapproved_instances"], "1")

    def test_slvt_over_cap_fails(self):
        code, output, figures = run(CASES / "cells_slvt" / "netlist.v")
        self.assertEqual(code, 1, output)
        self.assertIn("SLVT is 40.00%", output)
        self.assertEqual(figures["slvt_pct"], "40.00")

    def test_hold_buffers_over_limit_fail(self):
        code, output, figures = run(CASES / "cells_hold" / "netlist.v")
        self.assertEqual(code, 1, output)
        self.assertIn("hold buffers are 8.13%", output)
        self.assertEqual(figures["hold_buffer_area_pct"], "8.13")

    def test_truncated_netlist_fails(self):
        code, output, figures = run(CASES / "cells_truncated" / "netlist.v")
        self.assertEqual(code, 1, output)
        self.assertIn("truncated", output)
        self.assertEqual(figures, {})

    def test_missing_file_fails(self):
        code, output, _ = run(CASES / "cells_good" / "no_such_netlist.v")
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read", output)

    def test_unparsed_statement_fails(self):
        text = (CASES / "cells_good" / "netlist.v").read_text()
        text = text.replace("endmodule", "  always @(posedge clk) begin end\nendmodule")
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "netlist.v"
            netlist.write_text(text)
            code, output, _ = run(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read a statement that starts with 'always'", output)

    def test_tile_is_approved_at_the_top_only(self):
        netlist = CASES / "cells_top" / "netlist.v"
        code, output, _ = run(netlist)
        self.assertEqual(code, 0, output)
        code, output, _ = run(netlist, "--level", "cva_tile")
        self.assertEqual(code, 1, output)
        self.assertIn("cva_tile, which is not approved at cva_tile", output)
        self.assertIn("no LEF area for cva_tile", output)


if __name__ == "__main__":
    unittest.main()
