=======================
Weser-TSC verification
=======================

The top-level testbench (module ``weser_tsc_tb``) drives all eight tile inputs,
both outputs and the register port of ``weser_tsc`` and checks every output
beat against the reference model (package ``weser_model_pkg``), which was
written from the specification. The model also predicts band gains and sums
from frame to frame, repair and full-scale counts, frame acceptance and every
register read. The partition ``seam_tile`` is tested where it stands, as the
eight copies inside the top. Each run ends with ``BENCH PASS`` or stops with ``BENCH FAIL``
at the first mismatch, and a watchdog ends a run that hangs.

Runs
====

Select a run with ``+test=NAME``. Tests joined by ``+`` (``settle+gain_write``)
run one after the other in one simulation, each from its own power-up and with
a new model, so that the bench keeps to the sign-off command's twelve runs. A
run stops at its first failing test, so each of the four tests of frame
alignment and the tracker's dead band runs first in its run
(``late_restart+repair``, ``drop_in_flight+alignment``,
``window_edge+commit_skew`` and ``dark_settle+settle+gain_write``). A fault
that one of them finds then shows in that test, even where the older test
behind it would also fail. The gains run takes one frame of 240 rows
(FRAME_BANDS = 15), the shortest frame that reaches vertical band 14. Every
other run uses frames of 16 or 32 rows (FRAME_BANDS = 1 or 2), to keep the
twelve runs near the sign-off command's aim of 40 seconds in all.

The table gives the simulated time of each run and its processor time in the
sign-off command's build of the bench at TAPS = 2, from the bench stage of the
partition, which took 39.2 s in all at a load average of about 9 on 15 cores.
The sign-off command passes the stage with a note above 40 s. The processor
time depends on the load of the machine. The same stage took 31.5 s at a load
average of about 4 before the tready run's source gaps and the full_scale run's
third frame were added, and 42 s at the top with the machine loaded by other
sign-off runs. The ten runs before commit_skew, settle and gain_write were
added took 35.8 s at the top and 33.9 s at the partition, and one stage with
the machine loaded to about 16 processes on 15 cores took 47.5 s. With the four
tests of frame alignment and the dead band added, the stage took 28.6 s at the
top and 30.0 s at the partition, while the load average rose from below 1 to
about 12, and 39.2 s at the top at a load average of about 21. The rows of
those four tests give each test run alone in the partition's build at a load
average below 1, the least of three tries, and the other tries took up to 1.8
times as long.

Each test runs in an initial block of its own, which waits until the main
block names it. The simulator compiles a process with every task that it calls
into one C++ function, and with all tests in the main block that function took
the compiler about half an hour. Split this way, the bench builds in 5 to 7
minutes, and the sign-off command's bench stage at the top took 305 s where it
had taken 1,744 s, with the same output from every run.

.. list-table::
   :header-rows: 1
   :widths: 12 9 7 72

   * - run
     - simulated
     - CPU
     - what it checks
   * - workload
     - 62 us
     - 4.2 s
     - Three frames of 32 rows at the minimum blankings (16 cycles a row, 1,056
       cycles a frame) with the eight inputs started up to 64 cycles apart and
       both outputs always ready. Every beat, the counters, gains and sums are
       checked, and exact band-sum reads of every tile close the run. It prints
       ``FIGURE row_cycles N``, the most cycles any tile input took to accept
       one row, and fails unless N is 512. It is also the power workload.
       ``+bands=64`` runs full 1,024-row frames (about 125 s, outside the
       budget).
   * - pause_hold
     - 37 us
     - 1.9 s
     - Two input pauses of 2,000 cycles, and output holds of 700 to 2,000
       cycles in mid-row and in a gap row, checked pixel by pixel with every
       gap row and its corners.
   * - tready
     - 37 us
     - 2.2 s
     - One-cycle and 400-cycle holds in mid-row, at gap beats and at a frame's
       first beat on each output, then a frame of random ``tready`` in which
       each source also idles before about one beat in ten, so that some tile
       inputs stop in a cycle in which their source is idle.
   * - repair
     - 52 us
     - 3.2 s
     - Short rows (one beat included, and a start of frame that is also its
       row's last beat), long rows ended by ``tlast``, long rows without
       ``tlast`` that the next frame or an early start of frame ends, a long
       last row, doubled, early and missing starts of frame, a restart of
       row 0 after its frame was accepted, beats after a frame, the repair
       counters and their clear by write.
   * - late_restart
     - 23 us
     - 1.4 s
     - Restarts of row 0 long after the frame was accepted. In frame 0 every
       tile restarts 300 to 440 beats after its start of frame, and in
       frame 1 tile 7 alone restarts after 462 beats. No restart may report
       again, so FRAMES_ACCEPTED must read 1 after frame 0 and 2 after
       frame 1, no window is dropped, and each frame comes out once with the
       restarted row 0.
   * - commit
     - 53 us
     - 3.1 s
     - Coefficient sets and seam switches written across a frame start, a
       commit whose gap row starts while the previous row is still being sent,
       and ``reg_rst_n`` stepped across a band-sum read.
   * - resets
     - 55 us
     - 3.1 s
     - Resets of the minimum length from a random start state. ``rst_n`` is
       stepped across the cycles of a register write, and ``reg_rst_n``
       across a write, a band-sum read and a PROFILE_DATA write, while the
       phase of ``reg_clk`` moves (see `Abandoned writes`_). Each reset is
       also applied alone and both together in traffic (the core reset also
       with the inputs backed up), followed by an access in the first cycle
       after the reset.
   * - contention
     - 38 us
     - 2.5 s
     - Column-profile entries rewritten while their pixels pass, row-profile
       entries rewritten and read back while row 0 reads the same memory (with
       the phase of ``reg_clk`` moved between writes, so that some writes wait
       for a pixel read), and 120 band-sum reads in traffic checked against
       the tracker's history.
   * - alignment
     - 32 us
     - 1.8 s
     - Tile 0 leads tile 1 by 100 cycles and ``rst_n`` falls between their
       first beats of a frame. Exactly one frame is dropped, and every output
       frame then joins the same input frame in all eight tiles.
   * - drop_in_flight
     - 23 us
     - 1.6 s
     - Tile 2 sends 40 beats of row 0 and stops, the other seven tiles start
       262 cycles after it and tile 2 starts again at 300. The seven reports
       reach the sequencer after tile 2's window has ended, and each tile has
       taken its start of frame before that window's drop could reach it.
       Only tile 2 may drop its frame. The seven frames must stay pending and
       join tile 2's new one, so that frame and the next come out, with
       DROPPED_FRAMES at 1 in tile 2 and 0 in the others.
   * - gains
     - 179 us
     - 10.5 s
     - PROFILE_INIT started in all tiles at once (busy just after each start,
       clear 600 cycles after the last), profile writes and read-back at every
       word position of both profile memories in every tile (while the long
       frame runs in the four tiles whose pixels do not read their profiles),
       and a sweep of the register map. Bright and dark tiles alternate, so that each seam
       steps its gains both ways, and two trackers are held. One frame of 240
       rows records steps in all 15 vertical bands, with bands 11 and 14 set
       at and near both limits and below 256. After it FRAME_BANDS is set to
       1, and two frames of 16 rows must apply those steps exactly once and
       leave vertical bands 1 to 14 alone. The vertical band gains of every tile are
       read back between and after the frames.
   * - full_scale
     - 46 us
     - 2.4 s
     - Pixels of 65535 and 64,000 at row 0 and at columns 0 and 1023 of both
       tile rows, some under profile gains of 486 (0.949) and 538 (1.051) and
       band gains of 400 and 600. A raw 65535 is stored as 62,207 or leaves as
       51,199 and must count, while 64,000 clamps to 65,535 and must not. Of
       three frames of 16 rows, the second closes the horizontal seam of
       tiles 2 and 6 and the east seam of tile 1 and holds the outputs for
       3,000 cycles in row 9. After each frame both counters of every tile are
       checked (see `Full-scale counts`_). The bands that met full scale must
       still step their gains, except in tile 3, whose tracker is off, and
       their sums are read. The third frame has one full-scale pixel in every
       horizontal band of row 0 at each of the four places in a word.
   * - commit_skew
     - 21 us
     - 1.2 s
     - The lower row's inputs start each frame about 180 cycles after the
       upper row's. New V sets in all eight tiles, A and B sets in two and two
       closed seams are staged in frame 0, and COMMIT is written after tiles 0
       to 3 have accepted the start of frame 1 and acknowledged before tiles 4
       to 7 do. COMMIT must read 1 in every poll until the go of the gap row,
       which comes at least 512 cycles after the last start of frame, and the
       sets and seams must change at output frame 1 in all tiles, checked
       pixel by pixel.
   * - window_edge
     - 25 us
     - 1.1 s
     - Three frames, each with one or two tiles late. Tile 7 starts 256
       cycles after tile 2 (case a), tiles 4 and 5 start 255 and 256 cycles
       after tile 3 (case b), and tile 6 starts 257 cycles after tile 1
       (case c, row 0 alone). Through the input slice tile 5 reports 257
       cycles after the first report, the last cycle of the window, and
       tile 6 one cycle later. Cases a and b must be joined and come out.
       Case c must be dropped in every tile, that of tile 6 in a window of its
       own, with DROPPED_BEATS exact. FRAMES_ACCEPTED and FRAMES_DROPPED are
       read after each case.
   * - settle+gain_write
     - 53 us
     - 3.2 s
     - Two tests, each from its own power-up. In settle, flat tiles at 30,000
       and 30,300 in a checkerboard put a 1% step across every horizontal and
       vertical seam for three frames of 16 rows. It prints the gains of each
       frame and the final gains, and fails unless the last frame records no
       step and every band's remaining mismatch is inside the tracker's dead
       band (``+test=settle +frames=N`` runs longer). In gain_write, after a
       frame with the same checkerboard that recorded a step up in vertical
       band 0 of tile 0 and a step down in that of tile 1, the two gains are
       written (600 and 400) between the frames. Frame 1 must use exactly the
       written values, which the test reads from the first pixel of each band
       and from BAND_GAIN after the walk.
   * - dark_settle
     - 59 us
     - 2.9 s
     - Six identical frames without noise. Row 0 of tiles 0 to 3 is flat at
       99, 103, 100 and 62 and that of the tile below each at 101, 105, 102
       and 64, and columns 0 and 1023 of rows 1 to 15 are 40,000. Every
       horizontal band must step once after frame 0 and then hold. The test
       reads bands 0 and 63 of every tile in row 4 of each output frame and
       after the last, and fails if a gain changes from frame 2 on, apart
       from the model. With a dead band of 1/128 alone the gains keep
       walking, and in frame 5 the pixels of tiles 1 and 5 swap (104 and
       103).

Every reset in every run lasts the minimum length given in *Weser-TSC
specification*, section Resets. At power-up both resets are asserted together
and each is released once its length has passed in time, because the first
clock edges come up to one period after the assertion.

Every run reads FRAME_BANDS before writing it and expects the reset value. The
gains run changes FRAME_BANDS between frames with the inputs stopped and the
outputs idle, as *Weser-TSC specification*, section Geometry, allows.

Report timing
-------------

The model places each start-of-frame report in the cycle in which the
sequencer counts it and each drop in the cycle in which it reaches the tile's
input, so it decides every window as the block does and predicts DROPPED_BEATS
exactly. The figures below were read from the RTL in simulation. They count
clock edges from the edge at which the port takes the start of frame, or at
which the model first sees the port's ``tready`` high again, and a drop from
the window's last cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - event
     - tiles 0 to 3 and 7
     - tiles 4 to 6
   * - the partition's input takes the start of frame
     - 1
     - 2
   * - the window counts the report
     - 6
     - 7
   * - the window counts a report after filler, from ``tready``
     - 3
     - 2
   * - the window counts a report whose start of frame waited in the
       partition's input register, from ``tready``
     - 4
     - 3
   * - first port beat that a drop discards, from the window's last cycle
     - 4
     - 3

A window takes the reports counted 0 to 257 cycles after the one that opened
it, so starts of frame up to 256 cycles apart at the ports are joined in every
pair of tiles. A start of frame waits in the partition's input register when
the input is stopped as it arrives, for example by the filler of a short last
row. The model takes a start of frame as waiting when ``tready`` falls within
2 cycles of it (4 through the slice), which a source that sends its next beat
at once always shows. A wait that the port cannot show is the one case that
the model may place wrong, so it notes a report after such a stall that lands
within 12 cycles of a window's edge. A drop that meets a stopped input also
discards the beats still in its input registers, and there the model accepts a
DROPPED_BEATS count up to 4 away from its own.

Abandoned writes
----------------

A register write cut by ``reg_rst_n`` may land once or not at all. The model
applies such a write and keeps the register's earlier value as the only other
value it accepts. The first read of the register settles which of the two
holds, and the model continues with the value read. For a PROFILE_DATA write
the two cases are the written value with PROFILE_ADDR one higher, or the
entry's earlier value with PROFILE_ADDR unchanged, and a read of either
register settles it. An abandoned BAND_GAIN write stays open, because it also
drops the band's recorded step, which no read shows.

The resets run steps ``reg_rst_n`` across a PROFILE_DATA write to tile 4 at 12
offsets of 0 to 11 reg_clk cycles and checks the block apart from the model.
PROFILE_ADDR must advance by at most one, the next entry must keep its value,
and the addressed entry must hold the written value exactly when PROFILE_ADDR
advanced. In the runs recorded here the write was lost at offsets 0 and 1,
landed once at offsets 2 to 7 and was acknowledged from offset 8 on.

Both checks were seen to fail. A copy of the RTL whose bridge sends its bus
request regardless of its reset applied the write twice at offsets 3 to 6,
for example::

   MISMATCH resets: read of 4003: seen 00000030, expected 0000002f
   MISMATCH resets: PROFILE_ADDR moved from 46 to 48 across one abandoned PROFILE_DATA write
   MISMATCH resets: profile entry 47 changed from a503 to 00000f3f, the abandoned write to entry 46 landed twice

The model before this rule expected the second of two abandoned writes to the
same register, or the first, and failed the resets run on the RTL, which had
kept the value from before both (``read of 3011: seen 00000155, expected
000000c9``).

Full-scale counts
-----------------

The model flags a pixel whose raw value at the tile input is 65535, before the
gain stage, and counts the accumulate steps of each seam in which an own or a
neighbour pixel is flagged. A closed seam takes the own flags, as it takes the
own pixels. Every run that checks the repair counters also reads
FULL_SCALE_HORIZONTAL and FULL_SCALE_VERTICAL of every tile, and every run
reads them once more at its end. No other run puts a full-scale pixel on a
seam, so their counts stay at 0.

The full_scale run holds the model to the counts below, worked out by hand,
and the block to the model. The block gave exactly these counts at both
levels. Between the first two frames the even tiles clear
FULL_SCALE_HORIZONTAL and the odd tiles FULL_SCALE_VERTICAL by a write.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - tile
     - horizontal, frame 0
     - vertical, frame 0
     - horizontal, after frame 1
     - vertical, after frame 1
   * - 0
     - 8
     - 1
     - 8
     - 1
   * - 1
     - 16
     - 2
     - 16
     - 1
   * - 2
     - 16
     - 0
     - 0
     - 0
   * - 3
     - 8
     - 1
     - 8
     - 0
   * - 4
     - 8
     - 0
     - 8
     - 1
   * - 5
     - 16
     - 2
     - 16
     - 2
   * - 6
     - 16
     - 0
     - 8
     - 0
   * - 7
     - 8
     - 0
     - 8
     - 0

The hold in the second frame stops the reader in row 9 while the input refills
the same bank with row 13 behind it. Word 0 of the bank is rewritten during the
hold and word 255 one cycle after the reader has passed it. A column flag taken
any later than its word would therefore belong to row 13, and the full-scale
pixels in row 13 of tile 4 (column 1023) and of tile 6 (column 0) would count
twice.

Before the third frame every tile clears both counters. In that frame each
horizontal band b of row 0 has one full-scale pixel in each tile of one tile
row, the upper row for even b and the lower row for odd b. Tile j of the row
(j = 0 to 3) places it in word ((b >> 1) + j + 1) mod 4 of the band, at place
j of the word in the upper row and at place 3 - j in the lower row, so that
each band has a flagged pixel at all four places of a word. Every band of an
open seam then counts 8 steps, 512 in each tile. Tiles 2 and 6, whose seam is
still closed, count their own 32 bands alone, 256 each. No pixel lies at
column 0 or 1023, so both vertical counters stay at 0. The block gave these
counts. A band flag that misses one place of a word lowers the count of every
tile that adds the band by 8.

Partition bench
===============

The partition bench (module ``seam_tile_link_tb``) tests the link transmit
ports at the pins of ``seam_tile`` itself. At the top they cannot be seen
between words, because the top's link stage loads its data only with the valid
bit and tile 0's column link has no receiver. The bench checks the rule of
*Weser-TSC interface*, section Link signals, that the transmit data holds
between words. The sign-off command runs it as an extra bench of the partition
and of the A1 partition.

The bench instantiates ``seam_tile`` alone as ``dut`` at the clock period that
the sign-off command passes (1 ns), with ``test_mode`` and ``scan_en`` at 0
and the register bus idle. After a reset of 20 cycles it sends rows 0 to 3 of
a frame of 16 rows (FRAME_BANDS = 1), with 16 idle cycles after each row. Pixel
c of row r is 1000 + 97r + 3c, so the first pixels of each row differ. The
bench stands in for the row sequencer. It sends a go for every ``seq_ready``,
ignores ``seq_ready`` for the next 15 cycles without hold, and accepts the frame
7 cycles after ``seq_sof``. Where a seam is open, the bench loops the link back
to the tile's own receiver through one register stage, as the top's link stage
does, so the tile is its own neighbour.

The tile sends the gap row and rows 0 to 3. From the first word on each link
after the reset, the bench checks in every cycle that the transmit data changes
only in a cycle with its valid bit at 1, and that the valid bit is never
unknown. At the end the row link must have carried exactly 512 words (one for
each beat of the gap row) and the column link exactly 5 (one for each output
row), so the check cannot pass on a link that stays idle.

.. list-table::
   :header-rows: 1
   :widths: 34 9 7 50

   * - run
     - simulated
     - CPU
     - what it drives
   * - ``+seam_open=3 +hold_percent=5 +seed=1``
     - 3.5 us
     - 0.02 s
     - Both seams open and looped back, and a hold in about one cycle in
       twenty (167 held cycles).
   * - ``+seam_open=0``
     - 3.3 us
     - 0.02 s
     - Both seams closed, no holds.

The processor times are those of the sign-off command's build of the bench in
its mutant stage. The sign-off command counts an extra bench for coverage and
mutants, but not at a release.

The bench was seen to fail on two copies of the RTL, run in the simulator
outside the sign-off command. In the first the test enable of the column
transmit's clock gate is tied to 1, as in the mutant of that gate in
`Mutants`_, and in the second that of the row transmit's clock gate. Both runs fail on each copy,
and the real RTL passes both. The first lines below come from the copies, in
that order::

   MISMATCH seam_open=3 hold_percent=5: column link data changed from 0000003e8 to 000000449 with its valid bit at 0 (cycle 1640, 2 words sent)
   MISMATCH seam_open=3 hold_percent=5: row link data changed from 007930790 to 007990796 with its valid bit at 0 (cycle 711, 157 words sent)

In the first copy the column transmit register takes the first pixels of row 1
as soon as they are captured, a row ahead of their word. In the second the row
transmit register takes the next column pair during a hold, and in the run
without holds it takes the pixels of row 0 after the gap row.

Coverage
========

The sign-off command measures line and branch coverage of the RTL over all
runs, with a bar of 90% for each. You run it for each level with
``signoff run signoff/NAME.toml --only coverage``. The figures below come from
the sign-off command 1.6d on the RTL of commit 4c1bcb9 with the runs of this
document (``make function-seam_tile function-weser_tsc``), and the release run
of release 1.1 (commit 1cefe52) read the same. The column headed "release 1.0"
gives the figures at commit a40be60, before the checks' reset counters were
added. No exclusion is configured.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - lines
     - branches
     - release 1.0
   * - weser_tsc
     - 97.7% (1,317 of 1,348)
     - 96.3% (568 of 590)
     - 99.6% and 98.4%
   * - seam_tile
     - 98.1% (1,068 of 1,089)
     - 96.6% (456 of 472)
     - 99.5% and 98.2%

Every line and branch of the full-scale indication is reached. The points that
no run reaches are the same at both levels, except that the reset synchronizer
belongs to the top alone. None of them can be reached from
the ports in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - point
     - why no run reaches it
   * - ``profile_store.sv:103``, ``tile_input.sv:207`` (``default`` arms)
     - The state registers hold no other code after reset. In the input, a
       beat is taken only with ``tready`` at 1, which is 0 in the filler and
       release modes that the default arm would serve.
   * - ``tile_input.sv:141`` (drop during filler)
     - Filler after an early start of frame begins at least 512 beats after
       the frame's report, while the alignment answers every report within its
       window of 257 cycles and the pipelines. No frame is pending by then.
   * - ``seam_tracker.sv:213`` (pixel read of the band-sum file)
     - The output side sends each band's pixels in a run, and the word that a
       pixel adds to was written last by the band's previous pixel, so the
       bypass serves it and the pixel path never reads the register file.
   * - the ``else if (!checks_armed)`` arm of the reset counter that arms
       the checks, in each of the 13 modules that hold checks (for example
       ``gain_stage.sv:329``)
     - The arm clears the count when the reset goes high before it has lasted
       8 cycles. Every run asserts both resets from its start, so only a start
       without a reset reaches it, as the sign-off command's gate-level runs
       from random start states do.
   * - ``reset_synchronizer.sv:25``, the ``else`` arms in
       ``link_receive.sv:65`` and ``tile_output.sv:525``, ``:662``, ``:668``
     - Only ``test_mode`` reaches them. It bypasses the reset synchronizer and
       opens the clock gates, whose registers otherwise see a clock only when
       their enable is 1. The bench holds ``test_mode`` at 0.

Mutants
=======

The sign-off command draws mutants from the RTL and counts those that make a
run fail, with ``signoff run signoff/NAME.toml --only mutants``. The draws
below were made on the RTL of commit 4c1bcb9 with the runs of this document
(``make function-seam_tile function-weser_tsc``). At the top one mutant of
each draw was proved to change no output and was replaced. The columns headed
"release 1.0" give the draws at commit a40be60.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - release 1.0, all
     - release 1.0, control
   * - weser_tsc
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - seam_tile
     - 25 of 30
     - 20 of 20
     - 25 of 30
     - 19 of 20

With the top's testbench alone the partition misses the bar of 26 by one. With
the partition bench added, the same draw caught 26 of 30, and 20 of 20 in
control logic, in the partition's run of the same commit, in its whole
sign-off run at commit da0df12 and in the release run of release 1.1 (commit
1cefe52), both of which gave SIGNOFF PASS. The one mutant that the partition
bench adds is the test enable of the column transmit's clock gate held high,
which the sign-off command saw fail the run ``+seam_open=0`` (see `Partition
bench`_). A release counts the top's testbench alone, so the partition's
release figure stays at 25 of 30.

The same 30 mutants, drawn against the bench of commit d376412, left seven
survivors. Two of them changed the outputs, and the runs below now catch them.
Both runs pass without the mutant.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - former survivor
     - run
     - failure
   * - the flag of the third pixel of a word left out of the row 0
       full-scale flag of horizontal band 9 (``row_store.sv:223``)
     - full_scale
     - In the third frame tile 5's pixel at place 2 of its word in band 9 is
       missed, and FULL_SCALE_HORIZONTAL of tiles 1 and 5 reads 504 (0x1F8)
       instead of 512.
   * - the input slice's skid marked full in every cycle in which its output
       register stalls, as if a beat had been taken
       (``seam_tile_input_slice.sv:24``)
     - tready
     - In the frame of random ``tready`` a tile input stops while its source
       is idle, the slice sends its old skid beat a second time, and tile 4's
       pixels on the lower output differ from frame 2, row 6, beat 20 on.

Two survivors of earlier draws blocked the recording of a step down in a
vertical band that frames of 16 or 32 rows never reach: band 11 in tile 2 at
the top and band 14 at the partition. The gains run reaches both with its
240-row frame, and both mutants make it fail. The two short frames after it
also check that the walk clears each step once it has applied it.

The remaining survivors change nothing at the ports of the top, for the
reasons below, so no run can catch them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - reason
   * - the row store's accepted flag set for any bank at an accept
       (top), or set at reset (partition, bank 1)
     - The flag is read only together with the bank's full flag, which reset
       clears and which the completion of a row sets in the cycle that writes
       the accepted flag. A row takes at least 512 cycles to
       store, and a frame is accepted or dropped within 257 cycles of its
       report, so every complete row is already accepted.
   * - the row store's guard bank reset to 2 instead of 0 (partition)
     - The guard bank is compared only while the guard is active, which reset
       clears and which the final read pass sets in the cycle that loads the
       bank.
   * - the tracker's bypass valid held low (top)
     - A missed bypass becomes a register file read of the same word, which
       holds the same sum. Only the acknowledge of a band-sum read can come one
       cycle later, and its latency is free.
   * - one held bit of the tracker's host offset (partition, bit 3 inverted
       while held)
     - The held value is used only when a band-sum read waits behind a pixel
       read of the register file, and the pixel path never reads it (see
       Coverage). Every host access is served in the cycle after the offset
       is loaded, before the held bit can change.
   * - the reset value of the output side's pending commit (partition)
     - It is read only together with the pending gap flag, which reset clears
       and every go loads in the same cycle as the commit flag.
   * - the reset of the input's report age (partition)
     - Every frame start that can later restart reports first, and the report
       loads the age. The register went with the rule that a restart never
       reports again, so the current RTL has no such mutant.

The held host offset was also checked for a gap in the bench, on two copies of
the RTL run through the twelve runs outside the sign-off command. With bit 3
inverted while held, as the mutant has it, every run passes, as every run did
with this mutant in the partition's mutant check on the sources of commit
b916ca1 (25 of 30 caught, and 19 of 20 in control logic, with the same five
survivors). With the same bit inverted as it is loaded, so that a BAND_GAIN
access reaches band w XOR 8 and a BAND_SUM read reaches word w XOR 4, six runs
fail: workload, commit, contention, gains, full_scale and settle+gain_write.
The workload run fails at its read of BAND_GAIN 0 of tile 0 (``read of 0100:
seen 00000201, expected 00000200``), where the stepped gains of bands 0 and 8
differ.

The sign-off command replaces a mutant that its proof shows to change no
output, but its proofs of the pending commit, accepted flag and guard bank
survivors stop undecided after 20 s and 13 s of CPU (``Reached limit on the
number of timeframes``, or the time limit). A mutant check with the
configuration's ``patience`` set to 10 gave the same limits and the same 25 of
30, so the setting was not kept.

Respin A1
=========

The A1 bench is the testbench with ``eco/a1_bench.patch`` applied, in the
copies that ``make sources-seam_tile_a1`` writes, and signoff/seam_tile_a1.toml
runs it on the A1 RTL. The patch sets the model's ``revision`` to A1 before the
first reset, so every run in the table of `Runs`_ checks each gap pixel rounded
half to even and each band step with the full-scale skip. In the full_scale run
every band that met full scale in frame 0 must therefore keep its gain after
frame 1. Two tests are joined to existing runs, so the bench keeps twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 12 9 7 72

   * - run
     - simulated
     - CPU
     - what the added test checks
   * - commit_skew+round_ties
     - 33 us
     - 1.7 s
     - In round_ties all tiles are flat at 1,000 with their trackers off,
       tiles 0 and 4 take V = (256, 256) and tile 0 takes A = (1, 1023) and
       B = (1023, 1), so that only the placed pixels leave a fraction. In the
       gap row of both tiles the placed pixels give 31.5 from 10.75 and
       20.75 on each lane, 30.5, 16383.5, 31.75 and 31.25. Across the
       vertical seam of tiles 0 and 1, rows 1 to 4 give 31.5, 542.5, 30.5 and
       541.5 and one step of 1/1024 either side of 31.5 and of 541.5. A
       monitor of its own counts the output position and compares these 20
       pixels with values worked out by hand, apart from the model.
   * - full_scale+full_scale_skip
     - 70 us
     - 3.6 s
     - In full_scale_skip flat tiles of 40,000 and 10,000 in a checkerboard
       step every seam by one a frame, and every filter copies one tap, so no
       gap pixel has a fraction. Frame 0 puts 65535 on the last pixel of
       horizontal band 3 in tile 0 and on the first pixel of band 5 in tile
       4, with band 4 clean between them, so that each tile of the seam holds
       one band from its own side and one from its neighbour's. It also puts
       65535 on row 15, the last row of vertical band 0, at column 1023 of
       tile 0, and on row 1 at column 0 of tile 2, which tile 1 takes as its
       east neighbour. The full-scale counters must read the counts worked
       out by hand (16 horizontal in tiles 0 and 4, 1 vertical in tiles 0
       and 1). Ten band gains are read after frame 1, where each held band
       must still read 512 and each clean band 511 or 513, and again after
       frame 2, where each held band has moved by one and each clean band by
       two. Both the model and the block are held to the values worked out
       by hand.

The horizontal full-scale flag covers a whole band, so every step of the band
carries it. Only the vertical case in the band's last row therefore tests the
decision cycle of *Weser-TSC specification*, section Band updates at full
scale.

The twelve runs of the A1 bench took 36.2 s of processor time in the sign-off
command's bench stage on the A1 RTL, all passing. The A0 bench on the A0 RTL,
with the model's revision switch at its default, took 38.8 s and passed.
The A1 runs join the four tests of frame alignment and the dead band in the
same way as the A0 runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check on the A1 RTL
     - result
   * - coverage
     - 99.5% of lines (1,095 of 1,100) and 98.3% of branches (454 of 462).
       The points not reached are those of `Coverage`_, and every line and
       branch of the A1 change is reached.
   * - mutants, all modules (bar 26 of 30)
     - 25 of 30 with the A1 bench alone, in the whole sign-off run on the
       layout of commit 8e04881 and in the release run of b916ca1. The five
       survivors are those of the A0 partition in `Mutants`_, at the same
       places of the A1 RTL, listed in signoff/pending until commit 33748f2.
       With the partition bench added, 26 of 30 in a run of the function
       checks alone on the files of that commit and in the release run of
       release 1.0 (commit a40be60), where the partition bench catches the
       column transmit's test enable as on A0. A release counts the A1 bench
       alone.
   * - mutants, control logic (bar 14 of 20)
     - 19 of 20. The one mutant of the A1 logic in the draw, the vertical
       full-scale flag stuck at 0, made full_scale_skip fail.

Each A1 check was seen to fail on a bad input. The copies below were built
from the A1 bench with the simulator's optimization off, outside the sign-off
command, and run on the tests named.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - result
   * - A0 (``rtl/`` unpatched)
     - round_ties fails at the first tie (``frame 0 gap row pixel 10 of tile
       0 (31.5 from 10.75 and 20.75) is 31, 32 worked out by hand``).
       full_scale_skip fails in frame 1 on the held bands' pixels (``tile 0
       column 48: seen 39921, expected 40000``). full_scale fails on the
       rounding of the first gap-row pixel.
   * - A1 rounding half up (the parity term dropped)
     - round_ties fails at each 30.5 (31 where 30 is worked out by hand) and
       at 542.5.
   * - A1 with each update enable taking the flag's register instead of its
       next value
     - full_scale_skip fails on vertical band 0 of tile 0, whose only
       full-scale pixel lies in the band's last row.
   * - A1 with the flag never cleared at a band's first step
     - full_scale_skip fails on the clean band 4 (``tile 0 column 64: seen
       40000, expected 39921``).

Known gaps
==========

The following are not tested by any run: counter saturation at 65,535 and the
wrap of FRAMES_ACCEPTED and FRAMES_DROPPED, FRAME_BANDS values of 0 or above
64, frames longer than 240 rows in the sign-off runs, BAND_GAIN writes during a
frame or during the walk, scan and test mode, and two tiles without the input
slice whose starts of frame are 257 cycles apart, which the window joins. Model
checks of band-sum reads in traffic and of profile writes that meet their
pixels accept any value the specification allows, so they are looser than the
quiet-time checks.

The full-scale counters tell how many accumulate steps met full scale, not
which ones, so a flag that lands on another step of the same band, or on another
row of the same tile, goes unseen unless it leaves the frame. The column link's
flag in the gap row adds to no sum and cannot be seen at all. No run places a
full-scale pixel in a row that an early start of frame cuts short or in a row 0
that is restarted.
