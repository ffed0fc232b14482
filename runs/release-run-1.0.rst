==========================
Release run of release 1.0
==========================

``make -k -j2 signoff SIGNOFF_CORES=7`` ran in a fresh clone of commit
a40be60, beside the project's locked limits, with an empty build folder. It
built both levels and A1 of both from the RTL to GDS, ran the sign-off command
on all four configurations and every project check with its bad-input twin,
and built both hand-off folders. It ended after 14,605 s (4 h 3 min) with
exit code 0. No other run of the project shared the machine. This run follows
the fixes of run record *First release run and its two fixes* (the A1 views
in commit c4ecae3, the partition bench in commit 33748f2), and it is the
first release run in which the partition's run passes before the top's level
check reads it.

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

    PASS  slack        42 of 42 items passed, 185 s
    PASS  clocks       16 of 16 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 8139 s
            note: the deck ran on 658 of the die's 3290 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=594.56 period_ns=1 setup_slack_ns=0.059997 hold_slack_ns=0.004996 ...

The A1 top's frozen check is the row that signoff/pending keeps. The check
refuses a start that equals the final layout::

    OPEN  frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself

The A1 top is the routed A0 top with the A1 partition's views and GDS, so its
DEF is A0's. ``make check-frozen-weser_tsc_a1`` stands in for it: the two DEFs
are equal byte for byte, and a copy with one cell moved fails the compare.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (sign-off)
     - seam_tile
     - seam_tile_a1
     - weser_tsc
     - weser_tsc_a1
   * - setup slack, func, SS
     - +67.8 ps
     - +67.8 ps
     - +60.0 ps
     - +60.0 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.6 ps
     - +5.0 ps
     - +5.0 ps
   * - port registers from their mean (the run's figure)
     - 9.6 ps
     - 9.7 ps
     - 29.3 ps
     - 29.3 ps
   * - static drop, worst rail
     - 0.44%
     - 0.44%
     - 1.23%
     - 1.23%
   * - power
     - 72.75 mW
     - 72.75 mW
     - 594.56 mW
     - 594.57 mW
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines and branches covered
     - 99.5%, 98.2%
     - 99.5%, 98.3%
     - 99.6%, 98.4%
     - 99.6%, 98.4%
   * - DRC and router violations
     - 0 and 0 (41 of 204 windows)
     - 0 and 0 (41 of 204 windows)
     - 0 and 0 (658 of 3,290 windows)
     - 0 and 0 (658 of 3,290 windows)
   * - placed cells
     - 28,356
     - 28,356
     - 24,510
     - 24,510

Each partition's mutant figure counts its partition bench. By the top's
testbench alone, the figure that a ``--release`` run of the sign-off command
would hold, it is 25 of 30 (83.3%), one under the bar, as the runs' notes say.
``make signoff`` does not use ``--release``.

Project checks
==============

Every project check of ``make signoff`` passed, and every bad-input twin
failed as it must. The log lines of the passing checks:

.. code-block:: text

    scan shift: all 8 chains passed in 1510 cycles
    scan shift: all 9 chains passed in 12786 cycles
    reset check: every control output known for 400 cycles after reset
    flat func slow setup: wns 40.0 ps, tns 0.0 ps
    flat func fast hold: wns 1.6 ps, tns 0.0 ps
    flat shift fast hold: wns 1.7 ps, tns 0.0 ps
    ok: seam_tile slow clk: skew between registers on a path 25.5 ps, at most 30 ps
    ok: weser_tsc alone slow clk: skew between registers on a path 49.8 ps, at most 50 ps
    ok: weser_tsc alone fast clk: skew between registers on a path 48.5 ps, at most 50 ps
    ok: spares of seam_tile take 52.0 um2 of 4389.3 um2 of standard cells, 1.18%, at most 3.0% (fill, decap and taps left out)
    ok: spares of weser_tsc take 108.7 um2 of 3879.3 um2 of standard cells, 2.80%, at most 3.0% (fill, decap and taps left out)
    ok: seam_tile: 1827 of 28356 cells SLVT, 6.4%, at most 25.0%
    ok: weser_tsc: 1444 of 24510 cells SLVT, 5.9%, at most 25.0%
    ok: drop: VDD 0.59% (4.1 mV) at u_tile7 (604.7460, 373.4970), at most 2.0%
    ok: drop: VSS 0.64% (4.5 mV) at u_tile5 (219.8340, 202.5270), at most 2.0%
    ok: the A1 top's DEF is the A0 top's, byte for byte
    xor: 17 layers compared, none differs
    xor: 18 layers compared, none differs

The A1 partition's proof against the patched RTL gave EQUIVALENT with exit
code 0. The ECO took 19 spare gates and a flop for each rounding lane and 9
gates and 2 flops for the tracker, and left 261 gates and 40 flops of the 352
spare cells. The partition's and the top's DEFs equal those of the first
release run byte for byte, so the layouts are those that commits d417566 and
b82556a build, from which the pictures in doc/images were drawn.

Three of the README's partition figures came from a targets check of an
earlier layout that the working build had not run again: 1.2% SLVT, 28,287
routed cells and 56.0% of the core. This run reads 6.4% (1,827 of 28,356
cells) and 56.1%, and the README now gives these.

Hand-off
========

The hand-off folder build/handoff holds a0/ and a1/, each with seam_tile/
and weser_tsc/: the GDS, the LEF, Liberty at SS, TT and FF, the final
netlist, the SPEF (one RC set serves both corners) and the SDC of both modes,
with SHA256SUMS. *Weser-TSC integration notes* says how each is made and
used.

Not run
=======

A ``--release`` run of the sign-off command, which would hold the
partitions' mutant figure on the top's testbench alone and would not accept
the A1 top's open frozen row.
