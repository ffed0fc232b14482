=====================================================
Partition placement: static inputs without a register
=====================================================

The first placement of ``seam_tile`` through global placement (commit f852d08,
TAPS = 4, core 124.5 x 168.5 um, 55.5% utilization) missed setup at the slow
corner with placement parasitics and ideal clocks, scan flops, clock gates and
5% derates in.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - f852d08, TAPS = 4
     - -57.3
     - -334.5
     - 18
   * - TAPS = 2 with pin flops (ce9b6a6 and the tracker walk)
     - +30.8
     - 0
     - 0

All 18 failing paths started at ``frame_bands`` and ended in the input unit
(its mode, ``s_axis_tready`` and the beat index), 13 to 15 cells deep, because
the partition used the port without a register and the port budget leaves
570 ps outside the partition. ``rst_n`` also reached 12 cells of logic before
its first register. The worst internal paths had margin: the interpolator's
multiply stage +14 ps and the tracker's register file accumulate +113 ps.

The fix was in the RTL, not in the settings: ``frame_bands``, ``tile_id``,
``seam_open`` and ``rst_n`` each get one flop at the partition pin, and the
top's reset pipeline to the tiles is one stage shorter so that all levels
still leave reset in the same cycle. The second row of the table is the run
after that change, with TAPS = 2 set (see the record on the choice of TAPS).
