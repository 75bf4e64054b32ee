Reacher-CVA interface
=====================

Reacher-CVA refines one stereo cost volume a pass, for the fine stage of a
cascaded depth network on 1280x800 frames. The host programs it over a 32-bit
AHB-Lite slave on ``hclk``, a DMA engine streams each pass's cost volume in at
``cost_`` and takes the results from ``out_``, both on ``clk``. This document
gives everything seen at the top's ports and registers, and at the ports of
the hardened tile, which the tile's own testbench drives.

Ports of cva_top
----------------

============== ==== ===== ======== ================================================
Port           Dir  Width Clock    Function
============== ==== ===== ======== ================================================
clk            in   1              core clock, 1.45 GHz
hclk           in   1              fabric clock, 350 MHz, asynchronous to clk
rst_n          in   1     async    core reset, active low
hresetn        in   1     hclk     fabric reset, active low, released on hclk
cost_valid     in   1     clk      a cost word is offered
cost_data      in   264   clk      cost word
cost_ready     out  1     clk      the core takes the word offered in this cycle
out_valid      out  1     clk      a result word is offered
out_data       out  280   clk      result word
out_ready      in   1     clk      the DMA takes the word offered in this cycle
ahb_hsel       in   1     hclk     AHB-Lite slave select
ahb_haddr      in   13    hclk     byte address
ahb_htrans     in   2     hclk     transfer type
ahb_hwrite     in   1     hclk     write
ahb_hsize      in   3     hclk     transfer size
ahb_hwdata     in   32    hclk     write data
ahb_hready     in   1     hclk     previous transfer complete on the bus
ahb_hreadyout  out  1     hclk     this slave's transfer complete
ahb_hresp      out  1     hclk     ERROR response
ahb_hrdata     out  32    hclk     read data
scan_en        in   1     shift    scan shift enable
scan_in        in   44    shift    chain inputs
scan_out       out  44    shift    chain outputs
============== ==== ===== ======== ================================================

Every output is driven from a register. The scan ports are declared in the
RTL, where scan_out is tied low and scan_en only holds the SRAM enables off
and opens the clock gates. Chains 0 to 10 hold the top's clk registers,
chain 11 its hclk registers, and chains 8k+12 to 8k+19 are those of tile k.

Words
-----

A cost word carries one pixel.

============ ====================================================
Bits         Field
============ ====================================================
263:256      base disparity b, unsigned
32s+31:32s   hypothesis slot s (0 to 7), absolute disparity b-4+s
32s+8c+7:32s+8c  channel c (0 to 3) of slot s, signed INT8
============ ====================================================

A result word is a cost word followed by four fields.

======= ==================================================================
Bits    Field
======= ==================================================================
263:0   the requantized pixel as a cost word, with the input's base
275:264 disparity, unsigned Q8.4, on the last pass only, else zero
277:276 strip number k (the pixel's column is 320k+i)
278     the last word of a row (strip 3, i = 319)
279     the last word of the pass (row H-1, strip 3, i = 319)
======= ==================================================================

Streams
-------

Both streams transfer a word in each cycle in which valid and ready are
both high. A word offered with valid high stays unchanged until it is
taken, and ready may depend on nothing the other side does in the same
cycle.

A frame has H rows (1 to 800) and P passes (1 to 4). Each pass takes exactly
H x 1280 cost words in raster order, row 0 first and column 0 first in a row.
Pass p+1 takes as its input the words of pass p's result in raster order, with
bits 263:0 of each result word; the DMA reorders them. Each pass gives
exactly H x 1280 result words, in strip-interleaved order: for each row r, for
i from 0 to 319, the pixels at columns i, 320+i, 640+i and 960+i.

cost_ready is low while the core is in reset, while no frame is running,
between two passes, and once the pass has taken its H x 1280 words. The core
takes no word of pass p+1 until every result of pass p has left at out_.
out_valid is low while the core is in reset. Either side may hold its
valid or ready low for any number of cycles, at any word.

Function of a pass
------------------

For output pixel (r, c), slot s and output channel o, a pass computes

.. code-block:: text

   acc = sum over dr, dc, dd in {-1, 0, 1} and input channel i of
         W[dr][dc][dd][o][i] * X(r+dr, c+dc, b(r,c) - 4 + s + dd, i)

X(r', c', d, i) is channel i of pixel (r', c') at its own slot
s' = d - b(r', c') + 4. X is zero when s' lies outside 0 to 7, and when
(r', c') lies outside the frame (rows below 0 or from H on, columns below 0
or from 1280 on). The sum is exact in the 24-bit signed accumulator.

The requantizer gives each slot and channel y = 0 when acc <= 0, and
otherwise y = min(127, acc >> shift), with the pass's shift (0 to 31). The
result word keeps the input's base b(r, c).

On the last pass each result word also carries a disparity, from output
channel 0 of its eight slots (y_0 to y_7):

.. code-block:: text

   E[y] = floor(255 * 2^(-y/16) + 1/2)          for y = 0 to 127
   W    = sum over s of E[y_s]                  (8 to 2040)
   N    = sum over s of s * E[y_s]
   q    = floor((16 * N + floor(W / 2)) / W)     (0 to 112)
   D    = min(4095, max(0, 16 * b - 64 + q))

D is b - 4 plus the weighted mean slot, in Q8.4. E[0] is 255, E[16] is 128
and E[127] is 1, so W is never zero.

Kernels
-------

A layer has 27 taps, numbered t = 9(dr+1) + 3(dc+1) + (dd+1). Each tap holds
W[o][i] for four output and four input channels, in two 64-bit words:
word 2t holds output channels 0 and 1 and word 2t+1 output channels 2 and 3.
Weight W[o][i] is the signed byte at bits 8j+7:8j of its word, with
j = 4(o mod 2) + i. A layer is 54 words.

The kernel store holds two sets, each of four layers of 64 words (words 54
to 63 of a layer are stored and never used). Pass p of a frame uses layer p of
the set that the frame captured, with shift SHIFT[p].

Registers
---------

The registers sit at byte offsets in the lower 4 KB and take 32-bit
accesses only (hsize 2, haddr[1:0] zero). Every other register access
ends with an ERROR response and changes nothing.

====== ====== ==== ========== =============================================
Offset Name   Type Reset      Fields
====== ====== ==== ========== =============================================
0x000  ID     RO   0x43564131 block identifier
0x004  CONFIG RW   0x00030320 [9:0] ROWS (H), [18:16] PASSES (P), [24] SET
0x008  SHIFT  RW   0x00000000 [4:0] layer 0, [12:8] layer 1,
                              [20:16] layer 2, [28:24] layer 3
0x00C  CTRL   WO   0          [0] START; reads as zero
0x010  STATUS RO   (see text) [0] BUSY, [1] CORE_RESET, [2] HELD_SET,
                              [3] LOW_HELD
====== ====== ==== ========== =============================================

Reserved bits read as zero and ignore writes. An access to an offset in the
lower 4 KB that the table does not name ends with ERROR, and so does a write
to ID or STATUS. CONFIG and SHIFT
may be written at any time, a frame running or not, because a frame uses
only the copy it captured at its start.

Writing CTRL with START set starts one frame. The write ends with ERROR,
and nothing starts, when BUSY is 1, when CORE_RESET is 1, or when CONFIG holds
ROWS outside 1 to 800 or PASSES outside 1 to 4. Otherwise the fabric passes
CONFIG, SHIFT and SET to the core in one handshake and holds the write with
wait states until the core has captured them. BUSY is then already 1, and
the frame's first cost word may be taken a few hundred cycles later, once
layer 0 of the set has been sent to the tiles. Writing CTRL with START clear
does nothing.

STATUS.BUSY is 1 from a START write until the last result word of the
frame's last pass has been taken at out_. CORE_RESET is 1 while the fabric
sees the core in reset. HELD_SET names the set of the running frame and is
valid while BUSY is 1. LOW_HELD is 1 while a kernel low word is held.

CORE_RESET rises, and BUSY falls, within four hclk cycles of the core entering
reset. It is
held in the core for 31 clk cycles after the core leaves reset, so that the
fabric sees even the shortest reset and has ended its pending access, and it
falls within four hclk cycles after that. The core takes no START or kernel
word before CORE_RESET has fallen in the core.

Kernel window
-------------

The kernel store sits at 0x1000 to 0x1FFF and is write-only. An address
names set haddr[11], layer haddr[10:9], word haddr[8:3] and half haddr[2].
Because the SRAMs have no write mask, a 64-bit word is written as two 32-bit
writes, low half (haddr[2] = 0) first:

- A low-half write holds its data and word address in the fabric, replacing
  any low half held before, and ends OKAY at once. Only another low-half
  write, a high-half write to its word and a fabric reset change the held
  low half; a START and a core reset leave it.
- A high-half write to the word address of the held low half writes the
  whole word, {high, low}, into the store and clears LOW_HELD. It is held
  with wait states until the core has written the word.
- A high-half write with no low half held, or to another word address than
  the held one, ends with ERROR and writes nothing. The held low half stays.
- A read, or a write of a byte or a halfword, ends with ERROR and changes
  nothing.
- While BUSY is 1, a write of either half to HELD_SET ends with ERROR and
  changes nothing. The other set may be written while a frame runs.

The broadcast of the running frame reads only HELD_SET, so host writes and
broadcast reads never meet on one SRAM.

AHB-Lite responses
------------------

Transfers with htrans IDLE or BUSY, or without hsel, end OKAY with no wait
state. Register reads and writes other than to CTRL, and low-half kernel
writes, end OKAY with no wait state. A write to CTRL takes one wait state,
because START is only known in the data phase and hreadyout comes from a
register; it then ends OKAY (START clear), with ERROR, or, for a START that
is taken, with further wait states until the core has captured the
configuration. High-half kernel writes insert wait states (hreadyout low,
hresp low) until the core has written the word. ERROR is the usual two-cycle
response: hreadyout low with hresp high, then hreadyout and hresp high. Every
other ERROR starts in the first cycle of the data phase. hrdata is zero
except in the data phase of an OKAY read.

Frame sequence
--------------

At a START the core captures the configuration and the set, and sends layer 0
of the set to the four tiles. For each pass p it then starts the tiles,
takes the pass's H x 1280 cost words and gives its H x 1280 result words.
During pass p it sends layer p+1 to the tiles while p < P-1. Once the last
result of a pass has been taken, the next pass begins, and after the last
pass the frame ends and BUSY falls. A new frame needs a new START.

Resets
------

rst_n resets the core alone. Its assertion is synchronized to clk, so the
core enters reset two or three clk cycles after rst_n falls, and leaves it
two or three cycles after rst_n rises. A core reset abandons the running
frame: every core register, the tiles and all queued pixels and results are
cleared, cost_ready and out_valid are low, and after the reset the core waits
for a new START. The kernel store keeps its contents. The fabric's registers
are unchanged, and BUSY falls.

hresetn resets the fabric alone. It is released synchronously to hclk, and
the slave takes a transfer in the first cycle after its release. A fabric
reset returns CONFIG and SHIFT to their reset values and drops a held low
half. A frame that is running goes on to its end with the configuration it
captured, and STATUS.BUSY and HELD_SET read correctly from the first cycle
after the fabric reset.

Transfers in flight at a reset
------------------------------

START and high-half kernel writes cross from the fabric to the core by a
four-phase handshake. The outcome of one in flight at a reset is:

=================== ========================= =================================
Transfer in flight  Core reset alone          Fabric reset alone
=================== ========================= =================================
START               ends with ERROR, and no   the frame may or may not start;
                    frame starts; or ends     the AHB transfer is abandoned
                    OKAY if the core had
                    acknowledged it before
                    the reset, and the frame
                    is then abandoned
high-half kernel    ends with ERROR, and the  the word may or may not be
write               word may or may not be    written; the AHB transfer is
                    written                   abandoned
=================== ========================= =================================

No transfer is ever performed twice, and no transfer is invented: the core
acts only on a request that it has seen rise since its own reset ended, and
the request data is held in the fabric without reset. A kernel write that ends with ERROR can simply be repeated.
An access that needs the core while CORE_RESET is 1 ends with ERROR without
waiting for the core.

Tile ports
----------

The tile is a hardened partition, placed four times. Tile k computes the
pixels of strip k (columns 320k to 320k+319).

============ ==== ===== =====================================================
Port         Dir  Width Function
============ ==== ===== =====================================================
clk          in   1     core clock
rst_n        in   1     synchronous core reset, active low
pix_valid    in   1     a pixel is offered
pix_data     in   264   cost word
pix_ready    out  1     the tile takes the pixel offered in this cycle
kern_valid   in   1     kernel word write
kern_addr    in   6     word of the layer (0 to 53)
kern_data    in   64    kernel word
ctl_start    in   1     start a pass
ctl_rows     in   10    frame height H, captured at ctl_start
ctl_shift    in   5     the pass's shift, captured at ctl_start
ctl_busy     out  1     a pass is running
res_valid    out  1     a result is offered
res_data     out  264   requantized pixel as a cost word
res_ready    in   1     the top takes the result offered in this cycle
scan_en      in   1     scan shift enable
scan_in      in   8     chain inputs
scan_out     out  8     chain outputs
============ ==== ===== =====================================================

Both sides of every tile port are registered. A pass begins with a one-cycle
ctl_start while ctl_busy is low. It swaps the tile's two kernel SRAMs, so that
the layer written since the last ctl_start becomes the current one. ctl_busy
rises within two cycles and stays high until the pass's last result has been
taken. The top ignores ctl_busy for four cycles after a ctl_start.

During a pass the tile takes H rows of 322 pixels in raster order: the
strip's columns 320k-1 to 320k+320, where columns -1 and 1280 are zero
pixels (all 264 bits zero) that the top inserts. It gives H rows of 320
results in raster order. pix_ready is low outside a pass and once the pass
has taken H x 322 pixels. Rows -1 and H are zero, and row H-1 is computed
without further input.

kern_valid writes kern_data into word kern_addr of the next-layer SRAM, in
any cycle but that of a ctl_start. There is no back-pressure. The top
writes a layer's 54 words at most once between two ctl_start pulses.
