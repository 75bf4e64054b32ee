"""Output ports taken off a netlist by scripts/remove_ports.py."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from remove_ports import remove_ports  # noqa: E402

NETLIST = """module leaf (clk,
    d,
    q,
    scan_out);
 input clk;
 input [1:0] d;
 output [1:0] q;
 output [3:0] scan_out;

 AND2x2_ASAP7_75t_R gate (.A(d[0]),
    .B(d[1]),
    .Y(scan_out[0]));
endmodule
"""


class RemovePorts(unittest.TestCase):

    def test_port_becomes_wire(self):
        text = remove_ports(NETLIST, "leaf", ["scan_out"])
        self.assertIn("module leaf (clk,\n    d,\n    q);", text)
        self.assertIn(" wire [3:0] scan_out;", text)
        self.assertNotIn("output [3:0] scan_out", text)
        self.assertIn(".Y(scan_out[0])", text)

    def test_unknown_port_fails(self):
        with self.assertRaises(ValueError):
            remove_ports(NETLIST, "leaf", ["scan_in"])

    def test_input_port_fails(self):
        with self.assertRaises(ValueError):
            remove_ports(NETLIST, "leaf", ["clk"])

    def test_unknown_module_fails(self):
        with self.assertRaises(ValueError):
            remove_ports(NETLIST, "top", ["scan_out"])


if __name__ == "__main__":
    unittest.main()
