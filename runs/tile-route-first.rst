=============================
Partition routing, first pass
=============================

``make route-seam_tile`` took the placed partition (TAPS = 2) through
detailed placement, the clock tree, repair at the slow and fast corners,
global and detailed routing on M2 to M6, fill and the GDS merge (commit
5fd2686). The whole target takes about 3.5 minutes on 8 threads, and two runs
with the same settings gave byte-identical DEFs. Six runs led there; each
change below fixed a fault that a run showed.

.. list-table::
   :header-rows: 1

   * - fault seen
     - fix
   * - The band sum file hung on the tree behind a clock gate, whose output
       slew reached 664 ps; 2,789 hold buffers.
     - Memory clock pins come off the tree before it is built, and each memory
       gets a buffer of its own, fed two stages above the nearest leaf buffer
       so it is clocked one stage ahead of its registers: 741 hold buffers.
   * - Detailed placement failed (DPL-0033) on the half-density strips beside
       the memory pins.
     - The strips are released before the first legalization.
   * - Two M4 spacing faults at the profile memory's lowest pin, abutted to the
       bank below.
     - A gap of one row (0.27 um) between them; the die becomes
       115.07 x 161.19 um.
   * - Static drop of 1.21% at the band sum file, over the partition's 1%.
     - M5 straps at 2.7 um instead of 5.4 um: 0.51%.

Results of the last run, from the flow's reports at each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - detailed placement
     - +43.4
     - +14.6
     - +181.0
     - +1.9
   * - clock tree and repair
     - +48.6
     - +22.6
     - +199.5
     - +10.0
   * - global route
     - +43.2
     - +25.0
     - +183.9
     - +10.1
   * - routed, extracted
     - +52.3
     - +23.4
     - +220.2
     - +8.1

TNS is 0 at every stage and corner. Global routing ended with no overflow,
detailed routing with no violation. The tree has 150 buffers, 175 to 193 ps of
insertion delay and 18 ps of skew; 1,020 hold buffers were inserted in all.

The sign-off command on the final layout (``--only slack, electrical,
clocks, placement, routing, antenna, grid, power, ir, drc, lvs``)::

    PASS  placement, grid, routing, power, ir, drc, lvs, slack, clocks, electrical
    N/A   antenna (the kit has no antenna rules)
    figures: setup_slack_ns=0.061 hold_slack_ns=0.0082 ir_drop_pct=0.51
             power_mw=72.6 clock_skew_ns=0.018 clock_latency_ns=0.176
             port_skew_ns=0.0088 clock_slew_ps=29.4 placed_cells=26973
             utilisation_pct=61.1

A whole run of the sign-off command on the run before the grid change
passed 25 checks (equivalence, rtl, bench, coverage, mutants, crossings, DRC
and LVS among them) and failed four:

* ir: 1.21% on VDD, fixed by the M5 pitch above (0.51% since).
* structure: the unread register-bus bits ``cfg_wdata[31:16]``, now listed as
  allowed with their reason.
* gatesim: every run from a random start stopped at the top merge's one-hot
  assertion at the first clock edge, before the top's pipelined reset has
  reached it. This is open: the RTL assertions need a guard that holds in a
  two-state random start.
* record: runs/signoff.csv has no row yet for the partition.

The whole run was not repeated on the final layout. The utilisation figure of
61.1% takes the core from the rows' extent, which stops at the east macro
column; over the floorplan's core the figure is 55.3%.

Whole sign-off run
==================

After the RTL assertions were armed only once a reset has been seen (commit
fc0d509, no change to the logic), a whole run of the sign-off command on the
same routed layout, with ``--record``, passed every check::

    PASS  gatesim      18 of 18 items passed
    PASS  ir           2 of 2 items passed
    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 16
    PASS  mutants      2 of 2 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seam_tile: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The recorded figures (runs/signoff.csv) are those of this run: setup slack
+61.0 ps, hold slack +8.2 ps, 24,284 synthesized cells, 4,247 um2 of cells,
72.6 mW at the workload.
