===========================================
Top placement from the partition's abstract
===========================================

The top ``weser_tsc`` was placed through global placement and repair with the
eight partitions as macros, from the LEF and per-corner timing views written
from the placed partition (commit b4e9577, TAPS = 2). The die follows the
partition's size: a 696.60 x 464.40 um box (3:2) with a 278.64 x 278.64 um
notch in the southeast corner, the north row 15.12 um above the notch, and
channels of at most 11.88 um between partitions. The outline check passed all
29 of its items on the placed DEF.

.. list-table::
   :header-rows: 1

   * - run
     - functional WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - TAPS = 4 partition, no repair after placement, merges free
     - -274.5
     - -7,700
     - +15.9
   * - TAPS = 4 partition, upper merge storage banded over its output row, repair after placement
     - +86.2
     - 0
     - +11.2
   * - b4e9577, TAPS = 2 partition
     - +132.0
     - 0
     - +18.1

The first run's far output registers missed by 270 ps because the upper
merge's storage sat at the inner corner of the L while its output registers
spread along 248 um of the notch edge. The storage is now placed bit by bit in
a band over its own output registers, and buffering and setup repair run
after global placement with ``scan_en`` held off. No constraint was relaxed.

Worst functional paths of the last run::

    lower_tready -> u_lower_merge.read_select[6]            8 cells  +132.0 ps
    spare flop -> scan_out[6]                               6 cells  +138.0 ps
    u_reset.core_stage[2] -> u_sequencer.command_path[7]    16 cells +159.1 ps

With ``scan_en`` free, as the flow sees it, the worst slack is -772.9 ps:
each partition view asks ``scan_en`` to arrive about 335 ps before the clock,
on top of the port's 450 ps budget. Sign-off's functional mode holds
``scan_en`` at 0 and the shift mode (10 ns) passes with 678 ps to spare, but
``scan_en`` still needs a buffer tree, which is open.

What was not checked: the views come from a placed partition with ideal
clocks, 415 top cells were not yet legalized at this stage, and nothing past
placement ran.
