"""Chain tracing and log checks of scripts/scan_shift.py on small netlists."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import netlist  # noqa: E402
import scan_shift  # noqa: E402

TILE = """
module tile (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a, b, c, d;
 SDFHx1_ASAP7_75t_R \\f0$_DFF_P_  (.CLK(clk), .D(1'b0), .QN(a), .SE(scan_en), .SI(scan_in[0]));
 INVx1_ASAP7_75t_L i0 (.A(a), .Y(b));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b0), .QN(c), .SE(scan_en), .SI(b));
 BUFx2_ASAP7_75t_R b0 (.A(scan_in[1]), .Y(d));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(1'b0), .QN(scan_out[1]), .SE(scan_en), .SI(d));
 assign scan_out[0] = c;
endmodule
"""

TOP = """
module top (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire e, f;
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(1'b0), .QN(scan_out[0]), .SE(scan_en), .SI(scan_in[0]));
 tile u_tile (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[1], e}), .scan_out({scan_out[1], f}));
endmodule
"""


def read(*texts):
    modules = {}
    with tempfile.TemporaryDirectory() as folder:
        for index, text in enumerate(texts):
            path = Path(folder) / f"n{index}.v"
            path.write_text(text)
            modules.update(netlist.read(str(path)))
    return modules


class Trace(unittest.TestCase):

    def test_tile_chains(self):
        tracer = scan_shift.Tracer(read(TILE))
        self.assertEqual(tracer.trace("tile", "scan_out[0]"), ("scan_in[0]", 2, 3))
        self.assertEqual(tracer.trace("tile", "scan_out[1]"), ("scan_in[1]", 1, 1))

    def test_tile_chain_through_top(self):
        tracer = scan_shift.Tracer(read(TOP, TILE))
        self.assertEqual(tracer.trace("top", "scan_out[0]"), ("scan_in[0]", 1, 1))
        self.assertEqual(tracer.trace("top", "scan_out[1]"), ("scan_in[1]", 1, 1))

    def test_flop_off_chain_is_found(self):
        text = TILE.replace(" assign scan_out[0] = c;",
                            " SDFHx1_ASAP7_75t_R lost (.CLK(clk), .D(1'b0), .QN(), .SE(scan_en), .SI(1'b0));\n"
                            " SDFHx1_ASAP7_75t_R spare_flop (.CLK(1'b0), .D(1'b0), .QN(), .SE(1'b0), .SI(1'b0));\n"
                            " assign scan_out[0] = c;")
        modules = read(TOP, text)
        tracer = scan_shift.Tracer(modules)
        tracer.trace("top", "scan_out[0]")
        tracer.trace("top", "scan_out[1]")
        found = scan_shift.unchained(modules, "top", tracer.chained)
        self.assertIn("tile/lost", found)
        self.assertNotIn("tile/spare_flop", found)

    def test_every_flop_on_a_chain(self):
        modules = read(TILE)
        tracer = scan_shift.Tracer(modules)
        tracer.trace("tile", "scan_out[0]")
        tracer.trace("tile", "scan_out[1]")
        self.assertEqual(scan_shift.unchained(modules, "tile", tracer.chained), [])

    def test_tile_chain_left_open_at_top(self):
        modules = read(TOP, TILE)
        tracer = scan_shift.Tracer(modules)
        tracer.trace("top", "scan_out[0]")
        tracer.trace("top", "scan_out[1]")
        self.assertEqual(scan_shift.unchained(modules, "top", tracer.chained), ["tile/f0$_DFF_P_", "tile/f1"])

    def test_cut_chain_stops(self):
        tracer = scan_shift.Tracer(read(TILE.replace(".SI(b)", ".SI(1'b0)")))
        with self.assertRaises(scan_shift.ChainError):
            tracer.trace("tile", "scan_out[0]")


class Check(unittest.TestCase):

    def run_check(self, streams, length=3, inverted=True, off_chain=None):
        cycles, span = 80, 40
        with tempfile.TemporaryDirectory() as folder:
            plan = {"cycles": cycles, "span": span, "off_chain": list(off_chain or []),
                    "chains": [{"index": 0, "length": length, "inverted": inverted}]}
            (Path(folder) / "chains.json").write_text(json.dumps(plan))
            log = Path(folder) / "sim.log"
            log.write_text("".join(f"SCAN 0 {stream}\n" for stream in streams) + "SCAN END\n")
            result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "check",
                                     "--out", folder, "--log", str(log)], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def stream(self, length, polarity):
        bits = scan_shift.pattern(80, 0)[:80 - length]
        return "x" * length + "".join(str(bit ^ polarity) for bit in bits)

    def test_matching_stream_passes(self):
        code, output = self.run_check([self.stream(3, 1)])
        self.assertEqual(code, 0, output)
        self.assertIn("PASS", output)

    def test_wrong_polarity_fails(self):
        code, output = self.run_check([self.stream(3, 0)])
        self.assertEqual(code, 1, output)

    def test_flipped_bit_fails(self):
        stream = self.stream(3, 1)
        stream = stream[:50] + ("0" if stream[50] == "1" else "1") + stream[51:]
        code, output = self.run_check([stream])
        self.assertEqual(code, 1, output)
        self.assertIn("does not come out", output)

    def test_flop_off_chain_fails(self):
        code, output = self.run_check([self.stream(3, 1)], off_chain=["tile/lost"])
        self.assertEqual(code, 1, output)
        self.assertIn("on no chain", output)

    def test_missing_output_fails(self):
        code, output = self.run_check([])
        self.assertEqual(code, 1, output)


if __name__ == "__main__":
    unittest.main()
