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
clk            in   1              core clock, at most 1.6 GHz
hclk           in   1              fabric clock, at most 350 MHz, asynchronous to
                                   clk, with a period of 4 to 24 clk periods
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

=============== ====================================================
Bits            Field
=============== ====================================================
263:256         base disparity b, unsigned
32s+31:32s      hypothesis slot s (0 to 7), absolute disparity b-4+s
32s+8c+7:32s+8c channel c (0 to 3) of slot s, signed INT8
=============== ====================================================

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
takes no word of pass p+1 until every result of pass p has left at ``out_``.
out_valid is low while the core is in reset. Either side may hold its
valid or ready low for any number of cycles, at any word. The DMA must still
take results while it gives a pass's input, because the core takes only
about three rows of a pass ahead of its results.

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

The requantizer gives each slot and channel y = 0 when acc <= 0. Otherwise
it shifts acc right by the pass's shift (0 to 31) and rounds half up:

.. code-block:: text

   y = min(127, acc)                                        for shift 0
   y = min(127, floor((acc + 2^(shift-1)) / 2^shift))       for shift 1 to 31

The addition is exact and does not wrap at 24 bits. The largest sum a pass
can reach is 27 x 4 x 128 x 128 = 1769472, under 2^21, so from shift 22 on
every y is 0. In the tile the round bit is bit shift-1 of acc for shifts 1 to
23 and 0 otherwise, and it is added to acc >> shift. A shifted value of 127
with the round bit set saturates. The frozen release 1.1 truncates instead,
with y = min(127, acc >> shift). The result word keeps the input's base
b(r, c).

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

====== ====== ========== ========== ======================================
Offset Name   Access     Reset      Contents
====== ====== ========== ========== ======================================
0x000  ID     read       0x43564132 block identifier ("CVA2")
0x004  CONFIG read/write 0x00030320 frame height, pass count, kernel set
0x008  SHIFT  read/write 0x00000000 requantizer shift of each layer
0x00C  CTRL   write      0x00000000 START; reads as zero
0x010  STATUS read       see below  frame, reset and kernel-write state
====== ====== ========== ========== ======================================

====== ===== ========== ========== ===============================================
Name   Bits  Field      Reset      Meaning
====== ===== ========== ========== ===============================================
ID     31:0  ID         0x43564132 constant
CONFIG 9:0   ROWS       800        frame height H; a START needs 1 to 800
CONFIG 18:16 PASSES     3          pass count P; a START needs 1 to 4
CONFIG 24    SET        0          kernel set of the next frame
SHIFT  4:0   SHIFT0     0          shift of pass 0 (layer 0), 0 to 31
SHIFT  12:8  SHIFT1     0          shift of pass 1 (layer 1)
SHIFT  20:16 SHIFT2     0          shift of pass 2 (layer 2)
SHIFT  28:24 SHIFT3     0          shift of pass 3 (layer 3)
CTRL   0     START      0          writing 1 starts a frame, writing 0 does nothing
STATUS 0     BUSY       0          a frame runs in the core
STATUS 1     CORE_RESET 1          the core is in reset or has just left it
STATUS 2     HELD_SET   0          kernel set of the last frame started
STATUS 3     LOW_HELD   0          a kernel low half is held
====== ===== ========== ========== ===============================================

The last character of ID is the requantizer's function revision, "1" for
truncation and "2" for rounding half up. Releases 1.0 to 1.2 read
0x43564131 ("CVA1"), although release 1.2 already rounds, so the host
cannot tell it from release 1.1. Release 1.3 reads 0x43564132 ("CVA2") and
replaces release 1.2 for every later use.

Every other bit is reserved, reads as zero and ignores writes. An access to
an offset in the lower 4 KB that the table does not name ends with ERROR, and
so does a write to ID or STATUS. A read of CTRL ends OKAY and returns zero.
The resets of CONFIG, SHIFT and LOW_HELD are those of hresetn. BUSY,
CORE_RESET and HELD_SET belong to the core and take their reset values at a
core reset, so STATUS reads 0x00000002 after both resets until CORE_RESET
falls.

CONFIG and SHIFT may be written at any time, a frame running or not, because
a frame uses only the copy it captured at its start. Neither is checked when
written: ROWS and PASSES are checked by a START.

Writing CTRL with START set starts one frame. The write ends with ERROR,
and nothing starts, when BUSY is 1, when CORE_RESET is 1, or when CONFIG holds
ROWS outside 1 to 800 or PASSES outside 1 to 4. Otherwise the fabric passes
CONFIG, SHIFT and SET, as they stand in the data phase of the write, to the
core in one handshake and holds the write with wait states until the core
has captured them. BUSY is then already 1. Once layer 0 of the set has been
sent to the tiles, cost_ready rises for the frame's first word. If the START
waits for no earlier command's acknowledge, it does so within two hclk cycles
and 64 clk cycles of the START's address phase. In every case, including a
START that waits for the acknowledge of a high half or of a handshake
abandoned by a fabric reset, it does so within 64 clk cycles of the hclk edge
that ends the START's write. The other bits of CTRL are ignored.

BUSY is 1 from a START until the last result word of the frame's last pass
has been taken at ``out_``. CORE_RESET is 1 while the core is in reset and for 31
clk cycles after it, so that the fabric sees even the shortest reset and has
ended its pending access. The core takes no START or kernel word before
CORE_RESET has fallen in the core. HELD_SET is the set of the running frame
while BUSY is 1. It keeps that set after the frame's end and reads 0 after a
core reset. LOW_HELD is 1 while a kernel low half is held (see below).

BUSY, CORE_RESET and HELD_SET cross from clk to hclk through two flops each,
so STATUS shows the core's state two to three hclk cycles late, counted
from the clk edge at which the bit changes in the core to the hclk edge that
ends the read's address phase. CORE_RESET rises, and BUSY falls, within four
hclk cycles of the core entering reset, and CORE_RESET falls within four
hclk cycles of its end in the core. BUSY falls at the first clk edge after
the one that takes the frame's last result word, and within three hclk
cycles more in STATUS.

Kernel window
-------------

The kernel store sits at 0x1000 to 0x1FFF and is write-only. An address
names set haddr[11], layer haddr[10:9], word haddr[8:3] and half haddr[2].
Because the SRAMs have no write mask, a 64-bit word is written as two 32-bit
writes, low half (haddr[2] = 0) first:

- A low-half write holds its data and word address in the fabric, replacing
  any low half held before, and ends OKAY at once. Only another low-half
  write, a high-half write to its word that ends OKAY and a fabric reset
  change the held low half. A START and a core reset leave it.
- A high-half write to the word address (set, layer and word, haddr[11:3])
  of the held low half writes the whole word, {high, low}, into the store
  and clears LOW_HELD. It is held with wait states until the core has
  written the word.
- A high-half write with no low half held, or to another word address than
  the held one, ends with ERROR and writes nothing. The held low half stays.
- A read, or a write of a byte or a halfword, ends with ERROR and changes
  nothing.
- While BUSY is 1, a write of either half to HELD_SET ends with ERROR and
  changes nothing. The other set may be written while a frame runs.
- While CORE_RESET is 1, a low-half write ends OKAY as usual, and a
  high-half write ends with ERROR at once and writes nothing.

SEQ transfers are taken like NONSEQ ones, so an incrementing burst of
32-bit writes from a word's low half on writes whole words in address order.

AHB-Lite responses
------------------

The slave takes an address phase only with hsel, hready and htrans NONSEQ or
SEQ. Transfers with htrans IDLE or BUSY, or without hsel, end OKAY with no
wait state and do nothing, and an address phase that hready holds off is
never seen, so a transfer that the master cancels after another slave's
ERROR changes nothing. Register reads and writes other than
to CTRL, and low-half kernel writes, end OKAY with no wait state. A write to
CTRL takes one wait state, because START is only known in the data phase and
hreadyout comes from a register; it then ends OKAY (START clear), with ERROR,
or, for a START that is taken, with further wait states until the core has
captured the configuration. A high-half kernel write also takes one wait
state and then further ones (hreadyout low, hresp low) until the core has
written the word. ERROR is the usual two-cycle response: hreadyout low with
hresp high, then hreadyout and hresp high. It starts after the wait state of
a CTRL write, after the wait states of a START or high half that meets a core
reset, and in the first cycle of the data phase for every other transfer.
hrdata is zero except in the data phase of an OKAY read, and a read returns
the value that the register held in the address phase.

Requests that meet
------------------

The slave takes one transfer at a time, each address phase overlapping the
previous data phase, and every access may follow another with no idle cycle.
The table gives the outcome wherever two requests meet on one register, one
kernel word or the handshake to the core. The core never writes a register
that the host writes, so no host write can collide with a core-side update.
The one state that both sides change, LOW_HELD, is cleared by the core's
acknowledge while the high-half write still holds the bus.

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
read of CONFIG or SHIFT right after a write  the new value, reserved bits zero
CONFIG or SHIFT written in a frame           taken; the frame keeps its captured copy, and the
                                             next START takes the new value
START right after a CONFIG or SHIFT write    the START checks and takes the new value
START while BUSY is 1                        ERROR
two STARTs back to back                      the second waits on the bus for the first, sees
                                             BUSY and ends with ERROR
START as a frame ends                        ERROR until STATUS shows BUSY at 0, up to two clk
                                             and three hclk cycles after the last result
START or high half while CORE_RESET is 1     ERROR, without waiting for the core
START or high half right after another       one that passes its checks waits further until
                                             the core's acknowledge of the first has fallen;
                                             one that is refused ends as it would alone
low half, then its high half, back to back   the whole word is written; a low half in its data
                                             phase counts as held
low half after another low half              replaces it, address included
high half to another word                    ERROR; the held low half stays
either half to HELD_SET while BUSY is 1      ERROR; the held low half stays
either half to HELD_SET as a frame ends      ERROR until STATUS shows BUSY at 0; the held low
                                             half stays
either half to the other set in a frame      OKAY, written
STATUS read as the core changes its bits     each of BUSY, CORE_RESET and HELD_SET may read old
                                             or new; a read two hclk cycles later reads all new
STATUS read right after a kernel write       LOW_HELD already shows the write
host write and broadcast on one kernel SRAM  cannot happen from the ports, because the
                                             broadcast reads HELD_SET only, while BUSY is 1;
                                             were they to meet, the write would wait
cost words of pass p+1 offered early         not taken until the last result of pass p has
                                             been taken
cost words offered outside a pass            not taken; they may stay offered
============================================ ===================================================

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

rst_n resets the core alone and hresetn the fabric alone. Both clocks must
run during a reset, because every register takes its reset on a clock edge.
At power-up both are asserted, and the order of their release is free: the
fabric answers as soon as hresetn is high, and what needs the core ends with
ERROR until CORE_RESET reads 0.

rst_n passes through two clk flops in both directions, so the core enters
reset at the third rising clk edge at which rst_n is low, two or three clk
cycles after it falls, and leaves it two or three cycles after it rises. It
must stay low for at least two clk cycles to be seen. The tiles' own reset
follows one clk cycle later. A core reset abandons the running frame: the
frame sequence, the tiles and all queued pixels and results are cleared, and
after the reset the core waits for a new START. The kernel store keeps its
contents, and the fabric's registers and held low half are unchanged.

hresetn is synchronous to hclk, both asserted and released on a rising edge.
The slave takes a transfer in the first cycle after its release. A fabric
reset returns CONFIG and SHIFT to their reset values and drops a held low
half. A frame that is running goes on to its end with the configuration it
captured, and BUSY and HELD_SET read correctly from the first cycle after
the fabric reset, because their synchronizers are not reset.

The ports during and after each reset:

============= ===================================== =====================================
Port          Core reset alone (rst_n)              Fabric reset alone (hresetn)
============= ===================================== =====================================
cost_ready    low from the core's entry into reset; unchanged, and a running frame goes
              after it, low until a new START opens on
              a pass. The DMA may withdraw or
              change an offered word from the
              core's entry into reset, and must be
              set up again before the next START,
              since a word still offered then is
              taken as the frame's first
out_valid     low from the core's entry into reset; unchanged
              after it, low until a new frame has a
              result
out_data      free while out_valid is low           unchanged
ahb_hreadyout unchanged; a START or high half ends  high from the first hclk edge with
              with ERROR once CORE_RESET is seen    hresetn low; a transfer on the bus is
                                                    abandoned, and transfers offered in
                                                    the reset are ignored
ahb_hresp     unchanged                             low from the first hclk edge with
                                                    hresetn low
ahb_hrdata    unchanged; STATUS reads CORE_RESET    zero from the first hclk edge with
              until 31 clk cycles after the core    hresetn low
              leaves reset
scan_out      low outside scan shift                low outside scan shift
============= ===================================== =====================================

With both resets together the ports do both: the streams stop and the slave
is idle with hreadyout high.

Transfers in flight at a reset
------------------------------

START and high-half kernel writes cross from the fabric to the core by a
four-phase handshake. The outcome of one in flight at a reset is:

=================== ========================= ================================= ==============================
Transfer in flight  Core reset alone          Fabric reset alone                Both resets
=================== ========================= ================================= ==============================
START               ends with ERROR, and no   the frame may or may not start;   no frame runs after the
                    frame runs after the      the AHB transfer is abandoned     resets; the AHB transfer is
                    reset; or ends OKAY if                                      abandoned
                    the core had acknowledged
                    it before the reset, and
                    the frame is then
                    abandoned
high-half write     ends with ERROR, and the  the word may or may not be        the word may or may not be
                    word may or may not be    written; the AHB transfer is      written; the AHB transfer is
                    written; or ends OKAY if  abandoned                         abandoned
                    the core had written the
                    word before the reset
=================== ========================= ================================= ==============================

No transfer is ever performed twice, and no transfer is invented: the core
acts only on a request that it has seen rise since its reset status ran out,
and the request data is held in the fabric without reset. A kernel write
that ends with ERROR, or that a fabric reset abandoned, can simply be
repeated. After a fabric reset the core's acknowledge of an abandoned
handshake may still be high for a few clk cycles, and the next START or high
half then waits for it to fall.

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

Both sides of every tile port are registered, except that res_ready steers
the tile's result FIFO in the same cycle. The top drives it from a register.
In the same way pix_ready steers, in the same cycle, the top's pixel stage
that drives the tile's pix_ ports. That stage holds two words, and its ready
towards the pixel bus is a register, so a tile's pix_ready reaches only its
own stage and never the bus forks on the spine.
A pass begins with a one-cycle ctl_start while ctl_busy is low. It swaps the
tile's two kernel SRAMs, so that the layer written since the last ctl_start
becomes the current one. ctl_busy
rises within two cycles and stays high until the pass's last result has been
taken. The top reads ctl_busy only before a ctl_start, to wait until every
tile is idle, and takes the end of a pass from its last result at ``out_``.

During a pass the tile takes H rows of 322 pixels in raster order: the
strip's columns 320k-1 to 320k+320, where columns -1 and 1280 are zero
pixels (all 264 bits zero) that the top inserts. It gives H rows of 320
results in raster order. pix_ready is low outside a pass and once the pass
has taken H x 322 pixels. Rows -1 and H are zero, and row H-1 is computed
without further input.

kern_valid writes kern_data into word kern_addr of the next-layer SRAM, in
any cycle but that of a ctl_start. There is no back-pressure. The top
writes a layer's 54 words at most once between two ctl_start pulses.
