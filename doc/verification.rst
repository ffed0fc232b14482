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

Select a run with ``+test=NAME``. The gains run takes one frame of 240 rows
(FRAME_BANDS = 15), the shortest frame that reaches vertical band 14. Every
other run uses frames of 16 or 32 rows (FRAME_BANDS = 1 or 2), so that all ten
stay under the sign-off command's aim of 40 seconds in all. The table gives the
simulated time of each run and its processor time in the sign-off command's
build of the bench at TAPS = 2, from the bench stage of the top (35.8 s in
all). The processor time depends on the load of the machine. The bench stage
of the partition took 33.9 s for the same runs, and one stage with the machine
loaded to about 16 processes on 15 cores took 47.5 s, over the aim. Three bench
stages of the nine runs before the full_scale run gave 24.7 to 35.7 s in all,
and the bench before the 240-row frame was added took about 28 s.

.. list-table::
   :header-rows: 1
   :widths: 12 9 7 72

   * - run
     - simulated
     - CPU
     - what it checks
   * - workload
     - 62 us
     - 3.3 s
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
     - 1.8 s
     - Two input pauses of 2,000 cycles, and output holds of 700 to 2,000
       cycles in mid-row and in a gap row, checked pixel by pixel with every
       gap row and its corners.
   * - tready
     - 37 us
     - 2.4 s
     - One-cycle and 400-cycle holds in mid-row, at gap beats and at a frame's
       first beat on each output, then a frame of random ``tready``.
   * - repair
     - 52 us
     - 3.2 s
     - Short rows (one beat included, and a start of frame that is also its
       row's last beat), long rows ended by ``tlast``, long rows without
       ``tlast`` that the next frame or an early start of frame ends, a long
       last row, doubled, early and missing starts of frame, a restart of
       row 0 after its frame was accepted but inside the window, beats after a
       frame, the repair counters and their clear by write.
   * - commit
     - 53 us
     - 3.9 s
     - Coefficient sets and seam switches written across a frame start, a
       commit whose gap row starts while the previous row is still being sent,
       and ``reg_rst_n`` stepped across a band-sum read.
   * - resets
     - 50 us
     - 3.3 s
     - Minimum-length resets from a random start state, each reset stepped
       across a register transfer while the phase of ``reg_clk`` moves, each
       reset alone and both together in traffic (the core reset also with the
       inputs backed up), and an access in the first cycle after each reset.
   * - contention
     - 38 us
     - 2.8 s
     - Column-profile entries rewritten while their pixels pass, row-profile
       entries rewritten and read back while row 0 reads the same memory (with
       the phase of ``reg_clk`` moved between writes, so that some writes wait
       for a pixel read), and 120 band-sum reads in traffic checked against
       the tracker's history.
   * - alignment
     - 32 us
     - 1.4 s
     - Tile 0 leads tile 1 by 100 cycles and ``rst_n`` falls between their
       first beats of a frame. Exactly one frame is dropped, and every output
       frame then joins the same input frame in all eight tiles.
   * - gains
     - 179 us
     - 11.9 s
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
     - 32 us
     - 1.9 s
     - Pixels of 65535 and 64,000 at row 0 and at columns 0 and 1023 of both
       tile rows, some under profile gains of 486 (0.949) and 538 (1.051) and
       band gains of 400 and 600. A raw 65535 is stored as 62,207 or leaves as
       51,199 and must count, while 64,000 clamps to 65,535 and must not. Of
       two frames of 16 rows, the second closes the horizontal seam of tiles 2
       and 6 and the east seam of tile 1 and holds the outputs for 3,000
       cycles in row 9. After each frame both counters of every tile are
       checked (see `Full-scale counts`_). The bands that met full scale must
       still step their gains, except in tile 3, whose tracker is off, and
       their sums are read.

Every run reads FRAME_BANDS before writing it and expects the reset value. The
gains run changes FRAME_BANDS between frames with the inputs stopped and the
outputs idle, as *Weser-TSC specification*, section Geometry, allows.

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
levels. Between the frames the even tiles clear
FULL_SCALE_HORIZONTAL and the odd tiles FULL_SCALE_VERTICAL by a write.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - tile
     - horizontal, frame 0
     - vertical, frame 0
     - horizontal, end
     - vertical, end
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

Coverage
========

The sign-off command measures line and branch coverage of the RTL over all
runs, with a bar of 90% for each. You run it for each level with
``signoff run signoff/NAME.toml --only coverage``. The figures below come from
the sign-off command 1.6d on the uncommitted working tree of the full-scale
indication (RTL, bench and model) on commit 75d0874, with the full_scale run
added to the bench's runs. No exclusion is configured.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - lines
     - branches
     - before the full-scale indication
   * - weser_tsc
     - 99.6% (1,318 of 1,323)
     - 98.4% (546 of 555)
     - 99.6% and 98.3%
   * - seam_tile
     - 99.5% (1,075 of 1,080)
     - 98.2% (444 of 452)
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
   * - ``profile_store.sv:103``, ``tile_input.sv:210`` (``default`` arms)
     - The state registers hold no other code after reset. In the input, a
       beat is taken only with ``tready`` at 1, which is 0 in the filler and
       release modes that the default arm would serve.
   * - ``tile_input.sv:144`` (drop during filler)
     - Filler after an early start of frame begins at least 512 beats after
       the frame's report, while the alignment answers every report within the
       256-cycle window and its pipelines. No frame is pending by then.
   * - ``seam_tracker.sv:212`` (pixel read of the band-sum file)
     - The output side sends each band's pixels in a run, and the word that a
       pixel adds to was written last by the band's previous pixel, so the
       bypass serves it and the pixel path never reads the register file.
   * - ``reset_synchronizer.sv:25``, the ``else`` arms in
       ``link_receive.sv:65`` and ``tile_output.sv:525``, ``:662``, ``:668``
     - Only ``test_mode`` reaches them. It bypasses the reset synchronizer and
       opens the clock gates, whose registers otherwise see a clock only when
       their enable is 1. The bench holds ``test_mode`` at 0.

Mutants
=======

The sign-off command draws mutants from the RTL and counts those that make a
run fail. The draws below were made on an uncommitted working tree of commit
bbad2dd, before the full-scale indication, with
``signoff run signoff/NAME.toml --only mutants``.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - before, all
     - before, control
   * - weser_tsc
     - 29 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
   * - seam_tile
     - 26 of 30
     - 19 of 20
     - 26 of 30
     - 18 of 20

Two survivors of the previous draws blocked the recording of a step down in a
vertical band that frames of 16 or 32 rows never reach: band 11 in tile 2 at
the top and band 14 at the partition. The gains run now reaches both with its
240-row frame, and both mutants make it fail. The two short frames after it
also check that the walk clears each step once it has applied it. The columns
headed "before" give the same draws with the bench before the 240-row frame
was added.

The remaining survivors change nothing at the ports, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - reason
   * - the row store's accepted flag set for any bank at an accept
       (top), or set at reset (partition)
     - The flag is read only together with the bank's full flag, and the
       completion of a row writes it. A row takes at least 512 cycles to
       store, and a frame is accepted or dropped within 256 cycles of its
       report, so every complete row is already accepted.
   * - the tracker's bypass valid held low (top)
     - A missed bypass becomes a register file read of the same word, which
       holds the same sum. Only the acknowledge of a band-sum read can come one
       cycle later, and its latency is free.
   * - one held bit of the tracker's host offset (partition)
     - The held value is used only when a band-sum read waits behind a pixel
       read of the register file, and the pixel path never reads it (see
       Coverage).
   * - the reset value of the output side's pending commit (partition)
     - It is read only through the row start, which needs a queued go, and the
       go that queues loads it.
   * - the reset of the input's report age (partition)
     - Every frame start that can later restart reports first, and the report
       loads the age.
   * - the test enable of the column link's clock gate held high (partition)
     - The transmit register then loads every cycle, but the receiver takes its
       value only with the link's valid bit.

Known gaps
==========

The following are not tested by any run: counter saturation at 65,535 and
the wrap of FRAMES_ACCEPTED and FRAMES_DROPPED, FRAME_BANDS values of 0 or
above 64, frames longer than 240 rows in the sign-off runs, BAND_GAIN writes
while a step is pending, and scan and test mode. No run writes BAND_GAIN
between frames after a frame that recorded a step for that band. The RTL then
adds the step to the written value at the next frame start, and the model does
the same, although *Weser-TSC specification*, section Tracker and band gain,
can be read to mean that the write drops the step. Model checks of band-sum reads
in traffic and of profile writes that meet their pixels accept any value the
specification allows, so they are looser than the quiet-time checks.

The full-scale counters tell how many accumulate steps met full scale, not
which ones, so a flag that lands on another step of the same band, or on another
row of the same tile, goes unseen unless it leaves the frame. The column link's
flag in the gap row adds to no sum and cannot be seen at all. No run places a
full-scale pixel in a row that an early start of frame cuts short or in a row 0
that is restarted.
