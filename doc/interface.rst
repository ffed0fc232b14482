====================
Weser-TSC interface
====================

Weser-TSC sits between eight tile deserializers, a transmit serializer and a
host. Each tile has a 32-bit AXI4-Stream input, the corrected image leaves on two
128-bit AXI4-Stream outputs, and the host loads profiles and coefficients and
reads status through a request and acknowledge port in its own clock. The
function behind the ports is described in *Weser-TSC specification*.

All ports are synchronous to the clock given in the tables. A reset value is
given for the outputs that have one. Data outputs without a reset value are
undefined while their valid or acknowledge bit is 0.


Top ports (weser_tsc)
=====================

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz in func, 100 MHz in shift
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 250 MHz in func, 100 MHz in shift, asynchronous to
       ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 20 ``clk`` cycles
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register reset, active low, at least 5 ``reg_clk`` cycles
   * - ``scan_in``
     - in
     - 9
     - bits 0 to 7 ``clk``, bit 8 ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - scan chain outputs, bits 0 to 7 from the partitions' chains in RTL
       and bit 8 at 0, with the top's own flops stitched in the layout
   * - ``scan_en``
     - in
     - 1
     - both
     - 1 shifts the chains
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 opens the clock gates and bypasses the reset synchronizers

Tile inputs
-----------

The eight inputs ``tile0_`` to ``tile7_`` are AXI4-Stream slaves in ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - reset
     - description
   * - ``tileN_tdata``
     - in
     - 32
     -
     - pixel 2k in [15:0], pixel 2k+1 in [31:16] for beat k of a row
   * - ``tileN_tvalid``
     - in
     - 1
     -
     - beat valid
   * - ``tileN_tlast``
     - in
     - 1
     -
     - last beat of a row (beat 511)
   * - ``tileN_tuser``
     - in
     - 1
     -
     - first beat of a frame (SOF)
   * - ``tileN_tready``
     - out
     - 1
     - 0
     - the tile takes the beat

A beat is transferred in a cycle with ``tvalid`` and ``tready`` both 1. The
source must hold a beat and keep ``tvalid`` at 1 until the transfer. ``tready``
is 0 while the tile is in reset. It falls once the input's pipeline is full, up
to 13 beats (15 in tiles 4 to 6) after the row store or the filler stops taking
beats, for example while the tile writes filler rows or has no free bank for the
row being written. With the blanking and offsets of the sustained workload,
``tready`` does not fall inside a row. Tiles 4 to 6 pass through a register
slice, which adds a cycle of latency and nothing else, because the frame
alignment allows for it (*Weser-TSC specification*, section Frame alignment).

Outputs
-------

``upper_`` carries tiles 0 to 3 and ``lower_`` tiles 4 to 7. Both are
AXI4-Stream masters in ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - reset
     - description
   * - ``upper_tdata``
     - out
     - 128
     -
     - lane j in [32j+31:32j] for tile j (even pixel low, odd pixel high)
   * - ``upper_tkeep``
     - out
     - 16
     -
     - 16'hFFFF on data beats, 16'h0FFF on gap beats
   * - ``upper_tvalid``
     - out
     - 1
     - 0
     - beat valid
   * - ``upper_tlast``
     - out
     - 1
     -
     - gap beat, the last of each row
   * - ``upper_tuser``
     - out
     - 2
     -
     - bit 0 first beat of a frame, bit 1 beat of the gap row
   * - ``upper_tready``
     - in
     - 1
     -
     - the sink takes the beat
   * - ``lower_...``
     -
     -
     -
     - the same for tiles 4 to 7 (lane j is tile 4+j)

Once ``tvalid`` is 1 the beat is held unchanged until ``tready`` is 1. The sink
may hold ``tready`` low for any time on any beat, the gap beat included, and the
content does not change. The two outputs carry the same rows in the same order
but are not cycle-aligned. When ``tready`` stays low on one output, its skid FIFO
fills and the hold then stops both.

The gap beat of a tile row carries, in lane j (j = 0 to 2), gap pixel A in bits
[32j+15:32j] and gap pixel B in bits [32j+31:32j+16] of the vertical gap
between tiles j and j+1 of the row. Lane 3 is 0. The gap row has the same
format. Its data beats carry the computed gap-row pixels and its gap beat the
corner pixels.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - reset
     - description
   * - ``reg_req``
     - in
     - 1
     -
     - request open
   * - ``reg_write``
     - in
     - 1
     -
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     -
     - bit 15 selects the top (1) or a tile (0), bits 14:12 the tile, bits 11:0
       the offset
   * - ``reg_wdata``
     - in
     - 32
     -
     - write data
   * - ``reg_ack``
     - out
     - 1
     - 0
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     -
     - read data in the acknowledge cycle, 0 for a write

All register port signals are in ``reg_clk``. You open a request by raising
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and you
hold all four until the cycle in which ``reg_ack`` is 1. ``reg_ack`` is 1 for
one cycle per request. You may open the next request in the cycle after the
acknowledge, and ``reg_req`` may stay 1 for it. Only one request can be open at
a time. The acknowledge latency varies, because a profile or band-sum access
waits for a memory slot, but it stays below 64 ``reg_clk`` cycles. While
``rst_n`` holds the core in reset, no request is acknowledged, and an open
request is served after the core leaves reset.


Partition ports (seam_tile)
===========================

All partition ports are in ``clk``. The partition takes no parameter, and
``TAPS`` comes from the project's package. Each input and output is registered
next to its pin, except ``clk`` and the scan ports. The link widths below are
given for TAPS = 2.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - reset
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset, active low, from the top's synchronizer over equal
       pipelines
   * - ``tile_id``
     - in
     - 3
     -
     - tile number, tied at the top
   * - ``frame_bands``
     - in
     - 7
     -
     - FRAME_BANDS, static while frames run
   * - ``seam_open``
     - in
     - 2
     -
     - bit 0 horizontal seam open, bit 1 east seam open, changes only with the
       go of a gap row
   * - ``s_axis_tdata``
     - in
     - 32
     -
     - tile input, as ``tileN_tdata``
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 1 each
     -
     - as at the top
   * - ``s_axis_tready``
     - out
     - 1
     - 0
     - as at the top
   * - ``out_data``
     - out
     - 32
     -
     - the tile's lane of an output beat
   * - ``out_valid``
     - out
     - 1
     - 0
     - a beat is on ``out_data``
   * - ``out_gap``
     - out
     - 1
     -
     - the beat belongs to the gap row
   * - ``out_last``
     - out
     - 1
     -
     - the beat is a gap beat
   * - ``row_tx_data``, ``row_tx_valid``
     - out
     - 33, 1
     - valid 0
     - row link to the vertical neighbour, 16 × TAPS data bits and the band's
       full-scale flag
   * - ``row_rx_data``, ``row_rx_valid``
     - in
     - 33, 1
     -
     - row link from the vertical neighbour
   * - ``col_tx_data``, ``col_tx_valid``
     - out
     - 17, 1
     - valid 0
     - column link to the west neighbour, 16 × TAPS/2 data bits and the
       column-0 full-scale flag
   * - ``col_rx_data``, ``col_rx_valid``
     - in
     - 17, 1
     -
     - column link from the east neighbour, tied 0 for tiles 3 and 7
   * - ``seq_ready``
     - out
     - 1
     - 0
     - the tile can start its next output row
   * - ``seq_go``
     - in
     - 1
     -
     - start the next output row
   * - ``seq_hold``
     - in
     - 1
     -
     - freeze the output side
   * - ``seq_commit``
     - in
     - 1
     -
     - with the go of a gap row, copy COEF_STAGE to COEF_ACTIVE
   * - ``seq_sof``
     - out
     - 1
     - 0
     - the input accepted a SOF beat that starts a frame
   * - ``seq_accept``, ``seq_drop``
     - in
     - 1 each
     -
     - the pending frame is accepted or dropped
   * - ``cfg_valid``
     - in
     - 1
     -
     - one-cycle register request
   * - ``cfg_write``
     - in
     - 1
     -
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     -
     - register offset
   * - ``cfg_wdata``
     - in
     - 32
     -
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - 0
     - one-cycle response
   * - ``cfg_rdata``
     - out
     - 32
     -
     - read data with ``cfg_rvalid``, 0 for a write
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains, ``scan_out`` 0 in RTL
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - as at the top

Sequencer signals
-----------------

``seq_go``, ``seq_hold``, ``seq_commit``, ``seq_accept`` and ``seq_drop`` reach
all eight partitions in the same cycle. ``seq_go`` and ``seq_accept`` or
``seq_drop`` are one-cycle pulses. ``seq_go`` is never 1 in a cycle in which
``seq_hold`` is 1. Each cycle with ``seq_hold`` at 1 freezes the output side, the
interpolator and the tracker of every tile for one cycle, and ``out_valid`` is 0
in that cycle. The input side goes on.

A tile raises ``seq_ready`` when it can take a go for its next output row, that
is when the row is complete in its bank, or for a gap row when row 0 is
complete and the frame has been accepted. Once raised, ``seq_ready`` stays 1
until the tile takes a go, and a go comes only while it is 1. The sequencer
issues a go when all eight ``seq_ready`` bits, seen through its pipelines, are 1.
After a go it ignores ``seq_ready`` for 15 cycles without hold, which covers the
9-cycle round trip of the go and the tile's answer. A tile may take a go while
it still sends the previous row, and it starts the new row when that row is
done. Because all tiles see the same goes and holds, their beats and link words
come in the same cycles.

A tile pulses ``seq_sof`` once per frame start. A frame with a pending report
waits for ``seq_accept`` or ``seq_drop``. A tile with no pending frame ignores
both.

Link signals
------------

A link word is valid in a cycle with its valid bit at 1. The layout of the words
is internal to ``seam_tile``, and the top forwards them unchanged through one
register stage. In a held cycle a tile sends no word. A word reaches the
receiver's filter at most 8 cycles without hold after it leaves the transmit
register, and the receiver's skew buffer (8 entries on the row link, 2 on the
column link) never overflows. Both rules are RTL assertions.

The transmit data holds between words. With ``test_mode`` at 0,
``row_tx_data`` and ``col_tx_data`` change only at a clock edge that also sets
their valid bit to 1, so they keep the last word sent while the valid bit is 0.
This holds in every cycle whose clock edge samples the partition's ``rst_n`` at
1, given a reset of the minimum length in *Weser-TSC specification*, section
Resets. The data registers have no reset, so the data has no defined value
before the first word after a reset. Their clock gates keep the links'
switching power to the traffic. In ``test_mode`` the gates are open and the
data can change in every cycle.

Register bus
------------

A request is a one-cycle ``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. The top keeps at most one request open over all tiles and the top
registers. A tile answers each request with one ``cfg_rvalid`` pulse, at least
one cycle after the request, soon enough for the register port to acknowledge
within its 64 ``reg_clk`` cycles.


Registers
=========

Registers are 32 bits wide. Reads of coefficients return the 12-bit value
sign-extended, and all other reads are zero-extended. Unlisted addresses read 0
and ignore writes, and writes to read-only registers are ignored.

Top registers
-------------

The top registers have ``reg_addr[15]`` = 1 and offset ``reg_addr[11:0]``.
``reg_addr[14:12]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 14 38

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - ro
     - 0x5754_0102
     - block identity, TAPS in [3:0]
   * - 0x001
     - FRAME_BANDS
     - rw [6:0]
     - 64
     - rows per frame / 16, 1 to 64, and 0 or above 64 act as 64
   * - 0x002
     - SEAM_STAGE
     - rw [9:0]
     - 0x3FF
     - staged seam switches, 1 = open
   * - 0x003
     - SEAM_ACTIVE
     - ro [9:0]
     - 0x3FF
     - committed seam switches
   * - 0x004
     - COMMIT
     - w any value, r [0]
     - 0
     - a write sets pending, a read returns pending
   * - 0x005
     - FRAMES_ACCEPTED
     - ro [15:0]
     - 0
     - frames accepted by the alignment, once for each output frame, wrapping
   * - 0x006
     - FRAMES_DROPPED
     - ro [15:0]
     - 0
     - windows dropped by the alignment, wrapping

FRAME_BANDS reads back the value written. You may change it only while the
inputs are stopped and the outputs are idle, before the first frame or between
two frames (*Weser-TSC specification*, section Geometry).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SEAM bits
     - seam
     - drives ``seam_open`` of
   * - 0 to 3
     - horizontal seam between c and c+4 (c = bit)
     - bit 0 of tiles c and c+4
   * - 4, 5, 6
     - vertical seams 0/1, 1/2, 2/3
     - bit 1 of tiles 0, 1, 2
   * - 7, 8, 9
     - vertical seams 4/5, 5/6, 6/7
     - bit 1 of tiles 4, 5, 6

Bit 1 of ``seam_open`` is 0 for tiles 3 and 7.

Tile registers
--------------

Tile t has ``reg_addr[15]`` = 0, ``reg_addr[14:12]`` = t and offset
``reg_addr[11:0]``, which is ``cfg_addr`` at the partition.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 14 32

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - ro
     - 0x200 + t
     - TAPS in [11:8], tile in [2:0]
   * - 0x001
     - CONTROL
     - rw [1:0]
     - 0x2
     - bit 0 profile_enable, bit 1 tracker_enable
   * - 0x002
     - PROFILE_INIT
     - w any value, r [0]
     - 0
     - a write starts the initialization, a read returns busy
   * - 0x003
     - PROFILE_ADDR
     - rw [11:0]
     - 0
     - profile entry index
   * - 0x004
     - PROFILE_DATA
     - rw [15:0]
     -
     - the entry at PROFILE_ADDR, which then increments (4095 wraps to 0)
   * - 0x010 + 4s + k
     - COEF_STAGE
     - rw [11:0] signed
     - see below
     - set s (0 V, 1 A, 2 B), tap k < TAPS
   * - 0x020 + 4s + k
     - COEF_ACTIVE
     - ro [11:0] signed
     - see below
     - coefficients in use
   * - 0x030
     - SHORT_ROWS
     - ro, a write clears
     - 0
     - rows ended early by ``tlast``
   * - 0x031
     - LONG_ROWS
     - ro, a write clears
     - 0
     - rows without ``tlast`` on beat 511
   * - 0x032
     - EARLY_FRAMES
     - ro, a write clears
     - 0
     - frames ended early by a SOF
   * - 0x033
     - RESTARTED_FRAMES
     - ro, a write clears
     - 0
     - repeated SOF in row 0
   * - 0x034
     - DROPPED_BEATS
     - ro, a write clears
     - 0
     - beats dropped outside a frame
   * - 0x035
     - DROPPED_FRAMES
     - ro, a write clears
     - 0
     - frames dropped by the alignment
   * - 0x036
     - FULL_SCALE_HORIZONTAL
     - ro, a write clears
     - 0
     - accumulate steps on the horizontal seam with a full-scale pixel (8 for
       each band of row 0 that holds one, own or neighbour)
   * - 0x037
     - FULL_SCALE_VERTICAL
     - ro, a write clears
     - 0
     - accumulate steps on the vertical seam with a full-scale pixel (1 for
       each row whose own pixel at column 1023 or east pixel at column 0 is
       one)
   * - 0x100 + w
     - BAND_GAIN
     - rw [9:0]
     - 512
     - gain of band w (0 to 63 horizontal, 64 to 127 vertical)
   * - 0x200 + 2w + i
     - BAND_SUM
     - ro [31:0]
     - undefined
     - sum of band w, i = 0 the tile's, i = 1 the neighbour's

The repair and full-scale counters are 16 bits and saturate at 65535. A write
of any value clears one.

Coefficient addresses with k ≥ TAPS read 0 and ignore writes. The
coefficients reset as follows (1024 = 1.0).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - set
     - tap 0
     - tap 1
   * - 0 (V), 1 (A)
     - 683
     - 341
   * - 2 (B)
     - 341
     - 683

A profile entry holds the gain in [15:6] and the offset in [5:0]. Entries 0 to
2047 are the row profile (row × 1024 + column) and 2048 to 4095 the column
profile (2048 + side × 1024 + row). Contents are undefined after power-up, so
write PROFILE_INIT, wait until it reads 0 (at most 600 cycles of ``clk``), load
the entries you need and then set CONTROL.profile_enable. A write to
PROFILE_INIT while busy restarts the initialization.

A step of the tracker lowers a band gain only above 256 and raises it only below
1023. You may write any 10-bit value, and a value below 256 can then only rise.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows. "Order free" means that either order can be seen and a testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - a host write to a profile entry and a pixel read of the same entry
     - order free, the pixel gets the old or the new entry and never a mix. The
       write takes effect at the entry's next read after its acknowledge.
   * - a host access to the profiles and PROFILE_INIT running
     - the initialization overwrites a word it has not yet reached. Wait for
       busy to read 0.
   * - a BAND_SUM read and a tracker update of the same word
     - order free, the read returns the value before or after the update
   * - a BAND_GAIN write and a step recorded for the same band
     - the host value is kept and the step is dropped, whether the write comes
       between frames or during the walk (*Weser-TSC specification*, section
       Tracker and band gain). A write that meets the end of the band's pixels
       is order free, because the cycle in which the step is recorded can't be
       seen at the ports.
   * - a BAND_GAIN write and pixels of the same band
     - the gain changes at once, and a pixel in the cycle of the write gets the
       old or the new gain (order free). Write band gains between frames to
       keep a frame uniform.
   * - a COMMIT write and a frame start
     - a COMMIT acknowledged before the go of a gap row takes effect at that go
       or at the next one (order free at the boundary). It never applies a mix.
       COMMIT reads 1 from the write until the copy.
   * - a COEF_STAGE or SEAM_STAGE write while COMMIT reads 1
     - order free, the pending copy takes the new value or leaves it for the
       next commit. Write a whole set before COMMIT.
   * - a seam switch and a frame start
     - a SEAM_STAGE write alone changes nothing. The switch takes effect with
       a commit at the go of a gap row, for the whole frame.
   * - a hold and a row start
     - the sequencer issues no go while a hold is asked for, so the row starts
       after the hold. A hold after the go freezes the new row. No content
       changes.
   * - a counter write and a counter increment in the same cycle
     - the write wins and the counter reads 0
   * - a second register request while one is open
     - not allowed. ``reg_req`` held at 1 after an acknowledge opens the next
       request.
   * - ``rst_n`` and an open register request
     - no acknowledge during the reset. The request is served after it, against
       the reset state, so a PROFILE_DATA access goes to entry 0. A write that
       reached the core before the reset may also have been applied.
   * - ``reg_rst_n`` and an open register request
     - the request is abandoned, and a write may or may not have been applied,
       but never twice, and an abandoned PROFILE_DATA read may have stepped
       PROFILE_ADDR once. A response still owed by a tile is taken and discarded
       before the next request is accepted, so it never answers a later
       request.
   * - a register access in the first cycle after a reset ends
     - served normally. The host holds it until the acknowledge, which comes
       once both sides of the bridge have left reset.
   * - a FRAME_BANDS write while frames run
     - not allowed
