Top DRC: M6.W.2 and M5.S.2
==========================

Run ``top-route-3r`` failed two rules of the deck at the top, and nothing
else::

  rule/M6.W.2  898 markers  M6.W.2 : Max. vertical width of M6 : 640nm
  rule/M5.S.2    2 markers  M5.S.2 : Min. vertical spacing between M5 : 40nm

M6.W.2
------

The spine's M5 straps (0.216 um) meet the M8 straps (1.6 um) in stacks of
vias, and the grid builder filled the whole crossing with cuts on each of
V5, V6 and V7. The M6 and M7 pads of a stack take the array's size, so each
M6 pad was 0.202 x 1.536 um, against M6's maximum of 0.64 um across the
layer's direction. The tiles' M6 to M7 and M7 to M8 connections were not
affected, since their M6 pins are narrow.

The top's grid script now limits the M5 to M8 arrays to six rows of cuts at
the 0.078 um pitch (flow/cva_top/pdn.tcl), which makes the pads 0.444 um
tall. A DRC-only sign-off run on ``hold-2``, which has this grid, was
stopped after 68 of its 365 windows to free the machine; those windows held
no M6.W.2 marker. This was tried before as ``drc-fix-1`` and taken back only because
that layout reached 8.19% of hold buffers; the hold buffers now stay under
2% whatever the grid (runs/top-hold.rst). The static drop is judged by the
clean run.

M5.S.2
------

Both markers sat at (329.15, 155.41) um, in tile 3 (mirrored about the y
axis), 0.09 um west of its res_data[18] pin and 0.11 um inside the tile.
That is the second M5 track beside the pin, inside the port band, where the
tile's abstract had left M5 open for the top. The top's router put a wire
end there.

The abstract left two M5 tracks open on each side of every pin, on the
assumption that the tile's router keeps out of them. It does not: in the
layout of run ``hold-4`` four tile wires run into that band beside a pin,
up to 0.024 um below the band's bottom edge or 0.1 um into it (nets
res_data[92], res_data[121], res_data[242] and net3646). Their ends are
hidden from the top, so the top can end a wire 40 nm or less above one of
them on the same track. The track position is not the cause: the mirrored
pins lie on the top's M5 tracks in all four copies (the channel and the
spine are odd multiples of half a pitch), and the router joined the pin of
tile 3 straight from above in ``hold-4``.

The abstract (flow/cva_tile/abstract.tcl) now closes every M5 shape of the
tile in the band again, but for those on a pin's own track, 40 nm longer at
each end than the shape, so that the top's wire ends keep the deck's
tip-to-tip spacing. It closed 41 shapes on the tile of ``hold-4``. The same
LEF serves all four copies.

Results
-------

Run ``release-1.0`` passed the deck at the top with no marker outside the
rules that stock blocks break too::

  PASS  drc  3 of 3 items passed
    deck pass ran 258 rules
    note the deck ran on 365 of the die's 1824 windows; --seed draws others
    note 264763 markers lie in 14 rules that stock blocks break too, and are not judged

Sign-off runs the deck on a draw of windows, a fifth of the die here, as it
did on ``top-route-3r``. The spine's via stacks are alike in every window
along the spine, so the draw covers M6.W.2 well. M5.S.2 stood at one place,
so a clean draw says less about it; the fix rests on the abstract, which now
hides no tile wire in the band. The top's static drop stayed within its
share: 0.51% on VDD and 0.46% on VSS against 2%. The grid check found every
supply pin and shape connected.

The same pin on the four copies in ``release-1.0``: the top joins
res_data[18] of tile 0 (mirrored about the x axis) and tile 2 (turned
180 degrees) on the pin's own track from M4, and that of tile 1 on its own
track with an M6 jog outside the tile. At tile 3 (mirrored about the y axis)
it again comes down the second track west of the pin into the band, with an
M5 end at 155.44 um and an M6 jog onto the pin, as in ``top-route-3r``. The
tile has no M5 on that track in the band in this layout, and the abstract
would now close it if it had, so the wire end is legal there.

A second draw on the same build (``signoff run --only drc --seed 2``, run
``drc-seed-2``) ran the deck on another 365 of the 1,824 windows of the top
and passed too::

  PASS  drc  3 of 3 items passed, 3658 s
    note the deck ran on 365 of the die's 1824 windows; --seed draws others
    note 266465 markers lie in 14 rules that stock blocks break too, and are not judged

The two draws may share windows, so together they cover at most two fifths
of the die.
