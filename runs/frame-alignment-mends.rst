======================================================
Frame alignment and dead band mends, both levels again
======================================================

Four faults of the RTL were seen at the top's ports. Two of them stopped both
outputs for good on input that the repair and alignment rules accept. The
mends are one RTL change (commit 8afc541), and both levels were laid out again
from it, so no ECO of A0 was needed. The respin A1 was built again on the new
routed A0 partition with its patch in eco/ renewed to apply without fuzz to
the mended RTL (the same commit). Each fault has a test that fails on the RTL
of commit 8b7138f and passes after the mend. The testbench and the reference
model followed in commit 5a2693a, written from the specification.

Faults and tests
================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - cause and mend
     - test, and its first failing lines on the RTL of 8b7138f
   * - a late restart of an accepted frame stops the block
     - A restart in row 0 reported the frame again once 256 cycles had passed
       since its report. That report opened a window that the other tiles
       never joined, its drop discarded the restarting tile's frame, and the
       others waited for a gap row go that never came. A restart is now never
       reported again (``tile_input``), so an accepted frame stays accepted.
     - late_restart::

         MISMATCH late_restart: read of 8005: seen 00000002, expected 00000001
         MISMATCH late_restart: read of 8006: seen 00000001, expected 00000000
         late_restart: watchdog after 50000 cycles
   * - a drop on its way discards a frame of the next window
     - The drop went to all tiles and reached them up to 9 cycles after a
       report of the next window had left them. The sequencer now sends
       ``seq_drop`` only to the tiles that reported in the window that ended
       (``top_sequencer``).
     - drop_in_flight::

         MISMATCH drop_in_flight: read of 0035: seen 00000001, expected 00000000
         drop_in_flight: watchdog after 50000 cycles
   * - the window is a cycle short, two for tiles 4 to 6
     - The window took reports 0 to 255 cycles after the first, and the input
       slice of tiles 4 to 6 delays their reports by one more cycle. It now
       takes reports 0 to 257 cycles after the first, with a 9-bit counter.
     - window_edge::

         MISMATCH window_edge: read of 8005: seen 00000000, expected 00000001
         MISMATCH window_edge: read of 8006: seen 00000002, expected 00000000
   * - the tracker does not settle on a static dark image
     - Below band sums of about 2,000 one gain step moves a flat band's sum by
       16, more than the dead band of floor(N/128), and both tiles of a
       horizontal seam step at once, so the sums crossed in every frame. The
       dead band is now floor(S/128) + 16 (``seam_tracker``). In a model of
       the rule, 200,000 random static bands at ten levels from 20 to 60,000,
       half of them flat, with random start gains, settled within 1,200
       frames, where the old rule left 3,571 moving.
     - dark_settle::

         MISMATCH dark_settle: tile 0 BAND_GAIN 0 changes again at frame 2, gains by frame 512 513 514
         MISMATCH dark_settle: upper output, frame 5, row 0, beat 0, tile 1 column 0: seen 104, expected 103

Each test leads one of the twelve runs (``late_restart+repair``,
``drop_in_flight+alignment``, ``window_edge+commit_skew`` and
``dark_settle+settle+gain_write``), at both levels and in A1. The report and
drop delays that the model uses were read from the RTL in simulation
(*Weser-TSC verification*, section Report timing). The comment of the wire
estimate that called 51 ohm/um M1's value was corrected, with no change to the
command.

Partition clock tree
====================

The first layout of the mended RTL missed the project's bound on the
partition's tree::

    seam_tile slow clk: 5678 registers, insertion 166.6 ps (spare_35_flop/CLK) to 208.4 ps (u_seam_tracker.recorded_up[54]$_SDFFE_PP0P_/CLK), spread 41.8 ps; skew on paths 36.4 ps setup, 37.2 ps hold
    FAIL: seam_tile slow clk: skew between registers on a path 37.2 ps, over 30 ps

The tree builder had balanced the tree to 14.3 ps. The late registers all hung
below one second-level net in the north of the partition, which the builder
had made for six tree buffers within 45 x 13 um. After the tree, each memory's
own clock buffer is fed two stages above its nearest leaf, and each stood
beside its memory's clock pins, so the buffers of three memories, at (18, 76),
(18, 160) and (98, 160) um, hung on that net and stretched it to 163 um of
bounding box and 238 um of routed wire. Each memory's buffer now stands beside
the feed net's sink nearest the memory, so the long wire hangs on the buffer
(commit 17638f9)::

    seam_tile slow clk: 5678 registers, insertion 163.3 ps (spare_35_flop/CLK) to 192.9 ps (u_seam_tracker.recorded_up[54]$_SDFFE_PP0P_/CLK), spread 29.6 ps; skew on paths 24.4 ps setup, 24.9 ps hold
    ok: seam_tile slow clk: skew between registers on a path 24.9 ps, at most 30 ps
    ok: seam_tile fast clk: skew between registers on a path 18.6 ps, at most 30 ps

Figures
=======

Sign-off figures of the run of ``make signoff`` at commit da0df12 (run record
*Release run at da0df12*), against release 1.0 (commit a40be60). Setup is at
SS in func and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - seam_tile, 1.0
     - seam_tile, now
     - weser_tsc, 1.0
     - weser_tsc, now
   * - setup slack
     - +67.8 ps
     - +60.5 ps
     - +60.0 ps
     - +27.8 ps
   * - hold slack
     - +8.6 ps
     - +7.2 ps (A1 +6.9 ps)
     - +5.0 ps
     - +3.1 ps
   * - flat timing, setup SS and hold FF
     -
     -
     - +40.0 ps, +1.6 ps
     - +25.4 ps, +9.0 ps
   * - skew on a path, SS and FF (project's check)
     - 25.5 ps, 18.0 ps
     - 24.9 ps, 18.6 ps
     - 49.8 ps, 48.5 ps
     - 46.0 ps, 40.8 ps
   * - port registers from their mean
     - 9.6 ps
     - 9.7 ps
     - 29.3 ps
     - 37.5 ps
   * - static drop, worst rail (sign-off)
     - 0.44%
     - 0.44%
     - 1.23%
     - 1.40%
   * - power
     - 72.75 mW
     - 72.85 mW
     - 594.56 mW
     - 596.09 mW
   * - synthesized cells
     - 25,280
     - 25,025
     - 9,880
     - 9,914
   * - SLVT share
     - 6.4%
     - 6.2%
     - 5.9%
     - 4.5%
   * - mutants, all and control
     - 26 and 19
     - 26 and 20
     - 29 and 19
     - 29 and 19
