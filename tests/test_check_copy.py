"""The lock comparison of scripts/check_copy.py on small root and copy trees."""

import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_copy.py"

ID_OLD = "  localparam logic [31:0] ID_VALUE = 32'h43564131;\n"
ID_NEW = "  localparam logic [31:0] ID_VALUE = 32'h43564132;\n"

TOP_TB = ("module cva_top_tb;\n"
          + ID_OLD
          + "  localparam int EXPECTED_PIXELS = 64;\n"
          + "endmodule\n")
FILES = {
    "tb/cva_top_tb.sv": TOP_TB,
    "tb/cva_tile_tb.sv": "module cva_tile_tb;\nendmodule\n",
    "tb/models/fakeram_256x64.sv": "module fakeram_256x64;\nendmodule\n",
    "signoff/cva_tile.limits.toml": "[[goal]]\nfigure = \"core_area_um2\"\nmax = 40000\n",
    "signoff/cva_top.limits.toml": "[[goal]]\nfigure = \"core_area_um2\"\nmax = 180000\n",
}


def write_tree(tree, files):
    for name, text in files.items():
        path = tree / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


class CheckCopy(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name) / "root"
        self.copy = Path(self.folder.name) / "copy"
        write_tree(self.root, FILES)
        write_tree(self.copy, dict(FILES, **{"tb/cva_top_tb.sv": TOP_TB.replace(ID_OLD, ID_NEW)}))

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, *options):
        result = subprocess.run([sys.executable, str(SCRIPT), "--root", str(self.root),
                                 "--copy", str(self.copy), *options],
                                capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    def edit(self, name, old, new):
        path = self.copy / name
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new))

    def test_only_id_changed_passes(self):
        code, output = self.run_check()
        self.assertEqual(code, 0, output)
        self.assertEqual(output.strip(),
                         f"check_copy: PASS, 5 locked files compared with {self.root}, the one allowed "
                         "change at tb/cva_top_tb.sv:2 (localparam logic [31:0] ID_VALUE = 32'h43564132;)")

    def test_second_changed_line_fails(self):
        self.edit("tb/cva_top_tb.sv", "EXPECTED_PIXELS = 64", "EXPECTED_PIXELS = 65")
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("check_copy: tb/cva_top_tb.sv:3: root '  localparam int EXPECTED_PIXELS = 64;', "
                      "copy '  localparam int EXPECTED_PIXELS = 65;'", output)
        self.assertNotIn(":2:", output)
        self.assertIn("FAIL, 1 difference in", output)

    def test_changed_limits_file_fails(self):
        self.edit("signoff/cva_top.limits.toml", "max = 180000", "max = 190000")
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("signoff/cva_top.limits.toml:3: root 'max = 180000', copy 'max = 190000'", output)

    def test_extra_testbench_file_fails(self):
        write_tree(self.copy, {"tb/models/extra.sv": "module extra;\nendmodule\n"})
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("tb/models/extra.sv: only in the copy", output)

    def test_unchanged_id_fails(self):
        self.edit("tb/cva_top_tb.sv", ID_NEW, ID_OLD)
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("found it 0 times", output)

    def test_missing_file_fails(self):
        (self.copy / "tb/cva_tile_tb.sv").unlink()
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("tb/cva_tile_tb.sv: missing in the copy", output)

    def test_added_line_fails(self):
        self.edit("tb/cva_tile_tb.sv", "endmodule\n", "  initial $finish;\nendmodule\n")
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("tb/cva_tile_tb.sv: 2 lines at the root, 3 in the copy", output)
        self.assertIn("tb/cva_tile_tb.sv:2: only in the copy '  initial $finish;'", output)

    def test_changed_line_ending_fails(self):
        self.edit("tb/cva_tile_tb.sv", "endmodule\n", "endmodule\r\n")
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("tb/cva_tile_tb.sv:2:", output)

    def test_unreadable_file_fails(self):
        # A dangling link cannot be read even by root, where file modes do not stop a read
        (self.copy / "tb/models/fakeram_256x64.sv").unlink()
        os.symlink("no_such_model.sv", self.copy / "tb/models/fakeram_256x64.sv")
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("tb/models/fakeram_256x64.sv: cannot read", output)

    def test_other_allowed_change(self):
        self.edit("signoff/cva_tile.limits.toml", "max = 40000", "max = 41000")
        code, output = self.run_check("--allow", "signoff/cva_tile.limits.toml", "max = 40000", "max = 41000")
        self.assertEqual(code, 1, output)
        self.assertIn("tb/cva_top_tb.sv:2:", output)

        self.edit("tb/cva_top_tb.sv", ID_NEW, ID_OLD)
        code, output = self.run_check("--allow", "signoff/cva_tile.limits.toml", "max = 40000", "max = 41000")
        self.assertEqual(code, 0, output)
        self.assertIn("signoff/cva_tile.limits.toml:3 (max = 41000)", output)

    def test_empty_root_fails(self):
        self.root = Path(self.folder.name) / "empty"
        self.root.mkdir()
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("no testbench files", output)

if __name__ == "__main__":
    unittest.main()
