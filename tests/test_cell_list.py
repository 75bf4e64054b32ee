"""The approved cell list against the installed kit and the three removal rules."""

import shutil
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import cell_list  # noqa: E402


def listed(text):
    return [line.split()[0] for line in text.splitlines() if line and not line.startswith("#")]


class CellList(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.files = cell_list.render(cell_list.platform_dir())
        cls.approved = set(listed(cls.files["approved.txt"]))
        cls.removed = {line.split()[0]: line.split()[1].split(",")
                       for line in cls.files["removed.txt"].splitlines()
                       if line and not line.startswith("#")}

    def test_committed_lists_match_the_kit(self):
        self.assertEqual(cell_list.stale_lists(self.files, cell_list.CELLS_DIR), [])

    def test_edited_list_is_seen_as_stale(self):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            for name in self.files:
                shutil.copy(cell_list.CELLS_DIR / name, folder / name)
            text = (folder / "approved.txt").read_text()
            (folder / "approved.txt").write_text(text + "AOI21xp33_ASAP7_75t_R\n")
            self.assertEqual(cell_list.stale_lists(self.files, folder), ["approved.txt"])

    def test_rules(self):
        expected = {
            "AOI21xp33_ASAP7_75t_R": ["below_unit_drive"],
            "HAxp5_ASAP7_75t_L": ["below_unit_drive"],
            "AO221x2_ASAP7_75t_R": ["logic_over_four_inputs"],
            "AOI222xp33_ASAP7_75t_L": ["below_unit_drive", "logic_over_four_inputs"],
            "DFFHQNx1_ASAP7_75t_SL": ["slvt_sequential"],
            "DHLx1_ASAP7_75t_SL": ["slvt_sequential"],
            "ICGx1_ASAP7_75t_SL": ["slvt_sequential"],
            "SDFHx1_ASAP7_75t_SL": ["slvt_sequential"],
        }
        for name, rules in expected.items():
            self.assertEqual(self.removed.get(name), rules, name)

    def test_kept_cells(self):
        for name in ("NAND2x1p5_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "FAx1_ASAP7_75t_L",
                     "NAND2x1_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R",
                     "ICGx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_SL",
                     "FILLERxp5_ASAP7_75t_R", "DECAPx1_ASAP7_75t_L"):
            self.assertIn(name, self.approved)
        self.assertEqual(self.approved & set(self.removed), set())

    def test_macros_are_listed_apart(self):
        self.assertEqual(listed(self.files["macros.txt"]), ["fakeram_256x64", "fakeram7_128x64"])
        self.assertNotIn("fakeram_256x64", self.approved)


if __name__ == "__main__":
    unittest.main()
