==========================
Release run of release 1.1
==========================

``make -k -j2 signoff SIGNOFF_CORES=7`` ran in a fresh clone of commit
1cefe52, beside the project's locked limits, with an empty build folder. It
built both levels and A1 of both from the RTL to GDS, ran the sign-off command
on all four configurations and every project check with its bad-input twin,
and built both hand-off folders. It ended after 9,213 s (2 h 34 min) with exit
code 0. No other run of the project shared the machine. Its four DEFs (the
partition, the top and the A1 of each) equal those of the working build and of
the run at da0df12 byte for byte, since commit 4c1bcb9 left both synthesized
netlists unchanged. The top's DRC took 4,990 s and the A1 top's 4,911 s, on 7
jobs each, side by side.

Commit 1cefe52 holds the RTL of the four frame alignment and dead band mends
(run record *Frame alignment and dead band mends, both levels again*) and the
arming of the RTL's own checks after 8 cycles of reset (commit 4c1bcb9, run
record *Release run at da0df12*).

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - configuration
     - verdict
     - not passed
   * - seam_tile
     - SIGNOFF PASS
     - none, 29 checks passed
   * - seam_tile_a1
     - SIGNOFF PASS
     - none, 30 checks passed (the frozen check among them)
   * - weser_tsc
     - SIGNOFF PASS
     - none, 31 checks passed (the level check among them)
   * - weser_tsc_a1
     - SIGNOFF OPEN
     - frozen, a 'tool:' row in signoff/pending; 31 checks passed (the
       level check among them)

The last lines of the four runs::

    SIGNOFF PASS seam_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seam_tile_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS weser_tsc: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF OPEN weser_tsc_a1 (not signed off): 31 passed; open: frozen; not applicable: antenna, faults

Some lines of the top's run::

    PASS  slack        42 of 42 items passed, 1169 s
            note: timed by the project's Liberty views as given, not flat: seam_tile
    PASS  clocks       16 of 16 items passed, 1347 s
    PASS  gatesim      24 of 24 items passed, 1892 s
    PASS  drc          3 of 3 items passed, 4990 s
            note: the deck ran on 658 of the die's 3290 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

The top's gatesim check, which failed 12 of its 24 items in the run at
da0df12, passes all 24 from every start state. The record checks of all four
runs passed against runs/signoff.csv as committed, so the table needed no new
figures.

The A1 top's frozen check is the row that signoff/pending keeps. It was tried
again in this run, and it still refuses a start that equals the final
layout::

    OPEN  frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself

``make check-frozen-weser_tsc_a1`` stands in for it: the A1 top's DEF is the
A0 top's, byte for byte, and a copy with one cell moved fails the check.

Figures
=======

From the four runs' reports.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure (sign-off)
     - seam_tile
     - seam_tile_a1
     - weser_tsc
     - weser_tsc_a1
   * - setup slack, func, SS
     - +60.5 ps
     - +60.5 ps
     - +27.8 ps
     - +27.8 ps
   * - hold slack, FF
     - +7.2 ps
     - +6.9 ps
     - +3.1 ps
     - +3.1 ps
   * - setup slack, shift, SS
     - +6,702.4 ps
     - +6,703.1 ps
     - +536.4 ps
     - +536.4 ps
   * - port registers from their mean, SS and FF
     - 9.7 ps, 8.2 ps
     - 9.7 ps, 8.2 ps
     - 37.5 ps, 40.8 ps
     - 37.5 ps, 40.8 ps
   * - static drop, VDD and VSS
     - 0.40%, 0.44%
     - 0.40%, 0.44%
     - 1.09%, 1.40%
     - 1.09%, 1.40%
   * - power
     - 72.85 mW
     - 72.85 mW
     - 596.09 mW
     - 596.10 mW
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.1%, 96.6%
     - 98.1%, 96.7%
     - 97.7%, 96.3%
     - 97.7%, 96.3%
   * - DRC and router violations
     - 0 and 0 (41 of 204 windows)
     - 0 and 0 (41 of 204 windows)
     - 0 and 0 (658 of 3,290 windows)
     - 0 and 0 (658 of 3,290 windows)

Each partition's mutant figure counts its partition bench. By the top's
testbench alone it is 25 of 30 (83.3%), one under the bar, which is the figure
that a ``--release`` run of the sign-off command holds. The four survivors of
the partition bench are those that *Weser-TSC verification*, section Mutants,
describes.

Project checks
==============

Every project check of ``make signoff`` passed, and every bad-input twin
failed as it must:

.. code-block:: text

    scan shift: all 8 chains passed in 1508 cycles
    scan shift: all 9 chains passed in 12772 cycles
    reset check: every control output known for 400 cycles after reset
    flat func slow setup: wns 25.4 ps, tns 0.0 ps
    flat func fast hold: wns 9.0 ps, tns 0.0 ps
    flat shift fast hold: wns 9.0 ps, tns 0.0 ps
    ok: seam_tile slow clk: skew between registers on a path 24.9 ps, at most 30 ps
    ok: seam_tile fast clk: skew between registers on a path 18.6 ps, at most 30 ps
    ok: weser_tsc alone slow clk: skew between registers on a path 46.0 ps, at most 50 ps
    ok: weser_tsc alone fast clk: skew between registers on a path 40.8 ps, at most 50 ps
    ok: spares of seam_tile take 52.0 um2 of 4470.6 um2 of standard cells, 1.16%, at most 3.0% (fill, decap and taps left out)
    ok: spares of weser_tsc take 108.7 um2 of 3875.8 um2 of standard cells, 2.80%, at most 3.0% (fill, decap and taps left out)
    ok: seam_tile: 1796 of 28967 cells SLVT, 6.2%, at most 25.0%
    ok: weser_tsc: 1123 of 24954 cells SLVT, 4.5%, at most 25.0%
    ok: drop: VDD 0.58% (4.1 mV) at u_tile7 (604.7730, 373.4970), at most 2.0%
    ok: drop: VSS 0.64% (4.5 mV) at u_tile5 (219.8610, 202.5270), at most 2.0%
    ok: the A1 top's DEF is the A0 top's, byte for byte
    xor: 17 layers compared, none differs
    xor: 18 layers compared, none differs

The A1 partition's proof against the patched RTL gave EQUIVALENT with exit
code 0. The ECO took 19 spare gates and a flop for each rounding lane and 9
gates and 2 flops for the tracker, and left 261 gates and 40 flops of the 352
spare cells.

The hand-off folders build/handoff/a0 and build/handoff/a1 hold the views of
both levels that *Weser-TSC integration notes* lists.

Not run
=======

A ``--release`` run of the sign-off command. It would count the partitions'
mutants on the top's testbench alone (25 of 30, one under the bar) and would
not accept the open frozen row of the A1 top.
