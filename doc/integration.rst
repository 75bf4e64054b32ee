Reacher-CVA integration notes
=============================

Reacher-CVA is delivered as one hard block, ``cva_top``, with its four
``cva_tile`` copies inside. These notes list what the SoC must provide and
what it receives. The behaviour at the ports is in the interface document.

Views
-----

``make views`` builds the hand-off views of both levels from the routed
layouts, under ``build/LEVEL/views``:

============================ ==================================================
File                         Contents
============================ ==================================================
LEVEL.gds                    layout, with the SRAM macros as empty cells
LEVEL.lef                    abstract, pins on the die edge
LEVEL_slow.lib, _typical,    timing models at SS, TT and FF, each written in a
_fast.lib                    run of its own, without driving cells
LEVEL.v                      final netlist, with scan
LEVEL.spef                   extracted parasitics
LEVEL.sdc                    the functional constraints the layout was closed to
============================ ==================================================

The SRAMs are the kit's fakeram_256x64 and fakeram7_128x64, which have no
layout and typical timing only, so every figure that touches them is an
estimate. The approved cell list is ``cells/approved.txt``, written by
``scripts/cell_list.py`` from the installed kit; every netlist uses only those
cells and the two SRAMs.

Clocks and resets
-----------------

clk runs at 1.45 GHz and hclk at 350 MHz, with no phase relation between them.
Both are 100 MHz in scan shift. rst_n may be asserted and released at any
time, and is synchronized inside. hresetn must be released synchronously to
hclk, as AHB-Lite requires, because it is used directly as the fabric's
synchronous reset. The block was closed with 20 ps setup and 8 ps hold
uncertainty on clk, 80 ps and 8 ps on hclk, and 5% OCV.

Port timing
-----------

Every port is registered next to its pin. The block was closed to these
budgets outside, counted from the mean clock arrival at the port registers:

================ ========== ========================================
Ports            Clock      Budget outside
================ ========== ========================================
cost_*           clk        255 ps input
out_*            clk        275 ps output
ahb_*, hresetn   hclk       1.4 ns input and output
rst_n            none       one core period, as an asynchronous input
scan_*           shift      4 ns
================ ========== ========================================

Pins lie on the die edge: cost pins on the west edge at the spine, output
pins on the east edge at the spine, AHB pins on the north edge at the
channel and scan pins on the south edge at the channel. The die is
477.384 x 375.84 um. Signals use M2 to M7; M8 and M9 hold the power mesh.

The DMA engine
--------------

The DMA streams each pass's input in raster order and writes each pass's
results with four address pointers, one a strip, because the results leave
strip-interleaved. Between passes it must reorder the results to raster
order, since pass p+1 reads them as its input. cost_ready stays low until the
host has started a frame with CTRL.START, and between passes, so the DMA can
offer words at any time.

Power
-----

The top's drop analysis assumes flip-chip bumps on a 50 um pitch per rail,
VDD and VSS in a checkerboard (VSS offset by 25 um in x and y), with 16 um
pads over M9, centred on the die. This is an assumption on the SoC's bump
plan; ``signoff/cva_top.bumps.toml`` lists the bumps the analysis used. At
the workload the block draws about 292 mW, 0.42 A a rail, and the static drop
is 0.31% on VDD inside the top, with at most 1.0% more inside each tile. The
SoC's own drop to the bumps must fit the rest of its budget.

Scan
----

Scan is full, with 44 chains on scan_in and scan_out: 11 clk chains of the
top of about 907 flops, one hclk chain of 208, and 32 tile chains of 761. The
chains use SDFH flops, which have only an inverting output, so a chain
inverts at each flop. scan_en opens every clock gate and holds every SRAM's
enables off; scan_out is gated by scan_en, so it is low in functional mode.
