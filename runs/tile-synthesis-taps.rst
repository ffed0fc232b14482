==========================================
Partition synthesis and the choice of TAPS
==========================================

The first synthesis of ``seam_tile`` (commit f852d08, TAPS = 4, the project's
synthesis script at the slow corner in LVT, registers kept by name) gave
34,283 cells against the plan's 26,000. Unit syntheses showed where the cells
went: the seam tracker alone had 11,771 cells against a planned 4,500, most
of them in 128 parallel step adders and the gain storage with its read ports,
and the interpolator had 5,546.

Two changes followed before TAPS was set. The tracker now applies the steps
recorded in a frame by a walk of one band a cycle after the frame start, and a
read of a band that the walk has not passed adds the pending step
(9d68e5b, 11,771 to 8,929 cells in the unit synthesis). The partition's
static inputs got a flop at the pin (ce9b6a6), which added 13 registers.

With those changes the partition was synthesized with TAPS = 4 and TAPS = 2,
with nothing else changed.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - area (um2)
     - distance from 26,000
   * - 4
     - 31,037
     - 6,824
     - 10,316
     - 5,037
   * - 2
     - 24,291
     - 5,474
     - 9,335
     - 1,709

TAPS = 2 comes nearest the planned size and is set. The filters then take one
pixel from each side of a seam (linear interpolation), and the row store
holds one seam row during the gap row. Throughput does not depend on TAPS.
Both counts come from the estimate of the synthesis run, which also met the
1,000 ps clock by its own layout estimate (8 ps to spare at TAPS = 4, 1 ps at
TAPS = 2).

The top's own logic, synthesized with the partitions as black boxes, has
10,566 cells against a planned 14,000.
