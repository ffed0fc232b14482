==============================================
Whole sign-off runs and a clean rebuild
==============================================

The layouts of the third pass were taken through whole sign-off runs, and a
clean checkout was rebuilt to show that ``make`` gives the same layouts. No
RTL, constraint or layout script changed in this pass. The testbench changed
in its structure only, and the run table (runs/signoff.csv) was renewed from
the new layouts.

Clean rebuild
=============

``make -k -j2 handoff`` in a fresh clone of commit 8e04881, with an empty
build folder, synthesized both levels, built both layouts, the respin A1 of
the partition and of the top, the views of every level and both hand-off
folders in 1,075 s. The synthesized netlists and the DEF files of all four
layouts are equal byte for byte to those of the working build on which the
runs below were made. The GDS files differ in their header's time stamp only,
and KLayout's layout comparison finds their geometry identical at all four
layouts.

Testbench build
===============

Every sign-off check that simulates (bench, coverage, mutants, gate-level
simulation and power) builds the testbench, and each build took about 29
minutes, almost all of it the C++ compiler on one file. The simulator had put
all thirteen tests, with every task they call, into the one function of the
main initial block (about 30,000 lines). Each test now runs in an initial
block of its own, which waits until the main block names it. The runs print
the same lines at the same times as before, and an unknown test name still
ends in ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - measure
     - before
     - after
   * - bench build, four compiler jobs
     - about 29 min
     - 5 to 7 min
   * - sign-off bench stage at the top (build and 12 runs)
     - 1,744 s
     - 305 s
   * - largest C++ file of the bench
     - 142,982 lines
     - about 42,000 lines
   * - continuous integration on a clean checkout, empty home folder
     - 79 min (commit 6c78893)
     - 46.6 min (commit 8e04881)

Both integration runs shared the machine with other sign-off runs, the second
with two whole partition runs and a top run, and with ``SIGNOFF_CORES=4``.

Run table
=========

The record check compares a run's main figures with runs/signoff.csv, which
still held the figures of the first pass (for instance 24,284 synthesized
cells in the partition, now 25,280). The figures were renewed with
``--record`` from runs of the checks that make them, and the partition's
whole run then passed the record check against them.

The top's power counts each partition with the power of the partition's own
whole run. A run of the power check alone at the partition does not serve,
and the top then reads only its own cells::

    note: the power of seam_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  power        4 of 4 items passed
    figures: power_mw=12.589

The top's power was therefore recorded again after the partition's whole run.

Partition
=========

``signoff run signoff/seam_tile.toml -j 6`` on the layout of 8e04881 (1 hour
3 minutes, with other runs on the machine)::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN seam_tile (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable because the run was made from a second working copy
of the project, beside which the locked limits do not stand. The one open
item is the mutant check (25 of 30, bar 26, listed in signoff/pending).

``signoff run signoff/seam_tile_a1.toml --record -j 6`` on the same layout::

    FAIL  ir           2 of 3 items passed, 3574 s
            fail pending/*: nothing fails under the pending row seam_tile_a1:ir: remove the row
    FAIL  gatesim      24 of 25 items passed, 3746 s
            fail pending/*: nothing fails under the pending row seam_tile_a1:gatesim: remove the row
    SIGNOFF FAIL seam_tile_a1 (not signed off): 25 passed; failed: gatesim, ir; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

Gate-level simulation of both A1 netlists with the A1 bench, power (72.75 mW)
and drop (0.44%) pass, so the three pending rows that waited for them were
removed (commits 8e04881 and f9c53d1). The A1 mutant check catches 25 of 30,
with the same five survivors as A0. A second whole run with the corrected
list compared its figures with the run table::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN seam_tile_a1 (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - seam_tile
     - seam_tile_a1
     - before (seam_tile, the run of the old table)
   * - setup slack, func, SS
     - +67.8 ps
     - +67.8 ps
     - +61.0 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.6 ps
     - +8.2 ps
   * - clock skew, sign-off's figure
     - 20.7 ps
     - 20.7 ps
     - 18.4 ps
   * - drop
     - 0.44%
     - 0.44%
     - 0.51%
   * - power, workload at TT
     - 72.75 mW
     - 72.75 mW
     - 72.58 mW
   * - coverage, lines and branches
     - 99.5%, 98.2%
     - 99.5%, 98.3%
     - 98.2%, 96.8%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - DRC violations, and markers in the stock rules
     - 0, 25,427
     - 0, 25,463
     - 0, 24,389

The last column is the whole run whose figures the old run table held, on the
partition's layout of the first pass, with its mutants drawn on the RTL of
that time.

Top
===

``signoff run signoff/weser_tsc.toml --record -j 7`` on the layout of
8e04881, started after the partition's whole run (2 hours 19 minutes, DRC the
last)::

    PASS  equiv        6 of 6 items passed, 174 s
    PASS  ir           2 of 2 items passed, 3034 s
    PASS  mutants      2 of 2 items passed, 4202 s
    PASS  drc          3 of 3 items passed, 8250 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail seam_tile: build/signoff/seam_tile/report.json says OPEN [open: listed at the block's level]
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN weser_tsc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, faults, record

Every check passed but the level check, which stays open while the
partition's run is open on its mutants. Power is 594.6 mW with the
partitions' runs, drop 1.03% on VDD and 1.23% on VSS, and the mutant check
caught 29 of 30 (19 of 20 in control). The figures it wrote to the run table
equal those committed from the runs of single checks.

The project checks of ``make signoff`` ran on the clean checkout's build of
8e04881 (50 minutes): scan shift of both levels (8 and 9 chains), the reset
check of the top's control outputs, flat timing (clean in both modes at SS
and FF), clock trees, spares, targets, the drop with the partitions' current
along their pins (0.59% VDD, 0.64% VSS), the layer XOR of A1 against A0 (17
and 18 layers, none differs), the A1 top's DEF against A0's and the proof of
the A1 netlist (EQUIVALENT, exit 0). Each bad-input twin failed as it must.
The drop check took the partition's power from the run table of 8e04881
(72.58 mW), where the head's table now holds 72.75 mW.

Not done
========

The release run, ``make signoff`` from a clean checkout through the sign-off
command, was not made in this pass. The rebuild above covers its build steps,
and the whole runs cover the sign-off command on the same files, but not in
one run. The A1 top had no whole run.
