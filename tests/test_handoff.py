"""Clock periods of the hand-off set's functional constraints, checked by scripts/handoff.py."""

import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from handoff import HandoffError, check_clocks  # noqa: E402

SDC = """# cva_top, functional mode (times in ps, loads in fF)
create_clock -name clk -period 625 [get_ports clk]
create_clock -name hclk -period 2857.14 [get_ports hclk]
"""


class Clocks(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.sdc = Path(self.folder.name) / "cva_top.func.sdc"
        self.sdc.write_text(SDC)

    def tearDown(self):
        self.folder.cleanup()

    def test_release_period_passes(self):
        check_clocks(self.sdc, "cva_top/cva_top.func.sdc", {"clk": 625.0, "hclk": 2857.14})

    def test_old_period_fails(self):
        self.sdc.write_text(SDC.replace("-period 625 ", "-period 689.66 "))
        with self.assertRaisesRegex(HandoffError, "clocks clk at 689.66, not 625"):
            check_clocks(self.sdc, "cva_top/cva_top.func.sdc", {"clk": 625.0})

    def test_period_variable_passes(self):
        self.sdc.write_text("set core_period 625\n" + SDC.replace("-period 625 ", "-period $core_period "))
        check_clocks(self.sdc, "cva_top/cva_top.func.sdc", {"clk": 625.0})

    def test_period_variable_at_old_period_fails(self):
        self.sdc.write_text("set core_period 689.66\n" + SDC.replace("-period 625 ", "-period $core_period "))
        with self.assertRaisesRegex(HandoffError, "clocks clk at 689.66, not 625"):
            check_clocks(self.sdc, "cva_top/cva_top.func.sdc", {"clk": 625.0})

    def test_unset_period_variable_fails(self):
        self.sdc.write_text(SDC.replace("-period 625 ", "-period $core_period "))
        with self.assertRaisesRegex(HandoffError, "which the file does not set"):
            check_clocks(self.sdc, "cva_top/cva_top.func.sdc", {"clk": 625.0})

    def test_missing_clock_fails(self):
        with self.assertRaisesRegex(HandoffError, "creates no clock core"):
            check_clocks(self.sdc, "cva_top/cva_top.func.sdc", {"core": 625.0})


if __name__ == "__main__":
    unittest.main()
