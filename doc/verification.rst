=======================
Weser-TSC verification
=======================

The top-level testbench (module ``weser_tsc_tb``) drives all eight tile inputs,
both outputs and the register port of ``weser_tsc`` and checks every output
beat against the reference model (package ``weser_model_pkg``), which was
written from the specification. The model also predicts band gains and sums
from frame to frame, repair counts, frame acceptance and every register read.
The partition ``seam_tile`` is tested where it stands, as the eight copies
inside the top. Each run ends with ``BENCH PASS`` or stops with ``BENCH FAIL``
at the first mismatch, and a watchdog ends a run that hangs.

Runs
====

Select a run with ``+test=NAME``. Every run except the workload uses frames of
16 or 32 rows (FRAME_BANDS = 1 or 2), to keep all nine under the sign-off
command's budget of 40 seconds. The times are those of the sign-off command's
build of the bench at TAPS = 2.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks
   * - workload
     - Three frames of 32 rows at the minimum blankings (16 cycles a row, 1,056
       cycles a frame) with the eight inputs started up to 64 cycles apart and
       both outputs always ready. Every beat, the counters, gains and sums are
       checked, and exact band-sum reads of every tile close the run. It prints
       ``FIGURE row_cycles N``, the most cycles any tile input took to accept
       one row, and fails unless N is 512. It is also the power workload.
       ``+bands=64`` runs full 1,024-row frames (about 125 s, outside the
       budget).
   * - pause_hold
     - Two input pauses of 2,000 cycles, and output holds of 700 to 2,000
       cycles in mid-row and in a gap row, checked pixel by pixel with every
       gap row and its corners.
   * - tready
     - One-cycle and 400-cycle holds in mid-row, at gap beats and at a frame's
       first beat on each output, then a frame of random ``tready``.
   * - repair
     - Short rows (one beat included), long rows, doubled, early and missing
       starts of frame, beats after a frame, the repair counters and their
       clear by write.
   * - commit
     - Coefficient sets and seam switches written across a frame start, a
       commit whose gap row starts while the previous row is still being sent,
       and ``reg_rst_n`` stepped across a band-sum read.
   * - resets
     - Minimum-length resets from a random start state, each reset stepped
       across a register transfer while the phase of ``reg_clk`` moves, each
       reset alone and both together in traffic (the core reset also with the
       inputs backed up), and an access in the first cycle after each reset.
   * - contention
     - Profile entries rewritten while their pixels pass, and 120 band-sum
       reads in traffic checked against the tracker's history.
   * - alignment
     - Tile 0 leads tile 1 by 100 cycles and ``rst_n`` falls between their
       first beats of a frame. Exactly one frame is dropped, and every output
       frame then joins the same input frame in all eight tiles.
   * - gains
     - PROFILE_INIT, profile writes and read-back at every word position of
       both profile memories in every tile, band gains with a saturating clamp,
       the tracker over three frames and a sweep of the register map.

Every run reads FRAME_BANDS before writing it and expects the reset value.

Mutants
=======

The sign-off command draws mutants from the RTL and counts those that make a
run fail. The last draw of the top (commit 0cfb6b8) caught 28 of 30 mutants
over all modules and 19 of 20 in control logic, against bars of 26 and 14. The
partition's draw at the same commit caught 26 of 30 and 18 of 20. Both figures
come from the continuous integration's run on a clean checkout.

These survivors were examined with the mutation applied by hand and all nine
runs repeated. Two change behaviour that no run reaches yet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why it survives
   * - step clear of a vertical band's recorded step (bands 11 and 14 of the
       vertical seam)
     - Frames of 16 or 32 rows have only one or two vertical bands. A frame of
       at least 192 or 240 rows reaches them, which costs about 11 s more than
       the budget leaves.

The others have no effect at the top's ports, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - the row store's accepted flag set for any bank, or set at reset
     - The flag is read only for full banks. A row takes at least 512 cycles to
       store, and a frame is accepted or dropped within 256 cycles of its
       report, so every complete row is already accepted.
   * - the reset value of the output side's pending commit
     - It is read only through the row start, which needs a queued go, and the
       go that queues loads it.
   * - one held bit of the tracker's host offset
     - The held value matters only when a host request waits behind a register
       file read of the pixel path, and the bypass serves every band word in the
       order the output side sends them.
   * - the tracker's bypass valid held low
     - A missed bypass becomes a register file read of the same word, which
       holds the same sum. Only the acknowledge of a band-sum read can come one
       cycle later, and its latency is free.
   * - the reset of the input's report age
     - Every frame start that can later restart reports first, and the report
       loads the age.
   * - the test enable of the column link's clock gate held high
     - The transmit register then loads every cycle, but the receiver takes its
       value only with the link's valid bit.

Known gaps
==========

The following are not tested by any run: counter saturation at 65,535 and
the wrap of FRAMES_ACCEPTED and FRAMES_DROPPED, FRAME_BANDS values of 0 or
above 64, a long row as a frame's last row, a restart of row 0 after the frame
is accepted, BAND_GAIN writes while a step is pending, PROFILE_DATA reads in
traffic, and scan and test mode. Model checks of band-sum reads in traffic and
of profile writes that meet their pixels accept any value the specification
allows, so they are looser than the quiet-time checks.
