========================
Weser-TSC specification
========================

Weser-TSC corrects the seams of a flat-panel X-ray detector built from eight
CMOS tiles in two rows of four, with a gap of two pixels between neighbouring
tiles. It equalizes the edge pixels of each tile with stored profiles, tracks
the gain step across each seam from frame to frame, fills the gaps by
interpolation, and merges the tile rows onto two 128-bit AXI4-Stream outputs.
The target is ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C).

The design has two levels. The partition ``seam_tile`` corrects one tile and is
hardened once and placed eight times. The top ``weser_tsc`` holds the eight
partitions, the exchange switch between neighbours, the two output merges, the
row sequencer and the register port. You will find the ports and registers in
*Weser-TSC interface*.

The sizing parameter ``TAPS`` in ``weser_pkg`` is 2, so each seam filter takes
T = TAPS/2 = 1 row or column from each side of a seam and interpolates
linearly. The row store also allows TAPS = 4 (see `Four taps`_). Pixels are
16-bit unsigned, all arithmetic is exact integer arithmetic, and floor() rounds
toward minus infinity.


Geometry
========

Tiles 0 to 3 form the upper row and tiles 4 to 7 the lower row, numbered west
to east in the image::

    0  1  2  3
    4  5  6  7

Tile c and tile c+4 share the horizontal seam. Tiles c and c+1 of one row share
a vertical seam, for c other than 3 and 7. A tile row has 1,024 pixels (columns
0 to 1023, west to east). A tile frame has R = 16 × FRAME_BANDS rows, numbered
from the horizontal seam, because upper tiles are read bottom-up and lower tiles
top-down. FRAME_BANDS is 1 to 64 (reset 64, so R = 1,024). You may change it
only while the inputs are stopped and the outputs are idle, before the first
frame or between two frames. Steps that the tracker recorded before the change
are applied at the next frame start as usual, also in vertical bands that the
new frame no longer reaches.


Data formats
============

Input rows and frames
---------------------

Each tile delivers its rows on a 32-bit AXI4-Stream input. Beat k of a row
(k = 0 to 511) carries pixel 2k in ``tdata[15:0]`` and pixel 2k+1 in
``tdata[31:16]``. ``tlast`` marks beat 511 and ``tuser`` marks the first beat of
a frame (SOF). A normal frame is R rows of 512 beats.

For full throughput the source must leave at least 16 idle cycles after each
row (line blanking) and at least 1,056 idle cycles, two row times, between the
last beat of a frame and the next SOF (frame blanking). Both figures are derived
in `Row schedule and blanking`_. Shorter blanking is legal, but the input will
then hold ``tready`` low and a row can take more than 512 cycles.

Output rows and frames
----------------------

Output ``upper_`` carries tiles 0 to 3 and ``lower_`` carries tiles 4 to 7.
Lane j (j = 0 to 3) of a beat is ``tdata[32j+31:32j]`` and belongs to the tile
with number (row base + j). Its low half holds the even pixel and its high half
the odd pixel.

An output frame is the gap row followed by tile rows 0 to R-1. A row is 512
data beats and one gap beat, 513 beats in all, so a frame is 513 × (R+1) beats
(525,825 at R = 1,024).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - beat
     - in a tile row r
     - in the gap row
   * - data beat k
     - pixels 2k and 2k+1 of row r after band gain, ``tkeep`` = 16'hFFFF
     - gap-row pixels G[2k] and G[2k+1] of each tile
   * - gap beat (513th)
     - lane j (j = 0 to 2) holds gap pixel A in its low half and gap pixel B in
       its high half for the vertical gap between tiles j and j+1, lane 3 is 0,
       ``tkeep`` = 16'h0FFF, ``tlast`` = 1
     - the corner pixels, in the same lanes

``tuser[0]`` is 1 on the first beat of a frame and ``tuser[1]`` on every beat of
the gap row, its gap beat included. Both outputs carry the same rows in the same
order. The outputs follow AXI4-Stream, so a beat is held with ``tvalid`` until
``tready`` and a low ``tready`` never changes content.


Partition seam_tile
===================

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - unit
     - function
     - cells (first estimate)
   * - input
     - AXI4-Stream slave, row and column counters, row and frame repair, SOF
       reports
     - 700
   * - gain stage
     - edge profile gain and offset on edge pixels
     - 4,000
   * - row store
     - four single-row banks, write packing, slots, ring order, refill guard
     - 4,500
   * - exchange ports
     - row and column link transmit and receive registers, first-pixels and
       last-pixels registers, skew buffers
     - 2,000
   * - interpolator
     - two lanes of TAPS taps, 16-bit pixels by signed 12-bit coefficients
     - 7,000
   * - gap fill
     - final adders, truncation, clamp, gap beat and gap row assembly
     - 1,500
   * - tracker
     - band sums (read, add, write back each cycle), steps, 128 band gains
     - 4,500
   * - registers
     - register bus slave, staged and active coefficients, counters
     - 1,500
   * - clock gates
     - ICGs
     - 200
   * - spares
     - spare gates and scan flops
     - 300

The estimate was 26,200 cells. Synthesis gives 24,291 cells, 5,474 of them
registers, and 9,335 um² with the macros (run record *Partition synthesis and the choice of TAPS*). The
tracker alone came out at 8,929 cells in its own synthesis, about twice its
estimate.

Input
-----

The input counts beats and rows, repairs malformed rows and frames (see `Row and
frame repair`_), and passes two pixels a cycle to the gain stage. It reports a
start of frame to the row sequencer (``seq_sof``) in the cycle in which it
accepts an SOF beat that starts a frame. ``tready`` is 0 while the tile is in
reset. It falls once the input's pipeline is full, up to 13 beats (15 at the
top's ports of tiles 4 to 6) after the row store or the filler stops taking
beats. No beat is lost.

Gain stage
----------

The gain stage corrects the edge pixels before they are stored. Rows 0 and 1
use the row profile at every column. Rows 2 to R-1 use the column profile at
columns 0 and 1023. All other pixels pass unchanged.

A profile entry has 16 bits: gain g = entry[15:6] (unsigned, 512 = 1.0) and
offset o = entry[5:0] (signed, -32 to 31). The corrected pixel is::

    corrected = clamp(floor(p * g / 512) + o, 0, 65535)

The product p·g has 26 bits and the sum before the clamp ranges from -32 to
130,972. The entry index is row × 1024 + column for the row profile (rows 0 and
1) and 2048 + side × 1024 + row for the column profile, with side 0 for column 0
and side 1 for column 1023.

Each profile is one fakeram_256x128. Index i within a memory (0 to 2047) is held
in word i/8 at bits [16(i mod 8)+15 : 16(i mod 8)]. The macro has no write mask,
so a host write is a read-modify-write of the word.

While CONTROL.profile_enable is 0 (its reset value) the stage passes all pixels
unchanged and does not read the profiles. Filler pixels are written as 0
whatever the profile holds. Profile contents are undefined after power-up, and
a write to PROFILE_INIT fills all 4,096 entries with 0x8000 (gain 1.0, offset 0)
in at most 600 cycles. A host write to an entry takes effect at the entry's next
pixel read after the write is acknowledged.

Row store and bank slots
------------------------

The row store has four banks. Each bank is one fakeram_256x64 that holds one
row, four pixels a word. A slot bit toggles every cycle from reset. It has the
same phase in all eight tiles, because they leave reset in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - slot
     - bank access
   * - 0 (write)
     - the input writes one word (four pixels) into the bank being filled
   * - 1 (read)
     - the output reads one word from each bank that the current output row
       needs (its own bank for a tile row, the T seam-row banks for the gap
       row)

A bank is thus written at most once and read at most once in two cycles,
which carries the two pixels a cycle of each side. Read data arrives two cycles
after the read (the macro cycle and a register next to the macro). No unit other
than the input and the output reads or writes a bank.

Rows are written in ring order across frame boundaries. At a frame start the
bank of row 0, the seam row, is held while the gap row is computed, and it is
read a second time for its own output row. The other three banks fill behind
it. With TAPS = 4 the banks of rows 0 and 1 are held, one bank fills and one
gives the input a row of lead over the slowest tile. With TAPS = 6 the fourth
row would arrive about 20 cycles behind the read of row 0, so a tile leading by
more would stall. For this reason TAPS is 2 or 4.

A bank becomes free for the input when the output has begun the last read pass
of its row. The input may then refill it behind the reader, at word addresses
below the reader's current address. A write that would pass the reader waits
and the input's ``tready`` falls. This can happen only after a hold has stopped
the reader. A dropped frame frees the banks it filled.

Output side and lockstep row schedule
-------------------------------------

The output sides of all eight tiles run in lockstep. Each tile raises
``seq_ready`` when it can start its next output row. This means that the row is
complete in its bank, or for a gap row that row 0 is complete and the frame has
been accepted (see `Frame alignment`_). The row sequencer collects the eight
ready bits over equal pipelines and, when all are 1 and no hold is asked for,
sends ``seq_go`` to all tiles so that it arrives in the same cycle. Each tile
starts the row as soon as its previous row is done, on the same schedule in all
tiles. The rows of a frame are the gap row and then rows 0 to R-1. The first go
after reset is a gap row.

Because the schedule is the same in all tiles, the exchanges between
neighbours have a fixed latency and need no flow control. When the skid FIFO of
either output fills to its threshold, the merge asks for a hold, and
``seq_hold`` freezes all eight output sides in the same cycle, together with
their interpolators and trackers. ``out_valid`` is 0 in a held cycle. Held
cycles are not counted in any latency of this document.

On its way out, each pixel of a tile row passes the band gain (see `Tracker and
band gain`_). The tile copies the first T pixels of each output row into the
first-pixels register as they leave, the computed pixels of the gap row
included, and sends this register over the column link to its west neighbour at
the end of the row. It also keeps the last T pixels of the row in the
last-pixels register for the vertical gap to its east.

Interpolation and gap fill
--------------------------

Each tile holds three coefficient sets of TAPS signed 12-bit coefficients each
(1024 = 1.0): V for the gap row, A for the west pixel and B for the east pixel
of a vertical gap. A filter computes S = sum of c_i × x_i. The A0 result is the
truncated value::

    result = clamp(floor(S / 1024), 0, 65535)

S fits in 29 bits signed, and floor(S/1024) is an arithmetic shift by 10. A
16×12 product takes two pipeline stages. All pixels below are taken after the
band gain.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - gap pixel
     - set
     - taps, in order
   * - gap row, column x
     - V
     - own[0][x], nbr[0][x]
   * - vertical gap of row r, west pixel
     - A
     - own[r][1023], east[r][0]
   * - vertical gap of row r, east pixel
     - B
     - same taps as A
   * - corner pixels (gap beat of the gap row)
     - A and B
     - G_own[1023], G_east[0]

The vertical neighbour (nbr) is tile c+4 for c below 4 and tile c-4 otherwise.
The east neighbour is tile j+1. The gap pixels of a vertical gap are computed by
the tile on its west side. The corner pixels need gap-row pixels of the east
neighbour, which are computed and never stored. They therefore take a second
pass through the interpolator, and the gap beat of the gap row comes a fixed
number of cycles later than that of a tile row.

A closed seam makes the tile mirror its own pixels. With the horizontal seam
closed, nbr[i][x] = own[i][x]. With the east seam closed, east[r][i] =
own[r][1023-i], so east[r][0] = own[r][1023], and the gap-row values likewise.
Tiles 3 and 7 have their east seam closed at all times, and their gap-beat lanes
are not sent.

The reset value of V and A is (683, 341) and of B is (341, 683), for the
staged and the active copies. The gap pixel next to a tile is thus weighted 2:1
toward that tile.

Each lane ends in a final adder, ``gap_final_adder``, which is kept whole
through synthesis. It adds the high and low partial sums of the lane with two
carries into the integer part: ``integer_carry`` from the fraction bits and
``round_carry``, which is tied low in A0. The respin A1 uses both to round half
to even (see `Spares and the A1 hooks`_).

Tracker and band gain
---------------------

A tile holds 128 band gains of 10 bits (512 = 1.0, reset 512). Horizontal band b
(0 to 63) covers row 0 at columns 16b to 16b+15. Vertical band b (register index
64+b) covers column 1023 at rows 16b to 16b+15, rows 1 to R-1 only. The pixel at
row 0, column 1023 takes its horizontal band gain. The band gain is applied on
the output side, after the row store and before the output, the links and the
filters, to these seam pixels alone::

    out = min(floor(p * g / 512), 65535)

The band sums are held in one fakeregfile_128x64. Word w holds the sum of the
tile's pixels in bits [31:0] and the neighbour's sum in bits [63:32], with w = b
for horizontal band b and w = 64+b for vertical band b. During an output frame
the tracker adds, for a horizontal band, row 0 of the tile and row 0 of the
vertical neighbour. For a vertical band it adds own[r][1023] and east[r][0] over
the rows of the band, row 0 included. All values are taken after band gain and
mirrored where a seam is closed. The sums of a band restart at its first pixel
in each frame.

Two pixel pairs arrive each cycle on the horizontal seam, so consecutive cycles
add into the same word. The read port's data goes straight to a bypass mux and
the 32-bit adders, whose sum is the write data in the same cycle. This is the
only macro output that is not registered, because the accumulate must close in
one cycle.

When the last pixel of a band has been added, the tracker decides its step from
the tile's sum O and the neighbour's sum N:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - condition
     - step
   * - O > N + floor(N/128) + 16
     - -1
   * - O + floor(O/128) + 16 < N
     - +1
   * - otherwise
     - 0

Both tiles of a horizontal seam step in the same frame, toward each other. One
step moves each pixel below 512 by at most 1, so the sums of a dark band of 16
pixels move by up to 32 toward each other. The dead band of floor(S/128) + 16
around the smaller sum S is wide enough that such a step never carries the sums
across it, so the gains of a static image settle after a few frames.

A step is recorded only while CONTROL.tracker_enable is 1 (its reset value). A
step lowers a gain only above 256 and raises it only below 1023. Vertical bands
at and above R/16 are not touched. In tiles 3 and 7 the vertical sums are equal,
because their east seam is closed, and the steps are 0.

The steps recorded during output frame F take effect at the go of the gap row
of frame F+1, so a frame uses the gains held at its start. They are not added
to all 128 gains in that cycle. A walk writes them back one band a cycle from
the frame start, so it takes 128 cycles, and a read of a band that the walk has
not yet passed adds the band's pending step on the way out. A host access to a
band gain holds the walk for that cycle.

A host write to BAND_GAIN sets the held gain at once and drops any step that the
band has recorded and the walk has not yet written back. This applies to a
write between the end of the band in frame F and the go of the gap row of frame
F+1 as well as to a write during the walk, so the next frame uses the written
gain and a read returns it until a later step lands. A step that the band
records after the write is applied as usual.

The recording of a step is gated by one register per seam direction,
``update_enable_horizontal`` or ``update_enable_vertical``. Both follow
CONTROL.tracker_enable in A0 and are kept through synthesis for the respin A1.

Full-scale indication
~~~~~~~~~~~~~~~~~~~~~

A pixel is at full scale when its raw value at the tile input, before the gain
stage, is 65535. The gain stage and the band gain hide this from the tracker:
a raw 65535 at a profile gain of 486 (0.949) is stored as 62,207, and a valid
64,000 at a gain of 525 (1.025) or more clamps to 65,535. The input therefore
takes the indication before the gain stage, and it travels beside every pixel
that adds into a band sum. Filler pixels are never at full scale.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pixels
     - flag
   * - row 0, own
     - one flag per horizontal band (64), set when any of the band's 16 pixels
       is at full scale, rebuilt while row 0 of each frame is written and held
       until row 0 of the next frame is written
   * - columns 0 and 1023, own
     - two flags for each row bank, for the pixels at columns 0 and 1023 of the
       row that the bank holds, each written with its pixel's word and read
       with it, then carried beside the pixel into the first-pixels and
       last-pixels registers
   * - row 0, vertical neighbour
     - bit 32 of the row link, the sender's flag of the band of the column pair
       in bits 31:0
   * - column 0, east neighbour
     - bit 16 of the column link, the sender's column-0 flag of the row whose
       first pixel it carries, 0 in the gap row

A column flag must be read in the read slot of its word. The writer may refill
a bank behind the reader, so by the end of the row the bank's flags already
belong to the next row that the bank holds.

A closed seam takes the own flags in place of the neighbour's, exactly as it
takes the pixels (see `Interpolation and gap fill`_).

For each accumulate step the tracker forms ``full_scale_horizontal``, the OR of
the flags of the own and neighbour pixels that a horizontal step adds, and
``full_scale_vertical`` likewise for own[r][1023] and east[r][0]. In A0 these
nets gate nothing and are kept through synthesis for A1. They drive two
counters, FULL_SCALE_HORIZONTAL and FULL_SCALE_VERTICAL, which count the
accumulate steps in which the net is 1, whether or not the tracker is enabled.
A horizontal band with a full-scale pixel therefore counts 8 (one step a
column pair), and a vertical band counts 1 for each row whose own or east pixel
was at full scale. Both tiles of a seam count its full-scale pixels, because
each adds the other's pixels as its neighbour sum. In tiles 3 and 7, whose east
seam is closed, FULL_SCALE_VERTICAL counts the rows whose own pixel at column
1023 was at full scale. The counters are 16 bits, saturate at 65535, reset to 0
and are cleared by a write, like the repair counters. They are cumulative, so
the host learns how often full scale reached a seam, not in which frame.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 44

   * - memory
     - macro
     - count
     - use
   * - row banks
     - fakeram_256x64
     - 4
     - one row each
   * - profiles
     - fakeram_256x128
     - 2
     - 2,048 entries each, rows in one, columns in the other
   * - band sums
     - fakeregfile_128x64
     - 1
     - two-port, one read and one write a cycle

Each macro sits behind a wrapper module. The SRAM outputs are registered next
to their macros, except the register file's. The seven macros of a partition
give 56 in the block, and the top has none.

Four taps
---------

The design also builds with TAPS = 4 (T = 2), the largest value that the row
store allows. Only the items below change. Synthesis then gives 31,037 cells
(run record *Partition synthesis and the choice of TAPS*), and throughput stays the same.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - TAPS = 4
   * - gap row taps (V)
     - own[1][x], own[0][x], nbr[0][x], nbr[1][x]
   * - vertical gap and corner taps (A, B)
     - own[r][1022], own[r][1023], east[r][0], east[r][1], and likewise with
       the gap rows
   * - reset coefficients
     - V = A = (-307, 1024, 512, -205), B = (-205, 512, 1024, -307)
   * - seam rows held in the row store during the gap row
     - rows 0 and 1
   * - row link, column link
     - 65 bits, 33 bits (each with its full-scale flag)
   * - top and tile ID
     - 0x5754_0104, 0x400 + tile


Top weser_tsc
=============

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - unit
     - function
     - cells (first estimate)
   * - exchange switch
     - 8 row links and 6 column links, one register stage each
     - 2,000
   * - merges
     - two 128-bit output paths with a skid FIFO and registers at the pins
     - 6,000
   * - input slices
     - AXI4-Stream register slices for tiles 4, 5 and 6
     - 800
   * - row sequencer
     - ready collection, go and hold distribution, commit, frame alignment
     - 800
   * - register port
     - reg_clk port, handshake bridge into clk, register bus, top registers
     - 2,200
   * - clock gates and spares
     - ICGs, spare gates and scan flops
     - 1,200
   * - output paths
     - pipeline stages from the tiles to the merges, equal within a tile row
     - 1,000

The estimate was 14,000 cells. Synthesis of the top with the partitions as
black boxes gives 10,566 cells (run record *Partition synthesis and the choice of TAPS*), so with the
eight partitions the block has about 204,900 cells and 56 macros.

Exchange links
--------------

A row link joins tiles c and c+4 in both directions and carries 16 × TAPS + 1
= 33 bits a cycle: the even and odd pixel of one column pair of row 0 in bits
31:0 and the full-scale flag of the pair's band in bit 32 (see `Full-scale
indication`_). During the gap row each tile sends its seam row column pair by
column pair. A column link runs from tile j+1 to tile j (j = 0, 1, 2, 4, 5, 6)
and carries the first-pixels register of 16 × T = 16 bits and its column-0
full-scale flag in bit 16, 17 bits once a row, at the row's end. Each of the 14
links has one top register stage for its data and valid bit, 8 × 34 + 6 × 18 =
380 flops in all.

An edge pixel must reach the receiver's filter at most 8 cycles after it leaves
the sender's transmit register. The path takes 4:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - cycle
     - register
     - place
   * - 0
     - transmit register (``row_tx_data``, ``col_tx_data``)
     - sender partition, next to the pin
   * - 1
     - link stage
     - top, spread along the channel it crosses
   * - 2
     - input register (``row_rx_data``, ``col_rx_data``)
     - receiver partition, next to the pin
   * - 3
     - skew buffer entry
     - receiver
   * - 4
     - filter input
     - receiver interpolator

This leaves 4 cycles of margin. A hold stops sender and receiver in the same
cycle, and a held transmit register sends nothing, but the words already past
it (at most three, in the transmit register's output, the link stage and the
input register) land in the skew buffer while the filter stands still. The row
link's buffer holds 8 entries and never overflows. The column link carries one
word a row, and only one transfer is in flight at a time, so its buffer holds 2
entries. Both rules are RTL assertions.

The switch also opens or closes each seam at a frame start. SEAM_ACTIVE drives
the ``seam_open`` inputs of the tiles, bit 0 for the tile's horizontal seam and
bit 1 for its east seam.

Row sequencer
-------------

The ready bits come in and the go, hold, commit, accept and drop commands go out
over pipelines of three stages, equal for all eight tiles. The sequencer issues
a go only when all ready bits are 1 and no hold is asked for. After a go it
ignores ``seq_ready`` for 15 cycles without hold, which covers the 9-cycle round
trip of the go and the tiles' answer. It counts the R+1 rows of each output
frame. When COMMIT is pending at the go of a gap row, it sends ``seq_commit``
with that go, copies SEAM_STAGE to SEAM_ACTIVE in the same cycle and clears the
pending bit. The tiles copy COEF_STAGE to COEF_ACTIVE when they take the go.

Merges
------

Each merge takes the lanes of its four tiles over output paths with the same
number of stages, so a row's four lanes arrive together. A skid FIFO in front of
the output register absorbs the hold's round trip of 9 beats. When its level
reaches the threshold it asks for a hold, and the beats still in flight fit
behind it. A hold from either output stops both.

Register port
-------------

The register port works in reg_clk (250 MHz). A four-phase handshake through
two-flop synchronizers carries each request into clk and the answer back. The
core side sends the request to one tile's ``cfg_`` bus or to the top registers,
keeps at most one open, and returns exactly one answer. ``reg_addr[15]`` selects
the top registers and ``reg_addr[14:12]`` the tile.


Row schedule and blanking
=========================

This section derives the minimum blanking from the bank schedule. One row time
is 528 cycles, 512 beats and 16 cycles of line blanking. λ denotes the fixed
delay from the last input beat of a row to its go (the bank write, the ready
pipeline, the sequencer and the go pipeline). It is about 20 cycles, an estimate
until the RTL is measured.

**Line blanking.** The output side spends 513 beats on a row. The gap beat
cannot follow the last data beat at once, because it needs the east
neighbour's first pixels (up to 8 cycles over the column link, see `Exchange
links`_) and a pass through the interpolator. Together with the sequencer's turn
between rows, the output row period P is budgeted at 513 + 15 = 528 cycles at
most. In a long frame the input must not run faster than the output, or its lead
grows with each row until no bank is free. Hence 512 + L ≥ 528, and the line
blanking L must be at least 16 cycles.

**Frame blanking.** The gap row can start only when row 0, the seam row, is
complete in every tile, 512 cycles after the SOF, and row 0 follows one output
row later. At P = 528 the output then trails the input by one row time and does
not gain this back inside the frame. The last row of a frame starts 528 + λ
cycles after its last input beat and keeps the output busy for one more row
time. The next gap row can start when row 0 of the next frame is complete, F +
512 + λ cycles after that last beat, where F is the frame blanking. The lag
stays bounded from frame to frame if::

    F + 512 ≥ 528 + 528, that is F ≥ 544 cycles

Each further seam row adds one row time to both sides, so the bound does not
depend on TAPS.

The minimum frame blanking is set to two row times (1,056 cycles). The remaining
512 cycles cover the longer gap row, whose data beats wait for the row link and
whose gap beat waits for the second interpolator pass. The frame has one row
more at the output than at the input, and with this blanking the input frame
period of 528 × R + 1,040 cycles still exceeds the output frame of 528 × (R+1)
cycles. At R = 1,024 the block takes about 1,850 frames a second.

**Bank margin.** With the output trailing by one row, the read of row n starts
about 1,040 + λ cycles after the start of input row n. Input row n+4 starts
2,112 cycles after row n, less up to 64 cycles of input offset for the leading
tile. The leading tile therefore finds its bank free about 1,008 - λ cycles
early, and ``tready`` never falls in the sustained workload. A second seam row
would take 528 cycles of this margin. The bank holding row 0 is read twice at a
frame start, but since row 0's own read starts one output row after the gap
row, the same margin holds for row 4.

**Sustained workload.** With rows of 512 beats and 16 idle cycles, 1,056 cycles
of frame blanking, the inputs of the tiles started up to 64 cycles apart and the
outputs always ready, each row must be accepted in exactly 512 cycles, counted
from its first to its last accepted beat. The testbench prints this figure as
``FIGURE row_cycles N``, with N the largest count of any tile and row.


Registers
=========

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes.
*Weser-TSC interface* gives the fields, reset values and access rules.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - address
     - registers
     - use
   * - top 0x000 to 0x006
     - ID, FRAME_BANDS, SEAM_STAGE, SEAM_ACTIVE, COMMIT, FRAMES_ACCEPTED,
       FRAMES_DROPPED
     - frame length, seam switches, commit, frame alignment counts
   * - tile 0x000 to 0x004
     - ID, CONTROL, PROFILE_INIT, PROFILE_ADDR, PROFILE_DATA
     - profile and tracker enables, indirect profile access
   * - tile 0x010 to 0x02B
     - COEF_STAGE, COEF_ACTIVE
     - staged and active coefficients
   * - tile 0x030 to 0x035
     - repair counters
     - row and frame repair, saturating, cleared by a write
   * - tile 0x036 to 0x037
     - full-scale counters
     - accumulate steps with a full-scale pixel on each seam, saturating,
       cleared by a write
   * - tile 0x100 to 0x17F
     - BAND_GAIN
     - band gains
   * - tile 0x200 to 0x2FF
     - BAND_SUM
     - band sums, read-only

Coefficients and seam switches are staged. A write to COMMIT makes them take
effect together at the next output frame start, and COMMIT reads 1 until then.
Profile entries and band gains take effect one by one, so you load a whole
profile with the input stopped.


Row and frame repair
====================

After reset a tile drops beats until it sees a beat with ``tuser`` = 1. The
input then repairs malformed rows and frames as follows, and counts each repair
in a 16-bit counter that saturates at 65535.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - case
     - action
     - counter
   * - short row (``tlast`` on beat b < 511)
     - pixels 2b+2 to 1023 are written as 0, the next beat starts the next row
     - SHORT_ROWS
   * - long row (no ``tlast`` on beat 511)
     - the row ends with beat 511, further beats up to and including the next
       beat with ``tlast`` are dropped uncounted, a SOF beat ends the dropping
     - LONG_ROWS
   * - repeated SOF in row 0 at beat > 0
     - the partial row 0 is discarded and row 0 restarts at this beat
     - RESTARTED_FRAMES
   * - early SOF in row r ≥ 1 at beat b
     - pixels 2b to 1023 of row r and rows r+1 to R-1 are written as 0 with
       ``tready`` = 0, then the beat starts row 0 of a new frame
     - EARLY_FRAMES
   * - beats after row R-1, after a frame dropped by the sequencer or before
       the first SOF, up to the next SOF
     - dropped
     - DROPPED_BEATS
   * - frame dropped by the sequencer
     - the rows written are freed and the input waits for the next SOF
     - DROPPED_FRAMES

A missing SOF therefore costs that tile one frame, and the frame alignment drops
it in all tiles. An early SOF can also cost the frames after it. The tile writes
the lost rows as filler only once the early SOF has arrived, while the other
tiles already hold up to four of those rows in their banks, so the tile reports
its next SOF later than they do (1,382 cycles later with 14 of 16 rows lost).
Each frame after it is then dropped in all tiles, until the inputs pause between
frames for that much longer than the minimum blanking and the reports meet in
one window again.

A restart is never reported to the sequencer again. A pending frame stays
pending and an accepted frame stays accepted, so each frame has exactly one
report, and FRAMES_ACCEPTED counts each output frame once, also when all tiles
restart.


Frame alignment
===============

The sequencer joins the eight tiles' frames by their SOF reports. The first
report that reaches the sequencer while no window is open opens a window, which
takes the reports that reach it 0 to 257 cycles after the opening one. If all
eight tiles report within the window, ``seq_accept`` goes to all tiles.
Otherwise, when the window ends, ``seq_drop`` goes to the tiles that reported in
it. A command answers only the frames reported in its window, so a report that
reaches the sequencer after the window has ended opens the next window, and its
frame stays pending there. A second report from a tile within an open window is
ignored. A tile discards its pending frame on ``seq_drop`` and counts it in
DROPPED_FRAMES. A tile with no pending frame ignores both commands. No tile
offers the gap row of a frame before the frame is accepted. The top counts
FRAMES_ACCEPTED once for each accepted window and FRAMES_DROPPED once for each
dropped window.

A tile reports a SOF when its input takes the beat from the partition's input
register stage, so a SOF that waits there while ``tready`` is 0 is reported when
it moves on. A SOF that the input takes at once is counted by the window 6
cycles after the port accepts it in tiles 0 to 3 and 7, and 7 cycles after in
tiles 4 to 6, whose streams pass the top's input slice. The window reaches one
cycle past 256 for that extra cycle, so tiles whose inputs are up to 256 cycles
apart at the ports are joined. A drop reaches the tiles' inputs 5 cycles after
the window's last cycle.

For example, tile 0 may lead tile 1 by 100 cycles, and a reset may fall between
their first beats of frame N+1, asserted after the beat of tile 0 and released
before that of tile 1. Tile 1 then reports frame N+1, but tile 0 waits for
frame N+2, so the window ends without its report and frame N+1 is dropped in all
tiles. Frame N+2 is accepted in all eight, and each output frame shows one
exposure.


Resets
======

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each asserts at
once into its domain's reset synchronizer and is released through it. Either may
be asserted at any time, alone or with the other. The core reset reaches the
eight partitions and the top's own registers over pipelines of equal delay.
Each partition registers ``rst_n`` at its pin, so the top's pipeline to the
partitions is one stage shorter than its pipeline to its own registers, and
every level leaves reset in the same cycle. Both sides of the register bridge
are reset when either domain is.

The synchronizers assert without a clock, and the registers reset through their
D logic. Each synchronizer output therefore passes a plain register in its own
clock before it reaches the registers that it resets, so that an assertion
close to a clock edge reaches all of them at the same edge. The core reset
takes one stage (``core_sample_n``) ahead of all its pipelines, and each side
of the bridge takes one stage (``register_in_core_stage`` in clk,
``register_stage`` in reg_clk). The bridge sends no request to the register
bus while it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - part
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - clk registers of tiles and top
     - reset
     - kept
   * - both sides of the bridge
     - reset
     - reset
   * - open register request
     - not acknowledged from the second ``reg_clk`` edge after ``rst_n`` falls
       until the reset ends, served after it
     - abandoned, a write may or may not have been applied, never twice
   * - response owed by a tile
     - cleared with the tile
     - taken and discarded before the next request
   * - pixel inputs and outputs
     - ``tready`` is 0 from the fourth ``clk`` edge after ``rst_n`` falls (the
       third for tiles 4 to 6) and ``tvalid`` from the third. Frames in
       progress are lost, and each input waits for its next SOF
     - unaffected
   * - SRAM contents
     - kept (band sums are undefined until the tracker writes them again)
     - kept

**Minimum length.** Each reset must reach the other side of the bridge, which
takes it through a two-stage synchronizer and the plain stage behind it in the
other clock. There it arrives within four periods (one to the first sampling
edge, two synchronizer stages and the plain stage) and must be seen at one more
edge while the first side is still in reset. For the slower clock, reg_clk at
4 ns, this takes 5 × 4 ns = 20 ns. Both resets must therefore last at least
20 ns with both clocks running, which is 20 clk cycles for ``rst_n`` and 5
reg_clk cycles for ``reg_rst_n``. The pipelines of the core reset delay the
release but do not shorten the reset.


Modes and scan
==============

The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - clk 1.0 GHz, reg_clk 250 MHz
   * - shift
     - 1
     - 1
     - clk and reg_clk 100 MHz

In ``test_mode`` all clock gates are open through its test enable and the reset
synchronizers are bypassed, so the raw reset port drives the synchronized reset.
ASAP7's scan flop has no reset pin, so the RTL resets synchronously, and only
control registers have a reset.

Each partition has 8 scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). Top
chain i (0 to 7) threads chain i of each partition and some of the top's clk
flops. Top chain 8 holds the reg_clk flops, so no chain crosses between clocks.
All flops are scanned except the stages of the synchronizers (the reset
synchronizers and the bridge's two-flop synchronizers), which the scan
configuration lists.

The RTL connects the partitions' chains. ``scan_in[i]`` enters chain i of
``u_tile4``, the chain runs on through tiles 5, 6, 7, 3, 2, 1 and 0, and tile
0's ``scan_out[i]`` drives ``scan_out[i]``. The layout swaps in the scan flops
and inserts the top's own clk flops, ordered by location, between tile 0 and
``scan_out[i]``, so it rewires no partition pin. Chain 8 is stitched in the
layout alone, and the RTL ties ``scan_out[8]`` to 0.


Clocking and timing
===================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - clock
     - func period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - clk
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - reg_clk
     - 4.0 ns
     - 10 ns
     - 100 ps
     - 8 ps

reg_clk is asynchronous to clk. Signals cross only through the bridge's
synchronizers, and the constraints bound those paths with a maximum delay
instead of cutting them. Setup is checked at SS, 0.63 V, 100 C and hold also at
FF, with 5% early and late derates on cells and nets. The SRAM and register file
have typical views only, so they take a 10% derate, and the figures that rest
on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top ports
     - input delay
     - output delay
   * - ``tile0_`` to ``tile7_``
     - 450 ps
     - 350 ps (``tready``)
   * - ``upper_``, ``lower_``
     - 450 ps (``tready``)
     - 350 ps
   * - ``reg_`` (reg_clk)
     - 2.0 ns
     - 2.0 ns
   * - every port in shift
     - 3.0 ns
     - 3.0 ns

Port budgets assume a BUFx2_ASAP7_75t_L driver and a 10 fF load.

After 30 ps of uncertainty and the derates, about 850 ps of a cycle are left for
logic and wire. An SRAM's clock-to-output is 218 ps before its derate. The SRAM
outputs but the register file's are registered next to their macros, and the
multipliers have two stages, so no path crosses a macro and a multiplier in one
cycle. The tracker's accumulate (register file read, bypass mux, 32-bit add,
write data) is one cycle at about 650 ps with the register file beside the
adder. The partition ports are registered inside the partition, each link has
its one top stage, and the output paths take as many stages as their routes
need.

The placed partition with TAPS = 2 meets the clock at the slow corner with a
worst slack of +36.9 ps at global placement with ideal clocks (commit a6a62f8).
The first placement, with TAPS = 4, showed the accumulate with 113 ps of slack.
Routed and extracted, the partition meets setup by 61 ps at the slow corner and
hold by 8 ps at the fast corner in the sign-off command's timing (run record
*Partition routing, first pass*).

Synthesis maps to LVT. Repair may use SLVT where a path needs it, up to 25% of
the cells.

The partition's tree must keep any two registers on one path within 30 ps of
each other at both corners, measured without derates and uncertainty. The
tree builder is given 25 ps, and the clock is routed on M5 and M6, whose
resistance the builder's wire estimate takes. Routed on any layer, a tree
built with 16.3 ps of skew came out at 30.9 ps.

Clock distribution of the top
-----------------------------

The partition port budgets count from the clock at the registers on both
sides, so you must clock every register of the top together with the
partitions' registers. A partition's registers lie its insertion delay behind
its clock pin. Beside each timing view the partition's layout writes its
registers' mean clock arrival, 173.5 ps at the slow corner and 107.1 ps at the
fast corner, and the trunk reaches each partition's clock pin that much ahead
of the top's registers. The partition's tree and the top's delay chains scale
differently between the corners, so one balance cannot hold both. The balance
therefore evens out the slow corner's arrival plus half the fast corner's,
which leaves both corners inside the skew bound below.

**Insertion target.** The latest registers set the target, and every other
branch is delayed to it. The clock enters at the west edge in the channel
between the rows. The upper merge's registers at the east end of that channel
and the lower merge's registers at the south end of the strip beside tile 6
both lie about 680 um of trunk away. One BUFx16f stage drives about 140 um of
trunk in 60 to 80 ps at the slow corner, so the trunk takes about 450 ps. The
tap, a leaf level, a clock gate and its own leaf level add about 150 ps. You
should therefore expect about 600 ps at the slow corner and about 400 ps at the
fast corner at the registers, and the same at the partitions' registers
through their pins. Tile 7's clock pin, the farthest, lies about 300 ps of
trunk from the port at the slow corner, so its registers would come at about
460 ps and are delayed like the rest.

**Skew bound.** Sign-off holds every register on a port path within 5% of the
period of the mean arrival, 50 ps at every corner. Nearly every register of
the top is such a register or talks to one in a partition, and the port
budgets leave no share for skew. The skew between two registers of the top on
one path is therefore bounded by the same 50 ps, at the slow and the fast
corner, measured without derates and uncertainty. The tree builder gets 20 ps
of it for the leaves below each tap, and the taps' balance and the trunk take
the rest.

Each ps of skew on a path without logic costs hold padding. A shift path from
one scan flop to the next has about 50 ps of clock-to-output at the fast
corner, which covers the hold time, the 8 ps of hold uncertainty and the
derates on the clock paths below their common point. Skew near the bound
therefore costs one or two hold buffers on each shift path that crosses it.


Floorplan
=========

Partition
---------

**Area.** The seven macros cover 5,899 um² (four 16.72 × 42 um row banks, two
16.72 × 84 um profile SRAMs and an 8.36 × 33.6 um register file). The cells of
the synthesized partition take 3,956 um² when each flop is counted as the scan
flop that replaces it in the layout. At 54% utilization of cells and macros
over the core, the partition needs (3,956 + 5,899) / 0.54 ≈ 18,250 um².

**Outline.** The partition is a rectangle, taller than wide, with an aspect
between 1:1 and 1:2. Each macro has its pins on one long edge and faces the
core with that edge. The east column (profile SRAM, a gap of one row, row
bank and register file, 84 + 0.27 + 42 + 33.6 = 159.87 um) is taller than the
157 um that an aspect of 1.35 would give this area, so it sets the height. The
gap keeps the router's M4 wires clear between the profile SRAM's lowest pin and
the bank below. Rounded up to whole rows, the core is 114.0 × 160.11 um, and
with a margin of 0.54 um the die is 115.07 × 161.19 um (aspect 1.40). After
global placement the cells, tap cells and macros fill 55.3% of the core. Note
that the sign-off command's placement check reads 61.1%, because it takes the
core from the extent of the rows, and no row reaches the east edge past the
east column, which spans the full height. These figures come from the
placement at commit a6a62f8 (see the run table), before the clock tree and
routing.

**Macros.** Data flows north to south, from the tile input to the output and
link pins.

* A profile SRAM stands at the north end of the west edge and of the east edge,
  beside the input and gain stage, each with a row bank below it.
* The register file stands below the east row bank, beside the tracker.
* The other two row banks stand on the south edge, mirrored so that their pins
  face each other across a 12 um routing corridor.
* Keep-outs along the pin edges of the macros leave room for hold buffers.

**Pins.** Pins lie only on edge segments that no macro covers. The east edge
has none.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - edge
     - ports
     - pins
     - free edge
   * - north
     - ``s_axis_``
     - 36
     - 81 um between the profile SRAMs
   * - south
     - ``out_``, ``col_tx_`` (west of the banks), ``row_tx_``, ``row_rx_``,
       ``col_rx_`` (east of the banks)
     - 139
     - about 63 um
   * - west
     - ``seq_``, ``cfg_``, ``clk``, ``rst_n``, ``tile_id``, ``frame_bands``,
       ``seam_open``, ``scan_``, ``test_mode``
     - 118
     - 34 um below the west row bank

The densest edge, the west, spreads its pins over about 31 um of the free
34 um, one every 0.26 um or about five M4 tracks (48 nm pitch). The south edge
needs one every 0.47 um, about ten M5 tracks. Both fit.

Top
---

**Outline.** The top is an L in a 3:2 box of width W and height H. Its
southeast corner, 0.4 W by 0.6 H, is left to the transmit serializer. No cell,
wire or pin of the block lies there. The box is sized from the partition's die
of 115.07 × 161.19 um by two rules:

* The north row holds five partitions and four channels of at most 12 um,
  5 × 115.07 + 4 × 12 = 623.4 um, inside W less the margins at the edges.
* The north row stands above the notch with a strip of about 14 um between
  them for the links of tiles 3 and 7, so 0.4 H ≥ 161.19 + 14 um + the margin
  at the north edge.

The west row (3 × 115.07 + 2 × 12 = 369.2 um) then fits beside the notch. The
height rule decides, because the partition is 161.2 um tall, and the box comes
out somewhat larger than the first estimate of 660 × 440 um. The exact box is
derived from the partition's abstract when the top is floorplanned. With the
115.07 × 161.19 um partition it is 696.60 × 464.40 um, with a notch of
278.64 × 278.64 um, the north row 15.12 um above the notch and channels of at
most 11.93 um (placement at commit a6a62f8).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - row
     - tiles, west to east
     - orientation
   * - north
     - 0, 1, 2, 3, 7
     - N (R0)
   * - west, under the first three
     - 4, 5, 6
     - FS (MX)

Channels between partitions are at most 12 um. FS turns a west-row partition's
south edge to the north, so its output and link pins face the channel between
the two rows. All row links but one cross that channel at facing corners, and
the column links cross the channels inside each row. Tiles 3 and 7 sit side by
side, and their row link runs about 130 um along the strip between the north row
and the notch. Tile 7 sends its column link west along the same strip to tile 6
at the inner corner of the L. Each link stage is spread along the channel
segment it crosses, not packed at the channel crossings.

The north row's outputs leave into the channel between the rows and run east
to the upper merge at the inner corner. The west row's outputs face the same
channel, which the north row's lanes and the row links already fill, so the
first output stage of each west-row tile stands south of its partition, under
its pins, and each lane crosses the partition on M7, the one layer that the
partitions leave free. From there the lanes run east to the lower merge south
of tile 6, whose region also holds its read mux. The ``upper_`` pins lie along the notch's inner
horizontal edge, spread over at least 150 um, and the ``lower_`` pins along its
inner vertical edge south of the west row, spread over at least 100 um. Each
bus has its output registers in a row beside its pins. The lower bus stays
south of tile 6, because the 12 um strip between tile 6 and the notch can't
carry part of it north besides the links that use the strip.
Tile inputs enter on the north edge. Those of tiles 4 to 6 pass a register slice
near the north edge, run down the north row's channels and reach the
partitions' input pins, which FS turns south, through the region south of the
west row. That region also holds the row sequencer and the register bus. The
register port, the clocks, the resets and the scan ports sit on the west edge
with the bridge and the reset synchronizers.

**Clock.** The core clock enters on the west edge in the channel between the
rows. A trunk of placed buffers runs east along that channel, with a spine
buffer at the west margin, in each vertical channel and at the east margin,
and a rib north and south from each spine buffer where registers lie. One
trunk feeds a tap beside each partition's clock pin. A second trunk feeds a
tap at the centre of every 80 um square of the top's registers and another
for the clock gates in it. Each clock gate is split among 50 um squares of its
registers, with a copy at the centre of each share. The tree builder builds
only the leaves below the taps and the gates. Delay buffers ahead of the rib
heads, the taps and the gates then bring every branch to the latest one, with
the partitions counted at their registers. The taps and gates are balanced
again on the global routes and, last, on the extracted wires after detailed
routing, because the global routes' estimate makes the trunk's long M6 and M7
runs up to 80 ps slower at the east end than extraction does. The trees
inside the partitions are equal, so balance at their pins balances their
registers. The reg_clk registers and gates at the west edge get a trunk of
their own in the same way. The target and the skew bound are derived in
`Clock distribution of the top`_.

Partition port budgets
----------------------

Each partition port is registered inside the partition next to its pin and
again in the top: in a link stage, the first stage of an output path, a
sequencer or register bus pipeline stage, or an input slice. Tiles 0 to 3 and 7
take their inputs straight from the top's pins, whose 450 ps input delay plus a
short wire stays inside the budget below.

Of the 1,000 ps cycle, 30 ps go to setup uncertainty, and 970 ps remain
between the partition's port register and the top's register at the other end.
The partition's share is 400 ps for its flop's clock-to-output, the buffer at
its pin and about 40 um of wire. The top keeps 570 ps for its own flop and the
channel wire. The longest wire between two top registers is half of the column
link from tile 7 to tile 6, about 75 um, because the link stage splits its route
of about 150 um. The partition's ports therefore have an input and output delay
of 570 ps in func and 3.0 ns in shift, counted from the clock at the registers,
because the top balances its register groups to the partitions' registers. For
``s_axis_tready`` of a tile without a slice, 400 ps in the partition, a short
wire and the top port's 350 ps output delay still fit in the cycle. The figures
are estimates until the placed top confirms them.

Power
-----

The supply drop budget is 3% per rail, split as 1.0% inside a partition and 2.0%
in the top, because their drops add. Partitions route on M1 to M6 and end their
grids in M6 straps, which are their supply pins. The top routes on M1 to M7 and
runs M7 straps of 0.544 um every 10.8 um for each rail across them, fed where
the chip's M8 straps would cross M7, at a 40 um pitch. With M7 straps 40 um
apart the partitions' M6 straps were fed at only two or three crossings each.

Over the partitions the top has its M7 straps alone. Where its own cells lie
(the channels, the strip between tile 6 and the notch, the band below the west
row and the edges of the die) the top also runs M6 straps every 10.8 um and M5
straps every 5.4 um for each rail. The rows there are short, and with M5 at
10.8 um some ended in a channel with a strap at one end only, which cost their
cells 1.9% on VSS.

The drop analysis joins a block's current to the centre of each of its supply
pin shapes. A partition draws its current along all of its M6 straps, so its
abstract gives each strap as ten pieces instead of one shape, and the current
then enters the top's grid where the M7 straps land, as it does in the
silicon. The pieces are the strap's own metal. Each is at least one M7 pitch
plus one strap width long (11.344 um), and neighbours overlap by one strap
width (0.544 um), so an M7 strap of the same rail lands whole on at least one
piece wherever a partition is placed, and every crossing gets its full via. If
you change the top's M7 pitch or width, change ``TOP_STRAP_PITCH_UM`` and
``TOP_STRAP_WIDTH_UM`` in the Makefile with it and rebuild the partition's
views before the top.

The drop analysis assumes 5 mW per fakeram_256x64, 8 mW per fakeram_256x128 and
4 mW per fakeregfile_128x64, which is 40 mW of macro power per partition.


Respin A1
=========

A1 is a metal-only respin of the partition. It changes two results and nothing
else. The ports, the register map with every field and reset value, the
latencies, the timing budgets and the throughput are those of A0. The top
takes the A1 partition's views and GDS and is otherwise unchanged. Note that
the ID registers read as in A0, so software cannot tell the two revisions
apart by a register.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - result
     - A0
     - A1
   * - gap pixels (gap row, vertical gaps, corner pixels)
     - floor(S/1024), clamped
     - S/1024 rounded half to even, clamped
   * - step of a band in a frame in which a pixel of the band was at full
       scale
     - recorded
     - not recorded

Rounding of gap pixels
----------------------

Let q = floor(S/1024) and f = S - 1024q, the fraction in units of 1/1024 (0 to
1023). A1 adds one to q when f is above 512, or when f is exactly 512 and q is
odd, and then clamps::

    result = clamp(q + (f > 512 || (f == 512 && q odd)), 0, 65535)

As a worked tie, take V = (256, 256), own[0][x] = 43 and nbr[0][x] = 83. The
taps give 10.75 and 20.75, so S = 11,008 + 21,248 = 32,256, which is 31.5 with
q = 31 and f = 512. Because 31 is odd, the gap pixel is 32, where A0 gives 31.
With nbr[0][x] = 79 the sum is 30.5, and the pixel stays at the even 30. One
step of 1/1024 either side of a tie is decided by the fraction alone, so
S = 32,255 (31.4990) gives 31 and S = 32,257 (31.5010) gives 32. Negative sums
round the same way before the clamp (-0.5 gives 0 and -1.5 gives -2), so they
still leave as 0, and 65,535.5 rounds to 65,536 and clamps to 65,535.

The final adder takes the round-up as ``round_carry``. Its ripple from that
input to the clamped pixel leaves no time for gates after the sum registers,
so A1 decides the round-up one pipeline stage early, from the sums that enter
``sum_low`` and ``sum_high``, and holds it in a spare flop that loads with
them on ``advance``. The flop keeps the complement (``truncate``), and its
inverted output drives ``round_carry``. The interpolator's latency is
unchanged.

Band updates at full scale
--------------------------

The tracker records no step for a band in an output frame in which any
accumulate step of that band had its full-scale net at 1, that is, in which
any pixel that added into the band's sums was 65535 at its tile input (see
`Full-scale indication`_). The flags that count are these:

* For horizontal band b, the row-0 band flag of the tile and the one that the
  vertical neighbour sends with the band's column pairs over the row link
  (``full_scale_horizontal``).
* For vertical band b, the column-1023 flag of the tile and the column-0 flag
  of the east neighbour from the column link, in any of the band's 16 rows,
  row 0 included (``full_scale_vertical``).

A closed seam takes the own flags in place of the neighbour's, so a band of a
closed seam is held only by its own pixels.

The skip applies to one band in one frame. A band held in frame F keeps the
gain that it had at the start of F through frame F+1. The step that it records
in frame F+1, if none of its pixels is at full scale there, applies at the go
of the gap row of frame F+2 as usual. Everything else goes on as in A0. The
band's sums are written and can be read, the full-scale counters count,
CONTROL.tracker_enable gates every step, and a host write to BAND_GAIN sets
the gain and drops a recorded step.

**Decision cycle.** Each seam direction has one sticky flag, which the band's
first accumulate step loads with that step's full-scale net and each further
step of the band ORs in. Every cycle, the update enable of the direction
loads CONTROL.tracker_enable AND the inverse of the flag's next value. The tracker
decides a band in the cycle after the band's last step, when the enable holds
the flag with the last step included, so a full-scale pixel in the band's last
column pair or last row holds the band. Horizontal bands follow each other on
consecutive cycles, so the next band's first step falls in the decision cycle.
It reaches the enable only one cycle later, and a full-scale pixel in the
first pair of band b+1 holds band b+1 alone. A hold stops the steps but not
the decision that follows the last one.

The flags are spare flops without a reset, so each is unknown after power-up
until the first band of its direction starts. No decision reads an enable
before then, because a band is decided only after its first step.

The reference model computes A1 when its package variable ``revision`` is
``REVISION_A1`` and A0 by default. *Weser-TSC verification*, section Respin
A1, describes the runs that check A1.

Spares and the A1 hooks
=======================

The metal-only respin A1 changes two things in the partition, and both are
prepared in A0.

* Gap fill rounds half to even instead of truncating. The final adder of each
  lane has a second carry input ``round_carry`` into the integer part, which a
  tie-low cell behind the wrapper ``metal_option_low`` drives in A0. The ripple
  from ``round_carry`` to the integer's top bit takes most of a cycle, so
  ``round_carry`` must come straight from a register. A1 therefore decides the
  round-up one stage early, from the D nets of the registers ``sum_low`` and
  ``sum_high``, and holds it in a spare flop that the pipeline's hold stops like
  the sums::

      round_up <= next_fraction[9] & (|next_fraction[8:0] | next_lsb)

  Bits 7:0 of the next fraction are the D nets of ``sum_low[7:0]``. A0 does not
  read these registers, and the layout keeps them for their D nets. Bits 9:8,
  their carry and the integer's next LSB come from the D nets of
  ``sum_low[10:8]`` and ``sum_high[2:0]``. This took 19 spare gates and one
  spare flop a lane (see `Rounding of gap pixels`_ and the run record *Both
  levels, third pass*). The second carry input is needed because the fraction's
  carry and the round-up can both be 1, which adds two to the truncated
  integer.
* The tracker skips a band's update in a frame in which a contributing pixel hit
  full scale. The kept nets ``full_scale_horizontal`` and
  ``full_scale_vertical`` give the indication at each accumulate step (see
  `Full-scale indication`_), and the kept registers
  ``update_enable_horizontal`` and ``update_enable_vertical`` gate the
  recording of steps per seam direction. The kept nets ``step_horizontal``
  and ``step_vertical`` (an accumulate step of that direction takes place)
  and ``band_first_horizontal`` and ``band_first_vertical`` (the step is the
  band's first) complete the hook. A1 adds one sticky flag per direction from
  a spare flop::

      sticky <= step ? (band_first ? full_scale : sticky | full_scale) : sticky

  and drives each update enable's D input with CONTROL.tracker_enable AND the
  inverse of the flag's next value (see `Band updates at full scale`_). The kept nets
  belong to the tracker's accumulate stage. This took 2 spare flops and 9
  gates.

Spare gates and spare scan flops (on clock leaves and in the chains) sit on a
regular grid in each partition and in the top, denser beside gap fill and the
tracker, within 3% of the cell area. The partition's grid has a 20 um pitch.
The top's grid has a 44 um pitch over the free area, and clusters also stand
every 44 um along each channel between two partitions, along the strip
between tile 6 and the notch and along the strip between the notch and the
partitions above it, because the grid's points seldom fall into a 12 um
channel. ICGs are counted apart from the spares. A1
adds, moves or resizes no cell.
